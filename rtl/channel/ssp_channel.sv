// Channel partition

module ssp_channel (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        cdesc_valid,
  input  logic [63:0] cdesc_data,
  input  logic        cdesc_last,
  output logic        cdesc_ready,

  input  logic        cload_valid,
  input  logic [63:0] cload_data,
  input  logic        cload_last,
  output logic        cload_ready,

  output logic        cprof_valid,
  output logic [63:0] cprof_data,
  output logic        cprof_last,
  input  logic        cprof_ready,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  logic rst_n;

  // Controller
  logic        channel_ready;
  logic        bist_finished;
  logic        load_header_waiting;
  logic [15:0] load_header_count;
  logic        load_done;
  logic        load_permit;
  logic [7:0]  center_count;
  logic [1:0]  az_cell;
  logic [23:0] range_offset;
  logic [15:0] doppler_phase;
  logic [15:0] gain;
  logic [63:0] weights;
  logic [15:0] carrier_step;
  logic        fetch_start;
  logic        fetch_done;
  logic        pulse_end;
  logic        advance_now;
  logic        advance;
  logic        datapath_enable;
  logic        readout_start;
  logic        readout_clear_only;

  // Center banks
  logic [1:0]       load_write;
  logic [8:0]       load_address;
  logic [63:0]      load_data;
  logic [1:0]       fetch_read;
  logic [1:0][8:0]  fetch_address;
  logic [1:0][63:0] record_data;
  logic             record_valid;
  logic [1:0]       record_slot_ahead;
  logic             record_last;

  // Datapath
  logic               blend_valid;
  logic               blend_last;
  logic signed [15:0] blend_value;
  logic signed [28:0] blend_range;
  logic               phase_valid;
  logic               phase_last;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] sine_negated;
  logic               rotate_valid;
  logic               rotate_last;
  logic signed [15:0] rotate_value;
  logic [1:0]         update_valid;
  logic [1:0][7:0]    update_address;
  logic [1:0][15:0]   update_i;
  logic [1:0][15:0]   update_q;

  // Bin banks
  logic [1:0]       accumulate_read;
  logic [1:0][7:0]  accumulate_read_address;
  logic [1:0]       accumulate_write;
  logic [1:0][7:0]  accumulate_write_address;
  logic [1:0][31:0] accumulate_write_data;
  logic [1:0]       bank_write_enable;
  logic [1:0][7:0]  bank_write_address;
  logic [1:0][31:0] bank_write_data;
  logic [1:0][31:0] bin_data;
  logic             readout_read;
  logic [7:0]       readout_address;
  logic             readout_clear;
  logic [7:0]       readout_clear_address;
  logic             readout_active;
  logic             readout_go;

  // Memory BIST
  logic       bist_enable;
  logic       bist_center_read;
  logic       bist_center_write;
  logic       bist_bin_read;
  logic       bist_bin_write;
  logic [8:0] bist_address;
  logic       bist_value;

  // Tie the scan outputs low, since the flow stitches the chains
  assign scan_out = 4'd0;

  reset_sync u_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  channel_ctrl u_ctrl (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .cdesc_valid        (cdesc_valid),
    .cdesc_data         (cdesc_data),
    .cdesc_last         (cdesc_last),
    .cdesc_ready        (cdesc_ready),
    .bist_finished      (bist_finished),
    .channel_ready      (channel_ready),
    .load_header_waiting(load_header_waiting),
    .load_header_count  (load_header_count),
    .load_done          (load_done),
    .load_permit        (load_permit),
    .center_count       (center_count),
    .az_cell            (az_cell),
    .range_offset       (range_offset),
    .doppler_phase      (doppler_phase),
    .gain               (gain),
    .weights            (weights),
    .carrier_step       (carrier_step),
    .fetch_start        (fetch_start),
    .fetch_done         (fetch_done),
    .pulse_end          (pulse_end),
    .advance_now        (advance_now),
    .advance            (advance),
    .datapath_enable    (datapath_enable),
    .readout_active     (readout_active),
    .readout_go         (readout_go),
    .readout_address    (readout_address),
    .readout_start      (readout_start),
    .readout_clear_only (readout_clear_only)
  );

  center_load u_load (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .channel_ready (channel_ready),
    .cload_valid   (cload_valid),
    .cload_data    (cload_data),
    .cload_last    (cload_last),
    .cload_ready   (cload_ready),
    .header_waiting(load_header_waiting),
    .header_count  (load_header_count),
    .permit        (load_permit),
    .done          (load_done),
    .write_enable  (load_write),
    .write_address (load_address),
    .write_data    (load_data)
  );

  center_fetch u_fetch (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .start       (fetch_start),
    .center_count(center_count),
    .az_cell     (az_cell),
    .advance_now (advance_now),
    .done        (fetch_done),
    .read_enable (fetch_read),
    .read_address(fetch_address),
    .record_valid(record_valid),
    .record_slot_ahead(record_slot_ahead),
    .record_last (record_last)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_center_bank
    center_bank u_bank (
      .clk              (core_clk),
      .rst_n            (rst_n),
      .read_enable      (fetch_read[bank]),
      .read_address     (fetch_address[bank]),
      .write_enable     (load_write[bank]),
      .write_address    (load_address),
      .write_data       (load_data),
      .read_data        (record_data[bank]),
      .bist_enable      (bist_enable),
      .bist_read_enable (bist_center_read),
      .bist_write_enable(bist_center_write),
      .bist_address     (bist_address),
      .bist_write_data  ({64{bist_value}})
    );
  end

  interp u_interp (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .datapath_enable(datapath_enable),
    .record_valid   (record_valid),
    .record_slot_ahead(record_slot_ahead),
    .record_last    (record_last),
    .record_data    (record_data),
    .weights        (weights),
    .range_offset   (range_offset),
    .blend_valid    (blend_valid),
    .blend_last     (blend_last),
    .blend_value    (blend_value),
    .blend_range    (blend_range)
  );

  phase_gen u_phase (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .datapath_enable(datapath_enable),
    .blend_valid    (blend_valid),
    .blend_last     (blend_last),
    .blend_range    (blend_range),
    .carrier_step   (carrier_step),
    .doppler_phase  (doppler_phase),
    .phase_valid    (phase_valid),
    .phase_last     (phase_last),
    .cosine         (cosine),
    .sine           (sine),
    .sine_negated   (sine_negated)
  );

  rotate u_rotate (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .datapath_enable(datapath_enable),
    .blend_value    (blend_value),
    .gain           (gain),
    .phase_valid    (phase_valid),
    .phase_last     (phase_last),
    .cosine         (cosine),
    .sine           (sine),
    .sine_negated   (sine_negated),
    .rotate_valid   (rotate_valid),
    .rotate_last    (rotate_last),
    .rotate_value   (rotate_value)
  );

  range_split u_split (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .datapath_enable(datapath_enable),
    .blend_range    (blend_range),
    .rotate_valid   (rotate_valid),
    .rotate_last    (rotate_last),
    .rotate_value   (rotate_value),
    .update_valid   (update_valid),
    .update_address (update_address),
    .update_i       (update_i),
    .update_q       (update_q),
    .pulse_end      (pulse_end)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bin_bank
    bin_accum u_accum (
      .clk               (core_clk),
      .rst_n             (rst_n),
      .advance           (advance),
      .update_valid      (update_valid[bank]),
      .update_address    (update_address[bank]),
      .update_i          (update_i[bank]),
      .update_q          (update_q[bank]),
      .read_enable       (accumulate_read[bank]),
      .read_address      (accumulate_read_address[bank]),
      .read_data         (bin_data[bank]),
      .write_enable      (accumulate_write[bank]),
      .write_address     (accumulate_write_address[bank]),
      .write_data        (accumulate_write_data[bank]),
      .bank_write_enable (bank_write_enable[bank]),
      .bank_write_address(bank_write_address[bank]),
      .bank_write_data   (bank_write_data[bank])
    );

    bin_bank u_bank (
      .clk                     (core_clk),
      .rst_n                   (rst_n),
      .accumulate_read         (accumulate_read[bank]),
      .accumulate_read_address (accumulate_read_address[bank]),
      .readout_read            (readout_read),
      .readout_address         (readout_address),
      .read_data               (bin_data[bank]),
      .accumulate_write        (accumulate_write[bank]),
      .accumulate_write_address(accumulate_write_address[bank]),
      .accumulate_write_data   (accumulate_write_data[bank]),
      .clear                   (readout_clear),
      .clear_address           (readout_clear_address),
      .write_enable_q          (bank_write_enable[bank]),
      .write_address_q         (bank_write_address[bank]),
      .write_data_q            (bank_write_data[bank]),
      .bist_enable             (bist_enable),
      .bist_read_enable        (bist_bin_read),
      .bist_write_enable       (bist_bin_write),
      .bist_address            (bist_address[7:0]),
      .bist_write_data         ({32{bist_value}})
    );
  end

  readout u_readout (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .start        (readout_start),
    .clear_only   (readout_clear_only),
    .read_enable  (readout_read),
    .address      (readout_address),
    .clear        (readout_clear),
    .clear_address(readout_clear_address),
    .read_data    (bin_data),
    .active       (readout_active),
    .go           (readout_go),
    .cprof_valid  (cprof_valid),
    .cprof_data   (cprof_data),
    .cprof_last   (cprof_last),
    .cprof_ready  (cprof_ready)
  );

  channel_mbist u_mbist (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .mbist_en    (mbist_en),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .finished    (bist_finished),
    .bist_enable (bist_enable),
    .center_read (bist_center_read),
    .center_write(bist_center_write),
    .bin_read    (bist_bin_read),
    .bin_write   (bist_bin_write),
    .bist_address(bist_address),
    .bist_value  (bist_value),
    .center_data (record_data),
    .bin_data    (bin_data)
  );

endmodule
