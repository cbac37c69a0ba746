// Two-port 256x32 SRAM wrapper

module sram_2p_256x32 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        bist_enable,
  input  logic        bist_read_enable,
  input  logic        bist_write_enable,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_write_data
);

  logic        read_enable_q;
  logic [7:0]  read_address_q;
  logic        write_enable_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        bist_enable_q;
  logic        bist_read_enable_q;
  logic        bist_write_enable_q;
  logic [7:0]  bist_address_q;
  logic [31:0] bist_write_data_q;
  logic [31:0] macro_data;

  // Launch macro inputs on the falling edge, which covers the macro input hold.
  // Keep these registers in every wrapper, so that synthesis does not merge
  // equal ones across macros and each macro keeps its own beside it.
  (* keep *) always_ff @(negedge clk) begin
    read_enable_q       <= read_enable;
    read_address_q      <= read_address;
    write_enable_q      <= write_enable;
    write_address_q     <= write_address;
    write_data_q        <= write_data;
    bist_enable_q       <= bist_enable;
    bist_read_enable_q  <= bist_read_enable;
    bist_write_enable_q <= bist_write_enable;
    bist_address_q      <= bist_address;
    bist_write_data_q   <= bist_write_data;
  end

  // Port A reads and port B writes, in both modes
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (read_enable_q),
    .A_WEN      (1'b0),
    .A_REN      (read_enable_q),
    .A_ADDR     (read_address_q),
    .A_DIN      ({32{1'b0}}),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_data),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_enable_q),
    .A_BIST_MEN (bist_read_enable_q),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (bist_read_enable_q),
    .A_BIST_ADDR(bist_address_q),
    .A_BIST_DIN ({32{1'b0}}),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (clk),
    .B_MEN      (write_enable_q),
    .B_WEN      (write_enable_q),
    .B_REN      (1'b0),
    .B_ADDR     (write_address_q),
    .B_DIN      (write_data_q),
    .B_DLY      (1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .B_DOUT     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (bist_enable_q),
    .B_BIST_MEN (bist_write_enable_q),
    .B_BIST_WEN (bist_write_enable_q),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(bist_address_q),
    .B_BIST_DIN (bist_write_data_q),
    .B_BIST_BM  ({32{1'b1}})
  );

  // Capture read data
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
