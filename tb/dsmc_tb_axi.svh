// AXI4-Lite master and a model of the slave's register map

  // Commands from the run, one write and one read at a time
  bit          write_go = 1'b0;
  bit          write_busy = 1'b0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  int          write_aw_delay = 0;
  int          write_w_delay = 0;
  int          write_b_delay = 0;
  logic [1:0]  write_resp = '0;
  bit          write_aborted = 1'b0;
  int          write_aw_edge = 0;
  int          write_w_edge = 0;
  int          write_done_edge = 0;

  bit          read_go = 1'b0;
  bit          read_busy = 1'b0;
  logic [11:0] read_address = '0;
  int          read_ar_delay = 0;
  int          read_r_delay = 0;
  logic [31:0] read_data = '0;
  logic [1:0]  read_resp = '0;
  bit          read_aborted = 1'b0;
  int          read_ar_edge = 0;

  // Master progress
  bit aw_sent = 1'b0;
  bit w_sent = 1'b0;
  bit b_seen = 1'b0;
  int aw_wait = 0;
  int w_wait = 0;
  int b_wait = 0;
  bit ar_sent = 1'b0;
  bit r_seen = 1'b0;
  int ar_wait = 0;
  int r_wait = 0;

  // Slave model
  int cfg_release_edge = 0;
  int cfg_resets = 0;
  bit aw_held = 1'b0;
  bit w_held = 1'b0;
  bit b_pending = 1'b0;
  bit r_pending = 1'b0;
  int r_handshake_edge = 0;
  logic [11:0] held_address = '0;
  logic [31:0] held_data = '0;
  logic [3:0]  held_strobe = '0;
  logic [1:0]  expect_bresp = '0;
  logic [31:0] expect_rdata = '0;
  logic [1:0]  expect_rresp = '0;
  int          expect_counter = -1;
  int          expect_low = 0;
  bit          expect_info = 1'b0;
  logic [31:0] rdata_first = '0;
  logic [1:0]  rresp_first = '0;
  logic [1:0]  bresp_first = '0;
  bit prev_awready = 1'b0;
  bit prev_wready = 1'b0;
  bit prev_arready = 1'b0;
  bit prev_bvalid = 1'b0;
  bit prev_rvalid = 1'b0;

  function automatic void clear_axi();
    aw_held = 1'b0;
    w_held = 1'b0;
    b_pending = 1'b0;
    r_pending = 1'b0;
    prev_awready = 1'b0;
    prev_wready = 1'b0;
    prev_arready = 1'b0;
    prev_bvalid = 1'b0;
    prev_rvalid = 1'b0;
  endfunction

  function automatic void registers_default();
    for (int p = 0; p < 8; p++)
      reg_esc[p] = 16;
    for (int k = 0; k < 4; k++)
      reg_credit[k] = 8;
  endfunction

  // Register map
  function automatic void register_read(input logic [11:0] address, output logic [31:0] data,
                                        output logic [1:0] resp, output int index);
    logic [11:0] a;
    a = {address[11:2], 2'b00};
    data = '0;
    resp = OKAY;
    index = -1;
    if (a == 12'h000)
      data = {16'h0, 8'd8, 8'(rsp_depth)};
    else if (a == 12'h004)
      data = '0;
    else if (a >= 12'h020 && a <= 12'h03C)
      data = 32'(reg_esc[(a - 12'h020) >> 2]);
    else if (a >= 12'h040 && a <= 12'h04C)
      data = 32'(reg_credit[(a - 12'h040) >> 2]);
    else if (a >= 12'h100 && a <= 12'h13C)
      index = int'((a - 12'h100) >> 2);
    else if (a >= 12'h180 && a <= 12'h1BC)
      index = 16 + int'((a - 12'h180) >> 2);
    else if (a == 12'h200 || a == 12'h204)
      index = 32 + int'((a - 12'h200) >> 2);
    else if (a == 12'h210)
      index = 34;
    else
      resp = DECERR;
  endfunction

  function automatic logic [1:0] register_write(input logic [11:0] address, input logic [31:0] data,
                                                input logic [3:0] strobe, input int at_edge);
    logic [11:0] a;
    int value;
    a = {address[11:2], 2'b00};
    value = int'(data[7:0]);
    if (a == 12'h000)
      return SLVERR;
    if ((a >= 12'h100 && a <= 12'h13C) || (a >= 12'h180 && a <= 12'h1BC) ||
        a == 12'h200 || a == 12'h204 || a == 12'h210)
      return SLVERR;
    if (a == 12'h004) begin
      if (strobe[0] && data[0])
        counters_clear(at_edge);
      return OKAY;
    end
    if (a >= 12'h020 && a <= 12'h03C) begin
      if (!strobe[0])
        return OKAY;
      if (value > 128)
        return SLVERR;
      reg_esc[(a - 12'h020) >> 2] = value;
      return OKAY;
    end
    if (a >= 12'h040 && a <= 12'h04C) begin
      if (!strobe[0])
        return OKAY;
      if (a >= 12'h048 && value < 2)
        return SLVERR;
      reg_credit[(a - 12'h040) >> 2] = value;
      return OKAY;
    end
    return DECERR;
  endfunction

  // Counters are held at zero for the two core cycles after the write, so the base is
  // known exactly only once they count again
  function automatic void counters_clear(int at_edge);
    clear_edge = at_edge;
    for (int i = 0; i < 35; i++) begin
      clear_low[i] = counter_ring[ring(at_edge - 1)][i];
      clear_high[i] = counter[i];
    end
  endfunction

  // Slave model and master, once per clk_cfg edge
  task automatic cfg_step();
    bit pin;
    bit aw_hs;
    bit w_hs;
    bit b_hs;
    bit ar_hs;
    bit r_hs;
    int high;

    pin = rst_cfg_n;
    aw_hs = cfg_awvalid && prev_awready && pin;
    w_hs = cfg_wvalid && prev_wready && pin;
    b_hs = cfg_bready && prev_bvalid && pin;
    ar_hs = cfg_arvalid && prev_arready && pin;
    r_hs = cfg_rready && prev_rvalid && pin;

    if (!pin) begin
      if (cfg_checking && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid))
        fail($sformatf("AXI ready or valid high while rst_cfg_n is low (aw %b w %b ar %b b %b r %b)",
                       cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid));
      clear_axi();
      registers_default();
      cfg_checking = 1'b1;
      if (write_busy && (aw_sent || w_sent)) begin
        write_aborted = 1'b1;
        write_busy = 1'b0;
      end
      if (read_busy && ar_sent) begin
        read_aborted = 1'b1;
        read_busy = 1'b0;
      end
      b_seen = 1'b0;
      r_seen = 1'b0;
    end else begin
      // Read address first, so a read meeting a write returns the old value
      if (ar_hs) begin
        r_pending = 1'b1;
        r_handshake_edge = edge_now;
        register_read(cfg_araddr, expect_rdata, expect_rresp, expect_counter);
        expect_info = ({cfg_araddr[11:2], 2'b00} == 12'h000);
        if (expect_counter >= 0) begin
          expect_low = counter_ring[ring(edge_now - 2)][expect_counter] - clear_high[expect_counter];
          if (expect_low < 0 || core_reset_edge >= edge_now - 4)
            expect_low = 0;
          if (expect_counter >= 32 && expect_counter < 34)
            expect_low = 0;
        end
      end
      if (aw_held && w_held) begin
        expect_bresp = register_write(held_address, held_data, held_strobe, edge_now);
        b_pending = 1'b1;
        aw_held = 1'b0;
        w_held = 1'b0;
        write_done_edge = edge_now;
      end
      if (aw_hs) begin
        aw_held = 1'b1;
        held_address = cfg_awaddr;
      end
      if (w_hs) begin
        w_held = 1'b1;
        held_data = cfg_wdata;
        held_strobe = cfg_wstrb;
      end
      if (b_hs)
        b_pending = 1'b0;
      if (r_hs)
        r_pending = 1'b0;

      // Outputs registered at this edge
      if (cfg_checking) begin
        if (cfg_awready !== (!aw_held && !b_pending))
          fail($sformatf("awready %b, expected %b (AW held %b, B pending %b)", cfg_awready,
                         !aw_held && !b_pending, aw_held, b_pending));
        if (cfg_wready !== (!w_held && !b_pending))
          fail($sformatf("wready %b, expected %b (W held %b, B pending %b)", cfg_wready,
                         !w_held && !b_pending, w_held, b_pending));
        if (cfg_arready !== !r_pending)
          fail($sformatf("arready %b while a read is %0spending", cfg_arready, r_pending ? "" : "not "));
        if (cfg_bvalid !== b_pending)
          fail($sformatf("bvalid %b, expected %b", cfg_bvalid, b_pending));
        if (cfg_rvalid !== (r_pending && edge_now > r_handshake_edge))
          fail($sformatf("rvalid %b, expected %b", cfg_rvalid, r_pending && edge_now > r_handshake_edge));
        if (cfg_bvalid && b_pending) begin
          if (!prev_bvalid)
            bresp_first = cfg_bresp;
          if (cfg_bresp !== expect_bresp)
            fail($sformatf("bresp %b for address %h, expected %b", cfg_bresp, held_address, expect_bresp));
          if (cfg_bresp !== bresp_first)
            fail("bresp changed while bvalid was held");
        end
        if (cfg_rvalid && r_pending && edge_now > r_handshake_edge) begin
          if (!prev_rvalid) begin
            rdata_first = cfg_rdata;
            rresp_first = cfg_rresp;
            if (cfg_rresp !== expect_rresp)
              fail($sformatf("rresp %b for address %h, expected %b", cfg_rresp, cfg_araddr, expect_rresp));
            if (expect_info && rsp_depth == 0) begin
              if (cfg_rdata[31:8] !== 24'h000008 || cfg_rdata[7:0] < 3 || cfg_rdata[7:0] > 6)
                fail($sformatf("INFO reads %h", cfg_rdata));
              rsp_depth = int'(cfg_rdata[7:0]);
            end else if (expect_counter >= 0) begin
              high = counter[expect_counter] - clear_low[expect_counter];
              if (core_reset_edge >= r_handshake_edge - 4) begin
                if (int'(cfg_rdata) > counter_at_reset[expect_counter] && int'(cfg_rdata) > high)
                  fail($sformatf("counter %0d reads %0d across a core reset", expect_counter, cfg_rdata));
              end else if (int'(cfg_rdata) < expect_low || int'(cfg_rdata) > high)
                fail($sformatf("counter %0d (address %h) reads %0d, expected %0d to %0d", expect_counter,
                               cfg_araddr, cfg_rdata, expect_low, high));
            end else if (cfg_rdata !== expect_rdata)
              fail($sformatf("read of %h returned %h, expected %h", cfg_araddr, cfg_rdata, expect_rdata));
          end else if (cfg_rdata !== rdata_first || cfg_rresp !== rresp_first)
            fail("rdata or rresp changed while rvalid was held");
        end
      end
    end

    // Master results at this edge
    if (write_busy) begin
      if (aw_hs) begin
        aw_sent = 1'b1;
        write_aw_edge = edge_now;
      end
      if (w_hs) begin
        w_sent = 1'b1;
        write_w_edge = edge_now;
      end
      if (b_hs) begin
        write_resp = bresp_first;
        write_busy = 1'b0;
      end else if (cfg_bvalid && pin && !b_seen)
        b_seen = 1'b1;
    end
    if (read_busy) begin
      if (ar_hs) begin
        ar_sent = 1'b1;
        read_ar_edge = edge_now;
      end
      if (r_hs) begin
        read_data = rdata_first;
        read_resp = rresp_first;
        read_busy = 1'b0;
      end else if (cfg_rvalid && pin && !r_seen)
        r_seen = 1'b1;
    end

    // New master commands
    if (write_go && !write_busy) begin
      write_go = 1'b0;
      write_busy = 1'b1;
      write_aborted = 1'b0;
      aw_sent = 1'b0;
      w_sent = 1'b0;
      b_seen = 1'b0;
      aw_wait = write_aw_delay;
      w_wait = write_w_delay;
      b_wait = write_b_delay;
    end
    if (read_go && !read_busy) begin
      read_go = 1'b0;
      read_busy = 1'b1;
      read_aborted = 1'b0;
      ar_sent = 1'b0;
      r_seen = 1'b0;
      ar_wait = read_ar_delay;
      r_wait = read_r_delay;
    end

    prev_awready = cfg_awready;
    prev_wready = cfg_wready;
    prev_arready = cfg_arready;
    prev_bvalid = cfg_bvalid;
    prev_rvalid = cfg_rvalid;

    // Master drive for the next clk_cfg edge
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
    if (write_busy) begin
      if (!aw_sent) begin
        if (aw_wait > 0)
          aw_wait--;
        else begin
          cfg_awvalid = 1'b1;
          cfg_awaddr = write_address;
        end
      end
      if (!w_sent) begin
        if (w_wait > 0)
          w_wait--;
        else begin
          cfg_wvalid = 1'b1;
          cfg_wdata = write_data;
          cfg_wstrb = write_strobe;
        end
      end
      if (b_seen) begin
        if (b_wait > 0)
          b_wait--;
        else
          cfg_bready = 1'b1;
      end
    end
    if (read_busy) begin
      if (!ar_sent) begin
        if (ar_wait > 0)
          ar_wait--;
        else begin
          cfg_arvalid = 1'b1;
          cfg_araddr = read_address;
        end
      end
      if (r_seen) begin
        if (r_wait > 0)
          r_wait--;
        else
          cfg_rready = 1'b1;
      end
    end

    // Reset pin for the next clk_cfg edge
    if (cfg_reset_left > 0) begin
      rst_cfg_n = 1'b0;
      cfg_reset_left--;
    end else begin
      if (!rst_cfg_n) begin
        cfg_release_edge = edge_now + 2;
        cfg_resets++;
      end
      rst_cfg_n = 1'b1;
    end
  endtask

  // Both valids must be low for as long as rst_cfg_n is, from the cycle in which the pin falls.
  // They are judged in the middle of every clk_core cycle, which is what the next edge samples.
  int cfg_low_edges = 0;

  always @(negedge clk_core) begin
    #(period_ns / 4.0);
    if (cfg_checking && rst_cfg_n === 1'b0) begin
      if (!clk_cfg)
        cfg_low_edges++;
      if (cfg_bvalid !== 1'b0 || cfg_rvalid !== 1'b0)
        fail($sformatf("cfg_bvalid %b and cfg_rvalid %b with rst_cfg_n low, sampled so at clk_core edge %0d%s",
                       cfg_bvalid, cfg_rvalid, edge_now + 1, clk_cfg ? "" : ", a clk_cfg edge"));
    end
  end
