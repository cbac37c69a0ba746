// Four-state start-up check

`timescale 1ns/1ps

module xcheck_tb;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [19:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         tload_valid = 1'b0;
  logic         tload_ready;
  logic [63:0]  tload_data = '0;
  logic         tload_last = 1'b0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         prof_valid;
  logic         prof_ready = 1'b0;
  logic [63:0]  prof_data;
  logic         prof_last;

  integer cycle = 0;
  integer unknown_count = 0;
  integer beats = 0;

  ssp_top dut (
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out),
    .mbist_en       (1'b0),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .tload_valid    (tload_valid),
    .tload_ready    (tload_ready),
    .tload_data     (tload_data),
    .tload_last     (tload_last),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'b1111),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .prof_valid     (prof_valid),
    .prof_ready     (prof_ready),
    .prof_data      (prof_data),
    .prof_last      (prof_last)
  );

  // Register clock rises on every second core edge
  always begin
    #4.3475;
    core_clk = 1'b1;
    reg_clk = ~reg_clk;
    #4.3475;
    core_clk = 1'b0;
  end

  // Check every control output once the resets have reached the registers
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > 3)
      check_outputs();
    if (prof_valid === 1'b1 && prof_ready === 1'b1)
      beats = beats + 1;
  end

  task check_outputs;
    begin
      check_bit("desc_ready", desc_ready);
      check_bit("tload_ready", tload_ready);
      check_bit("prof_valid", prof_valid);
      check_bit("prof_last", prof_last);
      check_bit("s_axil_awready", s_axil_awready);
      check_bit("s_axil_wready", s_axil_wready);
      check_bit("s_axil_bvalid", s_axil_bvalid);
      check_bit("s_axil_bresp", ^s_axil_bresp);
      check_bit("s_axil_arready", s_axil_arready);
      check_bit("s_axil_rvalid", s_axil_rvalid);
      check_bit("s_axil_rresp", ^s_axil_rresp);
      check_bit("mbist_done", mbist_done);
      check_bit("mbist_fail", mbist_fail);
      check_bit("scan_out", ^scan_out);
    end
  endtask

  task check_bit(input [8*16-1:0] name, input value);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= 10)
          $display("cycle %0d: %0s is %b", cycle, name, value);
      end
    end
  endtask

  task wait_core(input integer cycles);
    begin
      repeat (cycles) @(negedge core_clk);
    end
  endtask

  task axi_write(input [11:0] address, input [31:0] data);
    integer count;
    begin
      @(negedge core_clk);
      s_axil_awaddr = address;
      s_axil_wdata = data;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
      count = 0;
      while ((s_axil_awvalid || s_axil_wvalid) && count < 200) begin
        @(posedge reg_clk);
        if (s_axil_awready === 1'b1)
          s_axil_awvalid <= 1'b0;
        if (s_axil_wready === 1'b1)
          s_axil_wvalid <= 1'b0;
        count = count + 1;
      end
      while (s_axil_bvalid !== 1'b1 && count < 200) begin
        @(posedge reg_clk);
        count = count + 1;
      end
      @(negedge core_clk);
      s_axil_bready = 1'b0;
      if (count >= 200)
        $display("AXI write to %h timed out", address);
    end
  endtask

  task axi_read(input [11:0] address);
    integer count;
    begin
      @(negedge core_clk);
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
      count = 0;
      while (s_axil_arvalid && count < 200) begin
        @(posedge reg_clk);
        if (s_axil_arready === 1'b1)
          s_axil_arvalid <= 1'b0;
        count = count + 1;
      end
      while (s_axil_rvalid !== 1'b1 && count < 200) begin
        @(posedge reg_clk);
        count = count + 1;
      end
      @(negedge core_clk);
      s_axil_rready = 1'b0;
      if (count >= 200)
        $display("AXI read of %h timed out", address);
    end
  endtask

  // Send one stream beat and wait for it to be taken
  task load_beat(input [63:0] data, input last);
    integer count;
    begin
      tload_data = data;
      tload_last = last;
      tload_valid = 1'b1;
      count = 0;
      @(posedge core_clk);
      while (tload_ready !== 1'b1 && count < 2000) begin
        @(posedge core_clk);
        count = count + 1;
      end
      @(negedge core_clk);
      tload_valid = 1'b0;
    end
  endtask

  task send_descriptor(input [1:0] channel);
    integer count;
    begin
      desc_data = '0;
      desc_data[1:0] = channel;
      desc_data[15:8] = 8'd2;
      desc_data[95:80] = 16'd32768;
      desc_valid = 1'b1;
      count = 0;
      @(posedge core_clk);
      while (desc_ready !== 1'b1 && count < 2000) begin
        @(posedge core_clk);
        count = count + 1;
      end
      @(negedge core_clk);
      desc_valid = 1'b0;
    end
  endtask

  initial begin : run
    integer channel;
    integer region;
    integer count;

    $display("apply both resets from an unknown start");
    wait_core(10);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("wait for the core domain to become ready");
    count = 0;
    while (desc_ready !== 1'b1 && count < 1000) begin
      wait_core(1);
      count = count + 1;
    end
    if (desc_ready !== 1'b1)
      $display("the core domain never became ready");
    else begin
      $display("ready after %0d cycles", count);

      $display("write weight entry 0 and read the block identifier");
      axi_write(12'h800, 32'h0000_8000);
      axi_write(12'h804, 32'h0000_0000);
      axi_read(12'h000);
      axi_read(12'h004);

      $display("load two centers of the four cells in use on every channel");
      @(negedge core_clk);
      for (channel = 0; channel < 4; channel = channel + 1)
        for (region = 0; region < 4; region = region + 1) begin
          load_beat({46'd0, 2'(region / 2), 1'(region % 2), 7'd0, 6'd0, 2'(channel)}, 1'b0);
          load_beat({8'd0, 24'(10 * 32768 + 1000 * region), 16'(-200), 16'(300 + channel)}, 1'b0);
          load_beat({8'd0, 24'(11 * 32768 + 1000 * region), 16'(150), 16'(-100 - channel)}, 1'b1);
        end

      $display("play one pulse and take its profile");
      prof_ready = 1'b1;
      for (channel = 0; channel < 4; channel = channel + 1)
        send_descriptor(channel[1:0]);
      count = 0;
      while (beats < 256 && count < 3000) begin
        wait_core(1);
        if (count % 7 == 0)
          prof_ready = ~prof_ready;
        count = count + 1;
      end
      prof_ready = 1'b1;
      wait_core(50);
    end
    $display("%0d profile beats, %0d cycles checked", beats, cycle - 3);

    if (beats != 256)
      $display("the profile did not come out");
    if (unknown_count == 0 && beats == 256)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL with %0d unknown control outputs", unknown_count);
    $finish;
  end

endmodule
