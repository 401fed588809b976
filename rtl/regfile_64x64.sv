// Counter memory wrapper around the 64 x 64 register file, with a registered read port.
module regfile_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // MACRO
  // A read and a write of one word on one edge return an undefined word, so callers forward their own updates.
  logic [63:0] macro_data;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (macro_data)
  );

  // READ REGISTER
  // Read data is valid two cycles after the read and held until the next read.
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end
    else begin
      read_pending <= read_enable;
    end
  end

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_pending),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
