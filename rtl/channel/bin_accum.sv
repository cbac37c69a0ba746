// Bin accumulator

module bin_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,

  // Update from the range split
  input  logic        update_valid,
  input  logic [7:0]  update_address,
  input  logic [15:0] update_i,
  input  logic [15:0] update_q,

  // Bank read
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,

  // Bank write, and the write registered in the bank
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  input  logic        bank_write_enable,
  input  logic [7:0]  bank_write_address,
  input  logic [31:0] bank_write_data
);

  import ssp_pkg::saturate16;

  logic [2:0]       valid_stage;
  logic [2:0][7:0]  address_stage;
  logic [2:0][31:0] delta_stage;
  logic             written_valid;
  logic [7:0]       written_address;
  logic [1:0][31:0] written_data;
  logic [1:0]       match;
  logic [31:0]      previous;

  // Read the bin as the update leaves the range split
  assign read_enable = update_valid & advance;
  assign read_address = update_address;

  // A bank takes at most one update every two cycles. The two previous updates may still
  // be in flight when the read data returns, so compare against them a cycle ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      written_valid <= '0;
      match <= '0;
    end else begin
      valid_stage <= {valid_stage[1:0], read_enable};
      written_valid <= bank_write_enable;
      match[0] <= bank_write_enable & (bank_write_address == address_stage[1]);
      match[1] <= written_valid & (written_address == address_stage[1]);
    end
  end

  always_ff @(posedge clk) begin
    address_stage <= {address_stage[1:0], update_address};
    delta_stage <= {delta_stage[1:0], update_q, update_i};
    written_address <= bank_write_address;
    written_data <= {written_data[0], bank_write_data};
  end

  // Forward the newest value in flight, else take the bank
  always_comb begin
    if (match[0]) begin
      previous = written_data[0];
    end else if (match[1]) begin
      previous = written_data[1];
    end else begin
      previous = read_data;
    end
  end

  // Add with saturation
  assign write_enable = valid_stage[2];
  assign write_address = address_stage[2];
  assign write_data[15:0] = saturate16(40'($signed(previous[15:0])) + 40'($signed(delta_stage[2][15:0])));
  assign write_data[31:16] = saturate16(40'($signed(previous[31:16])) + 40'($signed(delta_stage[2][31:16])));

endmodule
