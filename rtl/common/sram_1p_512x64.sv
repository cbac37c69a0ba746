// Single-port 512x64 SRAM wrapper

module sram_1p_512x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_read_enable,
  input  logic        bist_write_enable,
  input  logic [8:0]  bist_address,
  input  logic [63:0] bist_write_data
);

  logic        memory_enable_q;
  logic        read_enable_q;
  logic        write_enable_q;
  logic [8:0]  address_q;
  logic [63:0] write_data_q;
  logic        bist_enable_q;
  logic        bist_memory_enable_q;
  logic        bist_read_enable_q;
  logic        bist_write_enable_q;
  logic [8:0]  bist_address_q;
  logic [63:0] bist_write_data_q;
  logic [63:0] macro_data;

  // Launch macro inputs on the falling edge, which covers the macro input hold.
  // Keep these registers in every wrapper, so that synthesis does not merge
  // equal ones across macros and each macro keeps its own beside it.
  (* keep *) always_ff @(negedge clk) begin
    memory_enable_q      <= read_enable | write_enable;
    read_enable_q        <= read_enable;
    write_enable_q       <= write_enable;
    address_q            <= address;
    write_data_q         <= write_data;
    bist_enable_q        <= bist_enable;
    bist_memory_enable_q <= bist_read_enable | bist_write_enable;
    bist_read_enable_q   <= bist_read_enable;
    bist_write_enable_q  <= bist_write_enable;
    bist_address_q       <= bist_address;
    bist_write_data_q    <= bist_write_data;
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (memory_enable_q),
    .A_WEN      (write_enable_q),
    .A_REN      (read_enable_q),
    .A_ADDR     (address_q),
    .A_DIN      (write_data_q),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_data),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_enable_q),
    .A_BIST_MEN (bist_memory_enable_q),
    .A_BIST_WEN (bist_write_enable_q),
    .A_BIST_REN (bist_read_enable_q),
    .A_BIST_ADDR(bist_address_q),
    .A_BIST_DIN (bist_write_data_q),
    .A_BIST_BM  ({64{1'b1}})
  );

  // Capture read data
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
