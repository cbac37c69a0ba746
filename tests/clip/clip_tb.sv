// CLIP clear and reset testbench

module clip_tb;

  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CLIP_ADDRESS = 12'h00C;
  localparam logic [31:0] IDENTIFIER = 32'h5353_5002;
  localparam logic [15:0] CLIP_GAIN = 16'd32768;
  localparam logic [15:0] SAFE_GAIN = 16'd4096;
  localparam int          PEAK_BIN = 200;
  localparam int          READY_CYCLES = 269;
  localparam int          SETTLE_CYCLES = 40;
  localparam int          CUT_LEAD = 100;

  // Clocks and ports
  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  logic         mbist_en = 1'b0;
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
  logic [3:0]   s_axil_wstrb = '0;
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
  logic         prof_ready = 1'b1;
  logic [63:0]  prof_data;
  logic         prof_last;

  ssp_top dut (
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_en       (mbist_en),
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
    .s_axil_wstrb   (s_axil_wstrb),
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

  // Run settings
  string test_name = "clear_edge";
  real   core_period = 8.0;
  int    watchdog_cycles = 150000;
  int    errors = 0;

  // Port monitor
  longint      core_cycle = 0;
  int          register_parity = -1;
  int          descriptors_accepted = 0;
  longint      first_descriptor_cycle = 0;
  int          load_beats = 0;
  longint      write_handshake = 0;
  longint      read_handshake = 0;
  longint      write_response = 0;
  longint      read_response = 0;
  longint      bvalid_rise = 0;
  longint      rvalid_rise = 0;
  bit          bvalid_before = 1'b0;
  bit          rvalid_before = 1'b0;
  logic [1:0]  response_seen = '0;
  logic [31:0] read_data_seen = '0;
  int          profile_beat = 0;
  int          profiles_received = 0;
  longint      profile_first_beat = 0;
  longint      profile_last_beat = 0;
  logic [15:0] peak_value = '0;
  bit          bready_hold = 1'b0;

  // Expected CLIP
  logic [15:0] clip_count = '0;
  bit          clip_flag = 1'b0;

  // Timing of the clipped profile, from the first descriptor
  longint      first_beat_latency = -1;
  int          count_offset [2] = '{-1, -1};

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at core cycle %0d: %s", core_cycle, message);
  endfunction

  task automatic step(input string name);
    $display("cycle %0d: %s", core_cycle, name);
  endtask

  // Generate both clocks from one process, so that every second core edge is a register edge
  initial begin
    #1;
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core clock period %.3f ns", core_period);
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      reg_clk = ~reg_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  // Stop a run that hangs
  initial begin
    wait (core_cycle >= watchdog_cycles);
    fail($sformatf("watchdog expired in test %s", test_name));
    $display("BENCH FAIL");
    $finish;
  end

  // Record every transfer at the edge that makes it
  always @(posedge core_clk) begin
    core_cycle++;
    if (reg_clk && register_parity < 0)
      register_parity = int'(core_cycle % 2);

    // Streams
    if (desc_valid && desc_ready) begin
      if (descriptors_accepted == 0)
        first_descriptor_cycle = core_cycle;
      descriptors_accepted++;
    end
    if (tload_valid && tload_ready)
      load_beats++;
    if (prof_valid && prof_ready) begin
      if (profile_beat == 0)
        profile_first_beat = core_cycle;
      if (prof_last != (profile_beat == 255))
        fail($sformatf("profile beat %0d has prof_last %0d", profile_beat, prof_last));
      if (profile_beat == PEAK_BIN / 2)
        peak_value = prof_data[15:0];
      profile_beat++;
      if (profile_beat == 256) begin
        profile_beat = 0;
        profiles_received++;
        profile_last_beat = core_cycle;
      end
    end

    // AXI handshakes, which only a register edge can make
    if (reg_clk) begin
      if ((s_axil_awvalid && s_axil_awready) != (s_axil_wvalid && s_axil_wready))
        fail("address and data of a write were taken on different edges");
      if (s_axil_awvalid && s_axil_awready)
        write_handshake = core_cycle;
      if (s_axil_arvalid && s_axil_arready)
        read_handshake = core_cycle;
      if (s_axil_bvalid && s_axil_bready) begin
        write_response = core_cycle;
        response_seen = s_axil_bresp;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        read_response = core_cycle;
        response_seen = s_axil_rresp;
        read_data_seen = s_axil_rdata;
      end
    end

    // Note the edge at which a response valid rose
    if (s_axil_bvalid && !bvalid_before)
      bvalid_rise = core_cycle - 1;
    if (s_axil_rvalid && !rvalid_before)
      rvalid_rise = core_cycle - 1;
    bvalid_before = s_axil_bvalid;
    rvalid_before = s_axil_rvalid;
  end

  // Edge helpers

  // Go to the falling edge before core edge `target`, or to the next falling edge if that has passed
  task automatic to_edge(input longint target);
    if (core_clk)
      @(negedge core_clk);
    while (core_cycle < target - 1)
      @(negedge core_clk);
  endtask

  function automatic bit register_edge(input longint target);
    return int'(target % 2) == register_parity;
  endfunction

  function automatic longint register_edge_after(input longint target);
    return register_edge(target) ? target : target + 1;
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // AXI4-Lite master. Valids rise before edge `start`, or at once when start is 0. A register reset
  // drops the access, and completed stays 0.

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input longint start, output logic [1:0] response, output bit completed);
    longint issued;
    completed = 1'b0;
    response = '0;
    to_edge(start);
    issued = core_cycle;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;

    // Address and data
    while (write_handshake <= issued) begin
      @(negedge core_clk);
      if (!reg_rst_n || core_cycle - issued > 400)
        break;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (!reg_rst_n)
      return;
    if (write_handshake <= issued) begin
      fail($sformatf("write to %h not accepted", address));
      return;
    end

    // Response
    while (write_response <= issued) begin
      s_axil_bready = !bready_hold;
      @(negedge core_clk);
      if (!reg_rst_n || core_cycle - issued > 400)
        break;
    end
    s_axil_bready = 1'b0;
    if (!reg_rst_n)
      return;
    if (write_response <= issued) begin
      fail($sformatf("write to %h has no response", address));
      return;
    end
    response = response_seen;
    completed = 1'b1;
  endtask

  task automatic axi_read(input logic [11:0] address, input longint start, output logic [31:0] data,
                          output logic [1:0] response, output bit completed);
    longint issued;
    completed = 1'b0;
    data = '0;
    response = '0;
    to_edge(start);
    issued = core_cycle;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;

    // Address
    while (read_handshake <= issued) begin
      @(negedge core_clk);
      if (!reg_rst_n || core_cycle - issued > 400)
        break;
    end
    s_axil_arvalid = 1'b0;
    if (!reg_rst_n)
      return;
    if (read_handshake <= issued) begin
      fail($sformatf("read of %h not accepted", address));
      return;
    end

    // Data
    s_axil_rready = 1'b1;
    while (read_response <= issued) begin
      @(negedge core_clk);
      if (!reg_rst_n || core_cycle - issued > 400)
        break;
    end
    s_axil_rready = 1'b0;
    if (!reg_rst_n)
      return;
    if (read_response <= issued) begin
      fail($sformatf("read of %h has no response", address));
      return;
    end
    data = read_data_seen;
    response = response_seen;
    completed = 1'b1;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit completed;
    axi_write(address, data, 4'b1111, 0, response, completed);
    if (!completed || response != OKAY)
      fail($sformatf("write to %h answered %b", address, response));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input longint start = 0);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    axi_read(address, start, data, response, completed);
    if (!completed || data != expected || response != OKAY)
      fail($sformatf("read of %h gave %h with %b, expected %h", address, data, response, expected));
  endtask

  // Read CLIP and check it against the expected count and flag
  task automatic check_clip(input string when, input longint start = 0);
    logic [31:0] expected;
    expected = {clip_count, 15'd0, clip_flag};
    check_register(CLIP_ADDRESS, expected, start);
    $display("  CLIP %h %s", read_data_seen, when);
  endtask

  // Clear CLIP[0] and check the response
  task automatic clear_clip(input longint start, output bit completed);
    logic [1:0] response;
    axi_write(CLIP_ADDRESS, 32'h0000_0001, 4'b0001, start, response, completed);
    if (completed && response != OKAY)
      fail($sformatf("clearing write answered %b", response));
  endtask

  // Stimulus

  // A descriptor for one center on bin 200 at phase zero, with unit weights from entry 0
  function automatic logic [127:0] pulse_descriptor(input int channel, input logic [15:0] gain);
    logic [127:0] data;
    data = '0;
    data[1:0] = 2'(channel);
    data[15:8] = 8'd1;
    data[95:80] = gain;
    return data;
  endfunction

  // Send the four descriptors of one pulse back to back, the first before edge `start`
  task automatic send_pulse(input longint start, input logic [15:0] gain);
    descriptors_accepted = 0;
    to_edge(start);
    for (int channel = 0; channel < 4; channel++) begin
      desc_data = pulse_descriptor(channel, gain);
      desc_valid = 1'b1;
      while (descriptors_accepted <= channel)
        @(negedge core_clk);
    end
    desc_valid = 1'b0;
  endtask

  // Send a load packet of one record
  task automatic send_load(input int channel, input int address, input logic [63:0] record);
    int beats;
    to_edge(0);
    beats = load_beats;
    tload_data = {46'd0, 10'(address), 6'd0, 2'(channel)};
    tload_last = 1'b0;
    tload_valid = 1'b1;
    while (load_beats == beats)
      @(negedge core_clk);
    tload_data = record;
    tload_last = 1'b1;
    while (load_beats == beats + 1)
      @(negedge core_clk);
    tload_valid = 1'b0;
    tload_last = 1'b0;
  endtask

  // Load center 0 of cells 0 and 1 in both rows, and write unit weights to entry 0. Each channel
  // puts 20,000 on bin 200 at unit gain, so that the four sum to 80,000 and clip, while an eighth of
  // that gain sums to 10,000 and does not.
  task automatic prepare();
    step("load the center records and the weight entry");
    for (int channel = 0; channel < 4; channel++) begin
      send_load(channel, 0, {8'd0, 24'(PEAK_BIN << 15), 16'd0, 16'd20000});
      send_load(channel, 128, 64'd0);
      send_load(channel, 256, 64'd0);
      send_load(channel, 384, 64'd0);
    end
    write_register(12'h800, 32'h0000_8000);
    write_register(12'h804, 32'h0000_0000);
  endtask

  task automatic wait_profiles(input int count);
    int cycles;
    cycles = 0;
    while (profiles_received < count) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 5000) begin
        fail($sformatf("profile %0d never came", count));
        return;
      end
    end
  endtask

  // Check the profile's peak and count it in the expected CLIP
  function automatic void score_profile(input bit clipped);
    if (clipped && peak_value != 16'h7FFF)
      fail($sformatf("bin %0d reads %h, not the positive limit", PEAK_BIN, peak_value));
    if (!clipped && (peak_value == 16'h7FFF || peak_value == 16'd0))
      fail($sformatf("bin %0d of an unclipped profile reads %h", PEAK_BIN, peak_value));
    if (clipped) begin
      clip_count++;
      clip_flag = 1'b1;
    end
  endfunction

  // Play one pulse from idle and wait for its profile
  task automatic play(input logic [15:0] gain);
    int count;
    count = profiles_received + 1;
    send_pulse(0, gain);
    wait_profiles(count);
    score_profile(gain == CLIP_GAIN);
    if (first_beat_latency < 0)
      first_beat_latency = profile_first_beat - first_descriptor_cycle;
  endtask

  // Clip trials

  typedef enum {NO_ACCESS, PROBE_READ, CLEAR_WRITE} access_t;

  // Play one clipped profile from idle, its first descriptor on a register edge plus `phase` core
  // cycles, with a read or clear of CLIP whose handshake falls `offset` core cycles after that
  // register edge. The probe read gives 1 when it saw the profile counted.
  task automatic clip_trial(input int phase, input access_t access, input int offset, output bit probe,
                            output longint handshake);
    longint reference;
    int count;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;

    wait_core(SETTLE_CYCLES);
    reference = register_edge_after(core_cycle + 8);
    count = profiles_received + 1;
    probe = 1'b0;
    handshake = 0;
    fork
      send_pulse(reference + phase, CLIP_GAIN);
      case (access)
        PROBE_READ: begin
          axi_read(CLIP_ADDRESS, reference + offset - 4, data, response, completed);
          handshake = read_handshake - reference;
          probe = data[31:16] == clip_count + 16'd1;
          if (rvalid_rise != read_handshake + 2)
            fail($sformatf("rvalid rose %0d core cycles after the read handshake", rvalid_rise - read_handshake));
        end
        CLEAR_WRITE: begin
          clear_clip(reference + offset - 4, completed);
          handshake = write_handshake - reference;
          if (bvalid_rise != write_handshake + 2)
            fail($sformatf("bvalid rose %0d core cycles after the write handshake", bvalid_rise - write_handshake));
        end
        default: ;
      endcase
    join
    wait_profiles(count);
    score_profile(1'b1);

    // The sweep rests on a profile whose timing never changes
    if (first_descriptor_cycle != reference + phase)
      fail($sformatf("first descriptor taken %0d core cycles after the register edge, not %0d",
                     first_descriptor_cycle - reference, phase));
    if (first_beat_latency < 0)
      first_beat_latency = profile_first_beat - first_descriptor_cycle;
    else if (profile_first_beat - first_descriptor_cycle != first_beat_latency)
      fail($sformatf("profile began %0d core cycles after its first descriptor, not %0d",
                     profile_first_beat - first_descriptor_cycle, first_beat_latency));
    if (access != NO_ACCESS && handshake != offset)
      fail($sformatf("handshake fell %0d core cycles after the register edge, not %0d", handshake, offset));
  endtask

  // Find the edge at which the clipped profile is counted, from a register edge. A read sees a count
  // made on the edge after its handshake or earlier, so reads place the count to a pair of edges, and
  // a second pulse one core cycle later tells the two apart.
  task automatic find_count_edge();
    bit seen;
    longint handshake;
    int low;
    int high;
    int middle;
    int pair;
    int limit;

    step("time a clipped profile");
    clip_trial(0, NO_ACCESS, 0, seen, handshake);
    check_clip("after the clipped profile");
    limit = int'(profile_last_beat - first_descriptor_cycle);
    $display("  profile from core cycle %0d to %0d after its first descriptor", first_beat_latency, limit);

    // Bisect over register edges between the first descriptor and the last beat
    step("bisect the count edge with probe reads");
    low = 8;
    high = limit - limit % 2;
    clip_trial(0, PROBE_READ, high, seen, handshake);
    if (!seen)
      fail("a read as prof_last left did not see the clipped profile counted");
    while (high - low > 2) begin
      middle = (low + high) / 2;
      middle -= middle % 2;
      clip_trial(0, PROBE_READ, middle, seen, handshake);
      if (seen)
        high = middle;
      else
        low = middle;
    end
    pair = high;

    // A pulse one cycle later moves the count to the next edge
    step("split the pair of edges with a later pulse");
    clip_trial(1, PROBE_READ, pair, seen, handshake);
    count_offset[0] = seen ? pair : pair + 1;
    count_offset[1] = count_offset[0] + 1;
    clip_trial(1, PROBE_READ, pair - 2, seen, handshake);
    if (seen)
      fail("a later pulse was counted earlier");
    clip_trial(1, PROBE_READ, pair + 2, seen, handshake);
    if (!seen)
      fail("a later pulse was counted more than one edge later");
    check_clip("after the probe reads");
    $display("  counted %0d and %0d core cycles after the register edge, for pulses at 0 and 1",
             count_offset[0], count_offset[1]);
  endtask

  // Tests

  // Sweep a clearing write over the count edge in both phases. The clear acts on the edge after its
  // handshake, and a count on that edge or later sets bit 0 again.
  task automatic test_clear_edge();
    bit seen;
    bit expected;
    longint handshake;
    int first;
    int distance;

    find_count_edge();
    step("sweep a clear over the count edge");
    for (int phase = 0; phase < 2; phase++) begin
      first = count_offset[phase] - 5;
      first += first % 2;
      for (int offset = first; offset <= first + 6; offset += 2) begin
        clip_trial(phase, CLEAR_WRITE, offset, seen, handshake);
        distance = count_offset[phase] - offset;
        expected = distance >= 1;
        clip_flag = expected;
        $display("  pulse phase %0d, count on the handshake edge %s: CLIP[0] expected %0d", phase,
                 (distance < 0) ? $sformatf("%0d", distance) : $sformatf("+%0d", distance), expected);
        check_clip("after the clear");
      end
    end
  endtask

  // Hold the register reset pin low for a number of register cycles
  task automatic pulse_register_reset(input int cycles);
    @(negedge core_clk);
    reg_rst_n = 1'b0;
    repeat (2 * cycles) @(negedge core_clk);
    reg_rst_n = 1'b1;
  endtask

  // Register resets, with and without a clearing write
  task automatic test_register_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    bit response_shown;
    longint first;

    play(CLIP_GAIN);
    check_clip("after a clipped profile");

    step("reset the register domain with no access in flight");
    pulse_register_reset(6);
    check_clip("in the first register cycle after the release");

    step("reset the register domain while a clipped profile is counted");
    descriptors_accepted = 0;
    fork
      play(CLIP_GAIN);
      begin
        while (descriptors_accepted < 4)
          @(negedge core_clk);
        reg_rst_n = 1'b0;
        while (profile_beat == 0)
          @(negedge core_clk);
        reg_rst_n = 1'b1;
      end
    join
    check_clip("in the first register cycle after the release");

    // Cut a clearing write at each core cycle from its valids to its held response. Bit 0 may then
    // read either way, except that a shown response means the clear has acted.
    step("cut clearing writes with a register reset");
    bready_hold = 1'b1;
    for (int point = 0; point < 12; point++) begin
      if (!clip_flag) begin
        play(CLIP_GAIN);
        check_clip("after a clipped profile");
      end
      first = register_edge_after(core_cycle + 3);
      fork
        clear_clip(first, completed);
        begin
          to_edge(first + point);
          reg_rst_n = 1'b0;
        end
      join
      if (completed)
        fail("a clearing write completed across a register reset");
      repeat (12) @(negedge core_clk);
      if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid)
        fail("AXI port active in register reset");
      response_shown = bvalid_rise >= first;
      reg_rst_n = 1'b1;

      // Read in the first register cycle after the release
      axi_read(CLIP_ADDRESS, 0, data, response, completed);
      $display("  reset %0d core cycles after the valids, response shown %0d: CLIP %h", point, response_shown, data);
      if (!completed || response != OKAY || data[31:1] != {clip_count, 15'd0})
        fail($sformatf("CLIP read gave %h with %b after a cut clear, count %0d expected", data, response, clip_count));
      if (response_shown && data[0])
        fail("bit 0 still set after the clear's response was shown");
      clip_flag = data[0];
    end
    bready_hold = 1'b0;

    step("clear CLIP in the first register cycle after a release");
    if (!clip_flag) begin
      play(CLIP_GAIN);
      check_clip("after a clipped profile");
    end
    pulse_register_reset(6);
    clear_clip(0, completed);
    if (!completed)
      fail("the clearing write after the release did not complete");
    clip_flag = 1'b0;
    check_clip("after the clear");
    play(CLIP_GAIN);
    check_clip("after a clipped profile");
  endtask

  // Hold the core reset pin low for a number of core cycles
  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    clip_count = '0;
    clip_flag = 1'b0;
    repeat (cycles) @(negedge core_clk);
    profile_beat = 0;
    descriptors_accepted = 0;
  endtask

  // Core resets, one of them in a clipped profile's sum
  task automatic test_core_reset();
    bit completed;
    longint release_edge;
    longint first_beat;
    int profiles;

    play(CLIP_GAIN);
    play(CLIP_GAIN);
    check_clip("after two clipped profiles");

    // The clipped beat is summed well before the last, so a reset some way ahead of the profile's
    // first beat leaves a clipped but unfinished sum.
    step("cut a clipped profile with a core reset");
    profiles = profiles_received;
    first_beat = profile_first_beat;
    descriptors_accepted = 0;
    fork
      send_pulse(0, CLIP_GAIN);
      begin
        while (descriptors_accepted < 4)
          @(negedge core_clk);
        to_edge(first_descriptor_cycle + first_beat_latency - CUT_LEAD);
        pulse_core_reset(60);
      end
      begin
        while (core_rst_n)
          @(negedge core_clk);
        wait_core(8);
        check_clip("in the core reset");
        clear_clip(0, completed);
        if (!completed)
          fail("a clearing write in the core reset did not complete");
        check_clip("after a clearing write in the core reset");
      end
    join
    if (profiles_received != profiles || profile_first_beat != first_beat)
      fail("a beat of the cut profile left the block");

    // Access both ports in the first cycle after the release
    step("read CLIP and send a pulse from the first cycle after the release");
    core_rst_n = 1'b1;
    release_edge = core_cycle + 1;
    fork
      check_clip("in the first register cycle after the release");
      play(SAFE_GAIN);
    join
    if (first_descriptor_cycle - release_edge + 1 != READY_CYCLES)
      fail($sformatf("first descriptor taken %0d cycles after the release, not %0d",
                     first_descriptor_cycle - release_edge + 1, READY_CYCLES));
    check_clip("after an unclipped profile");
    play(CLIP_GAIN);
    check_clip("after a clipped profile");

    step("clear CLIP in the first register cycle after a release");
    pulse_core_reset(20);
    core_rst_n = 1'b1;
    clear_clip(0, completed);
    if (!completed)
      fail("the clearing write after the release did not complete");
    check_clip("after the clear");
    while (!desc_ready)
      @(negedge core_clk);
    play(CLIP_GAIN);
    check_clip("after a clipped profile");
  endtask

  // Run

  task automatic start_up();
    repeat (8) @(negedge core_clk);
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    while (!desc_ready)
      @(negedge core_clk);
    check_register(ID_ADDRESS, IDENTIFIER);
    check_clip("after start-up");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s", test_name);
    start_up();
    prepare();
    case (test_name)
      "clear_edge": test_clear_edge();
      "reg_reset": test_register_reset();
      "core_reset": test_core_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d profiles in %0d core cycles", profiles_received, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
