// Weight access under a stalled output testbench

module weight_stall_tb;

  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [31:0] IDENTIFIER = 32'h5353_5002;
  localparam logic [31:0] STATUS_READY = 32'h0000_0001;
  localparam int          AZ_FRAC = 5;
  localparam int          EL_FRAC = 3;
  localparam int          ENTRY = EL_FRAC * 16 + AZ_FRAC;
  localparam logic [11:0] ENTRY_LOW = 12'(12'h800 + 8 * ENTRY);
  localparam logic [11:0] ENTRY_HIGH = ENTRY_LOW + 12'd4;
  localparam logic [15:0] GAIN = 16'd24576;
  localparam int          PEAK_BIN = 200;
  localparam int          PULSES = 8;
  localparam int          PULSE_PERIOD = 772;
  localparam int          LOOKUP_ALLOWANCE = 2;
  localparam int          QUIET_CYCLES = 2000;

  // Old and new entry, as {w11, w01, w10, w00}
  // Each entry sums to unity and keeps the blended range of center 0 on the
  // peak bin, so only the amplitude tells the two apart.
  localparam logic [63:0] OLD_WEIGHTS = {16'd1920, 16'd4224, 16'd8320, 16'd18304};
  localparam logic [63:0] NEW_WEIGHTS = {16'd16640, 16'd3840, 16'd9984, 16'd2304};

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
  logic         s_axil_bready = 1'b1;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         prof_valid;
  logic         prof_ready = 1'b0;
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
  string test_name = "read";
  int    phase = 0;
  real   core_period = 8.0;
  int    watchdog_cycles = 30000;
  int    errors = 0;

  // Port monitor
  longint      core_cycle = 0;
  int          register_parity = -1;
  int          descriptors_accepted = 0;
  longint      accept_cycle [4 * PULSES] = '{default: 0};
  int          load_beats = 0;
  longint      write_handshake = 0;
  longint      read_handshake = 0;
  longint      write_response = 0;
  longint      read_response = 0;
  longint      bvalid_rise = 0;
  longint      rvalid_rise = 0;
  bit          bvalid_before = 1'b0;
  bit          rvalid_before = 1'b0;
  logic [1:0]  write_response_seen = '0;
  logic [1:0]  read_response_seen = '0;
  logic [31:0] read_data_seen = '0;
  int          profile_beat = 0;
  int          profiles_received = 0;
  logic [63:0] profile_beats [PULSES][256];

  // Output release after a late response
  bit          released = 1'b0;
  longint      release_cycle = 0;

  // High-word write under the stall
  longint      commit_handshake = -1;
  longint      commit_response = -1;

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
      if (descriptors_accepted < 4 * PULSES)
        accept_cycle[descriptors_accepted] = core_cycle;
      descriptors_accepted++;
    end
    if (tload_valid && tload_ready)
      load_beats++;
    if (prof_valid && prof_ready) begin
      if (prof_last != (profile_beat == 255))
        fail($sformatf("profile beat %0d has prof_last %0d", profile_beat, prof_last));
      if (profiles_received < PULSES)
        profile_beats[profiles_received][profile_beat] = prof_data;
      else
        fail("a profile beyond the last pulse");
      profile_beat++;
      if (profile_beat == 256) begin
        profile_beat = 0;
        profiles_received++;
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
        write_response_seen = s_axil_bresp;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        read_response = core_cycle;
        read_response_seen = s_axil_rresp;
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

  function automatic longint register_edge_after(input longint target);
    return (int'(target % 2) == register_parity) ? target : target + 1;
  endfunction

  // Let a late access finish
  // The port answers nothing while the access waits, so the output is
  // released once to see whether the response comes with the profiles.
  function automatic void release_output();
    if (prof_ready)
      return;
    prof_ready = 1'b1;
    released = 1'b1;
    release_cycle = core_cycle;
    $display("cycle %0d: release prof_ready to let the late access finish", core_cycle);
  endfunction

  function automatic void check_deadline(input longint deadline, input string what, inout bit late);
    if (late || core_cycle <= deadline)
      return;
    late = 1'b1;
    fail($sformatf("%s has no response by core cycle %0d", what, deadline));
    release_output();
  endfunction

  // AXI4-Lite master. Valids rise before edge `start`. The response is due by core cycle `deadline`, or
  // one pulse period after the handshake when deadline is 0. `answer` is the edge at which the response
  // valid rose. Both readies stay high.

  task automatic axi_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input longint start, input longint deadline, output longint handshake,
                            output longint answer, output logic [1:0] response, output logic [31:0] read_data);
    longint issued;
    longint due;
    bit late;
    string what;

    if (write)
      what = $sformatf("write of %h", address);
    else
      what = $sformatf("read of %h", address);
    late = 1'b0;
    read_data = '0;
    to_edge(start);
    issued = core_cycle;
    due = (deadline > 0) ? deadline : issued + PULSE_PERIOD;

    // Address and data
    if (write) begin
      s_axil_awaddr = address;
      s_axil_wdata = data;
      s_axil_wstrb = 4'b1111;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      while (write_handshake <= issued) begin
        @(negedge core_clk);
        check_deadline(due, what, late);
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      handshake = write_handshake;
    end else begin
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      while (read_handshake <= issued) begin
        @(negedge core_clk);
        check_deadline(due, what, late);
      end
      s_axil_arvalid = 1'b0;
      handshake = read_handshake;
    end

    // Response
    if (deadline == 0)
      due = handshake + PULSE_PERIOD;
    if (write) begin
      while (write_response <= handshake) begin
        @(negedge core_clk);
        check_deadline(due, what, late);
      end
      answer = bvalid_rise;
      response = write_response_seen;
    end else begin
      while (read_response <= handshake) begin
        @(negedge core_clk);
        check_deadline(due, what, late);
      end
      answer = rvalid_rise;
      response = read_response_seen;
      read_data = read_data_seen;
    end
    if (late)
      $display("  %s answered %0d core cycles after its handshake, %0d after prof_ready rose", what,
               answer - handshake, answer - release_cycle);
    if (response != OKAY)
      fail($sformatf("%s answered %b", what, response));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    longint handshake;
    longint answer;
    logic [1:0] response;
    logic [31:0] unused;
    axi_access(1'b1, address, data, 0, 0, handshake, answer, response, unused);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    longint handshake;
    longint answer;
    logic [1:0] response;
    logic [31:0] data;
    axi_access(1'b0, address, '0, 0, 0, handshake, answer, response, data);
    if (data != expected)
      fail($sformatf("read of %h gave %h, expected %h", address, data, expected));
  endtask

  // Timed weight access with a STATUS read behind it

  typedef struct {
    int     access;
    int     status;
    longint handshake;
    longint answer;
  } latency_t;

  // STATUS read behind a weight access
  bit          status_armed = 1'b0;
  bit          status_write = 1'b0;
  longint      status_after = 0;
  longint      status_answer = 0;
  logic [31:0] status_data = '0;

  // Wait for the armed weight access's address handshake, then raise the read's valid `phase` core
  // cycles after the next edge. Its deadline is one pulse period from the weight handshake.
  initial begin
    longint weight_handshake;
    longint handshake;
    logic [1:0] response;
    forever begin
      wait (status_armed);
      while ((status_write ? write_handshake : read_handshake) < status_after)
        @(negedge core_clk);
      weight_handshake = status_write ? write_handshake : read_handshake;
      axi_access(1'b0, STATUS_ADDRESS, '0, weight_handshake + 1 + phase, weight_handshake + PULSE_PERIOD,
                 handshake, status_answer, response, status_data);
      status_armed = 1'b0;
    end
  end

  // Raise the weight access's valids `phase` core cycles after a register edge. Both latencies run from
  // its address handshake to the edge at which the response valid rose.
  task automatic timed_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input string label, output latency_t latency);
    longint start;
    longint handshake;
    longint answer;
    logic [1:0] response;
    logic [31:0] read_data;

    start = register_edge_after(core_cycle + 4) + phase;
    status_write = write;
    status_after = start;
    status_armed = 1'b1;
    axi_access(write, address, data, start, 0, handshake, answer, response, read_data);
    while (status_armed)
      @(negedge core_clk);

    latency.access = int'(answer - handshake);
    latency.status = int'(status_answer - handshake);
    latency.handshake = handshake;
    latency.answer = answer;
    if (!write && read_data != data)
      fail($sformatf("%s read %h, expected %h", label, read_data, data));
    if (status_data != STATUS_READY)
      fail($sformatf("STATUS behind the %s read %h, expected %h", label, status_data, STATUS_READY));
    $display("  %s at %h: answered %0d core cycles after its handshake, STATUS behind it %0d", label, address,
             latency.access, latency.status);
  endtask

  // Hold a stalled access to the idle block's latency, and to one pulse period
  function automatic void check_latency(input string label, input latency_t stalled, input latency_t idle);
    int bound;
    bound = idle.access + LOOKUP_ALLOWANCE;
    if (bound > PULSE_PERIOD)
      bound = PULSE_PERIOD;
    if (stalled.access > bound)
      fail($sformatf("%s answered %0d core cycles after its handshake, more than %0d", label, stalled.access, bound));
    bound = idle.status + LOOKUP_ALLOWANCE;
    if (bound > PULSE_PERIOD)
      bound = PULSE_PERIOD;
    if (stalled.status > bound)
      fail($sformatf("STATUS behind the %s answered %0d core cycles after the handshake, more than %0d", label,
                     stalled.status, bound));
  endfunction

  // Stimulus

  function automatic int pulse_channel(input int pulse, input int slot);
    int order [PULSES][4] = '{'{0, 1, 2, 3}, '{3, 2, 1, 0}, '{1, 3, 0, 2}, '{2, 0, 3, 1},
                              '{0, 2, 1, 3}, '{3, 1, 2, 0}, '{2, 3, 0, 1}, '{1, 0, 3, 2}};
    return order[pulse][slot];
  endfunction

  function automatic int pulse_centers(input int pulse, input int slot);
    int centers [PULSES][4] = '{'{128, 1, 64, 100}, '{17, 128, 90, 3}, '{128, 128, 45, 77}, '{1, 60, 128, 33},
                                '{99, 12, 1, 128}, '{128, 70, 22, 5}, '{40, 128, 1, 110}, '{64, 2, 128, 81}};
    return centers[pulse][slot];
  endfunction

  function automatic logic [15:0] pulse_doppler(input int pulse);
    return 16'(8192 * pulse + 1000);
  endfunction

  function automatic logic [127:0] pulse_descriptor(input int pulse, input int slot);
    logic [127:0] data;
    data = '0;
    data[1:0] = 2'(pulse_channel(pulse, slot));
    data[15:8] = 8'(pulse_centers(pulse, slot));
    data[21:18] = 4'(AZ_FRAC);
    data[25:22] = 4'(EL_FRAC);
    data[79:64] = pulse_doppler(pulse);
    data[95:80] = GAIN;
    return data;
  endfunction

  // Send every descriptor in pulse order, the first before edge `pulse_start`
  longint pulse_start = 0;

  initial begin
    int index;
    wait (pulse_start > 0);
    to_edge(pulse_start);
    for (int pulse = 0; pulse < PULSES; pulse++) begin
      for (int slot = 0; slot < 4; slot++) begin
        index = 4 * pulse + slot;
        desc_data = pulse_descriptor(pulse, slot);
        desc_valid = 1'b1;
        while (descriptors_accepted <= index)
          @(negedge core_clk);
      end
    end
    desc_valid = 1'b0;
  end

  // Center 0 of every cell lies on the peak bin, and every other record is zero
  function automatic logic [63:0] cell_record(input int az_cell, input int row);
    logic [15:0] amp_i [2][2] = '{'{16'sd6000, 16'sd2000}, '{16'sd1000, 16'sd8000}};
    logic [15:0] amp_q [2][2] = '{'{-16'sd2000, -16'sd4000}, '{16'sd3000, 16'sd5000}};
    return {8'd0, 24'(PEAK_BIN << 15), amp_q[az_cell][row], amp_i[az_cell][row]};
  endfunction

  // Load cells 0 and 1 of both rows in one packet, every record that the pulses read
  task automatic load_window(input int channel);
    int beats;
    to_edge(0);
    beats = load_beats;
    tload_data = {54'd0, 6'd0, 2'(channel)};
    tload_last = 1'b0;
    tload_valid = 1'b1;
    for (int address = 0; address < 512; address++) begin
      while (load_beats == beats + address)
        @(negedge core_clk);
      tload_data = (address % 128 == 0) ? cell_record(address / 256, (address / 128) % 2) : 64'd0;
      tload_last = address == 511;
    end
    while (load_beats == beats + 512)
      @(negedge core_clk);
    tload_valid = 1'b0;
    tload_last = 1'b0;
  endtask

  // Arithmetic of one center

  typedef struct {
    int bin;
    int low_i;
    int low_q;
    int high_i;
    int high_q;
  } update_t;

  function automatic longint sat16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint weight(input logic [63:0] weights, input int index);
    return longint'({48'd0, weights[16 * index +: 16]});
  endfunction

  function automatic longint amplitude(input logic [63:0] record, input int part);
    return longint'($signed(record[16 * part +: 16]));
  endfunction

  // Rotate through the 16-step CORDIC and map the quadrant
  function automatic void cordic(input logic [15:0] angle, output longint cosine, output longint sine);
    longint atan [16] = '{32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1};
    longint x;
    longint y;
    longint z;
    longint x_next;
    longint c0;
    longint s0;
    x = 19898;
    y = 0;
    z = longint'(angle[13:0]) * 4;
    for (int k = 0; k < 16; k++) begin
      if (z >= 0) begin
        x_next = x - (y >>> k);
        y = y + (x >>> k);
        z = z - atan[k];
      end else begin
        x_next = x + (y >>> k);
        y = y - (x >>> k);
        z = z + atan[k];
      end
      x = x_next;
    end
    c0 = sat16(x);
    s0 = sat16(y);
    case (angle[15:14])
      2'd0: begin cosine = c0; sine = s0; end
      2'd1: begin cosine = -s0; sine = c0; end
      2'd2: begin cosine = -c0; sine = -s0; end
      default: begin cosine = s0; sine = -c0; end
    endcase
  endfunction

  // Blend, gain, rotate and split center 0 of a pulse, with no carrier step and no range offset
  function automatic update_t center_update(input logic [63:0] weights, input logic [15:0] doppler);
    logic [63:0] records [4];
    longint sum_i;
    longint sum_q;
    longint range_sum;
    longint ib;
    longint qb;
    longint ig;
    longint qg;
    longint total;
    longint cosine;
    longint sine;
    longint ir;
    longint qr;
    longint fraction;
    longint pi;
    longint pq;
    update_t update;

    records[0] = cell_record(0, 0);
    records[1] = cell_record(1, 0);
    records[2] = cell_record(0, 1);
    records[3] = cell_record(1, 1);
    sum_i = 0;
    sum_q = 0;
    range_sum = 0;
    for (int index = 0; index < 4; index++) begin
      sum_i += weight(weights, index) * amplitude(records[index], 0);
      sum_q += weight(weights, index) * amplitude(records[index], 1);
      range_sum += weight(weights, index) * longint'({40'd0, records[index][55:32]});
    end
    ib = sat16((sum_i + 16384) >>> 15);
    qb = sat16((sum_q + 16384) >>> 15);
    ig = sat16((ib * longint'(GAIN) + 16384) >>> 15);
    qg = sat16((qb * longint'(GAIN) + 16384) >>> 15);
    total = range_sum >>> 15;

    cordic(doppler, cosine, sine);
    ir = sat16((ig * cosine - qg * sine + 16384) >>> 15);
    qr = sat16((ig * sine + qg * cosine + 16384) >>> 15);

    fraction = total & 64'h7FFF;
    pi = (ir * fraction + 16384) >>> 15;
    pq = (qr * fraction + 16384) >>> 15;
    update.bin = int'(total >>> 15);
    update.low_i = int'(ir - pi);
    update.low_q = int'(qr - pq);
    update.high_i = int'(pi);
    update.high_q = int'(pq);
    return update;
  endfunction

  // Profile checks

  typedef enum {OLD_ENTRY, NEW_ENTRY, EITHER_ENTRY} entry_t;

  // Give the entry that a descriptor may have used, from its acceptance against the committing write
  function automatic entry_t entry_choice(input int index);
    if (commit_handshake < 0 || accept_cycle[index] < commit_handshake)
      return OLD_ENTRY;
    if (commit_response >= 0 && accept_cycle[index] > commit_response)
      return NEW_ENTRY;
    return EITHER_ENTRY;
  endfunction

  function automatic logic [63:0] expected_beat(input int pulse, input int old_count, input int beat);
    update_t old_update;
    update_t new_update;
    longint sums [2][2];
    int new_count;
    new_count = 4 - old_count;
    old_update = center_update(OLD_WEIGHTS, pulse_doppler(pulse));
    new_update = center_update(NEW_WEIGHTS, pulse_doppler(pulse));
    for (int half = 0; half < 2; half++) begin
      for (int part = 0; part < 2; part++) begin
        sums[half][part] = 0;
      end
    end
    for (int half = 0; half < 2; half++) begin
      if (2 * beat + half == old_update.bin) begin
        sums[half][0] += old_count * old_update.low_i + new_count * new_update.low_i;
        sums[half][1] += old_count * old_update.low_q + new_count * new_update.low_q;
      end
      if (2 * beat + half == old_update.bin + 1) begin
        sums[half][0] += old_count * old_update.high_i + new_count * new_update.high_i;
        sums[half][1] += old_count * old_update.high_q + new_count * new_update.high_q;
      end
    end
    return {16'(sat16(sums[1][1])), 16'(sat16(sums[1][0])), 16'(sat16(sums[0][1])), 16'(sat16(sums[0][0]))};
  endfunction

  // Check every bin of a profile against each count of old entries that the order allows
  function automatic void check_profile(input int pulse);
    int fewest;
    int most;
    int found;
    bit match;
    logic [31:0] peak;
    logic [31:0] expected;

    fewest = 0;
    most = 0;
    for (int slot = 0; slot < 4; slot++) begin
      case (entry_choice(4 * pulse + slot))
        OLD_ENTRY: begin fewest++; most++; end
        EITHER_ENTRY: most++;
        default: ;
      endcase
    end
    found = -1;
    for (int old_count = fewest; old_count <= most && found < 0; old_count++) begin
      match = 1'b1;
      for (int beat = 0; beat < 256; beat++) begin
        if (profile_beats[pulse][beat] != expected_beat(pulse, old_count, beat))
          match = 1'b0;
      end
      if (match)
        found = old_count;
    end

    peak = profile_beats[pulse][PEAK_BIN / 2][31:0];
    expected = expected_beat(pulse, fewest, PEAK_BIN / 2)[31:0];
    if (found < 0) begin
      fail($sformatf("profile %0d: bin %0d reads (%0d, %0d), expected (%0d, %0d) for %0d old and %0d new entries",
                     pulse, PEAK_BIN, $signed(peak[15:0]), $signed(peak[31:16]), $signed(expected[15:0]),
                     $signed(expected[31:16]), fewest, 4 - fewest));
      if (most > fewest)
        $display("  or for up to %0d old entries, since %0d descriptors met the write", most, most - fewest);
      for (int beat = 0; beat < 256; beat++) begin
        if (beat != PEAK_BIN / 2 && profile_beats[pulse][beat] != 64'd0)
          fail($sformatf("profile %0d: bins %0d and %0d read %h, expected zero", pulse, 2 * beat, 2 * beat + 1,
                         profile_beats[pulse][beat]));
      end
    end else begin
      $display("  profile %0d: bin %0d reads (%0d, %0d), %0d old and %0d new entries", pulse, PEAK_BIN,
               $signed(peak[15:0]), $signed(peak[31:16]), found, 4 - found);
    end
  endfunction

  task automatic wait_profiles(input int count);
    longint limit;
    limit = core_cycle + (count + 2) * PULSE_PERIOD;
    while (profiles_received < count) begin
      @(negedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("%0d of %0d profiles came", profiles_received, count));
        return;
      end
    end
  endtask

  // Run

  task automatic start_up();
    repeat (8) @(negedge core_clk);
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    while (!desc_ready)
      @(negedge core_clk);
    check_register(ID_ADDRESS, IDENTIFIER);
    check_register(STATUS_ADDRESS, STATUS_READY);
  endtask

  task automatic prepare();
    step("load the center windows and the old entry");
    for (int channel = 0; channel < 4; channel++)
      load_window(channel);
    write_register(ENTRY_LOW, OLD_WEIGHTS[31:0]);
    write_register(ENTRY_HIGH, OLD_WEIGHTS[63:32]);
  endtask

  // Fill every queue with the output stalled, until desc_ready has stayed low for a while
  task automatic stall();
    longint last;
    step("send eight pulses with the output stalled");
    @(negedge core_clk);
    pulse_start = register_edge_after(core_cycle + 4) + phase;
    while (descriptors_accepted == 0 || core_cycle < accept_cycle[descriptors_accepted - 1] + QUIET_CYCLES) begin
      @(negedge core_clk);
      if (descriptors_accepted >= 4 * PULSES)
        break;
    end
    last = accept_cycle[descriptors_accepted - 1];
    $display("  %0d descriptors taken, the last at core cycle %0d", descriptors_accepted, last);
    if (descriptors_accepted >= 4 * PULSES || desc_ready || profiles_received != 0)
      fail("the stalled output did not hold a descriptor in the block");
  endtask

  initial begin
    latency_t idle_read;
    latency_t idle_low;
    latency_t idle_high;
    latency_t stalled;
    int taken;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("phase=%d", phase));
    $display("test %s, stimulus %0d core cycles after a register edge", test_name, phase);
    if (test_name != "read" && test_name != "write") begin
      fail($sformatf("unknown test %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end
    start_up();
    prepare();

    step("time each weight access on the idle block");
    timed_access(1'b0, ENTRY_LOW, OLD_WEIGHTS[31:0], "idle weight read", idle_read);
    timed_access(1'b1, ENTRY_LOW, OLD_WEIGHTS[31:0], "idle low-word write", idle_low);
    timed_access(1'b1, ENTRY_HIGH, OLD_WEIGHTS[63:32], "idle high-word write", idle_high);

    stall();
    taken = descriptors_accepted;
    if (test_name == "read") begin
      step("read the entry with a descriptor held");
      timed_access(1'b0, ENTRY_LOW, OLD_WEIGHTS[31:0], "stalled weight read", stalled);
      check_latency("stalled weight read", stalled, idle_read);
    end else begin
      step("write the entry with a descriptor held");
      timed_access(1'b1, ENTRY_LOW, NEW_WEIGHTS[31:0], "stalled low-word write", stalled);
      check_latency("stalled low-word write", stalled, idle_low);
      timed_access(1'b1, ENTRY_HIGH, NEW_WEIGHTS[63:32], "stalled high-word write", stalled);
      check_latency("stalled high-word write", stalled, idle_high);
      commit_handshake = stalled.handshake;
      commit_response = stalled.answer;
      if (!released) begin
        step("read the new entry back with a descriptor held");
        timed_access(1'b0, ENTRY_HIGH, NEW_WEIGHTS[63:32], "stalled weight read", stalled);
        check_latency("stalled weight read", stalled, idle_read);
      end
    end
    if (!released && descriptors_accepted != taken)
      fail("a descriptor was taken during the accesses with the output stalled");

    step("release the output and check every profile");
    @(negedge core_clk);
    prof_ready = 1'b1;
    wait_profiles(PULSES);
    if (descriptors_accepted != 4 * PULSES)
      fail($sformatf("%0d of %0d descriptors taken", descriptors_accepted, 4 * PULSES));
    for (int pulse = 0; pulse < profiles_received; pulse++)
      check_profile(pulse);

    $display("%0d profiles in %0d core cycles", profiles_received, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
