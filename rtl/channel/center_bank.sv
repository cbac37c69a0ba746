// Center record bank

module center_bank (
  input  logic        clk,
  input  logic        rst_n,

  // Fetch reads and load writes, never in one cycle
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  // Memory BIST
  input  logic        bist_enable,
  input  logic        bist_read_enable,
  input  logic        bist_write_enable,
  input  logic [8:0]  bist_address,
  input  logic [63:0] bist_write_data
);

  logic        read_enable_q;
  logic        write_enable_q;
  logic [8:0]  address_q;
  logic [63:0] write_data_q;

  // Register the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_enable;
      write_enable_q <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= write_enable ? write_address : read_address;
    write_data_q <= write_data;
  end

  sram_1p_512x64 u_sram (
    .clk              (clk),
    .read_enable      (read_enable_q),
    .write_enable     (write_enable_q),
    .address          (address_q),
    .write_data       (write_data_q),
    .read_data        (read_data),
    .bist_enable      (bist_enable),
    .bist_read_enable (bist_read_enable),
    .bist_write_enable(bist_write_enable),
    .bist_address     (bist_address),
    .bist_write_data  (bist_write_data)
  );

endmodule
