// Read-modify-write engine that returns and increments one bin of a counter memory each cycle.
module bin_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_valid,
  input  logic [7:0]  request_bin,
  output logic        read_enable,
  output logic [5:0]  read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,
  output logic [7:0]  old_value,
  output logic        busy
);

  // Bins hold at most 256, so only the low 9 bits of each 16-bit field are used and kept. A returned
  // value is taken before its increment, so it never exceeds 255.

  // READ
  logic       read_valid;
  logic [7:0] read_bin;
  logic       data_valid;
  logic [7:0] data_bin;

  assign read_enable = request_valid;
  assign read_address = request_bin[7:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end
    else begin
      read_valid <= request_valid;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bin <= request_bin;
    data_bin <= read_bin;
  end

  // FORWARDING
  // The memory read happens two cycles before the value is used, so the updates one, two and three
  // elements ahead have not landed when it is sampled (the third is written on the sampling edge, and
  // the memory's answer to a read and a write of one word on one edge is undefined). Every update
  // writes its whole word, so the youngest update in flight to the element's word is taken in place of
  // the memory's word, whichever field it changed.
  localparam int FIELDS = 4;

  logic [FIELDS*9-1:0] stored_word;
  logic                update_valid;
  logic [5:0]          update_address;
  logic [FIELDS*9-1:0] update_word;
  logic [7:0]          update_old;
  logic                landed_valid;
  logic [5:0]          landed_address;
  logic [FIELDS*9-1:0] landed_word;
  logic                older_valid;
  logic [5:0]          older_address;
  logic [FIELDS*9-1:0] older_word;
  logic [FIELDS*9-1:0] current_word;

  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      stored_word[field*9 +: 9] = read_data[field*16 +: 9];
    end
  end

  always_comb begin
    if (update_valid && update_address == data_bin[7:2]) begin
      current_word = update_word;
    end
    else if (landed_valid && landed_address == data_bin[7:2]) begin
      current_word = landed_word;
    end
    else if (older_valid && older_address == data_bin[7:2]) begin
      current_word = older_word;
    end
    else begin
      current_word = stored_word;
    end
  end

  // INCREMENT
  logic [7:0]          current_value;
  logic [FIELDS*9-1:0] next_word;

  assign current_value = current_word[data_bin[1:0]*9 +: 8];

  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      next_word[field*9 +: 9] = data_bin[1:0] == 2'(field) ? current_word[field*9 +: 9] + 9'd1 : current_word[field*9 +: 9];
    end
  end

  // UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      landed_valid <= 1'b0;
      older_valid <= 1'b0;
    end
    else begin
      update_valid <= data_valid;
      landed_valid <= update_valid;
      older_valid <= landed_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_address <= data_bin[7:2];
    update_word <= next_word;
    update_old <= current_value;
    landed_address <= update_address;
    landed_word <= update_word;
    older_address <= landed_address;
    older_word <= landed_word;
  end

  // WRITE
  assign write_enable = update_valid;
  assign write_address = update_address;
  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      write_data[field*16 +: 16] = {7'd0, update_word[field*9 +: 9]};
    end
  end
  assign write_mask = '1;
  assign old_value = update_old;
  assign busy = request_valid | read_valid | data_valid | update_valid;

endmodule
