// Channel memory BIST

module channel_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic        finished,

  // BIST ports of the four macros
  output logic        bist_enable,
  output logic        center_read,
  output logic        center_write,
  output logic        bin_read,
  output logic        bin_write,
  output logic [8:0]  bist_address,
  output logic        bist_value,
  input  logic [1:0][63:0] center_data,
  input  logic [1:0][31:0] bin_data
);

  typedef enum logic [2:0] {
    SAMPLE,
    ENTER,
    SETTLE,
    MARCH,
    DRAIN,
    LEAVE,
    DONE
  } state_t;

  state_t     state;
  logic       requested;
  logic [1:0] wait_count;
  logic [2:0] element;
  logic       phase;
  logic [8:0] address;
  logic       read_now;
  logic       write_now;
  logic       read_value;
  logic       write_value;
  logic       element_done;
  logic       descending;
  logic [1:0] check_center;
  logic [1:0] check_bin;
  logic [1:0] check_value;
  logic       mismatch;

  sync_2ff u_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (mbist_en),
    .data_out(requested)
  );

  // March C- elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign read_now = (element != 3'd0) & !phase;
  assign write_now = (element != 3'd5) & (phase | (element == 3'd0));
  assign read_value = !element[0];
  assign write_value = element[0];
  assign element_done = (descending ? (address == 9'd0) : (address == 9'd511))
                      & (phase | (element == 3'd0) | (element == 3'd5));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SAMPLE;
      wait_count <= 2'd0;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 9'd0;
      bist_enable <= 1'b0;
      center_read <= 1'b0;
      center_write <= 1'b0;
      bin_read <= 1'b0;
      bin_write <= 1'b0;
      finished <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      center_read <= 1'b0;
      center_write <= 1'b0;
      bin_read <= 1'b0;
      bin_write <= 1'b0;
      case (state)
        // Sample the request once it has crossed the synchronizer
        SAMPLE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            if (requested) begin
              state <= ENTER;
            end else begin
              state <= DONE;
              finished <= 1'b1;
            end
          end
        end
        ENTER: begin
          bist_enable <= 1'b1;
          state <= SETTLE;
        end
        SETTLE: begin
          state <= MARCH;
        end
        MARCH: begin
          center_read <= read_now;
          center_write <= write_now;
          bin_read <= read_now & !address[8];
          bin_write <= write_now & !address[8];
          bist_address <= address;
          bist_value <= write_now ? write_value : read_value;
          phase <= (element != 3'd0) & (element != 3'd5) & !phase;
          if (write_now | (element == 3'd5)) begin
            address <= descending ? address - 9'd1 : address + 9'd1;
          end
          if (element_done) begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) | (element == 3'd3)) ? 9'd511 : 9'd0;
            if (element == 3'd5) begin
              wait_count <= 2'd0;
              state <= DRAIN;
            end
          end
        end
        // Let the last read reach the compare
        DRAIN: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            bist_enable <= 1'b0;
            state <= LEAVE;
          end
        end
        LEAVE: begin
          state <= DONE;
          finished <= 1'b1;
          mbist_done <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // Compare read data two cycles after each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_center <= '0;
      check_bin <= '0;
      mbist_fail <= 1'b0;
    end else begin
      check_center <= {check_center[0], center_read};
      check_bin <= {check_bin[0], bin_read};
      mbist_fail <= mbist_fail | mismatch;
    end
  end

  always_ff @(posedge clk) begin
    check_value <= {check_value[0], bist_value};
  end

  assign mismatch = (check_center[1] & ((center_data[0] != {64{check_value[1]}}) | (center_data[1] != {64{check_value[1]}})))
                  | (check_bin[1] & ((bin_data[0] != {32{check_value[1]}}) | (bin_data[1] != {32{check_value[1]}})));

endmodule
