`timescale 1ns/1ps

module scx_tb;

  import scx_model::*;

  localparam int MAX_OUTSTANDING = 64;
  localparam int LATENCY_BOUND   = 4000;
  localparam int INTERVAL_BOUND  = 1000;
  localparam real SETTLE         = 0.01;

  typedef struct packed {
    bit [255:0] data;
    bit [31:0]  keep;
    bit         last;
  } beat_t;

  // CLOCKS
  real  clk_period  = 1.25;
  real  pclk_period = 10.0;
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The first pclk edge falls a quarter of a clk period before a clk rising
  // edge, and pclk is an exact multiple of clk, so edges of the two clocks
  // never share a time step.
  initial begin
    #(clk_period * 0.75);
    forever begin
      pclk = ~pclk;
      #(pclk_period / 2.0);
    end
  end

  // DUT PORTS
  logic         rst_n   = 1'b0;
  logic         presetn = 1'b0;

  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata  = '0;
  logic [31:0]  s_axis_tkeep  = '0;
  logic         s_axis_tlast  = 1'b0;

  logic         awvalid [4];
  logic         awready [4];
  logic [33:6]  awaddr  [4];
  logic         wvalid  [4];
  logic         wready  [4];
  logic [511:0] wdata   [4];
  logic [63:0]  wstrb   [4];
  logic         bvalid  [4];
  logic         bready  [4];
  logic [1:0]   bresp   [4];

  logic [11:0]  paddr   = '0;
  logic         psel;
  logic         penable;
  logic         pwrite  = 1'b0;
  logic [31:0]  pwdata  = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;

  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  // INPUT DRIVERS
  // Logic fed only by variables that class code writes is evaluated once at
  // time 0 in a Verilator build, which shows when line coverage keeps that
  // logic from being merged into its clocked readers. The class tasks
  // therefore set these copies, and module-level blocks drive the pins from
  // them in the same time step, away from the edges of both clocks.
  typedef struct packed {
    bit        select;
    bit        enable;
    bit        write;
    bit [11:0] address;
    bit [31:0] value;
  } apb_bus_t;

  bit       rst_n_drive   = 1'b0;
  bit       presetn_drive = 1'b0;
  apb_bus_t apb_bus       = '0;
  int       apb_changes   = 0;
  logic     psel_q        = 1'b0;
  logic     penable_q     = 1'b0;

  always @(rst_n_drive)
    rst_n = rst_n_drive;

  always @(presetn_drive)
    presetn = presetn_drive;

  always @(apb_changes) begin
    psel_q    = apb_bus.select;
    penable_q = apb_bus.enable;
    pwrite    = apb_bus.write;
    paddr     = apb_bus.address;
    pwdata    = apb_bus.value;
  end

  // Sources and channel controllers reset with their own reset, so their
  // valids and readies are gated by it at once.
  logic tvalid_q = 1'b0;
  logic awready_q [4] = '{default: 1'b0};
  logic wready_q  [4] = '{default: 1'b0};
  logic bvalid_q  [4] = '{default: 1'b0};
  logic [1:0] bresp_q [4] = '{default: 2'b00};

  assign s_axis_tvalid = tvalid_q & rst_n;
  assign psel    = psel_q & presetn;
  assign penable = penable_q & presetn;

  for (genvar k = 0; k < 4; k++) begin : g_port
    assign awready[k] = awready_q[k] & rst_n;
    assign wready[k]  = wready_q[k] & rst_n;
    assign bvalid[k]  = bvalid_q[k] & rst_n;
    assign bresp[k]   = bresp_q[k];
  end

  scx_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .m0_axi_awvalid  (awvalid[0]),
    .m0_axi_awready  (awready[0]),
    .m0_axi_awaddr   (awaddr[0]),
    .m0_axi_wvalid   (wvalid[0]),
    .m0_axi_wready   (wready[0]),
    .m0_axi_wdata    (wdata[0]),
    .m0_axi_wstrb    (wstrb[0]),
    .m0_axi_bvalid   (bvalid[0]),
    .m0_axi_bready   (bready[0]),
    .m0_axi_bresp    (bresp[0]),
    .m1_axi_awvalid  (awvalid[1]),
    .m1_axi_awready  (awready[1]),
    .m1_axi_awaddr   (awaddr[1]),
    .m1_axi_wvalid   (wvalid[1]),
    .m1_axi_wready   (wready[1]),
    .m1_axi_wdata    (wdata[1]),
    .m1_axi_wstrb    (wstrb[1]),
    .m1_axi_bvalid   (bvalid[1]),
    .m1_axi_bready   (bready[1]),
    .m1_axi_bresp    (bresp[1]),
    .m2_axi_awvalid  (awvalid[2]),
    .m2_axi_awready  (awready[2]),
    .m2_axi_awaddr   (awaddr[2]),
    .m2_axi_wvalid   (wvalid[2]),
    .m2_axi_wready   (wready[2]),
    .m2_axi_wdata    (wdata[2]),
    .m2_axi_wstrb    (wstrb[2]),
    .m2_axi_bvalid   (bvalid[2]),
    .m2_axi_bready   (bready[2]),
    .m2_axi_bresp    (bresp[2]),
    .m3_axi_awvalid  (awvalid[3]),
    .m3_axi_awready  (awready[3]),
    .m3_axi_awaddr   (awaddr[3]),
    .m3_axi_wvalid   (wvalid[3]),
    .m3_axi_wready   (wready[3]),
    .m3_axi_wdata    (wdata[3]),
    .m3_axi_wstrb    (wstrb[3]),
    .m3_axi_bvalid   (bvalid[3]),
    .m3_axi_bready   (bready[3]),
    .m3_axi_bresp    (bresp[3]),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .irq             (irq),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RUN STATE
  scx_reference model = new();
  string  test_name   = "workload";
  bit     trace       = 1'b0;
  int     seed        = 1;
  longint cycle       = 0;
  int     errors      = 0;
  int     max_errors  = 25;
  string  first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= max_errors)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors == max_errors) begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
      $finish;
    end
  endfunction

  // A failure after which the run cannot go on
  function automatic void fail_stop(string message);
    fail(message);
    $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom() % 100) < percent;
  endfunction

  // PORT BEHAVIOUR SET BY THE TESTS
  int  ready_percent   [4] = '{default: 100};
  int  aw_ready_percent[4] = '{default: 100};
  int  b_delay_min     [4] = '{default: 1};
  int  b_delay_max     [4] = '{default: 4};
  int  b_error_percent [4] = '{default: 0};
  bit  b_hold          [4] = '{default: 1'b0};
  bit  b_unexpected    [4] = '{default: 1'b0};  // one response with nothing outstanding
  int  gap_percent          = 0;
  bit  latency_timed        = 1'b1;
  bit  steady_mark          = 1'b0;

  // Ports held ready with prompt responses are under the latency bound; any
  // other setting exempts every write already expected.
  function automatic void set_ports(int percent, int delay_min, int delay_max, int error_percent);
    for (int k = 0; k < 4; k++) begin
      ready_percent[k]    = percent;
      aw_ready_percent[k] = percent;
      b_delay_min[k]      = delay_min;
      b_delay_max[k]      = delay_max;
      b_error_percent[k]  = error_percent;
      b_hold[k]           = 1'b0;
    end
    update_timing();
  endfunction

  // The latency bound is held only for a batch of full size with at most four
  // earlier batches unwritten. Small batches, by size or by TLAST, let the beat
  // buffer hold many batches, each with its own fixed scan time.
  function automatic bit under_bound();
    int oldest;
    oldest = int'(model.batch_number);
    for (int k = 0; k < 4; k++)
      if (model.expected[k].size() > 0 && int'(model.expected[k][0].batch) < oldest)
        oldest = int'(model.expected[k][0].batch);
    return latency_timed && model.size == 32'd256 && int'(model.batch_number) - oldest <= 4;
  endfunction

  function automatic void update_timing();
    bit timed;
    timed = 1'b1;
    for (int k = 0; k < 4; k++)
      if (ready_percent[k] < 100 || aw_ready_percent[k] < 100 || b_hold[k] || b_delay_max[k] > 8)
        timed = 1'b0;
    if (!timed)
      model.untime_pending();
    latency_timed = timed;
  endfunction

  // STREAM SOURCE STATE
  beat_t  stream_queue [$];
  beat_t  current_beat = '0;
  longint accepted_beats    = 0;
  longint last_accept_cycle = 0;
  longint tready_low_run    = 0;                 // consecutive edges with TVALID high and TREADY low

  // WRITE PORT STATE
  bit [27:0]  aw_fifo [4][$];
  bit [575:0] w_fifo  [4][$];
  longint     b_due   [4][$];
  bit         aw_done [4] = '{default: 1'b0};
  bit         w_done  [4] = '{default: 1'b0};
  bit         active  [4] = '{default: 1'b0};
  bit         prev_aw_pending [4] = '{default: 1'b0};
  bit         prev_w_pending  [4] = '{default: 1'b0};
  bit [27:0]  prev_awaddr [4];
  bit [575:0] prev_wpayload [4];
  bit         have_last_aw [4] = '{default: 1'b0};
  bit         have_last_w  [4] = '{default: 1'b0};
  bit [27:0]  last_awaddr [4];
  bit [575:0] last_wpayload [4];
  int         outstanding [4] = '{default: 0};
  int         max_outstanding [4] = '{default: 0};
  int         at_limit_cycles [4] = '{default: 0};
  int         aw_stall_cycles [4] = '{default: 0};  // consecutive edges with AWVALID high and no handshake

  // Batch interval measurement
  longint batch_end_cycle [4] = '{default: 0};
  bit [31:0] batch_end_id [4] = '{default: 0};
  bit     batch_end_valid [4] = '{default: 1'b0};
  bit     steady_ids [bit [31:0]];             // batches whose last write was measured
  longint max_interval     = 0;
  int     interval_count   = 0;

  // RESET TRACKING
  int  core_low_edges  = 0;
  int  core_high_edges = 1000;
  int  apb_low_edges   = 0;
  int  apb_high_edges  = 1000;
  realtime irq_quiet_until = 0;

  function automatic void irq_unsettle();
    irq_quiet_until = $realtime + 4.0 * pclk_period + 10.0 * clk_period;
  endfunction

  function automatic void reset_core_side();
    model.reset();
    stream_queue.delete();
    for (int k = 0; k < 4; k++) begin
      aw_fifo[k].delete();
      w_fifo[k].delete();
      b_due[k].delete();
      aw_done[k] = 1'b0;
      w_done[k] = 1'b0;
      active[k] = 1'b0;
      prev_aw_pending[k] = 1'b0;
      prev_w_pending[k] = 1'b0;
      have_last_aw[k] = 1'b0;
      have_last_w[k] = 1'b0;
      outstanding[k] = 0;
      at_limit_cycles[k] = 0;
      aw_stall_cycles[k] = 0;
      b_unexpected[k] = 1'b0;
      batch_end_valid[k] = 1'b0;
    end
    irq_unsettle();
  endfunction

  // WRITE CHECK
  function automatic void compare_write(int k, bit [27:0] line, bit [511:0] data, bit [63:0] strb);
    line_write_t want;
    if (model.expected[k].size() == 0) begin
      fail($sformatf("port %0d: unexpected write line %h strb %h", k, line, strb));
      return;
    end
    want = model.expected[k].pop_front();
    if (want.line != line || want.strb != strb || want.data != data) begin
      string detail;
      detail = $sformatf("port %0d batch %0d: write line %h strb %h, expected line %h strb %h",
                         k, want.batch, line, strb, want.line, want.strb);
      for (int w = 0; w < 16; w++)
        if (data[32*w +: 32] != want.data[32*w +: 32]) begin
          detail = {detail, $sformatf(" (word %0d data %h, expected %h)", w,
                                      data[32*w +: 32], want.data[32*w +: 32])};
          break;
        end
      fail(detail);
    end
    if (want.last && want.steady) begin
      if (batch_end_valid[k] && batch_end_id[k] + 1 == want.batch) begin
        longint interval;
        interval = cycle - batch_end_cycle[k];
        interval_count++;
        if (interval > max_interval)
          max_interval = interval;
      end
      steady_ids[want.batch] = 1'b1;
    end
    if (want.last) begin
      batch_end_valid[k] = want.steady;
      batch_end_id[k]    = want.batch;
      batch_end_cycle[k] = cycle;
    end
  endfunction

  // CORE-SIDE MONITOR AND DRIVERS
  always @(posedge clk) begin : core_side
    cycle++;

    if (!rst_n) begin
      core_high_edges = 0;
      core_low_edges++;
      if (core_low_edges == 1) begin
        if (trace)
          note("rst_n seen low");
        reset_core_side();
      end
      if (core_low_edges >= 5 && s_axis_tready === 1'b1)
        fail($sformatf("TREADY high %0d clk edges into the core reset", core_low_edges));
      if (core_low_edges >= 7)
        for (int k = 0; k < 4; k++)
          if (awvalid[k] !== 1'b0 || wvalid[k] !== 1'b0 || bready[k] !== 1'b0)
            fail($sformatf("port %0d: AWVALID %b WVALID %b BREADY %b %0d clk edges into the core reset",
                           k, awvalid[k], wvalid[k], bready[k], core_low_edges));
      tvalid_q <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        awready_q[k] <= 1'b0;
        wready_q[k]  <= 1'b0;
        bvalid_q[k]  <= 1'b0;
      end
    end else begin
      if (core_low_edges > 0 && trace)
        note($sformatf("rst_n seen high after %0d clk edges", core_low_edges));
      core_low_edges = 0;
      if (core_high_edges < 1000000)
        core_high_edges++;

      // Reset release timing
      if (core_high_edges <= 4 && s_axis_tready !== 1'b0)
        fail($sformatf("TREADY %b at clk edge %0d after rst_n rose", s_axis_tready, core_high_edges));
      if (core_high_edges == 5 && s_axis_tready !== 1'b1)
        fail("TREADY not high at the 5th clk edge after rst_n rose");
      if (core_high_edges <= 6)
        for (int k = 0; k < 4; k++)
          if (bready[k] !== 1'b0)
            fail($sformatf("port %0d: BREADY %b at clk edge %0d after rst_n rose", k, bready[k], core_high_edges));
      if (core_high_edges >= 7)
        for (int k = 0; k < 4; k++)
          if (bready[k] !== 1'b1)
            fail($sformatf("port %0d: BREADY %b at clk edge %0d after rst_n rose", k, bready[k], core_high_edges));
      if (core_high_edges >= 5 && s_axis_tready === 1'bx)
        fail("TREADY unknown out of reset");

      // Stream acceptance
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        if (trace)
          note($sformatf("beat %0d keep %h last %b lines %h %h %h %h counts %0d/%0d/%0d/%0d batch %0d",
                         accepted_beats, current_beat.keep, current_beat.last, current_beat.data[63:36],
                         current_beat.data[127:100], current_beat.data[191:164], current_beat.data[255:228],
                         model.count[0], model.count[1], model.count[2], model.count[3], model.batch_number));
        model.accept_beat(current_beat.data, current_beat.keep, current_beat.last, cycle,
                          under_bound(), steady_mark);
        accepted_beats++;
        last_accept_cycle = cycle;
      end
      if (s_axis_tvalid && s_axis_tready !== 1'b1)
        tready_low_run++;
      else
        tready_low_run = 0;

      if (!s_axis_tvalid || s_axis_tready === 1'b1) begin
        if (stream_queue.size() > 0 && !chance(gap_percent)) begin
          current_beat = stream_queue.pop_front();
          tvalid_q     <= 1'b1;
          s_axis_tdata <= current_beat.data;
          s_axis_tkeep <= current_beat.keep;
          s_axis_tlast <= current_beat.last;
        end else begin
          tvalid_q <= 1'b0;
        end
      end

      for (int k = 0; k < 4; k++)
        port_edge(k);
    end

  end

  // Write port k at one clk edge
  task automatic port_edge(int k);
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    bit [575:0] payload;

    if (core_high_edges < 5) begin
      prev_aw_pending[k] = 1'b0;
      prev_w_pending[k]  = 1'b0;
    end

    if (awvalid[k] === 1'bx || wvalid[k] === 1'bx)
      fail($sformatf("port %0d: AWVALID or WVALID unknown out of reset", k));

    aw_handshake = awvalid[k] === 1'b1 && awready[k];
    w_handshake  = wvalid[k] === 1'b1 && wready[k];
    b_handshake  = bvalid[k] && bready[k] === 1'b1;
    payload      = {wdata[k], wstrb[k]};

    // Valid and payload held until the handshake
    if (prev_aw_pending[k] && (awvalid[k] !== 1'b1 || awaddr[k] !== prev_awaddr[k]))
      fail($sformatf("port %0d: AWVALID %b AWADDR %h changed before its handshake (was %h)",
                     k, awvalid[k], awaddr[k], prev_awaddr[k]));
    if (prev_w_pending[k] && (wvalid[k] !== 1'b1 || payload !== prev_wpayload[k]))
      fail($sformatf("port %0d: WVALID %b or WDATA/WSTRB changed before the W handshake", k, wvalid[k]));

    // Payload kept while the valid is low
    if (awvalid[k] === 1'b0 && have_last_aw[k] && awaddr[k] !== last_awaddr[k])
      fail($sformatf("port %0d: AWADDR %h changed while AWVALID low (last write %h)",
                     k, awaddr[k], last_awaddr[k]));
    if (wvalid[k] === 1'b0 && have_last_w[k] && payload !== last_wpayload[k])
      fail($sformatf("port %0d: WDATA/WSTRB changed while WVALID low", k));

    // AW and W presented together, one write at a time
    if (!active[k]) begin
      if (awvalid[k] !== wvalid[k])
        fail($sformatf("port %0d: AWVALID %b and WVALID %b did not rise together", k, awvalid[k], wvalid[k]));
      if (awvalid[k] === 1'b1 || wvalid[k] === 1'b1) begin
        active[k]  = 1'b1;
        aw_done[k] = 1'b0;
        w_done[k]  = 1'b0;
      end
    end else begin
      if (aw_done[k] && awvalid[k] === 1'b1)
        fail($sformatf("port %0d: AWVALID high again before the W handshake of the last write", k));
      if (w_done[k] && wvalid[k] === 1'b1)
        fail($sformatf("port %0d: WVALID high again before the AW handshake of the last write", k));
    end

    // Outstanding limit
    if (awvalid[k] === 1'b1 && !aw_done[k] && outstanding[k] >= MAX_OUTSTANDING)
      fail($sformatf("port %0d: AWVALID high with %0d writes outstanding", k, outstanding[k]));
    if (outstanding[k] >= MAX_OUTSTANDING)
      at_limit_cycles[k]++;
    if (awvalid[k] === 1'b1 && !aw_handshake)
      aw_stall_cycles[k]++;
    else
      aw_stall_cycles[k] = 0;

    if (aw_handshake) begin
      aw_done[k] = 1'b1;
      aw_fifo[k].push_back(awaddr[k]);
      outstanding[k]++;
      model.writes[k]++;
      have_last_aw[k] = 1'b1;
      last_awaddr[k]  = awaddr[k];
      if (outstanding[k] > max_outstanding[k])
        max_outstanding[k] = outstanding[k];
    end
    if (w_handshake) begin
      w_done[k] = 1'b1;
      w_fifo[k].push_back(payload);
      have_last_w[k]   = 1'b1;
      last_wpayload[k] = payload;
    end
    if (active[k] && aw_done[k] && w_done[k]) begin
      bit [575:0] pair;
      active[k] = 1'b0;
      pair = w_fifo[k].pop_front();
      compare_write(k, aw_fifo[k].pop_front(), pair[575:64], pair[63:0]);
      b_due[k].push_back(cycle + longint'(random_range(b_delay_min[k], b_delay_max[k])));
    end

    prev_aw_pending[k] = awvalid[k] === 1'b1 && !aw_handshake;
    prev_w_pending[k]  = wvalid[k] === 1'b1 && !w_handshake;
    prev_awaddr[k]     = awaddr[k];
    prev_wpayload[k]   = payload;

    // Responses
    if (b_handshake) begin
      if (outstanding[k] > 0 && bresp_q[k] == 2'b00) begin
        outstanding[k]--;
      end else begin
        if (outstanding[k] > 0)
          outstanding[k]--;
        model.resp_errors[k]++;
        model.irq_events |= IRQ_RESPONSE;
      end
    end
    if (!bvalid_q[k] || b_handshake) begin
      if (b_unexpected[k]) begin
        b_unexpected[k] = 1'b0;
        bvalid_q[k] <= 1'b1;
        bresp_q[k]  <= 2'(random_range(0, 3));
      end else if (!b_hold[k] && b_due[k].size() > 0 && b_due[k][0] <= cycle) begin
        void'(b_due[k].pop_front());
        bvalid_q[k] <= 1'b1;
        bresp_q[k]  <= chance(b_error_percent[k]) ? 2'(random_range(1, 3)) : 2'b00;
      end else begin
        bvalid_q[k] <= 1'b0;
      end
    end

    awready_q[k] <= chance(ready_percent[k]) && chance(aw_ready_percent[k]);
    wready_q[k]  <= chance(ready_percent[k]);

    // Latency bound on the oldest write still expected
    if (model.expected[k].size() > 0 && model.expected[k][0].timed
        && cycle > longint'(model.expected[k][0].close_cycle) + LATENCY_BOUND) begin
      fail($sformatf("port %0d: batch %0d not written within %0d cycles of its closing beat (cycle %0d)",
                     k, model.expected[k][0].batch, LATENCY_BOUND, model.expected[k][0].close_cycle));
      model.untime_pending();
    end
  endtask

  // APB MONITOR
  bit [31:0] prdata_hold   = '0;
  bit        apb_done      = 1'b0;
  bit [31:0] apb_done_data = '0;
  bit        apb_done_error = 1'b0;
  bit        previous_psel = 1'b0;
  bit        previous_penable = 1'b0;
  bit        previous_completion = 1'b0;
  bit [44:0] previous_request = '0;

  always @(posedge pclk) begin : apb_side
    if (!presetn) begin
      apb_high_edges = 0;
      apb_low_edges++;
      prdata_hold = '0;
      previous_psel = 1'b0;
      if (apb_low_edges == 1)
        irq_unsettle();
      if (apb_low_edges >= 4) begin
        if (pready !== 1'b0)
          fail($sformatf("PREADY %b %0d pclk edges into presetn", pready, apb_low_edges));
        if (prdata !== 32'd0)
          fail($sformatf("PRDATA %h during presetn", prdata));
        if (irq !== 1'b0)
          fail($sformatf("irq %b during presetn", irq));
      end
    end else begin
      bit completion;
      apb_low_edges = 0;
      if (apb_high_edges < 1000000)
        apb_high_edges++;
      if (apb_high_edges == 1)
        irq_unsettle();

      if (pready === 1'bx || pslverr === 1'bx || irq === 1'bx)
        fail($sformatf("APB outputs unknown: PREADY %b PSLVERR %b irq %b", pready, pslverr, irq));
      if (pready === 1'b1 && !(psel && penable))
        fail("PREADY high outside an access phase");
      if (pslverr === 1'b1 && pready !== 1'b1)
        fail("PSLVERR high without PREADY");

      // The bench's own master must give a setup phase before each access
      // phase and hold its request through it.
      if (psel && penable && !(previous_psel && (!previous_penable || !previous_completion)))
        fail("bench APB master entered an access phase without a setup phase");
      if (psel && penable && {paddr, pwrite, pwdata} !== previous_request)
        fail("bench APB master changed its request during an access");

      completion = psel && penable && pready === 1'b1;
      if (trace && (psel || pready || prdata !== prdata_hold))
        note($sformatf("pclk edge: PSEL %b PENABLE %b PWRITE %b PADDR %h PWDATA %h PREADY %b PSLVERR %b PRDATA %h",
                       psel, penable, pwrite, paddr, pwdata, pready, pslverr, prdata));
      if (completion && trace)
        note($sformatf("APB %s %h data %h PSLVERR %b", pwrite ? "write" : "read", paddr,
                       pwrite ? pwdata : prdata, pslverr));
      if (completion) begin
        apb_done       = 1'b1;
        apb_done_data  = prdata;
        apb_done_error = pslverr;
        if (!pwrite) begin
          if (pslverr && prdata !== 32'd0)
            fail($sformatf("PRDATA %h on a read completed with PSLVERR", prdata));
          prdata_hold = prdata;
        end else if (prdata !== prdata_hold) begin
          fail($sformatf("PRDATA changed to %h on a write (held %h)", prdata, prdata_hold));
        end
      end else if (prdata !== prdata_hold) begin
        fail($sformatf("PRDATA changed to %h with no read completing (held %h)", prdata, prdata_hold));
        prdata_hold = prdata;
      end

      if ($realtime > irq_quiet_until && model.irq_enable == 0 && irq !== 1'b0)
        fail("irq high with IRQ_ENABLE clear");
      previous_psel       = psel;
      previous_penable    = penable;
      previous_completion = completion;
      previous_request    = {paddr, pwrite, pwdata};
    end
  end

  // APB MASTER
  bit apb_lock = 1'b0;

  // Tasks sit in a class, so that each is compiled once rather than inlined
  // at every call.
  class bench_tasks;

    // Tests act a little after each clock edge, once the monitors have
    // sampled it.
    task automatic clk_step();
      @(posedge clk);
      #(SETTLE);
    endtask

    task automatic pclk_step();
      @(posedge pclk);
      #(SETTLE);
    endtask

    function automatic void drive_bus(apb_bus_t bus);
      apb_bus = bus;
      apb_changes++;
    endfunction

    // Starts at once, so the caller is just after a pclk edge. An access that
    // presetn abandons returns done = 0.
    task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] value,
                                output bit [31:0] data, output bit error, output bit done);
      int waited;
      data  = '0;
      error = 1'b0;
      done  = 1'b0;
      if (!presetn)
        return;
      drive_bus('{select: 1'b1, enable: 1'b0, write: write, address: address, value: value});
      pclk_step();
      if (!presetn) begin
        drive_bus('{select: 1'b0, enable: 1'b0, write: write, address: address, value: value});
        return;
      end
      drive_bus('{select: 1'b1, enable: 1'b1, write: write, address: address, value: value});
      apb_done = 1'b0;
      waited = 0;
      forever begin
        pclk_step();
        if (!presetn)
          break;
        if (apb_done) begin
          done  = 1'b1;
          data  = apb_done_data;
          error = apb_done_error;
          break;
        end
        waited++;
        if (waited > 200) begin
          fail($sformatf("APB %s of %h did not complete", write ? "write" : "read", address));
          break;
        end
      end
      apb_done = 1'b0;
      drive_bus('{select: 1'b0, enable: 1'b0, write: write, address: address, value: value});
    endtask

    task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] value,
                              output bit [31:0] data, output bit error, output bit done);
      while (apb_lock)
        pclk_step();
      apb_lock = 1'b1;
      pclk_step();
      apb_transfer(write, address, value, data, error, done);
      apb_lock = 1'b0;
    endtask

    task automatic apb_read(input bit [11:0] address, output bit [31:0] data, output bit error);
      bit done;
      apb_access(1'b0, address, '0, data, error, done);
      if (!done)
        fail($sformatf("APB read of %h abandoned", address));
    endtask

    task automatic apb_write(input bit [11:0] address, input bit [31:0] value, output bit error);
      bit [31:0] data;
      bit done;
      apb_access(1'b1, address, value, data, error, done);
      if (!done)
        fail($sformatf("APB write of %h abandoned", address));
    endtask

    // Read a register and compare it with the expected value
    task automatic read_expect(input bit [11:0] address, input bit [31:0] value, input string what);
      bit [31:0] data;
      bit error;
      apb_read(address, data, error);
      if (error)
        fail($sformatf("%s: read of %h completed with PSLVERR", what, address));
      else if (data !== value)
        fail($sformatf("%s: read of %h gave %h, expected %h", what, address, data, value));
    endtask

    // A refused configuration write that was applied is undone, so that the
    // rest of the run still follows the model.
    task automatic write_expect(input bit [11:0] address, input bit [31:0] value, input bit error_expected,
                                input string what);
      bit error;
      if (address == REG_IRQ_ENABLE && value[2:0] != 0)
        void'(model.config_write(address, value));
      apb_write(address, value, error);
      if (error !== error_expected) begin
        fail($sformatf("%s: write of %h to %h gave PSLVERR %b, expected %b", what, value, address,
                       error, error_expected));
        if (error_expected && address inside {REG_DIGIT, REG_CHANNEL, REG_BATCH})
          apb_write(address, model.config_read(address), error);
      end else if (!error && address inside {REG_DIGIT, REG_CHANNEL, REG_BATCH, REG_IRQ_ENABLE}) begin
        void'(model.config_write(address, value));
        if (address == REG_IRQ_ENABLE)
          irq_unsettle();
      end
    endtask

    // Reads until the access completes without PSLVERR, as after a core reset
    task automatic read_settled(input bit [11:0] address, output bit [31:0] data);
      bit error;
      for (int attempt = 0; attempt < 20; attempt++) begin
        apb_read(address, data, error);
        if (!error)
          return;
      end
      fail($sformatf("read of %h still PSLVERR long after the core reset", address));
    endtask

    // CORE-SIDE WAITS
    task automatic wait_cycles(int count);
      repeat (count) clk_step();
    endtask

    task automatic wait_stream_idle(input int limit = 40000);
      int waited;
      waited = 0;
      while ((stream_queue.size() > 0 || tvalid_q) && waited < limit) begin
        clk_step();
        waited++;
      end
      if (waited >= limit)
        fail_stop($sformatf("stream stalled: %0d beats still to send after %0d cycles (TREADY low for %0d, %0d accepted)",
                            stream_queue.size() + int'(tvalid_q), limit, tready_low_run, accepted_beats));
    endtask

    function automatic bit ports_idle();
      for (int k = 0; k < 4; k++)
        if (outstanding[k] > 0 || b_due[k].size() > 0 || bvalid_q[k] || active[k])
          return 1'b0;
      return model.pending_writes() == 0;
    endfunction

    // Poll STATUS until the queues are empty, before an exact configuration write
    task automatic wait_queued_clear();
      bit [31:0] status;
      bit error;
      for (int attempt = 0; attempt < 200; attempt++) begin
        apb_read(REG_STATUS, status, error);
        if (!error && !status[1])
          return;
      end
      fail("STATUS.queued still set after 200 reads");
    endtask

    // Configuration write with the stream paused and the queues empty
    task automatic config_write(input bit [11:0] address, input bit [31:0] value);
      bit error;
      bit accepted;
      wait_stream_idle();
      wait_queued_clear();
      apb_write(address, value, error);
      accepted = model.config_write(address, value);
      if (error === accepted)
        fail($sformatf("configuration write of %h to %h gave PSLVERR %b", value, address, error));
      if (address == REG_IRQ_ENABLE)
        irq_unsettle();
    endtask

    task automatic flush_now();
      bit error;
      wait_stream_idle();
      apb_write(REG_FLUSH, 32'd1, error);
      if (error)
        fail("FLUSH write completed with PSLVERR");
      else
        model.flush(cycle, under_bound(), steady_mark);
    endtask

    // Every expected write and response arrives, then STATUS reads idle
    task automatic drain(input string what, input int limit = 30000);
      bit [31:0] status;
      bit error;
      int waited;
      wait_stream_idle();
      flush_now();
      waited = 0;
      while (!ports_idle() && waited < limit) begin
        clk_step();
        waited++;
      end
      if (!ports_idle()) begin
        for (int k = 0; k < 4; k++)
          if (model.expected[k].size() > 0)
            fail($sformatf("%s: port %0d still expects %0d writes (next line %h of batch %0d) after %0d cycles",
                           what, k, model.expected[k].size(), model.expected[k][0].line,
                           model.expected[k][0].batch, limit));
          else if (outstanding[k] > 0 || b_due[k].size() > 0)
            fail($sformatf("%s: port %0d responses still due", what, k));
        apb_read(REG_STATUS, status, error);
        note($sformatf("%s: STATUS %h PSLVERR %b", what, status, error));
        apb_read(REG_FLUSH, status, error);
        note($sformatf("%s: FLUSH %h PSLVERR %b", what, status, error));
        apb_read(REG_BATCHES, status, error);
        note($sformatf("%s: BATCHES %0d, model %0d", what, status, model.batches));

        // Flush once more so that the rest of the run is still checked
        apb_write(REG_FLUSH, 32'd1, error);
        waited = 0;
        while (!ports_idle() && waited < limit) begin
          clk_step();
          waited++;
        end
        if (!ports_idle())
          fail_stop($sformatf("%s: writes still missing after a second flush", what));
        note($sformatf("%s: writes completed after a second flush", what));
      end
      for (int attempt = 0; attempt < 20; attempt++) begin
        apb_read(REG_STATUS, status, error);
        if (!error && status == 0)
          break;
        if (attempt == 19)
          fail($sformatf("%s: STATUS %h after every write completed", what, status));
      end
      if (s_axis_tready !== 1'b1)
        fail($sformatf("%s: TREADY low with the engine idle", what));
    endtask

    task automatic check_counters(input string what);
      read_expect(REG_ELEMENTS, model.elements, {what, " ELEMENTS"});
      read_expect(REG_FORMAT_ERRORS, model.format_errors, {what, " FORMAT_ERRORS"});
      read_expect(REG_BATCHES, model.batches, {what, " BATCHES"});
      for (int k = 0; k < 4; k++) begin
        read_expect(REG_WRITES + 12'(4 * k), model.writes[k], $sformatf("%s WRITES_%0d", what, k));
        read_expect(REG_RESP_ERRORS + 12'(4 * k), model.resp_errors[k], $sformatf("%s RESP_ERRORS_%0d", what, k));
      end
    endtask

    // RESETS
    // Edges of rst_n and presetn are placed a quarter clk period after a clk
    // falling edge, where neither clock has an edge.
    task automatic align_reset_edge();
      clk_step();
      #(clk_period * 0.75 - SETTLE);
    endtask

    task automatic core_reset_pulse(input real length);
      align_reset_edge();
      rst_n_drive = 1'b0;
      #(length);
      rst_n_drive = 1'b1;
    endtask

    task automatic apb_reset_pulse(input real length);
      align_reset_edge();
      presetn_drive = 1'b0;
      #(length);
      presetn_drive = 1'b1;
    endtask

    // ELEMENTS AND BEATS
    function automatic bit [27:0] line_for(int channel, int digit0, int digit1, bit [27:0] filler);
      bit [27:0] line;
      line = filler;
      line = set_field(line, int'(model.digit[4:0]), 8, digit0);
      line = set_field(line, int'(model.digit[12:8]), 8, digit1);
      line = set_field(line, int'(model.position[4:0]), 2, channel);
      return line;
    endfunction

    function automatic bit [63:0] random_element(int channel);
      bit [27:0] line;
      line = 28'($urandom());
      line = set_field(line, int'(model.position[4:0]), 2, channel);
      return make_element(line, 4'($urandom()), $urandom());
    endfunction

    // Lines drawn from a small pool, so that elements merge and reopen lines
    function automatic bit [63:0] pooled_element(int channel);
      bit [27:0] line;
      line = {4'($urandom() % 3), 24'h5a5a00 | 24'($urandom() % 6) << 8 | 24'($urandom() % 5)};
      line = line ^ (28'($urandom() % 4) << 14);
      line = set_field(line, int'(model.position[4:0]), 2, channel);
      return make_element(line, 4'($urandom() % 6), $urandom());
    endfunction

    function automatic beat_t make_beat(bit [63:0] lanes [4], bit [3:0] present, bit last);
      beat_t beat;
      beat.data = {lanes[3], lanes[2], lanes[1], lanes[0]};
      beat.keep = '0;
      for (int lane = 0; lane < 4; lane++)
        if (present[lane])
          beat.keep[8*lane +: 8] = 8'hff;
      beat.last = last;
      return beat;
    endfunction

    // Interleave per-channel element lists into beats in channel order. With
    // sparse set, a beat holds at most one element of each channel.
    task automatic stream_channels(ref bit [63:0] lists [4][$], input bit sparse, input int empty_percent,
                                   input bit last);
      int pending;
      pending = 0;
      for (int k = 0; k < 4; k++)
        pending += lists[k].size();
      while (pending > 0) begin
        bit [63:0] lanes [4];
        bit [3:0]  present;
        bit        used [4];
        beat_t     beat;
        used = '{default: 1'b0};
        present = '0;
        for (int lane = 0; lane < 4; lane++) begin
          int choices [$];
          lanes[lane] = 64'($urandom()) << 32 | 64'($urandom());
          if (chance(empty_percent))
            continue;
          for (int k = 0; k < 4; k++)
            if (lists[k].size() > 0 && !(sparse && used[k]))
              choices.push_back(k);
          if (choices.size() == 0)
            continue;
          begin
            int k;
            k = choices[random_range(0, choices.size() - 1)];
            lanes[lane] = lists[k].pop_front();
            used[k] = 1'b1;
            present[lane] = 1'b1;
            pending--;
          end
        end
        beat = make_beat(lanes, present, last && pending == 0);
        push_beat(beat);
      end
    endtask

    task automatic push_beat(input beat_t beat);
      int waited;
      waited = 0;
      while (stream_queue.size() >= 16 && waited < 40000) begin
        clk_step();
        waited++;
      end
      if (waited >= 40000)
        fail_stop($sformatf("stream stalled: TREADY low for %0d cycles after %0d beats accepted",
                            tready_low_run, accepted_beats));
      stream_queue.push_back(beat);
    endtask

    // Batch of random elements, count per channel given
    task automatic stream_counts(input int counts [4], input bit pooled, input bit last);
      bit [63:0] lists [4][$];
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < counts[k]; i++)
          lists[k].push_back(pooled ? pooled_element(k) : random_element(k));
      stream_channels(lists, 1'b0, 0, last);
    endtask

    // Beats with four random elements on random channels
    task automatic stream_random(input int beats, input int pool_percent, input int last_percent);
      for (int i = 0; i < beats; i++) begin
        bit [63:0] lanes [4];
        for (int lane = 0; lane < 4; lane++)
          lanes[lane] = chance(pool_percent) ? pooled_element(random_range(0, 3))
                                             : random_element(random_range(0, 3));
        push_beat(make_beat(lanes, 4'hf, chance(last_percent)));
      end
    endtask

    // TESTS
    `include "scx_tb_tests.svh"

  endclass

  bench_tasks bench = new();

  // MAIN
  initial begin : main
    real watchdog_ns;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    trace = $test$plusargs("trace");
    if ($value$plusargs("max_errors=%d", max_errors))
      ;
    void'($urandom(seed));
    watchdog_ns = 3.0e5;
    if ($value$plusargs("watchdog_ns=%f", watchdog_ns))
      ;
    fork
      begin
        #(watchdog_ns);
        $display("ERROR %0.3f ns: watchdog expired in test %s", $realtime, test_name);
        $display("BENCH FAIL: watchdog expired");
        $finish;
      end
    join_none

    $display("scx_tb: test %s seed %0d clk %0.3f ns", test_name, seed, clk_period);
    rst_n_drive   = 1'b0;
    presetn_drive = 1'b0;
    #(pclk_period * 5.0 + clk_period * 0.25);
    rst_n_drive   = 1'b1;
    presetn_drive = 1'b1;
    bench.wait_cycles(80);

    bench.run_test(test_name);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  end

endmodule
