// Stream port register with TKEEP checks, buffer slot accounting and flush marker insertion.
module stream_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic [255:0]     s_axis_tdata,
  input  logic [31:0]      s_axis_tkeep,
  input  logic             s_axis_tlast,
  input  logic             flush_set,
  output logic             flush_pending,
  input  logic             slot_free,
  output logic             write_valid,
  output logic [3:0][63:0] write_data,
  output logic [3:0]       write_present,
  output logic             write_last,
  output logic [2:0]       element_count,
  output logic [2:0]       format_count,
  output logic             holding
);

  // SLOT ACCOUNTING
  // used_slots counts the port register and the buffer entries. It is released one cycle after
  // the buffer reads a beat, so TREADY can be a register without a path from the read side.
  logic       accept;
  logic       marker_slot;       // the port register takes the flush marker this cycle
  logic       beat_kept;         // the beat holds a present element or TLAST
  logic       port_valid;        // the port register holds a beat or the marker
  logic       dropped;           // the port register holds a beat that does nothing
  logic [7:0] used_slots;
  logic [7:0] slots_base;
  logic       room_next;
  logic       pending_next;
  logic       marker_next;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign slots_base = used_slots - {7'd0, slot_free} - {7'd0, dropped} + {7'd0, marker_slot};
  assign room_next = accept ? slots_base < 8'd127 : slots_base < 8'd128;
  assign pending_next = (flush_pending | flush_set) & ~marker_slot;
  assign marker_next = pending_next & room_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_slots <= 8'd0;
      s_axis_tready <= 1'b0;
      marker_slot <= 1'b0;
      flush_pending <= 1'b0;
      port_valid <= 1'b0;
      write_valid <= 1'b0;
      dropped <= 1'b0;
    end
    else begin
      used_slots <= slots_base + {7'd0, accept};
      s_axis_tready <= room_next & ~marker_next;
      marker_slot <= marker_next;
      flush_pending <= pending_next;
      port_valid <= accept | marker_slot;
      write_valid <= accept & beat_kept | marker_slot;
      dropped <= accept & ~beat_kept;
    end
  end

  // EMPTY BEATS
  // A beat with no present element and no TLAST has no effect, so it never enters the
  // buffer. Its format errors are still counted, and its slot is released a cycle later.
  logic [3:0] lane_full;

  for (genvar i = 0; i < 4; i++) begin : g_input_lane
    assign lane_full[i] = &s_axis_tkeep[8 * i +: 8];
  end

  assign beat_kept = s_axis_tlast | (|lane_full);

  // PORT REGISTER
  // The flush marker is a beat with every keep bit clear and TLAST set.
  logic [31:0] keep;
  logic        port_clk;

  clock_gate u_port_gate (
    .clk     (clk),
    .enable  (accept | marker_slot),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    write_data <= s_axis_tdata;
    keep <= s_axis_tkeep & {32{~marker_slot}};
    write_last <= s_axis_tlast | marker_slot;
  end

  // KEEP CHECK
  logic [3:0] partial;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    assign write_present[i] = &keep[8 * i +: 8];
    assign partial[i] = (|keep[8 * i +: 8]) & ~write_present[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_count <= 3'd0;
      format_count <= 3'd0;
    end
    else if (port_valid) begin
      element_count <= 3'(write_present[0]) + 3'(write_present[1]) + 3'(write_present[2]) + 3'(write_present[3]);
      format_count <= 3'(partial[0]) + 3'(partial[1]) + 3'(partial[2]) + 3'(partial[3]);
    end
    else begin
      element_count <= 3'd0;
      format_count <= 3'd0;
    end
  end

  assign holding = write_valid | marker_slot;

endmodule
