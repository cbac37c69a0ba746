// Composite profile adder

module profile_sum (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic [3:0]        cprof_valid,
  output logic [3:0]        cprof_ready,
  input  logic [3:0][63:0]  cprof_data,
  input  logic [3:0]        cprof_last,

  input  logic              space,
  output logic              allocate,
  output logic              sum_valid,
  output logic [63:0]       sum_data,
  output logic              sum_last,
  output logic              sum_clipped
);

  logic [3:0]        beat_valid;
  logic [3:0][63:0]  beat_data;
  logic [3:0]        beat_last;
  logic              first;
  logic              pop;
  logic [3:0]        lane_clipped;

  for (genvar channel = 0; channel < 4; channel++) begin : g_slice
    register_slice #(
      .WIDTH    (65),
      .FULL_RATE(1'b1)
    ) u_slice (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .in_valid   (cprof_valid[channel]),
      .in_ready   (cprof_ready[channel]),
      .in_data    ({cprof_last[channel], cprof_data[channel]}),
      .out_valid  (beat_valid[channel]),
      .out_ready  (pop),
      .out_data   ({beat_last[channel], beat_data[channel]})
    );
  end

  // Join the four returns, and start a profile only with a free buffer
  assign pop      = (&beat_valid) & (~first | space);
  assign allocate = pop & first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first     <= 1'b1;
      sum_valid <= 1'b0;
    end else begin
      first     <= pop ? (&beat_last) : first;
      sum_valid <= pop;
    end
  end

  // Mark the summed beat that ends a profile
  assign sum_last = sum_valid & first;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    logic signed [16:0] pair_low;
    logic signed [16:0] pair_high;
    logic signed [17:0] total;

    // Add channel pairs
    always_ff @(posedge clk) begin
      pair_low  <= 17'(signed'(beat_data[0][16 * lane +: 16])) + 17'(signed'(beat_data[1][16 * lane +: 16]));
      pair_high <= 17'(signed'(beat_data[2][16 * lane +: 16])) + 17'(signed'(beat_data[3][16 * lane +: 16]));
    end

    // Add the pairs and saturate once
    assign total = 18'(pair_low) + 18'(pair_high);
    assign sum_data[16 * lane +: 16] = (total > 18'sd32767)  ? 16'sh7fff
                                     : (total < -18'sd32768) ? 16'sh8000
                                     : total[15:0];
    assign lane_clipped[lane] = (total > 18'sd32767) | (total < -18'sd32768);

  end

  assign sum_clipped = |lane_clipped;

endmodule
