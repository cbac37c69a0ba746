// Channel scan shift testbench

`timescale 1ns / 1ps

module ssp_channel_scan_tb;

  logic        clock;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic [63:0] cprof_data;
  logic        cdesc_ready;
  logic        cload_ready;
  logic        cprof_valid;
  logic        cprof_last;
  logic        mbist_done;
  logic        mbist_fail;

  scan_checker #(
    .Chains(4),
    .Level ("ssp_channel")
  ) u_checker (
    .clock   (clock),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Hold shift mode with every functional input low
  ssp_channel dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .cdesc_valid(1'b0),
    .cdesc_data (64'd0),
    .cdesc_last (1'b0),
    .cdesc_ready(cdesc_ready),
    .cload_valid(1'b0),
    .cload_data (64'd0),
    .cload_last (1'b0),
    .cload_ready(cload_ready),
    .cprof_valid(cprof_valid),
    .cprof_data (cprof_data),
    .cprof_last (cprof_last),
    .cprof_ready(1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_en   (1'b0),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

endmodule
