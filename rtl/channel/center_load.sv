// Center table load

module center_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        channel_ready,

  // Load packets
  input  logic        cload_valid,
  input  logic [63:0] cload_data,
  input  logic        cload_last,
  output logic        cload_ready,

  // Ordering
  output logic        header_waiting,
  output logic [15:0] header_count,
  input  logic        permit,
  output logic        done,

  // Center bank writes
  output logic [1:0]  write_enable,
  output logic [8:0]  write_address,
  output logic [63:0] write_data
);

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        in_packet;
  logic [9:0]  address;
  logic        accept;
  logic        take;
  logic        skid_valid_next;

  assign accept = cload_valid & cload_ready;

  // Take a header once ordered, then every record
  assign header_waiting = head_valid & !in_packet;
  assign header_count = head_data[47:32];
  assign take = head_valid & (in_packet | permit);
  assign done = take & head_last;

  // Write records at the next window address
  assign write_enable[0] = head_valid & in_packet & !address[8];
  assign write_enable[1] = head_valid & in_packet & address[8];
  assign write_address = {address[9], address[7:0]};
  assign write_data = head_data;

  assign skid_valid_next = skid_valid ? (head_valid & !take) : (accept & head_valid & !take);

  // Input slice
  always_ff @(posedge clk) begin
    if (!head_valid | take) begin
      head_data <= skid_valid ? skid_data : cload_data;
      head_last <= skid_valid ? skid_last : cload_last;
    end
    if (!skid_valid) begin
      skid_data <= cload_data;
      skid_last <= cload_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      cload_ready <= 1'b0;
      in_packet <= 1'b0;
      address <= 10'd0;
    end else begin
      if (!head_valid | take) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      cload_ready <= channel_ready & !skid_valid_next;
      if (take) begin
        in_packet <= !head_last;
        address <= in_packet ? address + 10'd1 : head_data[17:8];
      end
    end
  end

endmodule
