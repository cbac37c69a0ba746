// Bin bank

module bin_bank (
  input  logic        clk,
  input  logic        rst_n,

  // Reads from the accumulator or the readout
  input  logic        accumulate_read,
  input  logic [7:0]  accumulate_read_address,
  input  logic        readout_read,
  input  logic [7:0]  readout_address,
  output logic [31:0] read_data,

  // Writes from the accumulator or zeroes from the readout
  input  logic        accumulate_write,
  input  logic [7:0]  accumulate_write_address,
  input  logic [31:0] accumulate_write_data,
  input  logic        clear,
  input  logic [7:0]  clear_address,

  // Registered write, for forwarding
  output logic        write_enable_q,
  output logic [7:0]  write_address_q,
  output logic [31:0] write_data_q,

  // Memory BIST
  input  logic        bist_enable,
  input  logic        bist_read_enable,
  input  logic        bist_write_enable,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_write_data
);

  logic       read_enable_q;
  logic [7:0] read_address_q;

  // Register both ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      read_enable_q <= accumulate_read | readout_read;
      write_enable_q <= accumulate_write | clear;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= accumulate_read ? accumulate_read_address : readout_address;
    write_address_q <= accumulate_write ? accumulate_write_address : clear_address;
    write_data_q <= accumulate_write ? accumulate_write_data : 32'd0;
  end

  sram_2p_256x32 u_sram (
    .clk              (clk),
    .read_enable      (read_enable_q),
    .read_address     (read_address_q),
    .read_data        (read_data),
    .write_enable     (write_enable_q),
    .write_address    (write_address_q),
    .write_data       (write_data_q),
    .bist_enable      (bist_enable),
    .bist_read_enable (bist_read_enable),
    .bist_write_enable(bist_write_enable),
    .bist_address     (bist_address),
    .bist_write_data  (bist_write_data)
  );

endmodule
