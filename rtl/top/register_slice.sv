// Stream register slice

module register_slice #(
  parameter int WIDTH = 65,
  parameter bit FULL_RATE = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Enable the clock gates from the slice's own flops and out_ready only, to
  // keep in_valid, which may come from across the strip, off the early gate
  // clock. A data register is clocked whenever it is free, so its data is
  // undefined while its valid is low.

  logic accept;
  logic main_load;
  logic main_clk;
  logic out_valid_next;
  logic in_ready_next;
  logic [WIDTH-1:0] main_data;

  assign accept = in_valid & in_ready;

  if (FULL_RATE) begin : g_skid

    logic advance;
    logic skid_valid;
    logic skid_valid_next;
    logic skid_load;
    logic skid_clk;
    logic [WIDTH-1:0] skid_data;

    assign advance = ~out_valid | out_ready;

    // Park a beat that meets a stalled output
    assign skid_load       = ~skid_valid & ~advance;
    assign skid_valid_next = ~advance & (skid_valid | accept);
    assign main_load       = advance;
    assign main_data       = skid_valid ? skid_data : in_data;
    assign out_valid_next  = ~advance | skid_valid | accept;
    assign in_ready_next   = ~skid_valid_next;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= skid_valid_next;
      end
    end

    clock_gate u_skid_gate (
      .clk        (clk),
      .enable     (skid_load),
      .test_enable(test_enable),
      .gated_clk  (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data <= in_data;
    end

  end else begin : g_single

    // Take a beat only into an empty slice, so the ready needs no lookahead
    assign main_load      = in_ready;
    assign main_data      = in_data;
    assign out_valid_next = (out_valid & ~out_ready) | accept;
    assign in_ready_next  = ~out_valid_next;

  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      in_ready  <= in_ready_next;
    end
  end

  clock_gate u_main_gate (
    .clk        (clk),
    .enable     (main_load),
    .test_enable(test_enable),
    .gated_clk  (main_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= main_data;
  end

endmodule
