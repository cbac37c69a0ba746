// Weight table

module weight_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        core_ready,

  input  logic        lookup_valid,
  input  logic [7:0]  lookup_index,
  output logic        weight_valid,
  output logic [63:0] weight_data,

  input  logic        axi_request,
  input  logic        axi_write,
  input  logic [7:0]  axi_index,
  input  logic        axi_high,
  input  logic [63:0] axi_data,
  output logic        axi_acknowledge,
  output logic [31:0] axi_read_data,

  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [63:0] bist_data
);

  logic       axi_start;
  logic       read_enable;
  logic       write_enable;
  logic [7:0] address;
  logic [2:0] lookup_stage;
  logic [2:0] axi_stage;
  logic       answer_clk;

  // Grant lookups first
  // A descriptor is looked up in the cycle after it is accepted, which is
  // before any write whose address and data came later can start.
  assign axi_start = axi_request & ~axi_acknowledge & ~(|axi_stage) & core_ready & ~lookup_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable  <= lookup_valid | (axi_start & ~axi_write);
      write_enable <= axi_start & axi_write;
    end
  end

  always_ff @(posedge clk) begin
    address <= lookup_valid ? lookup_index : axi_index;
  end

  // The write data comes straight from the register domain's staging
  // register, which holds still for as long as the request is raised.
  sram_1p_256x64 u_sram (
    .clk              (clk),
    .read_enable      (read_enable),
    .write_enable     (write_enable),
    .address          (address),
    .write_data       (axi_data),
    .read_data        (weight_data),
    .bist_enable      (bist_enable),
    .bist_read_enable (bist_read),
    .bist_write_enable(bist_write),
    .bist_address     (bist_address),
    .bist_write_data  (bist_data)
  );

  // Follow each access to its read data. The acknowledge is the core half
  // of a four-phase handshake: it rises with the answer and falls only after
  // the request does, so the answer stays still across a reg_clk edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_stage    <= 3'd0;
      axi_stage       <= 3'd0;
      axi_acknowledge <= 1'b0;
    end else begin
      lookup_stage    <= {lookup_stage[1:0], lookup_valid};
      axi_stage       <= {axi_stage[1:0], axi_start};
      axi_acknowledge <= (axi_acknowledge & axi_request) | axi_stage[2];
    end
  end

  assign weight_valid = lookup_stage[2];

  // Hold the answer for the register domain
  clock_gate u_answer_gate (
    .clk        (clk),
    .enable     (axi_stage[2]),
    .test_enable(test_enable),
    .gated_clk  (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    axi_read_data <= axi_high ? weight_data[63:32] : weight_data[31:0];
  end

endmodule
