// Descriptor distribution

module desc_dist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              core_ready,

  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [127:0]      desc_data,

  input  logic [3:0][15:0]  carrier_step,
  input  logic [3:0][15:0]  load_count,
  output logic [3:0][15:0]  desc_count_next,

  output logic              lookup_valid,
  output logic [7:0]        lookup_index,
  input  logic              weight_valid,
  input  logic [63:0]       weight_data,

  output logic [3:0]        cdesc_valid,
  input  logic [3:0]        cdesc_ready,
  output logic [3:0][63:0]  cdesc_data,
  output logic [3:0]        cdesc_last
);

  logic         accept;
  logic         held;
  logic         fresh;
  logic         capture_clk;
  logic [127:0] held_data;
  logic [1:0]   held_channel;
  logic         snapshot_clk;
  logic [15:0]  held_step;
  logic [15:0]  held_loads;
  logic         held_weights_clk;
  logic [63:0]  held_weights;
  logic         weights_ready;
  logic         move;
  logic [3:0]   slot_valid;
  logic [3:0][1:0]  beat_count;
  logic [3:0][63:0] beats;
  logic [3:0]   slice_ready;
  logic [3:0]   slice_ready_seen;
  logic [3:0]   bus_valid_last;
  logic [3:0]   offer;
  logic [3:0]   send;
  logic [1:0]   send_channel;
  logic [3:0]   bus_valid;
  logic         bus_clk;
  logic [63:0]  bus_data;
  logic         bus_last;
  logic [3:0][15:0] desc_count;
  logic [15:0]  count_plus_one;

  // Capture a descriptor at the pin
  assign accept = desc_valid & desc_ready;

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(test_enable),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_data <= desc_data;
  end

  assign held_channel = held_data[1:0];

  // Hold one descriptor, so the ready drops right after every beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held       <= 1'b0;
      fresh      <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      held       <= (held & ~move) | accept;
      fresh      <= accept;
      desc_ready <= core_ready & ~((held & ~move) | accept);
    end
  end

  // Count accepted descriptors per channel
  assign count_plus_one = desc_count[held_channel] + 16'd1;

  for (genvar channel = 0; channel < 4; channel++) begin : g_count

    logic [15:0] count;

    assign desc_count_next[channel] = (fresh & (held_channel == channel)) ? count_plus_one : count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 16'd0;
      end else begin
        count <= desc_count_next[channel];
      end
    end

    assign desc_count[channel] = count;

  end

  // Snapshot step and load count in the cycle after acceptance
  clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (fresh),
    .test_enable(test_enable),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    held_step  <= carrier_step[held_channel];
    held_loads <= load_count[held_channel];
  end

  // Look up the weights in the cycle after acceptance
  // The descriptor keeps the entry it read until it moves into its slot, so a
  // descriptor that waits for a full channel never holds up a register access
  // to the table.
  assign lookup_valid = fresh;
  assign lookup_index = held_data[25:18];

  clock_gate u_held_weights_gate (
    .clk        (clk),
    .enable     (weight_valid),
    .test_enable(test_enable),
    .gated_clk  (held_weights_clk)
  );

  always_ff @(posedge held_weights_clk) begin
    held_weights <= weight_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weights_ready <= 1'b0;
    end else begin
      weights_ready <= (weights_ready & ~move) | weight_valid;
    end
  end

  // Move into the channel's slot once the weights are in
  assign move = held & weights_ready & ~slot_valid[held_channel];

  // Read each slice's ready through a register in the spine
  // The slices sit at the channel end of the strip, so their ready is a cycle
  // old here. A beat sent in either of the last two cycles has not shown in
  // it yet, so those channels are skipped, and every bus beat still finds its
  // single-entry slice empty a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_ready_seen <= 4'd0;
      bus_valid_last   <= 4'd0;
    end else begin
      slice_ready_seen <= slice_ready;
      bus_valid_last   <= bus_valid;
    end
  end

  // Pick the lowest channel whose slice is free
  assign offer = slot_valid & slice_ready_seen & ~bus_valid & ~bus_valid_last;

  always_comb begin
    send_channel = 2'd0;
    for (int candidate = 3; candidate >= 0; candidate--) begin
      if (offer[candidate]) begin
        send_channel = 2'(candidate);
      end
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_slot

    logic         desc_load;
    logic         desc_clk;
    logic         valid;
    logic [1:0]   beat;
    logic [127:0] descriptor;
    logic [15:0]  step;
    logic [15:0]  loads;
    logic [63:0]  weights;

    assign desc_load = move & (held_channel == channel);

    clock_gate u_desc_gate (
      .clk        (clk),
      .enable     (desc_load),
      .test_enable(test_enable),
      .gated_clk  (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      descriptor <= held_data;
      step       <= held_step;
      loads      <= held_loads;
      weights    <= held_weights;
    end

    // Send beats in order, the slot is free after beat 3
    assign send[channel] = offer[channel] & (send_channel == channel);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        beat  <= 2'd0;
      end else begin
        valid <= (valid & ~(send[channel] & (beat == 2'd3))) | desc_load;
        beat  <= beat + 2'(send[channel]);
      end
    end

    assign slot_valid[channel] = valid;
    assign beat_count[channel] = beat;

    always_comb begin
      case (beat)
        2'd0:    beats[channel] = descriptor[63:0];
        2'd1:    beats[channel] = descriptor[127:64];
        2'd2:    beats[channel] = weights;
        default: beats[channel] = {32'd0, loads, step};
      endcase
    end

  end

  // Register the shared bus, so the strip crossing starts at a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 4'd0;
    end else begin
      bus_valid <= send;
    end
  end

  // Hold the bus between beats
  // The slices load the bus whenever they are free, so a bus that changed
  // while idle would reach the channels' pins and toggle 65 wires across the
  // strip for nothing.
  clock_gate u_bus_gate (
    .clk        (clk),
    .enable     (|send),
    .test_enable(test_enable),
    .gated_clk  (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_data <= beats[send_channel];
    bus_last <= beat_count[send_channel] == 2'd3;
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_slice
    register_slice #(
      .WIDTH    (65),
      .FULL_RATE(1'b0)
    ) u_slice (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .in_valid   (bus_valid[channel]),
      .in_ready   (slice_ready[channel]),
      .in_data    ({bus_last, bus_data}),
      .out_valid  (cdesc_valid[channel]),
      .out_ready  (cdesc_ready[channel]),
      .out_data   ({cdesc_last[channel], cdesc_data[channel]})
    );
  end

endmodule
