// Ping-pong profile buffers

module pingpong (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              allocate,
  output logic              space,
  input  logic              write_valid,
  input  logic [63:0]       write_data,

  output logic              readable,
  input  logic              read_request,
  output logic              read_valid,
  output logic [63:0]       read_data,
  output logic              read_last,

  input  logic              bist_enable,
  input  logic              bist_read,
  input  logic              bist_write,
  input  logic [7:0]        bist_address,
  input  logic [63:0]       bist_data,
  output logic [1:0][63:0]  buffer_read_data
);

  logic [1:0] used;
  logic [1:0] stored;
  logic       fill_select;
  logic [7:0] write_address;
  logic       drain_select;
  logic [7:0] read_address;
  logic       filled;
  logic       drained;
  logic [63:0] buffer_data;
  logic [2:0] return_valid;
  logic [2:0] return_select;
  logic [2:0] return_last;

  // Count buffers taken from the first write to the last read issued
  assign filled  = write_valid & (write_address == 8'd255);
  assign drained = read_request & (read_address == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used          <= 2'd0;
      stored        <= 2'd0;
      fill_select   <= 1'b0;
      write_address <= 8'd0;
      drain_select  <= 1'b0;
      read_address  <= 8'd0;
    end else begin
      used          <= used + 2'(allocate) - 2'(drained);
      stored        <= stored + 2'(filled) - 2'(drained);
      fill_select   <= fill_select ^ filled;
      write_address <= write_address + 8'(write_valid);
      drain_select  <= drain_select ^ drained;
      read_address  <= read_address + 8'(read_request);
    end
  end

  assign space    = used != 2'd2;
  assign readable = stored != 2'd0;

  // Shared write data register
  always_ff @(posedge clk) begin
    buffer_data <= write_data;
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer

    logic       read_enable;
    logic       write_enable;
    logic       writing;
    logic [7:0] address;

    // A buffer is either filling or draining, never both
    assign writing = write_valid & (fill_select == buffer);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable  <= 1'b0;
        write_enable <= 1'b0;
      end else begin
        read_enable  <= read_request & (drain_select == buffer);
        write_enable <= writing;
      end
    end

    always_ff @(posedge clk) begin
      address <= writing ? write_address : read_address;
    end

    sram_1p_256x64 u_sram (
      .clk              (clk),
      .read_enable      (read_enable),
      .write_enable     (write_enable),
      .address          (address),
      .write_data       (buffer_data),
      .read_data        (buffer_read_data[buffer]),
      .bist_enable      (bist_enable),
      .bist_read_enable (bist_read),
      .bist_write_enable(bist_write),
      .bist_address     (bist_address),
      .bist_write_data  (bist_data)
    );

  end

  // Follow reads to their data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 3'd0;
    end else begin
      return_valid <= {return_valid[1:0], read_request};
    end
  end

  always_ff @(posedge clk) begin
    return_select <= {return_select[1:0], drain_select};
    return_last   <= {return_last[1:0], read_address == 8'd255};
  end

  assign read_valid = return_valid[2];
  assign read_data  = buffer_read_data[return_select[2]];
  assign read_last  = return_last[2];

endmodule
