// Yellowthroat-SSP top level

module ssp_top (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  input  logic         tload_valid,
  output logic         tload_ready,
  input  logic [63:0]  tload_data,
  input  logic         tload_last,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  output logic         prof_valid,
  input  logic         prof_ready,
  output logic [63:0]  prof_data,
  output logic         prof_last
);

  logic             core_clock;
  logic             reg_clock;
  logic             core_reset_n;
  logic             reg_reset_n;
  logic             mbist_request;
  logic             core_ready;

  logic [3:0]       cdesc_valid;
  logic [3:0]       cdesc_ready;
  logic [3:0][63:0] cdesc_data;
  logic [3:0]       cdesc_last;
  logic [3:0]       cload_valid;
  logic [3:0]       cload_ready;
  logic [3:0][63:0] cload_data;
  logic [3:0]       cload_last;
  logic [3:0]       cprof_valid;
  logic [3:0]       cprof_ready;
  logic [3:0][63:0] cprof_data;
  logic [3:0]       cprof_last;
  logic [3:0]       channel_done;
  logic [3:0]       channel_fail;

  logic [3:0][15:0] carrier_step;
  logic [3:0][15:0] desc_count_next;
  logic [3:0][15:0] load_count;
  logic             lookup_valid;
  logic [7:0]       lookup_index;
  logic             weight_valid;
  logic [63:0]      weight_data;
  logic             weight_request;
  logic             weight_write;
  logic [7:0]       weight_index;
  logic             weight_high;
  logic [63:0]      weight_staging;
  logic             weight_acknowledge;
  logic [31:0]      weight_read_data;

  logic             allocate;
  logic             space;
  logic             sum_valid;
  logic [63:0]      sum_data;
  logic             readable;
  logic             read_request;
  logic             read_valid;
  logic [63:0]      read_data;
  logic             read_last;
  logic [31:0]      profile_count;
  logic             sum_last;
  logic             sum_clipped;
  logic             clip_flag;
  logic [15:0]      clip_count;
  logic             clip_clear;

  logic             bist_enable;
  logic             bist_read;
  logic             bist_write;
  logic [7:0]       bist_address;
  logic             bist_value;
  logic [1:0][63:0] buffer_data;

  // Clock roots
  clock_mux u_core_clock_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .select  (test_mode),
    .clk_out (core_clock)
  );

  clock_mux u_reg_clock_mux (
    .clk_func(reg_clk),
    .clk_scan(scan_clk),
    .select  (test_mode),
    .clk_out (reg_clock)
  );

  // Resets and BIST request
  reset_sync u_core_reset_sync (
    .clk      (core_clock),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  reset_sync u_reg_reset_sync (
    .clk      (reg_clock),
    .rst_n_in (reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_reset_n)
  );

  sync_2ff u_mbist_sync (
    .clk     (core_clock),
    .rst_n   (core_reset_n),
    .data_in (mbist_en),
    .data_out(mbist_request)
  );

  // Top scan chains are stitched after synthesis
  assign scan_out[3:0] = 4'd0;

  // Channels
  ssp_channel u_channel0 (
    .core_clk   (core_clock),
    .core_rst_n (core_rst_n),
    .cdesc_valid(cdesc_valid[0]),
    .cdesc_data (cdesc_data[0]),
    .cdesc_last (cdesc_last[0]),
    .cdesc_ready(cdesc_ready[0]),
    .cload_valid(cload_valid[0]),
    .cload_data (cload_data[0]),
    .cload_last (cload_last[0]),
    .cload_ready(cload_ready[0]),
    .cprof_valid(cprof_valid[0]),
    .cprof_data (cprof_data[0]),
    .cprof_last (cprof_last[0]),
    .cprof_ready(cprof_ready[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .mbist_en   (mbist_en),
    .mbist_done (channel_done[0]),
    .mbist_fail (channel_fail[0])
  );

  ssp_channel u_channel1 (
    .core_clk   (core_clock),
    .core_rst_n (core_rst_n),
    .cdesc_valid(cdesc_valid[1]),
    .cdesc_data (cdesc_data[1]),
    .cdesc_last (cdesc_last[1]),
    .cdesc_ready(cdesc_ready[1]),
    .cload_valid(cload_valid[1]),
    .cload_data (cload_data[1]),
    .cload_last (cload_last[1]),
    .cload_ready(cload_ready[1]),
    .cprof_valid(cprof_valid[1]),
    .cprof_data (cprof_data[1]),
    .cprof_last (cprof_last[1]),
    .cprof_ready(cprof_ready[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .mbist_en   (mbist_en),
    .mbist_done (channel_done[1]),
    .mbist_fail (channel_fail[1])
  );

  ssp_channel u_channel2 (
    .core_clk   (core_clock),
    .core_rst_n (core_rst_n),
    .cdesc_valid(cdesc_valid[2]),
    .cdesc_data (cdesc_data[2]),
    .cdesc_last (cdesc_last[2]),
    .cdesc_ready(cdesc_ready[2]),
    .cload_valid(cload_valid[2]),
    .cload_data (cload_data[2]),
    .cload_last (cload_last[2]),
    .cload_ready(cload_ready[2]),
    .cprof_valid(cprof_valid[2]),
    .cprof_data (cprof_data[2]),
    .cprof_last (cprof_last[2]),
    .cprof_ready(cprof_ready[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .mbist_en   (mbist_en),
    .mbist_done (channel_done[2]),
    .mbist_fail (channel_fail[2])
  );

  ssp_channel u_channel3 (
    .core_clk   (core_clock),
    .core_rst_n (core_rst_n),
    .cdesc_valid(cdesc_valid[3]),
    .cdesc_data (cdesc_data[3]),
    .cdesc_last (cdesc_last[3]),
    .cdesc_ready(cdesc_ready[3]),
    .cload_valid(cload_valid[3]),
    .cload_data (cload_data[3]),
    .cload_last (cload_last[3]),
    .cload_ready(cload_ready[3]),
    .cprof_valid(cprof_valid[3]),
    .cprof_data (cprof_data[3]),
    .cprof_last (cprof_last[3]),
    .cprof_ready(cprof_ready[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .mbist_en   (mbist_en),
    .mbist_done (channel_done[3]),
    .mbist_fail (channel_fail[3])
  );
  // Register file. It reads the core's status and count directly, and the core
  // reads the carrier steps directly. The two clocks share rising edges, so
  // these are ordinary timed paths.
  axil_regs u_axil_regs (
    .clk               (reg_clock),
    .rst_n             (reg_reset_n),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .core_ready        (core_ready),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .profile_count     (profile_count),
    .clip_flag         (clip_flag),
    .clip_count        (clip_count),
    .clip_clear        (clip_clear),
    .carrier_step      (carrier_step),
    .weight_request    (weight_request),
    .weight_write      (weight_write),
    .weight_index      (weight_index),
    .weight_high       (weight_high),
    .weight_data       (weight_staging),
    .weight_acknowledge(weight_acknowledge),
    .weight_read_data  (weight_read_data)
  );

  // Weight table
  weight_table u_weight_table (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .core_ready     (core_ready),
    .lookup_valid   (lookup_valid),
    .lookup_index   (lookup_index),
    .weight_valid   (weight_valid),
    .weight_data    (weight_data),
    .axi_request    (weight_request),
    .axi_write      (weight_write),
    .axi_index      (weight_index),
    .axi_high       (weight_high),
    .axi_data       (weight_staging),
    .axi_acknowledge(weight_acknowledge),
    .axi_read_data  (weight_read_data),
    .bist_enable    (bist_enable),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      ({64{bist_value}})
  );

  // Descriptor and load distribution
  desc_dist u_desc_dist (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .core_ready     (core_ready),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .carrier_step   (carrier_step),
    .load_count     (load_count),
    .desc_count_next(desc_count_next),
    .lookup_valid   (lookup_valid),
    .lookup_index   (lookup_index),
    .weight_valid   (weight_valid),
    .weight_data    (weight_data),
    .cdesc_valid    (cdesc_valid),
    .cdesc_ready    (cdesc_ready),
    .cdesc_data     (cdesc_data),
    .cdesc_last     (cdesc_last)
  );

  load_dist u_load_dist (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .core_ready     (core_ready),
    .tload_valid    (tload_valid),
    .tload_ready    (tload_ready),
    .tload_data     (tload_data),
    .tload_last     (tload_last),
    .desc_count_next(desc_count_next),
    .load_count     (load_count),
    .cload_valid    (cload_valid),
    .cload_ready    (cload_ready),
    .cload_data     (cload_data),
    .cload_last     (cload_last)
  );

  // Composite profile
  profile_sum u_profile_sum (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .test_enable(scan_en),
    .cprof_valid(cprof_valid),
    .cprof_ready(cprof_ready),
    .cprof_data (cprof_data),
    .cprof_last (cprof_last),
    .space      (space),
    .allocate   (allocate),
    .sum_valid  (sum_valid),
    .sum_data   (sum_data),
    .sum_last   (sum_last),
    .sum_clipped(sum_clipped)
  );

  clip_status u_clip_status (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .sum_valid  (sum_valid),
    .sum_last   (sum_last),
    .sum_clipped(sum_clipped),
    .clear      (clip_clear),
    .clipped    (clip_flag),
    .count      (clip_count)
  );

  pingpong u_pingpong (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .allocate        (allocate),
    .space           (space),
    .write_valid     (sum_valid),
    .write_data      (sum_data),
    .readable        (readable),
    .read_request    (read_request),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .read_last       (read_last),
    .bist_enable     (bist_enable),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       ({64{bist_value}}),
    .buffer_read_data(buffer_data)
  );

  profile_out u_profile_out (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .readable     (readable),
    .read_request (read_request),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .read_last    (read_last),
    .prof_valid   (prof_valid),
    .prof_ready   (prof_ready),
    .prof_data    (prof_data),
    .prof_last    (prof_last),
    .profile_count(profile_count)
  );

  // Memory BIST and start-up
  top_mbist u_top_mbist (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .mbist_request(mbist_request),
    .bist_enable  (bist_enable),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .macro_data   ({buffer_data, weight_data}),
    .channel_ready(cdesc_ready),
    .channel_done (channel_done),
    .channel_fail (channel_fail),
    .core_ready   (core_ready),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

endmodule
