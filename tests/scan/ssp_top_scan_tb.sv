// Top scan shift testbench

`timescale 1ns / 1ps

module ssp_top_scan_tb;

  logic        clock;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic        mbist_done;
  logic        mbist_fail;
  logic        desc_ready;
  logic        tload_ready;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic        s_axil_bvalid;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arready;
  logic        s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        prof_valid;
  logic [63:0] prof_data;
  logic        prof_last;

  scan_checker #(
    .Chains(20),
    .Level ("ssp_top")
  ) u_checker (
    .clock   (clock),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Hold shift mode with both functional clocks stopped
  // The clock multiplexers must then give every register the scan clock.
  ssp_top dut (
    .core_clk      (1'b0),
    .reg_clk       (1'b0),
    .scan_clk      (clock),
    .core_rst_n    (1'b1),
    .reg_rst_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .desc_data     (128'd0),
    .tload_valid   (1'b0),
    .tload_ready   (tload_ready),
    .tload_data    (64'd0),
    .tload_last    (1'b0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr (12'd0),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (s_axil_wready),
    .s_axil_wdata  (32'd0),
    .s_axil_wstrb  (4'd0),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (1'b0),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr (12'd0),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (1'b0),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .prof_valid    (prof_valid),
    .prof_ready    (1'b0),
    .prof_data     (prof_data),
    .prof_last     (prof_last)
  );

endmodule
