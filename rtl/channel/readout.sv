// Profile readout

module readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        clear_only,

  // Bin banks
  output logic        read_enable,
  output logic [7:0]  address,
  output logic        clear,
  output logic [7:0]  clear_address,
  input  logic [1:0][31:0] read_data,

  // Progress
  output logic        active,
  output logic        go,

  // Channel profile
  output logic        cprof_valid,
  output logic [63:0] cprof_data,
  output logic        cprof_last,
  input  logic        cprof_ready
);

  // Beats in flight or held, enough to read every cycle while the profile port is ready
  localparam int DEPTH = 5;

  logic       profile;
  logic [2:0] credit;
  logic [2:0] fetch_valid;
  logic [2:0] fetch_last;
  logic       arrive;
  logic       arrive_last;
  logic       pop;
  logic [3:0][64:0] queue;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic       queue_empty;
  logic [64:0] queue_front;
  logic       load_output;

  // Read both banks, then clear behind
  assign go = active & (!profile | (credit != 3'(DEPTH)));
  assign read_enable = go & profile;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      profile <= 1'b0;
      address <= 8'd0;
      clear <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        profile <= !clear_only;
      end else if (go & (address == 8'd255)) begin
        active <= 1'b0;
      end
      if (go) begin
        address <= address + 8'd1;
      end
      clear <= go;
    end
  end

  always_ff @(posedge clk) begin
    clear_address <= address;
  end

  // Track reads until their data returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= '0;
      fetch_last <= '0;
      credit <= '0;
    end else begin
      fetch_valid <= {fetch_valid[1:0], read_enable};
      fetch_last <= {fetch_last[1:0], address == 8'd255};
      credit <= credit + {2'd0, read_enable} - {2'd0, pop};
    end
  end

  assign arrive = fetch_valid[2];
  assign arrive_last = fetch_last[2];
  assign pop = cprof_valid & cprof_ready;

  // Output register, fed straight from the banks when the queue is empty
  assign queue_empty = queue_count == 3'd0;
  assign queue_front = queue[queue_head];
  assign load_output = !cprof_valid | cprof_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cprof_valid <= 1'b0;
      cprof_last <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (load_output) begin
        cprof_valid <= !queue_empty | arrive;
        cprof_last <= queue_empty ? arrive_last : queue_front[64];
      end
      if (load_output & !queue_empty) begin
        queue_head <= queue_head + 2'd1;
      end
      if (arrive & !(load_output & queue_empty)) begin
        queue_tail <= queue_tail + 2'd1;
      end
      queue_count <= queue_count + {2'd0, arrive & !(load_output & queue_empty)} - {2'd0, load_output & !queue_empty};
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      cprof_data <= queue_empty ? {read_data[1], read_data[0]} : queue_front[63:0];
    end
    if (arrive) begin
      queue[queue_tail] <= {arrive_last, read_data[1], read_data[0]};
    end
  end

endmodule
