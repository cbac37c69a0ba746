// Table-load distribution

module load_dist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              core_ready,

  input  logic              tload_valid,
  output logic              tload_ready,
  input  logic [63:0]       tload_data,
  input  logic              tload_last,

  input  logic [3:0][15:0]  desc_count_next,
  output logic [3:0][15:0]  load_count,

  output logic [3:0]        cload_valid,
  input  logic [3:0]        cload_ready,
  output logic [3:0][63:0]  cload_data,
  output logic [3:0]        cload_last
);

  logic        accept;
  logic        capture_valid;
  logic        capture_clk;
  logic [63:0] capture_data;
  logic        capture_last;
  logic        capture_in_packet;
  logic        header;
  logic [1:0]  header_channel;
  logic [63:0] tagged_data;
  logic [15:0] count_plus_one;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  fill;
  logic [1:0]  fill_next;
  logic [2:0][64:0] entries;
  logic [64:0] head;
  logic        head_header;
  logic [1:0]  head_channel;
  logic [1:0]  packet_channel;
  logic        out_in_packet;
  logic        pop;
  logic [3:0]  slice_ready;
  logic [3:0]  offer;

  // Capture a beat at the pin
  assign accept = tload_valid & tload_ready;

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(test_enable),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= tload_data;
    capture_last <= tload_last;
  end

  // Track packet boundaries at the capture register
  assign header         = capture_valid & ~capture_in_packet;
  assign header_channel = capture_data[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid     <= 1'b0;
      capture_in_packet <= 1'b0;
    end else begin
      capture_valid     <= accept;
      capture_in_packet <= capture_valid ? ~capture_last : capture_in_packet;
    end
  end

  // Count accepted loads per channel
  assign count_plus_one = load_count[header_channel] + 16'd1;

  for (genvar channel = 0; channel < 4; channel++) begin : g_count

    logic [15:0] count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 16'd0;
      end else if (header & (header_channel == channel)) begin
        count <= count_plus_one;
      end
    end

    assign load_count[channel] = count;

  end

  // Tag the header with the descriptors accepted up to its own cycle
  assign tagged_data = header ? {capture_data[63:48], desc_count_next[header_channel], capture_data[31:0]}
                              : capture_data;

  // Buffer three beats, enough for the two that a registered ready lets in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      fill          <= 2'd0;
      tload_ready   <= 1'b0;
    end else begin
      write_pointer <= capture_valid ? ((write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1) : write_pointer;
      read_pointer  <= pop ? ((read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1) : read_pointer;
      fill          <= fill_next;
      tload_ready   <= core_ready & (({1'b0, fill_next} + 3'(tload_ready)) < 3'd3);
    end
  end

  assign fill_next = fill + 2'(capture_valid) - 2'(pop);

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry

    logic        entry_load;
    logic        entry_clk;
    logic [64:0] value;

    assign entry_load = capture_valid & (write_pointer == entry);

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_load),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {capture_last, tagged_data};
    end

    assign entries[entry] = value;

  end

  // Steer the head beat to its channel
  assign head         = entries[read_pointer];
  assign head_header  = ~out_in_packet;
  assign head_channel = head_header ? head[1:0] : packet_channel;
  assign offer        = {4{fill != 2'd0}} & (4'b0001 << head_channel);
  assign pop          = (fill != 2'd0) & slice_ready[head_channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_in_packet <= 1'b0;
    end else if (pop) begin
      out_in_packet <= ~head[64];
    end
  end

  always_ff @(posedge clk) begin
    if (pop & head_header) begin
      packet_channel <= head[1:0];
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_slice
    register_slice #(
      .WIDTH    (65),
      .FULL_RATE(1'b1)
    ) u_slice (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .in_valid   (offer[channel]),
      .in_ready   (slice_ready[channel]),
      .in_data    (head),
      .out_valid  (cload_valid[channel]),
      .out_ready  (cload_ready[channel]),
      .out_data   ({cload_last[channel], cload_data[channel]})
    );
  end

endmodule
