// Composite profile output

module profile_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        readable,
  output logic        read_request,
  input  logic        read_valid,
  input  logic [63:0] read_data,
  input  logic        read_last,

  output logic        prof_valid,
  input  logic        prof_ready,
  output logic [63:0] prof_data,
  output logic        prof_last,

  output logic [31:0] profile_count
);

  logic       taken;
  logic       advance;
  logic [2:0] occupied;
  logic [2:0] count;
  logic       queued;
  logic       push;
  logic       pop;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [3:0][64:0] entries;
  logic [64:0] head;
  logic       output_clk;
  logic       sent;

  // Issue a read only when the beat has room. A read returns three cycles
  // after it is issued and a taken beat frees its room a cycle later, so five
  // beats keep the stream at one per cycle.
  assign taken        = prof_valid & prof_ready;
  assign read_request = readable & (occupied != 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= 3'd0;
    end else begin
      occupied <= occupied + 3'(read_request) - 3'(taken);
    end
  end

  // Queue returns that find the output register busy
  assign advance = ~prof_valid | prof_ready;
  assign queued  = count != 3'd0;
  assign push    = read_valid & ~(advance & ~queued);
  assign pop     = advance & queued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
    end else begin
      count         <= count + 3'(push) - 3'(pop);
      write_pointer <= write_pointer + 2'(push);
      read_pointer  <= read_pointer + 2'(pop);
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry

    logic        entry_load;
    logic        entry_clk;
    logic [64:0] value;

    assign entry_load = push & (write_pointer == entry);

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_load),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {read_last, read_data};
    end

    assign entries[entry] = value;

  end

  // Output register
  assign head = entries[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_valid <= 1'b0;
      prof_last  <= 1'b0;
    end else if (advance) begin
      prof_valid <= queued | read_valid;
      prof_last  <= queued ? head[64] : (read_valid & read_last);
    end
  end

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (advance & (queued | read_valid)),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    prof_data <= queued ? head[63:0] : read_data;
  end

  // Count profiles sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent          <= 1'b0;
      profile_count <= 32'd0;
    end else begin
      sent          <= taken & prof_last;
      profile_count <= profile_count + 32'(sent);
    end
  end

endmodule
