# Job for eqcheck: a copy of the netlist without the scan outputs, and the job file
# tclsh tools/eqcheck_job.tcl FOLDER NETLIST STAGES WALL_S THREADS LIBERTY..

lassign $argv folder netlist stages wall threads
set libraries [lrange $argv 5 end]
set top dsmc
set dropped {scan_out}

# Netlist copy
# The chains are stitched in the layout, so scan_out is compared in neither
# design. It leaves the top's port list and stays as a plain wire.
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> ports]} {
    error "no module $top in $netlist"
}
lassign $ports first last
set kept {}
foreach port [split [string range $text $first $last] ,] {
    if {[string trim $port] ni $dropped} { lappend kept [string trim $port] }
}
set text [string replace $text $first $last [join $kept ",\n    "]]
foreach port $dropped {
    set count [regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text]
    if {$count != 1} { error "no output $port in $netlist" }
}
file mkdir $folder/in
set channel [open $folder/in/net.v w]
puts -nonewline $channel $text
close $channel

# Stages of synthesis guide the search
file delete -force $folder/in/stages
file copy $stages $folder/in/stages

# Job
set quoted [lmap library $libraries { format '%s' [file normalize $library] }]
set channel [open $folder/job.yaml w]
puts $channel "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/net.v', 'in/ref.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[[join $quoted {, }]\]
mode: replace
golden_x: free
coarse_cells: true
clock: \['clk_core', 'clk_cfg'\]
control_rule: off
constants: {scan_en: 0}
hints: \['in/stages'\]
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: $wall"
close $channel
