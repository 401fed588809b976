// Simulation model of the 128 x 64 register file with one read and one bit-masked write port.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

`ifdef MACRO_COLLIDE_UNKNOWN
  // COLLISION DATA
  // The kit's view has no arc between a read and a write of one word on the same edge, so this
  // mode returns unknown data then. Verilator has no X and gets a free-running xorshift word, kept
  // apart from $urandom so that a seed gives the bench the same stimulus as in the default mode.
  // The read port compares wen_in at its own edge, which holds while rclk and wclk are one clock.
  logic [63:0] collide_data;

`ifdef VERILATOR
  logic [63:0] collide_state = 64'h9e37_79b9_7f4a_7c15;
  logic [63:0] collide_mix1;
  logic [63:0] collide_mix2;

  assign collide_mix1 = collide_state ^ (collide_state << 13);
  assign collide_mix2 = collide_mix1 ^ (collide_mix1 >> 7);

  always_ff @(posedge rclk) begin
    collide_state <= collide_mix2 ^ (collide_mix2 << 17);
  end

  assign collide_data = collide_state;
`else
  assign collide_data = 'x;
`endif

`endif

  // READ PORT
  // A read of the word written on the same edge returns the old data, and the output holds between reads.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
`ifdef MACRO_COLLIDE_UNKNOWN
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= collide_data;
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
`else
      rdata_out <= memory[raddr_in];
`endif
    end
  end

endmodule
