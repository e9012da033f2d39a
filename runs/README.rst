Runs
====

One row for each run that decided something. Slacks are at SS with 5 % OCV and
30 ps of setup uncertainty; hold is at FF. Overflow is the global router's
count on M2 to M7. Area is standard cells (scan flops counted) and does not
include the 2,247 um2 of SRAMs. The records beside this page tell each story.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis, 5 % derate
     - synthesis
     - -46.3
     - -2,125
     - not timed
     - 
     - 
     - 7,486
     - synthesis.rst
   * - synthesis, 15 % derate
     - synthesis
     - +56.1
     - 0
     - not timed
     - 
     - 
     - 7,537
     - synthesis.rst
   * - placement A, no guidance
     - global route
     - +47
     - 0
     - not timed
     - 49
     - 
     - 
     - placement.rst
   * - placement C, east registers in bands
     - global route
     - not read
     - not read
     - not timed
     - 276,069
     - 
     - 
     - placement.rst
   * - placement D, multiplexers in whole bands
     - global route
     - -0.4
     - 
     - not timed
     - 340
     - 
     - 
     - placement.rst
   * - placement G, multiplexer boxes
     - global route
     - +70
     - 0
     - -11 (ideal clocks)
     - 0
     - 
     - 8,548
     - placement.rst
