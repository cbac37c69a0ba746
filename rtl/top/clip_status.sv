// Profile clip status

module clip_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sum_valid,
  input  logic        sum_last,
  input  logic        sum_clipped,
  input  logic        clear,
  output logic        clipped,
  output logic [15:0] count
);

  logic profile_clipped;
  logic profile_event;
  logic clear_seen;
  logic clear_edge;

  // Collect the clipped beats of each profile, and flag its end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_clipped <= 1'b0;
      profile_event   <= 1'b0;
    end else begin
      if (sum_valid) begin
        profile_clipped <= ~sum_last & (profile_clipped | sum_clipped);
      end
      profile_event <= sum_last & (profile_clipped | sum_clipped);
    end
  end

  // The clear comes from reg_clk flops and lasts two core cycles, so only
  // its first core cycle acts. A profile that ends in the same cycle sets the
  // flag again.
  assign clear_edge = clear & ~clear_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
      clipped    <= 1'b0;
      count      <= 16'd0;
    end else begin
      clear_seen <= clear;
      clipped    <= profile_event | (clipped & ~clear_edge);
      count      <= count + 16'(profile_event);
    end
  end

endmodule
