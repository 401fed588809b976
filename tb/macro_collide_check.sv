// Bench check that no beat buffer macro reads and writes one row on the same clock edge.
module macro_collide_check #(
  parameter int ADDRESS_BITS = 7
) (
  input logic                    rclk,
  input logic                    ren_in,
  input logic [ADDRESS_BITS-1:0] raddr_in,
  input logic                    wen_in,
  input logic [ADDRESS_BITS-1:0] waddr_in
);

  // Both clock pins take one clock in the RTL, so the read edge is also the write edge.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in) begin
      $display("ERROR %0.3f ns: %m: read and write of row %0d on one edge", $realtime, raddr_in);
      $display("BENCH FAIL: macro row collision in %m");
      $fatal(1, "row %0d at %0.3f ns", raddr_in, $realtime);
    end
  end

endmodule

bind fakeregfile_128x64 macro_collide_check #(.ADDRESS_BITS(7)) u_collide_check (
  .rclk     (rclk),
  .ren_in   (ren_in),
  .raddr_in (raddr_in),
  .wen_in   (wen_in),
  .waddr_in (waddr_in)
);
