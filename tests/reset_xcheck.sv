`timescale 1ps/1ps

// TOP LEVEL
// Both resets are low from power-up for their minimum length and are then released together.
// Every register and macro word starts at X. After a quiet window the registers are read, one
// batch with an element for each channel is sent, and the registers are read again. Two bursts of
// traffic follow. The core reset is asserted again in the middle of the first, and the APB reset
// alone after the second.
module reset_xcheck_top;

  localparam time CLK_HALF = 625;
  localparam time PCLK_HALF = 5000;
  localparam time RESET_LENGTH = 40_000;    // 4 pclk periods, 32 clk periods
  localparam time MID_RESET_LENGTH = 80_000;
  localparam int  RUN_CYCLES = 4000;
  localparam int  BATCH_LIMIT = 6000;       // clk cycles for the batch to be written and answered
  localparam int  DRAIN_LIMIT = 40_000;
  localparam int  REPORT_LIMIT = 10;
  localparam int  WATCHDOG_CYCLES = 400_000;

  localparam int TREADY_LATENCY = 4;        // clk edges after rst_n falls
  localparam int CORE_LATENCY = 8;
  localparam int APB_LATENCY = 3;           // pclk edges after presetn falls
  localparam int IRQ_LATENCY = 4;           // pclk edges after either reset falls
  localparam int TREADY_RELEASE = 5;        // clk edges after rst_n rises
  localparam int BREADY_RELEASE = 16;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #CLK_HALF clk = ~clk;

  // pclk is asynchronous to clk, so it starts at an unrelated phase.
  initial begin
    #3_100;
    forever #PCLK_HALF pclk = ~pclk;
  end

  // STIMULUS
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  paddr = 12'd0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = 32'd0;
  logic         s_axis_tvalid = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [3:0]   awready = '1;
  logic [3:0]   wready = '1;
  logic [3:0]   bvalid = '0;
  logic [3:0][1:0] bresp = '0;

  initial begin
    #RESET_LENGTH;
    rst_n = 1'b1;
    presetn = 1'b1;
  end

  // DESIGN
  logic              s_axis_tready;
  logic [3:0]        awvalid;
  logic [3:0][27:0]  awaddr;
  logic [3:0][511:0] wdata;
  logic [3:0][63:0]  wstrb;
  logic [3:0]        wvalid;
  logic [3:0]        bready;
  logic [31:0]       prdata;
  logic              pready;
  logic              pslverr;
  logic              irq;
  logic [19:0]       scan_out;

  scx_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .m0_axi_awvalid (awvalid[0]),
    .m0_axi_awready (awready[0]),
    .m0_axi_awaddr  (awaddr[0]),
    .m0_axi_wvalid  (wvalid[0]),
    .m0_axi_wready  (wready[0]),
    .m0_axi_wdata   (wdata[0]),
    .m0_axi_wstrb   (wstrb[0]),
    .m0_axi_bvalid  (bvalid[0]),
    .m0_axi_bready  (bready[0]),
    .m0_axi_bresp   (bresp[0]),
    .m1_axi_awvalid (awvalid[1]),
    .m1_axi_awready (awready[1]),
    .m1_axi_awaddr  (awaddr[1]),
    .m1_axi_wvalid  (wvalid[1]),
    .m1_axi_wready  (wready[1]),
    .m1_axi_wdata   (wdata[1]),
    .m1_axi_wstrb   (wstrb[1]),
    .m1_axi_bvalid  (bvalid[1]),
    .m1_axi_bready  (bready[1]),
    .m1_axi_bresp   (bresp[1]),
    .m2_axi_awvalid (awvalid[2]),
    .m2_axi_awready (awready[2]),
    .m2_axi_awaddr  (awaddr[2]),
    .m2_axi_wvalid  (wvalid[2]),
    .m2_axi_wready  (wready[2]),
    .m2_axi_wdata   (wdata[2]),
    .m2_axi_wstrb   (wstrb[2]),
    .m2_axi_bvalid  (bvalid[2]),
    .m2_axi_bready  (bready[2]),
    .m2_axi_bresp   (bresp[2]),
    .m3_axi_awvalid (awvalid[3]),
    .m3_axi_awready (awready[3]),
    .m3_axi_awaddr  (awaddr[3]),
    .m3_axi_wvalid  (wvalid[3]),
    .m3_axi_wready  (wready[3]),
    .m3_axi_wdata   (wdata[3]),
    .m3_axi_wstrb   (wstrb[3]),
    .m3_axi_bvalid  (bvalid[3]),
    .m3_axi_bready  (bready[3]),
    .m3_axi_bresp   (bresp[3]),
    .pclk           (pclk),
    .presetn        (presetn),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // REFERENCE
  // A cut-down copy of the project's reference engine in a form that Icarus compiles. It keeps
  // the open batch, the stable sort on (digit1, digit0) and the merge into three open lines.
  localparam int QUEUE_DEPTH = 2048;

  logic [31:0]  model_digit;
  logic [4:0]   model_position;
  logic [8:0]   model_size;
  logic [2:0]   model_irq_enable;
  logic [63:0]  open_elements [4][256];
  int           open_count [4];
  logic [31:0]  snapshot [4];
  logic [27:0]  expected_line [4][QUEUE_DEPTH];
  logic [511:0] expected_data [4][QUEUE_DEPTH];
  logic [63:0]  expected_strb [4][QUEUE_DEPTH];
  int           expected_head [4];
  int           expected_tail [4];
  int           model_elements;
  int           model_format_errors;
  int           model_batches;

  function automatic void model_reset();
    model_digit = 32'h0000_0800;
    model_position = 5'd0;
    model_size = 9'd256;
    model_irq_enable = 3'd0;
    model_elements = 0;
    model_format_errors = 0;
    model_batches = 0;
    for (int k = 0; k < 4; k++) begin
      open_count[k] = 0;
      expected_head[k] = 0;
      expected_tail[k] = 0;
    end
  endfunction

  function automatic void push_write(input int k, input logic [27:0] line, input logic [511:0] data, input logic [63:0] strb);
    expected_line[k][expected_tail[k] % QUEUE_DEPTH] = line;
    expected_data[k][expected_tail[k] % QUEUE_DEPTH] = data;
    expected_strb[k][expected_tail[k] % QUEUE_DEPTH] = strb;
    expected_tail[k]++;
  endfunction

  function automatic int sort_key(input logic [63:0] element, input logic [31:0] digit);
    logic [27:0] line;
    line = element[63:36];
    return 256 * int'(8'(line >> digit[12:8])) + int'(8'(line >> digit[4:0]));
  endfunction

  function automatic void build_writes(input int k);
    logic [63:0]  sorted [256];
    logic [27:0]  lines [3];
    logic [511:0] data [3];
    logic [63:0]  strb [3];
    int           used;
    int           hit;
    int           place;

    for (int i = 0; i < open_count[k]; i++) begin
      place = i;
      while (place > 0 && sort_key(sorted[place - 1], snapshot[k]) > sort_key(open_elements[k][i], snapshot[k])) begin
        sorted[place] = sorted[place - 1];
        place--;
      end
      sorted[place] = open_elements[k][i];
    end

    used = 0;
    for (int i = 0; i < open_count[k]; i++) begin
      hit = -1;
      for (int j = 0; j < used; j++) begin
        if (lines[j] == sorted[i][63:36]) hit = j;
      end
      if (hit < 0) begin
        if (used == 3) begin
          push_write(k, lines[0], data[0], strb[0]);
          lines[0] = lines[1];
          data[0] = data[1];
          strb[0] = strb[1];
          lines[1] = lines[2];
          data[1] = data[2];
          strb[1] = strb[2];
          used = 2;
        end
        lines[used] = sorted[i][63:36];
        data[used] = '0;
        strb[used] = '0;
        hit = used;
        used++;
      end
      data[hit][32 * sorted[i][35:32] +: 32] = sorted[i][31:0];
      strb[hit][4 * sorted[i][35:32] +: 4] = 4'hf;
    end
    for (int j = 0; j < used; j++) begin
      push_write(k, lines[j], data[j], strb[j]);
    end
  endfunction

  function automatic void model_close();
    if (open_count[0] + open_count[1] + open_count[2] + open_count[3] == 0) return;
    model_batches++;
    for (int k = 0; k < 4; k++) begin
      build_writes(k);
      open_count[k] = 0;
    end
  endfunction

  function automatic void model_beat(input logic [255:0] data, input logic [31:0] keep, input logic last);
    int needed [4];
    int channel;
    bit overflow;

    for (int k = 0; k < 4; k++) needed[k] = 0;
    for (int lane = 0; lane < 4; lane++) begin
      channel = int'(2'(data[64 * lane + 36 +: 28] >> model_position));
      if (keep[8 * lane +: 8] == 8'hff) begin
        needed[channel]++;
        model_elements++;
      end
      else if (keep[8 * lane +: 8] != 8'h00) begin
        model_format_errors++;
      end
    end
    overflow = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (open_count[k] + needed[k] > int'(model_size)) overflow = 1'b1;
    end
    if (overflow) model_close();
    for (int lane = 0; lane < 4; lane++) begin
      if (keep[8 * lane +: 8] == 8'hff) begin
        channel = int'(2'(data[64 * lane + 36 +: 28] >> model_position));
        if (open_count[channel] == 0) snapshot[channel] = model_digit;
        open_elements[channel][open_count[channel]] = data[64 * lane +: 64];
        open_count[channel]++;
      end
    end
    if (last) model_close();
  endfunction

  // EDGE COUNTS
  // Counts restart when a reset falls, and -1 means that the release has not happened yet.
  int core_edges = 0;
  int apb_edges = 0;
  int core_pclk_edges = 0;                  // pclk edges since rst_n fell
  int release_edges = -1;
  longint cycle = 0;
  bit settled = 1'b0;                       // past the power-up latency, outputs must stay known
  bit apb_settled = 1'b0;

  always @(negedge rst_n) begin
    core_edges = 0;
    core_pclk_edges = 0;
    release_edges = -1;
  end

  always @(posedge rst_n) release_edges = 0;
  always @(negedge presetn) apb_edges = 0;

  always @(posedge clk) begin
    cycle++;
    core_edges++;
    if (release_edges >= 0) release_edges++;
  end

  always @(posedge pclk) begin
    apb_edges++;
    core_pclk_edges++;
  end

  // WRITE PORTS
  // Each AW handshake is answered with one response after a short delay, OKAY except on port 1
  // while error responses are asked for. The bench side resets with rst_n, as the AXI reset of
  // the ports. While spurious is set, port 3 also holds BVALID with no write outstanding, which
  // the specification counts as an error response. Writes are compared with the reference only
  // while modelled is set.
  int writes [4];
  int pending [4];
  int response_errors [4];
  int response_delay [4];
  int payload_count = 0;
  int checked_writes = 0;
  bit [3:0] address_taken = '0;
  bit [3:0] data_taken = '0;
  bit stalls = 1'b0;
  bit spurious = 1'b0;
  bit error_responses = 1'b0;
  bit modelled = 1'b0;
  int value_count = 0;
  int unknown_count = 0;
  int seed = 11;

  function automatic int random_below(input int limit);
    return int'($unsigned($random(seed)) % limit);
  endfunction

  task automatic report_value(input string message);
    value_count++;
    if (unknown_count + value_count <= REPORT_LIMIT) $display("VALUE_FAIL %s", message);
  endtask

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (rst_n !== 1'b1) begin
        pending[port] = 0;
        address_taken[port] = 1'b0;
        data_taken[port] = 1'b0;
        bvalid[port] <= 1'b0;
      end
      else begin
        if (awvalid[port] === 1'b1 && awready[port]) begin
          writes[port]++;
          pending[port]++;
          if (^awaddr[port] === 1'bx) begin
            payload_count++;
            $display("XCHECK_FAIL m%0d_axi_awaddr is unknown in a handshake at %0t ps", port, $time);
          end
          else if (modelled) begin
            if (expected_head[port] == expected_tail[port]) begin
              report_value($sformatf("m%0d_axi write to line %h at %0t ps was not expected", port, awaddr[port], $time));
            end
            else if (awaddr[port] !== expected_line[port][expected_head[port] % QUEUE_DEPTH]) begin
              report_value($sformatf("m%0d_axi_awaddr is %h, expected %h, at %0t ps", port, awaddr[port],
                                     expected_line[port][expected_head[port] % QUEUE_DEPTH], $time));
            end
          end
          address_taken[port] = 1'b1;
        end
        if (wvalid[port] === 1'b1 && wready[port]) begin
          if (^{wdata[port], wstrb[port]} === 1'bx) begin
            payload_count++;
            $display("XCHECK_FAIL m%0d_axi write data is unknown in a handshake at %0t ps", port, $time);
          end
          else if (modelled && expected_head[port] != expected_tail[port]) begin
            if (wdata[port] !== expected_data[port][expected_head[port] % QUEUE_DEPTH]
                || wstrb[port] !== expected_strb[port][expected_head[port] % QUEUE_DEPTH]) begin
              report_value($sformatf("m%0d_axi write data to line %h differs from the reference at %0t ps", port,
                                     expected_line[port][expected_head[port] % QUEUE_DEPTH], $time));
            end
          end
          data_taken[port] = 1'b1;
        end
        if (address_taken[port] && data_taken[port]) begin
          address_taken[port] = 1'b0;
          data_taken[port] = 1'b0;
          if (modelled && expected_head[port] != expected_tail[port]) begin
            expected_head[port]++;
            checked_writes++;
          end
        end

        if (bvalid[port] && bready[port] === 1'b1) begin
          if (bresp[port] != 2'b00) response_errors[port]++;
          if (pending[port] > 0) pending[port]--;
          bvalid[port] <= port == 3 && spurious;
          response_delay[port] = random_below(16);
        end
        else if (!bvalid[port] && (pending[port] > 0 && response_delay[port] == 0 || port == 3 && spurious)) begin
          bvalid[port] <= 1'b1;
          bresp[port] <= (port == 1 && error_responses) ? 2'b10 : 2'b00;
        end
        else if (response_delay[port] > 0) begin
          response_delay[port]--;
        end
      end

      awready[port] <= !stalls || random_below(4) != 0;
      wready[port] <= !stalls || random_below(4) != 0;
    end
  end

  // CHECKS
  // Outputs are sampled on the falling edge of their clock, when the last rising edge has settled.
  // After power-up every output must be known at every edge. Values are judged in the reset
  // windows and, for the ports, until traffic starts.
  bit reading = 1'b0;
  bit sending = 1'b0;
  bit irq_quiet = 1'b1;                     // IRQ_ENABLE is 0 since the last core reset
  logic [31:0] held_prdata = 32'd0;

  task automatic judge(input string name, input logic value, input bit check_value, input logic expected);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown_count++;
      if (unknown_count + value_count <= REPORT_LIMIT) begin
        $display("XCHECK_FAIL %s is %b at %0t ps (clk edge %0d, pclk edge %0d, clk edge %0d after release)",
                 name, value, $time, core_edges, apb_edges, release_edges);
      end
    end
    else if (check_value && value !== expected) begin
      value_count++;
      if (unknown_count + value_count <= REPORT_LIMIT) begin
        $display("VALUE_FAIL %s is %b, expected %b, at %0t ps (clk edge %0d, pclk edge %0d, clk edge %0d after release)",
                 name, value, expected, $time, core_edges, apb_edges, release_edges);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_edges >= TREADY_LATENCY || settled) begin
      if (release_edges < 0) begin
        judge("s_axis_tready", s_axis_tready, core_edges >= TREADY_LATENCY, 1'b0);
      end
      else begin
        judge("s_axis_tready", s_axis_tready, release_edges >= TREADY_RELEASE && !sending, 1'b1);
      end
    end
    if (core_edges >= CORE_LATENCY || settled) begin
      settled = 1'b1;
      for (int port = 0; port < 4; port++) begin
        judge($sformatf("m%0d_axi_awvalid", port), awvalid[port], !sending || release_edges < 0 && core_edges >= CORE_LATENCY, 1'b0);
        judge($sformatf("m%0d_axi_wvalid", port), wvalid[port], !sending || release_edges < 0 && core_edges >= CORE_LATENCY, 1'b0);
        if (release_edges < 0) begin
          judge($sformatf("m%0d_axi_bready", port), bready[port], core_edges >= CORE_LATENCY, 1'b0);
        end
        else begin
          judge($sformatf("m%0d_axi_bready", port), bready[port], release_edges >= BREADY_RELEASE, 1'b1);
        end
      end
    end
  end

  // PRDATA holds the data of the last read that completed, and 0 after presetn.
  always @(negedge pclk) begin
    if (apb_edges >= APB_LATENCY || apb_settled) begin
      judge("pready", pready, !reading || presetn === 1'b0 && apb_edges >= APB_LATENCY, 1'b0);
      judge("pslverr", pslverr, !reading || presetn === 1'b0 && apb_edges >= APB_LATENCY, 1'b0);
    end
    if (apb_edges >= IRQ_LATENCY || apb_settled) begin
      apb_settled = 1'b1;
      judge("irq", irq, presetn === 1'b0 && apb_edges >= IRQ_LATENCY || irq_quiet && core_pclk_edges >= IRQ_LATENCY, 1'b0);
      if (^prdata === 1'bx) begin
        judge("prdata", 1'bx, 1'b0, 1'b0);
      end
      else if (presetn === 1'b1 && pready === 1'b1 && psel && !pwrite) begin
        held_prdata = prdata;
      end
      else if (prdata !== held_prdata && (presetn === 1'b1 || apb_edges >= IRQ_LATENCY)) begin
        report_value($sformatf("prdata is %h, expected %h held, at %0t ps (pclk edge %0d)", prdata, held_prdata, $time, apb_edges));
      end
    end
  end

  always @(negedge presetn) held_prdata = 32'd0;

  // START STATE
  // A simulator that starts registers at 0 would pass without testing anything, so the
  // outputs must be unknown before the resets act.
  int unknown_before = 0;

  initial begin
    logic [15:0] outputs;

    #100;
    outputs = {s_axis_tready, awvalid, wvalid, bready, pready, pslverr, irq};
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      unknown_before += (outputs[bit_index] !== 1'b0 && outputs[bit_index] !== 1'b1);
    end
  end

  // COUNTER MEMORIES
  // Their words start at X, and the clear after reset must leave none of them unknown.
  function automatic int unknown_words(input int part);
    int count = 0;
    for (int word = 0; word < 64; word++) begin
      case (part)
        0: count += (^{dut.u_part0.u_count0.u_macro.memory[word], dut.u_part0.u_count1.u_macro.memory[word]} === 1'bx);
        1: count += (^{dut.u_part1.u_count0.u_macro.memory[word], dut.u_part1.u_count1.u_macro.memory[word]} === 1'bx);
        2: count += (^{dut.u_part2.u_count0.u_macro.memory[word], dut.u_part2.u_count1.u_macro.memory[word]} === 1'bx);
        default: count += (^{dut.u_part3.u_count0.u_macro.memory[word], dut.u_part3.u_count1.u_macro.memory[word]} === 1'bx);
      endcase
    end
    return count;
  endfunction

  // APB ACCESSES
  localparam int ACCESS_LIMIT = 64;         // pclk cycles

  int reads = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] data, output logic error);
    int waited = 0;

    paddr <= address;
    pwrite <= write;
    pwdata <= value;
    psel <= 1'b1;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    while (pready !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(posedge pclk);
      waited++;
    end
    reads += !write;
    data = prdata;
    error = pslverr;
    if (pready !== 1'b1) begin
      report_value($sformatf("access to 0x%03h got no PREADY in %0d pclk cycles", address, ACCESS_LIMIT));
      error = 1'bx;
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    @(posedge pclk);
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic expected_error);
    logic [31:0] data;
    logic error;

    apb_access(1'b0, address, 32'd0, data, error);
    if (^data === 1'bx) begin
      $display("XCHECK_FAIL prdata is %h in the read of 0x%03h", data, address);
      unknown_count++;
    end
    else if (error !== expected_error || data !== expected) begin
      report_value($sformatf("read of 0x%03h gave %h with pslverr %b, expected %h with %b", address, data, error, expected, expected_error));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic error;

    // The interrupt can rise before the write completes.
    if (address == 12'h018 && value[2:0] != 3'd0) irq_quiet = 1'b0;
    apb_access(1'b1, address, value, data, error);
    if (error !== 1'b0) begin
      report_value($sformatf("write of %h to 0x%03h gave pslverr %b", value, address, error));
    end
    case (address)
      12'h000: model_digit = value & 32'h0000_1f1f;
      12'h004: model_position = value[4:0];
      12'h008: model_size = value[8:0];
      12'h00C: if (value[0] && modelled) model_close();
      12'h018: model_irq_enable = value[2:0];
      default: begin
      end
    endcase
  endtask

  // Every offset from 0x000 to 0x04C, against the reference. The two unused offsets complete
  // with PSLVERR and 0. IRQ_STATUS.idle is set when the engine has gone busy and idle since the
  // last clear.
  task automatic check_registers(input logic [2:0] irq_status);
    logic [31:0] expected;

    for (int offset = 0; offset <= 'h4C; offset += 4) begin
      case (offset)
        'h000: expected = model_digit;
        'h004: expected = 32'(model_position);
        'h008: expected = 32'(model_size);
        'h014: expected = {29'd0, irq_status};
        'h018: expected = {29'd0, model_irq_enable};
        'h020: expected = 32'(model_elements);
        'h024: expected = 32'(model_format_errors);
        'h028: expected = 32'(model_batches);
        'h030, 'h034, 'h038, 'h03C: expected = 32'(writes[(offset - 'h30) / 4]);
        'h040, 'h044, 'h048, 'h04C: expected = 32'(response_errors[(offset - 'h40) / 4]);
        default: expected = 32'd0;
      endcase
      check_read(12'(offset), expected, offset == 'h01C || offset == 'h02C);
    end
  endtask

  // STREAM
  // Lines come from a small pool, so elements meet on lines, words and bins. A lane is present,
  // empty or partly kept (a format error).
  bit stream_stop = 1'b0;
  int accepted = 0;
  int mixed_from = 1 << 30;                 // from this beat on, lane 0 is present and lane 3 partly kept

  function automatic logic [63:0] random_element();
    logic [27:0] line;
    line = {12'hA5C, 8'(random_below(3)), 8'(random_below(16))};
    return {line, 4'(random_below(16)), 32'($random(seed))};
  endfunction

  task automatic stream_beats(input int count, input int last_one_in);
    logic [31:0] keep;
    int choice;
    int waited;

    for (int beat = 0; beat < count && !stream_stop; beat++) begin
      keep = '0;
      for (int lane = 0; lane < 4; lane++) begin
        choice = random_below(10);
        s_axis_tdata[64 * lane +: 64] <= random_element();
        keep[8 * lane +: 8] = choice < 7 ? 8'hff : choice == 7 ? 8'h00 : 8'h3c;
      end
      if (accepted >= mixed_from) keep = {8'h3c, keep[23:8], 8'hff};
      s_axis_tkeep <= keep;
      s_axis_tlast <= random_below(last_one_in) == 0;
      s_axis_tvalid <= 1'b1;
      @(posedge clk);
      waited = 0;
      while (s_axis_tready !== 1'b1 && !stream_stop && waited < BATCH_LIMIT) begin
        @(posedge clk);
        waited++;
      end
      if (waited == BATCH_LIMIT) begin
        report_value($sformatf("a beat was not accepted in %0d cycles", BATCH_LIMIT));
        break;
      end
      if (!stream_stop) begin
        accepted++;
        if (modelled) model_beat(s_axis_tdata, s_axis_tkeep, s_axis_tlast);
      end
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tkeep <= '0;
    s_axis_tlast <= 1'b0;
  endtask

  task automatic drain(input string phase);
    int waited = 0;
    logic [31:0] status;
    logic error;

    while (waited < DRAIN_LIMIT && (expected_head[0] != expected_tail[0] || expected_head[1] != expected_tail[1]
           || expected_head[2] != expected_tail[2] || expected_head[3] != expected_tail[3]
           || pending[0] + pending[1] + pending[2] + pending[3] > 0)) begin
      @(posedge clk);
      waited++;
    end
    if (waited == DRAIN_LIMIT) begin
      report_value($sformatf("%s: writes still expected after %0d cycles (%0d %0d %0d %0d)", phase, DRAIN_LIMIT,
                             expected_tail[0] - expected_head[0], expected_tail[1] - expected_head[1],
                             expected_tail[2] - expected_head[2], expected_tail[3] - expected_head[3]));
    end
    waited = 0;
    do begin
      apb_access(1'b0, 12'h010, 32'd0, status, error);
      waited++;
    end while (status !== 32'd0 && waited < ACCESS_LIMIT);
    if (status !== 32'd0) report_value($sformatf("%s: STATUS is %h after the writes", phase, status));
  endtask

  // BATCH
  // One beat with an element for each channel (line bits [1:0]) and TLAST.
  task automatic send_batch();
    int waited = 0;

    @(posedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      s_axis_tdata[64 * lane +: 64] <= {26'h2A_BCDE, 2'(lane), 4'(lane), 32'hC0DE_0000 | 32'(lane)};
    end
    s_axis_tkeep <= '1;
    s_axis_tlast <= 1'b1;
    s_axis_tvalid <= 1'b1;
    @(posedge clk);
    while (s_axis_tready !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1) begin
      report_value($sformatf("the beat was not accepted in %0d cycles", ACCESS_LIMIT));
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tkeep <= '0;
    s_axis_tlast <= 1'b0;

    waited = 0;
    while ((writes[0] + writes[1] + writes[2] + writes[3] < 4 || pending[0] + pending[1] + pending[2] + pending[3] > 0
            || bvalid != 4'd0) && waited < BATCH_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited == BATCH_LIMIT) begin
      report_value($sformatf("the batch was not written and answered in %0d cycles (writes %0d %0d %0d %0d)",
                             BATCH_LIMIT, writes[0], writes[1], writes[2], writes[3]));
    end
    repeat (64) @(posedge clk);
  endtask

  function automatic logic [31:0] first_value(input logic [11:0] address, input bit after_batch);
    case (address)
      12'h000: return 32'h0000_0800;
      12'h008: return 32'h0000_0100;
      12'h014: return after_batch ? 32'h4 : 32'h0;
      12'h020: return after_batch ? 32'd4 : 32'd0;
      12'h028, 12'h030, 12'h034, 12'h038, 12'h03C: return after_batch ? 32'd1 : 32'd0;
      default: return 32'h0;
    endcase
  endfunction

  // RESET DURING TRAFFIC
  // rst_n falls between clock edges while beats are accepted back to back and the partitions are
  // busy. The bench side of the write ports resets with it. The stream source is taken to have a
  // two-stage synchronizer of its own, so it drops TVALID three edges later, and the beats of the
  // last few cycles carry an element and a format error, so the count pulses are live when the
  // reset takes effect.
  task automatic core_reset_in_traffic(input int after_beats);
    int waited = 0;

    while (accepted < after_beats && waited < BATCH_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (accepted < after_beats) report_value($sformatf("only %0d beats were accepted before the core reset", accepted));
    @(negedge clk);
    #100;
    rst_n = 1'b0;
    modelled = 1'b0;
    repeat (3) @(posedge clk);
    #100;
    s_axis_tvalid = 1'b0;
    stream_stop = 1'b1;
    spurious = 1'b0;
    error_responses = 1'b0;
    irq_quiet = 1'b1;
    #MID_RESET_LENGTH;

    // An access that starts 6 pclk edges after the fall completes with PSLVERR.
    @(posedge pclk);
    check_read(12'h020, 32'd0, 1'b1);
    @(negedge clk);
    #200;
    rst_n = 1'b1;
    stream_stop = 1'b0;
    model_reset();
    for (int port = 0; port < 4; port++) begin
      writes[port] = 0;
      response_errors[port] = 0;
    end
    modelled = 1'b1;
  endtask

  // WATCHDOG
  // A run that stalls is a failure of the design or the bench, never a pass.
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    report_value($sformatf("the run did not end in %0d cycles", WATCHDOG_CYCLES));
    $display("RESULT scx_top outputs 16 cycles %0d unknown %0d wrong %0d counter_words_unknown 0 unknown_before_reset %0d registers %0d writes %0d checked %0d beats %0d",
             cycle, unknown_count + payload_count, value_count, unknown_before, reads,
             writes[0] + writes[1] + writes[2] + writes[3], checked_writes, accepted);
    $finish;
  end

  // END OF RUN
  initial begin
    int memory_count;
    logic [31:0] data;
    logic error;

    model_reset();

    wait (release_edges >= 0);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    if (unknown_before == 0) begin
      report_value("no control output was unknown before the reset, so the run tested nothing");
    end

    memory_count = 0;
    for (int part = 0; part < 4; part++) begin
      if (unknown_words(part) != 0) begin
        $display("XCHECK_FAIL u_part%0d counter memories hold %0d unknown word pairs after the clear", part, unknown_words(part));
        memory_count += unknown_words(part);
      end
    end

    // A lost reset on a register with no path to a control output shows only in these reads, and
    // one on state that is used only by traffic only in the batch.
    @(posedge pclk);
    reading = 1'b1;
    for (int offset = 0; offset <= 'h4C; offset += 4) begin
      check_read(12'(offset), first_value(12'(offset), 1'b0), offset == 'h01C || offset == 'h02C);
    end
    sending = 1'b1;
    send_batch();
    for (int offset = 0; offset <= 'h4C; offset += 4) begin
      check_read(12'(offset), first_value(12'(offset), 1'b1), offset == 'h01C || offset == 'h02C);
    end

    // FIRST BURST
    // Small batches with every interrupt enabled, stalls on AW and W, and spurious responses on
    // port 3, so that pulses, pointers and the interrupt are live when the core reset falls.
    model_reset();
    modelled = 1'b1;
    write_register(12'h014, 32'h7);
    write_register(12'h018, 32'h7);
    write_register(12'h008, 32'd4);
    stalls = 1'b1;
    spurious = 1'b1;
    error_responses = 1'b1;
    mixed_from = 44;
    fork
      stream_beats(96, 6);
      core_reset_in_traffic(48);
    join

    // AFTER THE SECOND RESET
    // Nothing held may survive. The registers read as after reset once the clear is done, and a
    // flush with no open batch sends no close.
    repeat (200) @(posedge clk);
    check_registers(3'b000);
    write_register(12'h00C, 32'h1);
    repeat (64) @(posedge clk);
    check_read(12'h028, 32'd0, 1'b0);

    // SECOND BURST
    write_register(12'h000, 32'h0000_0302);
    write_register(12'h004, 32'h0000_0002);
    write_register(12'h008, 32'd5);
    write_register(12'h018, 32'h7);
    error_responses = 1'b1;
    stream_beats(64, 8);
    write_register(12'h00C, 32'h1);
    drain("second burst");
    error_responses = 1'b0;
    check_registers({1'b1, model_format_errors != 0, response_errors[1] != 0});
    if (irq !== 1'b1) report_value($sformatf("irq is %b with IRQ_STATUS and IRQ_ENABLE set", irq));
    write_register(12'h014, 32'h7);
    repeat (4) @(posedge pclk);
    if (irq !== 1'b0) report_value($sformatf("irq is %b after IRQ_STATUS was cleared", irq));

    // APB RESET ALONE
    // PRDATA returns to 0, the core keeps its registers, and the first access completes normally.
    check_read(12'h020, 32'(model_elements), 1'b0);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1_000;
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    check_read(12'h008, 32'd5, 1'b0);
    check_registers(3'b000);

    $display("RESULT scx_top outputs 16 cycles %0d unknown %0d wrong %0d counter_words_unknown %0d unknown_before_reset %0d registers %0d writes %0d checked %0d beats %0d",
             cycle, unknown_count + payload_count, value_count, memory_count, unknown_before, reads,
             writes[0] + writes[1] + writes[2] + writes[3], checked_writes, accepted);
    $finish;
  end

endmodule

// PARTITION
// rst_n is synchronous here. It is low from power-up for the top's minimum reset length in clk
// cycles. After a quiet window one entry that closes its batch is sent.
module reset_xcheck_part;

  localparam time CLK_HALF = 625;
  localparam int  RESET_CYCLES = 32;
  localparam int  RUN_CYCLES = 4000;
  localparam int  BATCH_LIMIT = 6000;
  localparam int  REPORT_LIMIT = 10;

  // The top's 8-edge budget less the 4 register stages in front of the partition's rst_n.
  localparam int OUTPUT_LATENCY = 4;
  localparam int BREADY_RELEASE = 12;
  localparam int CLEAR_LIMIT = 128;

  logic clk = 1'b0;

  always #CLK_HALF clk = ~clk;

  // STIMULUS
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic        in_keep = 1'b0;
  logic        in_last = 1'b0;
  logic        bvalid = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  end

  // DESIGN
  logic         in_ready;
  logic         stat_write;
  logic         stat_error;
  logic         stat_retired;
  logic         stat_busy;
  logic         awvalid;
  logic [27:0]  awaddr;
  logic         wvalid;
  logic [511:0] wdata;
  logic [63:0]  wstrb;
  logic         bready;
  logic [3:0]   scan_out;

  scx_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_keep       (in_keep),
    .in_last       (in_last),
    .cfg_digit0    (5'd0),
    .cfg_digit1    (5'd8),
    .stat_write    (stat_write),
    .stat_error    (stat_error),
    .stat_retired  (stat_retired),
    .stat_busy     (stat_busy),
    .m_axi_awvalid (awvalid),
    .m_axi_awready (1'b1),
    .m_axi_awaddr  (awaddr),
    .m_axi_wvalid  (wvalid),
    .m_axi_wready  (1'b1),
    .m_axi_wdata   (wdata),
    .m_axi_wstrb   (wstrb),
    .m_axi_bvalid  (bvalid),
    .m_axi_bready  (bready),
    .m_axi_bresp   (2'b00),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // WRITE RESPONSES
  int writes = 0;
  int pending = 0;
  int retired = 0;
  int errors = 0;
  int payload_count = 0;

  always @(posedge clk) begin
    if (awvalid === 1'b1) begin
      writes++;
      pending++;
      if (^{awaddr, wdata, wstrb} === 1'bx) begin
        payload_count++;
        $display("XCHECK_FAIL m_axi payload is unknown in a handshake at %0t ps", $time);
      end
    end
    if (bvalid && bready === 1'b1) begin
      pending--;
      bvalid <= 1'b0;
    end
    else if (!bvalid && pending > 0) begin
      bvalid <= 1'b1;
    end
    retired += (stat_retired === 1'b1);
    errors += (stat_error === 1'b1);
  end

  // EDGE COUNTS
  // An edge that samples rst_n low is the first of the reset.
  int reset_edges = -1;
  int release_edges = -1;
  int ready_edge = -1;

  always @(posedge clk) begin
    if (reset_edges >= 0) reset_edges++;
    else if (rst_n === 1'b0) reset_edges = 1;
    if (release_edges >= 0) release_edges++;
    else if (reset_edges > 0 && rst_n === 1'b1) release_edges = 1;
  end

  // CHECKS
  int unknown_count = 0;
  int value_count = 0;
  bit sending = 1'b0;

  task automatic judge(input string name, input logic value, input bit check_value, input logic expected);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown_count++;
      if (unknown_count + value_count <= REPORT_LIMIT) begin
        $display("XCHECK_FAIL %s is %b at %0t ps (clk edge %0d of the reset, %0d after release)",
                 name, value, $time, reset_edges, release_edges);
      end
    end
    else if (check_value && value !== expected) begin
      value_count++;
      if (unknown_count + value_count <= REPORT_LIMIT) begin
        $display("VALUE_FAIL %s is %b, expected %b, at %0t ps (clk edge %0d of the reset, %0d after release)",
                 name, value, expected, $time, reset_edges, release_edges);
      end
    end
  endtask

  always @(negedge clk) begin
    if (reset_edges >= OUTPUT_LATENCY) begin
      judge("in_ready", in_ready, release_edges < 0, 1'b0);
      judge("stat_write", stat_write, !sending, 1'b0);
      judge("stat_error", stat_error, 1'b1, 1'b0);
      judge("stat_retired", stat_retired, !sending, 1'b0);
      judge("stat_busy", stat_busy, !sending, 1'b0);
      judge("m_axi_awvalid", awvalid, !sending, 1'b0);
      judge("m_axi_wvalid", wvalid, !sending, 1'b0);
      if (release_edges < 0) begin
        judge("m_axi_bready", bready, 1'b1, 1'b0);
      end
      else begin
        judge("m_axi_bready", bready, release_edges >= BREADY_RELEASE, 1'b1);
      end
      if (release_edges >= 0 && ready_edge < 0 && in_ready === 1'b1) ready_edge = release_edges;
    end
  end

  // START STATE
  int unknown_before = 0;

  initial begin
    logic [7:0] outputs;

    #100;
    outputs = {in_ready, stat_write, stat_error, stat_retired, stat_busy, awvalid, wvalid, bready};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      unknown_before += (outputs[bit_index] !== 1'b0 && outputs[bit_index] !== 1'b1);
    end
  end

  // END OF RUN
  initial begin
    int memory_count;
    int waited;

    wait (release_edges >= 0);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    if (unknown_before == 0) begin
      $display("VALUE_FAIL no control output was unknown before the reset, so the run tested nothing");
      value_count++;
    end

    // The clear after reset must leave no counter word unknown, and then let entries in.
    memory_count = 0;
    for (int word = 0; word < 64; word++) begin
      memory_count += (^{dut.u_count0.u_macro.memory[word], dut.u_count1.u_macro.memory[word]} === 1'bx);
    end
    if (memory_count != 0) begin
      $display("XCHECK_FAIL counter memories hold %0d unknown word pairs after the clear", memory_count);
    end
    if (ready_edge < 0 || ready_edge > CLEAR_LIMIT) begin
      $display("VALUE_FAIL in_ready did not rise within %0d edges of release (edge %0d)", CLEAR_LIMIT, ready_edge);
      value_count++;
    end

    // BATCH
    // One element that closes its batch must give one write, one retirement and no error, after
    // which the partition is idle again.
    sending = 1'b1;
    @(posedge clk);
    in_data <= {28'h2AB_CDE0, 4'd3, 32'hC0DE_0003};
    in_keep <= 1'b1;
    in_last <= 1'b1;
    in_valid <= 1'b1;
    waited = 0;
    @(posedge clk);
    while (in_ready !== 1'b1 && waited < 64) begin
      @(posedge clk);
      waited++;
    end
    in_valid <= 1'b0;
    in_keep <= 1'b0;
    in_last <= 1'b0;

    waited = 0;
    while ((writes < 1 || pending > 0 || bvalid || retired < 1) && waited < BATCH_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (64) @(posedge clk);
    @(negedge clk);
    if (writes != 1 || retired != 1 || errors != 0 || stat_busy !== 1'b0) begin
      $display("VALUE_FAIL the batch gave %0d writes, %0d retirements and %0d errors, with stat_busy %b at the end",
               writes, retired, errors, stat_busy);
      value_count++;
    end

    $display("RESULT scx_part outputs 8 cycles %0d unknown %0d wrong %0d counter_words_unknown %0d unknown_before_reset %0d in_ready_edge %0d writes %0d",
             RUN_CYCLES, unknown_count + payload_count, value_count, memory_count, unknown_before, ready_edge, writes);
    $finish;
  end

endmodule
