// Top memory BIST

module top_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mbist_request,

  output logic             bist_enable,
  output logic             bist_read,
  output logic             bist_write,
  output logic [7:0]       bist_address,
  output logic             bist_value,
  input  logic [2:0][63:0] macro_data,

  input  logic [3:0]       channel_ready,
  input  logic [3:0]       channel_done,
  input  logic [3:0]       channel_fail,

  output logic             core_ready,
  output logic             mbist_done,
  output logic             mbist_fail
);

  typedef enum logic [2:0] {
    SYNC_FIRST,
    SYNC_SECOND,
    DECIDE,
    TEST,
    LEAVE,
    CLOSE,
    SETTLE,
    FINISHED
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [7:0] index;
  logic       phase;
  logic       single;
  logic       reading;
  logic       value;
  logic       descending;
  logic       element_end;
  logic       tested;
  logic [1:0] check;
  logic [1:0] expect_ones;
  logic [2:0] mismatch;
  logic       own_fail;
  logic [3:0] initialized;
  logic [3:0] done_seen;
  logic [3:0] fail_seen;

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign single      = (element == 3'd0) | (element == 3'd5);
  assign reading     = (element == 3'd5) | ((element != 3'd0) & ~phase);
  assign value       = reading ? ((element == 3'd2) | (element == 3'd4))
                               : ((element == 3'd1) | (element == 3'd3));
  assign descending  = (element == 3'd3) | (element == 3'd4);
  assign element_end = (index == 8'd255) & (single | phase);

  // Sample the synchronized request once, two cycles after reset. Keep one
  // idle cycle on each side of every BIST_EN change, as the macros require.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= SYNC_FIRST;
      bist_enable <= 1'b0;
      tested      <= 1'b0;
      element     <= 3'd0;
      index       <= 8'd0;
      phase       <= 1'b0;
    end else begin
      case (state)
        SYNC_FIRST: state <= SYNC_SECOND;
        SYNC_SECOND: state <= DECIDE;
        DECIDE: begin
          bist_enable <= mbist_request;
          tested      <= mbist_request;
          if (mbist_request) begin
            state <= TEST;
          end else begin
            state <= FINISHED;
          end
        end
        TEST: begin
          phase <= ~single & ~phase;
          index <= index + 8'(single | phase);
          if (element_end) begin
            element <= element + 3'd1;
          end
          if (element_end & (element == 3'd5)) begin
            state <= LEAVE;
          end
        end
        LEAVE: state <= CLOSE;
        CLOSE: begin
          bist_enable <= 1'b0;
          state       <= SETTLE;
        end
        SETTLE: state <= FINISHED;
        default: state <= FINISHED;
      endcase
    end
  end

  // Register every macro input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read  <= 1'b0;
      bist_write <= 1'b0;
    end else begin
      bist_read  <= (state == TEST) & reading;
      bist_write <= (state == TEST) & ~reading;
    end
  end

  always_ff @(posedge clk) begin
    bist_address <= descending ? ~index : index;
    bist_value   <= value;
  end

  // Compare reads two cycles later
  for (genvar macro = 0; macro < 3; macro++) begin : g_compare
    assign mismatch[macro] = expect_ones[1] ? ~(&macro_data[macro]) : (|macro_data[macro]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check       <= 2'd0;
      expect_ones <= 2'd0;
      own_fail    <= 1'b0;
    end else begin
      check       <= {check[0], bist_read};
      expect_ones <= {expect_ones[0], bist_value};
      own_fail    <= own_fail | (check[1] & (|mismatch));
    end
  end

  // Combine with the channels, which clear their bins before taking descriptors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initialized <= 4'd0;
      done_seen   <= 4'd0;
      fail_seen   <= 4'd0;
      core_ready  <= 1'b0;
      mbist_done  <= 1'b0;
      mbist_fail  <= 1'b0;
    end else begin
      initialized <= initialized | channel_ready;
      done_seen   <= channel_done;
      fail_seen   <= channel_fail;
      core_ready  <= (state == FINISHED) & (&initialized);
      mbist_done  <= (state == FINISHED) & tested & (&done_seen);
      mbist_fail  <= own_fail | (|fail_seen);
    end
  end

endmodule
