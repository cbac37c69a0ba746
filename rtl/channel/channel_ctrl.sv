// Channel controller

module channel_ctrl
  import ssp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Descriptor packets
  input  logic        cdesc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] cdesc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cdesc_last,
  output logic        cdesc_ready,

  // Start-up
  input  logic        bist_finished,
  output logic        channel_ready,

  // Load ordering
  input  logic        load_header_waiting,
  input  logic [15:0] load_header_count,
  input  logic        load_done,
  output logic        load_permit,

  // Pulse parameters
  output logic [7:0]  center_count,
  output logic [1:0]  az_cell,
  output logic [23:0] range_offset,
  output logic [15:0] doppler_phase,
  output logic [15:0] gain,
  output logic [63:0] weights,
  output logic [15:0] carrier_step,

  // Accumulation
  output logic        fetch_start,
  input  logic        fetch_done,
  input  logic        pulse_end,
  output logic        advance_now,
  output logic        advance,
  output logic        datapath_enable,

  // Readout
  input  logic        readout_active,
  input  logic        readout_go,
  input  logic [7:0]  readout_address,
  output logic        readout_start,
  output logic        readout_clear_only
);

  // Cycles from a pulse start to its first update leaving the range split
  localparam int FETCH_TO_UPDATE = CENTER_CYCLES + 25;

  // Reads the readout must have decided before the next pulse may start. A readout stall
  // freezes the datapath three cycles later, so the readout's last read must be decided at
  // least three cycles before the first update leaves, even if it stalls in the start cycle.
  localparam int OVERLAP_THRESHOLD = 259 - FETCH_TO_UPDATE;

  typedef enum logic [1:0] {
    WAIT_BIST,
    CLEAR,
    CLEARING,
    RUN
  } state_t;

  state_t state;

  // Descriptor queue
  logic [7:0]  entry_count [2];
  logic [1:0]  entry_az_cell [2];
  logic [23:0] entry_range_offset [2];
  logic [15:0] entry_doppler_phase [2];
  logic [15:0] entry_gain [2];
  logic [63:0] entry_weights [2];
  logic [15:0] entry_carrier_step [2];
  logic [15:0] entry_load_count [2];
  logic        target;
  logic        packet_odd;
  logic [1:0]  beat;
  logic [1:0]  queued;
  logic [1:0]  queued_next;

  // Order counts
  logic [15:0] loads_written;
  logic [15:0] descriptors_fetched;
  logic        empty_fetched;

  // Pulse state
  logic        accumulating;
  logic        readout_pending;
  logic [2:0]  drain;
  logic [1:0]  advance_delay;

  logic accept;
  logic complete;
  logic head_valid;
  logic head_ordered;
  logic overlap_open;
  logic start;
  logic empty_pulse;
  logic drained;
  logic pop;

  assign accept = cdesc_valid & cdesc_ready;
  assign complete = accept & cdesc_last;

  // Head of queue, always entry 0
  assign head_valid = queued != 2'd0;
  assign center_count = entry_count[0][7] ? 8'd128 : entry_count[0];
  assign az_cell = entry_az_cell[0];
  assign range_offset = entry_range_offset[0];
  assign doppler_phase = entry_doppler_phase[0];
  assign gain = entry_gain[0];
  assign weights = entry_weights[0];
  assign carrier_step = entry_carrier_step[0];

  // Start a pulse
  assign head_ordered = loads_written == entry_load_count[0];
  assign overlap_open = !readout_active | (readout_address >= 8'(OVERLAP_THRESHOLD));
  assign start = (state == RUN) & head_valid & !accumulating & !readout_pending & head_ordered & overlap_open;
  assign empty_pulse = center_count == 8'd0;
  assign fetch_start = start & !empty_pulse;

  // End a pulse three cycles after its last update leaves the range split,
  // so that the readout's first read follows the last write-back
  assign drained = drain[2];
  assign pop = drained | (start & empty_pulse);
  assign readout_clear_only = state == CLEAR;
  assign readout_start = readout_clear_only | ((drained | readout_pending) & !readout_active);
  assign channel_ready = state == RUN;

  // Let a load start
  assign load_permit = load_header_waiting & (load_header_count == descriptors_fetched);

  // Advance the datapath in step with the readout
  assign advance_now = !readout_active | readout_go;
  assign datapath_enable = advance & accumulating;

  assign queued_next = queued + {1'b0, complete} - {1'b0, pop};

  // Entry of the packet being received, which moves forward when the head leaves
  assign target = (queued == 2'd1) & !pop;
  assign packet_odd = (queued == 2'd0) ? entry_az_cell[0][0] : entry_az_cell[1][0];

  // Store descriptor beats
  always_ff @(posedge clk) begin
    if (pop) begin
      entry_count[0] <= entry_count[1];
      entry_az_cell[0] <= entry_az_cell[1];
      entry_range_offset[0] <= entry_range_offset[1];
      entry_doppler_phase[0] <= entry_doppler_phase[1];
      entry_gain[0] <= entry_gain[1];
      entry_weights[0] <= entry_weights[1];
      entry_carrier_step[0] <= entry_carrier_step[1];
      entry_load_count[0] <= entry_load_count[1];
    end
    if (accept) begin
      case (beat)
        2'd0: begin
          entry_count[target] <= cdesc_data[15:8];
          entry_az_cell[target] <= cdesc_data[17:16];
          entry_range_offset[target] <= cdesc_data[55:32];
        end
        2'd1: begin
          entry_doppler_phase[target] <= cdesc_data[15:0];
          entry_gain[target] <= cdesc_data[31:16];
        end
        // Store weights by bank: bank 0 holds the lower cell when az_cell is even
        2'd2: begin
          if (packet_odd) begin
            entry_weights[target] <= {cdesc_data[47:32], cdesc_data[63:48], cdesc_data[15:0], cdesc_data[31:16]};
          end else begin
            entry_weights[target] <= cdesc_data;
          end
        end
        2'd3: begin
          entry_carrier_step[target] <= cdesc_data[15:0];
          entry_load_count[target] <= cdesc_data[31:16];
        end
      endcase
    end
  end

  // Queue state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 2'd0;
      queued <= 2'd0;
      cdesc_ready <= 1'b0;
    end else begin
      if (accept) begin
        beat <= cdesc_last ? 2'd0 : beat + 2'd1;
      end
      queued <= queued_next;
      cdesc_ready <= (state == RUN) & (queued_next != 2'd2);
    end
  end

  // Start-up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_BIST;
    end else begin
      case (state)
        WAIT_BIST: begin
          if (bist_finished) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= CLEARING;
        end
        CLEARING: begin
          if (!readout_active) begin
            state <= RUN;
          end
        end
        RUN: begin
        end
      endcase
    end
  end

  // Order counts
  // Count an empty pulse one cycle after its start, which arrives late from
  // the readout across the channel. A waiting load is held one cycle longer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loads_written <= 16'd0;
      descriptors_fetched <= 16'd0;
      empty_fetched <= 1'b0;
    end else begin
      if (load_done) begin
        loads_written <= loads_written + 16'd1;
      end
      empty_fetched <= start & empty_pulse;
      descriptors_fetched <= descriptors_fetched + 16'(fetch_done) + 16'(empty_fetched);
    end
  end

  // Pulse sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulating <= 1'b0;
      readout_pending <= 1'b0;
      drain <= 3'd0;
      advance_delay <= 2'd0;
      advance <= 1'b0;
    end else begin
      if (fetch_start) begin
        accumulating <= 1'b1;
      end else if (drained) begin
        accumulating <= 1'b0;
      end
      readout_pending <= (readout_pending | drained | (start & empty_pulse)) & !readout_start;
      drain <= {drain[1:0], pulse_end};
      advance_delay <= {advance_delay[0], advance_now};
      advance <= advance_delay[1];
    end
  end

endmodule
