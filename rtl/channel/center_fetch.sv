// Center record fetch

module center_fetch
  import ssp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [7:0] center_count,
  input  logic [1:0] az_cell,
  input  logic       advance_now,
  output logic       done,

  // Center bank reads
  output logic [1:0] read_enable,
  output logic [1:0][8:0] read_address,

  // Record tags, in step with the bank read data, and the slot a cycle ahead of it
  output logic       record_valid,
  output logic [1:0] record_slot_ahead,
  output logic       record_last
);

  localparam int SLOT_LAST = CENTER_CYCLES - 1;

  logic       active;
  logic [6:0] center;
  logic [1:0] slot;
  logic       issue;
  logic       last;
  logic [1:0] row;
  logic [1:0] bank_cell_high;
  logic [2:0] valid_delay;
  logic [1:0] slot_delay [2];
  logic [2:0] last_delay;

  assign issue = active & advance_now;
  assign last = (center == 7'(center_count - 8'd1)) & (slot == 2'(SLOT_LAST));
  assign done = issue & last;

  // Cell of each bank: bank 0 holds the even one of az_cell and az_cell + 1
  assign bank_cell_high[0] = az_cell[1] ^ az_cell[0];
  assign bank_cell_high[1] = az_cell[1];

  // Rows read in each slot
  always_comb begin
    read_enable = 2'b00;
    row = 2'b00;
    for (int slot_index = 0; slot_index < CENTER_CYCLES; slot_index++) begin
      if (slot == 2'(slot_index)) begin
        for (int bank = 0; bank < 2; bank++) begin
          read_enable[bank] = issue & slot_reads_bank(slot_index, bank);
          row[bank] = slot_row(slot_index, bank);
        end
      end
    end
  end

  assign read_address[0] = {bank_cell_high[0], row[0], center};
  assign read_address[1] = {bank_cell_high[1], row[1], center};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      center <= 7'd0;
      slot <= 2'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
        center <= 7'd0;
        slot <= 2'd0;
      end else if (issue) begin
        active <= !last;
        slot <= (slot == 2'(SLOT_LAST)) ? 2'd0 : slot + 2'd1;
        center <= center + 7'((slot == 2'(SLOT_LAST)) ? 1 : 0);
      end
    end
  end

  // Align slot tags with the bank read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= 3'd0;
      last_delay <= 3'd0;
    end else begin
      valid_delay <= {valid_delay[1:0], issue};
      last_delay <= {last_delay[1:0], done};
    end
  end

  always_ff @(posedge clk) begin
    slot_delay[0] <= slot;
    slot_delay[1] <= slot_delay[0];
  end

  assign record_valid = valid_delay[2];
  assign record_slot_ahead = slot_delay[1];
  assign record_last = last_delay[2];

endmodule
