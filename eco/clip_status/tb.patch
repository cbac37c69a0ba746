Release 1.1 profile clip status: bench change on release 1.0

--- a/model/ssp_model_pkg.sv
+++ b/model/ssp_model_pkg.sv
@@ -211,4 +211,14 @@
     return {sum_q[15:0], sum_i[15:0]};
   endfunction
 
+  // Clipping of a composite bin
+  function automatic bit composite_clipped(input logic [31:0] bin0, input logic [31:0] bin1,
+                                           input logic [31:0] bin2, input logic [31:0] bin3);
+    longint sum_i;
+    longint sum_q;
+    sum_i = signed16(bin0[15:0]) + signed16(bin1[15:0]) + signed16(bin2[15:0]) + signed16(bin3[15:0]);
+    sum_q = signed16(bin0[31:16]) + signed16(bin1[31:16]) + signed16(bin2[31:16]) + signed16(bin3[31:16]);
+    return sat16(sum_i) != sum_i || sat16(sum_q) != sum_q;
+  endfunction
+
 endpackage
--- a/tb/ssp_tb.sv
+++ b/tb/ssp_tb.sv
@@ -11,6 +11,8 @@
   localparam int POOL_SIZE = 65536;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
+  localparam logic [31:0] IDENTIFIER = 32'h5353_5002;
+  localparam int SWEEP_POINTS = 6;
 
   typedef struct packed {
     logic [3:0][127:0] data;
@@ -175,6 +177,21 @@
   int           profile_count_register = 0;
   longint       profile_start_cycle [$];
   realtime      profile_start_time [$];
+  longint       profile_end_cycle = 0;
+
+  // Clip pattern amplitudes
+  logic [31:0]  clip_amplitudes [6][4];
+
+  // Clip scoreboard
+  bit           pulse_may_clip [SLOTS];
+  longint       pulse_complete_cycle [SLOTS];
+  longint       clips_certain = 0;
+  longint       clips_possible = 0;
+  bit           flag_certain = 1'b0;
+  bit           flag_possible = 1'b0;
+  bit           clear_pending = 1'b0;
+  longint       clear_start_cycle = 0;
+  longint       clear_response_cycle = 0;
 
   // Reset tracking
   longint core_cycle = 0;
@@ -468,6 +485,15 @@
     expect_descriptor[slot][channel] = data;
     if (test_name == "bins")
       count_edges(descriptor, weight_options[0], step_options[0]);
+
+    // Note a complete pulse's clipping
+    if (descriptor_count[0] > pulse && descriptor_count[1] > pulse && descriptor_count[2] > pulse
+        && descriptor_count[3] > pulse) begin
+      pulse_may_clip[slot] = 1'b0;
+      for (int combination = 0; combination < slot_combinations(slot) && combination < MAX_COMBINATIONS; combination++)
+        pulse_may_clip[slot] |= combination_clips(slot, combination);
+      pulse_complete_cycle[slot] = core_cycle;
+    end
   endfunction
 
   // Count the centers that fall on the bins at either end of the profile
@@ -535,6 +561,61 @@
     return {high, low};
   endfunction
 
+  function automatic int slot_combinations(input int slot);
+    int total;
+    total = 1;
+    for (int channel = 0; channel < 4; channel++)
+      total *= candidate_count[slot][channel];
+    return total;
+  endfunction
+
+  // Clipping of one outcome
+  function automatic bit combination_clips(input int slot, input int combination);
+    int index [4];
+    int rest;
+    rest = combination;
+    for (int channel = 0; channel < 4; channel++) begin
+      index[channel] = rest % candidate_count[slot][channel];
+      rest = rest / candidate_count[slot][channel];
+    end
+    for (int bin = 0; bin < 512; bin++)
+      if (composite_clipped(expect_bins[slot][0][index[0]][bin], expect_bins[slot][1][index[1]][bin],
+                            expect_bins[slot][2][index[2]][bin], expect_bins[slot][3][index[3]][bin]))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Score the clipping of a received profile
+  function automatic void count_clip();
+    int slot;
+    int total;
+    bit any;
+    bit all;
+    slot = profiles_received % SLOTS;
+    total = combinations();
+    any = 1'b0;
+    all = 1'b1;
+    for (int combination = 0; combination < total && combination < MAX_COMBINATIONS; combination++)
+      if (alive[combination] || alive == '0) begin
+        if (combination_clips(slot, combination))
+          any = 1'b1;
+        else
+          all = 1'b0;
+      end
+    if (all)
+      clips_certain++;
+    if (any)
+      clips_possible++;
+
+    // The count edge lies after the pulse's last descriptor and before its last beat leaves, so only
+    // a clear outside that window decides bit 0
+    if (any && (clear_pending || core_cycle > clear_start_cycle))
+      flag_possible = 1'b1;
+    if (all && !clear_pending && pulse_complete_cycle[slot] >= clear_response_cycle)
+      flag_certain = 1'b1;
+    profile_end_cycle = core_cycle;
+  endfunction
+
   // Check one composite profile beat against every allowed outcome
   function automatic void check_profile_beat(input logic [63:0] data, input logic last);
     int total;
@@ -581,6 +662,7 @@
 
     profile_beat++;
     if (profile_beat == 256) begin
+      count_clip();
       profile_beat = 0;
       profiles_received++;
       profiles_total++;
@@ -604,6 +686,12 @@
     profile_beat = 0;
     profile_count_register = 0;
     pulse_sent = '0;
+    clips_certain = 0;
+    clips_possible = 0;
+    flag_certain = 1'b0;
+    flag_possible = 1'b0;
+    clear_start_cycle = core_cycle;
+    clear_response_cycle = core_cycle;
     desc_valid <= 1'b0;
 
     if (load_active && load_beat == 0)
@@ -1143,7 +1231,7 @@
     reg_rst_n = 1'b1;
     core_rst_n = 1'b1;
     wait_ready();
-    check_register(12'h000, 32'h5353_5001, OKAY);
+    check_register(12'h000, IDENTIFIER, OKAY);
     check_register(12'h004, status_word(), OKAY);
   endtask
 
@@ -1160,6 +1248,408 @@
 
   task automatic check_profile_count();
     check_register(12'h008, 32'(profile_count_register), OKAY);
+    check_clip();
+  endtask
+
+  // Count clipped pulses still in flight
+  function automatic int clips_in_flight();
+    int complete;
+    int count;
+    complete = descriptor_count[0];
+    for (int channel = 1; channel < 4; channel++)
+      if (descriptor_count[channel] < complete)
+        complete = descriptor_count[channel];
+    count = 0;
+    for (int pulse = profiles_received; pulse < complete; pulse++)
+      count += int'(pulse_may_clip[pulse % SLOTS]);
+    return count;
+  endfunction
+
+  // Read and check CLIP
+  task automatic read_clip(output logic [31:0] data, output bit completed);
+    logic [1:0] response;
+    longint lowest;
+    longint highest;
+    bit must_set;
+    bit may_set;
+    logic [15:0] above;
+
+    lowest = clips_certain;
+    must_set = flag_certain && !clear_pending;
+    axi_read(12'h00C, data, response, completed);
+    if (!completed)
+      return;
+    highest = clips_possible + longint'(clips_in_flight());
+    may_set = flag_possible || flag_certain || clear_pending || clips_in_flight() > 0;
+    above = data[31:16] - 16'(lowest);
+    if (response != OKAY || data[15:1] != '0)
+      fail($sformatf("CLIP read gave %h with %b", data, response));
+    if (longint'(above) > highest - lowest)
+      fail($sformatf("CLIP count %0d, expected %0d to %0d clipped profiles", data[31:16], 16'(lowest), 16'(highest)));
+    if (must_set && !data[0])
+      fail($sformatf("CLIP[0] clear after a clipped profile counted since the last clear (CLIP %h)", data));
+    if (!may_set && data[0])
+      fail($sformatf("CLIP[0] set with no clipped profile since the last clear (CLIP %h)", data));
+  endtask
+
+  task automatic check_clip();
+    logic [31:0] data;
+    bit completed;
+    read_clip(data, completed);
+  endtask
+
+  // Write CLIP and track a clear
+  task automatic write_clip(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
+    logic [1:0] response;
+    bit completed;
+    bit clearing;
+    clearing = strobe[0] && data[0];
+    if (clearing) begin
+      clear_pending = 1'b1;
+      clear_start_cycle = core_cycle;
+      flag_certain = 1'b0;
+      flag_possible = 1'b0;
+    end
+    axi_write(address, data, strobe, response, completed);
+    if (completed && response != OKAY)
+      fail($sformatf("CLIP write answered %b", response));
+    if (clearing) begin
+      clear_pending = 1'b0;
+      clear_response_cycle = core_cycle;
+
+      // A clear cut by a register reset may not have acted
+      if (!completed)
+        flag_possible = 1'b1;
+    end
+  endtask
+
+  // Clip patterns
+
+  // One center's channel output at phase zero
+  function automatic logic [31:0] center_output(input int amp_i, input int amp_q);
+    descriptor_t descriptor;
+    split_t split;
+    descriptor = '0;
+    descriptor.center_count = 8'd1;
+    descriptor.gain = 16'd32768;
+    split = center_split({32'd0, 16'(amp_q), 16'(amp_i)}, '0, '0, '0, 64'h0000_0000_0000_8000, descriptor, 16'd0);
+    return {split.low_q, split.low_i};
+  endfunction
+
+  // Solve one center per channel for each composite sum. The model is called from one place only,
+  // because the bench build compiles every call site in full.
+  function automatic void design_clip_patterns();
+    int sums [6][2] = '{'{32767, -32768}, '{-32768, 32767}, '{32768, 0}, '{-32769, 0}, '{0, 32768}, '{0, -32769}};
+    int pattern;
+    int trial;
+    int amp_i;
+    int amp_q;
+    longint rest_i;
+    longint rest_q;
+    logic [31:0] result;
+
+    pattern = 0;
+    trial = -1;
+    while (pattern < 6) begin
+      if (trial < 0) begin
+        amp_i = sums[pattern][0] / 4;
+        amp_q = sums[pattern][1] / 4;
+      end else begin
+        amp_i = int'(rest_i) + trial / 17 - 8;
+        amp_q = int'(rest_q) + trial % 17 - 8;
+      end
+      result = center_output(amp_i, amp_q);
+      if (trial < 0) begin
+        rest_i = longint'(sums[pattern][0]) - 3 * signed16(result[15:0]);
+        rest_q = longint'(sums[pattern][1]) - 3 * signed16(result[31:16]);
+        for (int channel = 0; channel < 3; channel++)
+          clip_amplitudes[pattern][channel] = {16'(amp_q), 16'(amp_i)};
+        trial = 0;
+      end else if (signed16(result[15:0]) == rest_i && signed16(result[31:16]) == rest_q) begin
+        clip_amplitudes[pattern][3] = {16'(amp_q), 16'(amp_i)};
+        pattern++;
+        trial = -1;
+      end else if (trial == 288) begin
+        fail($sformatf("testbench found no center that sums to %0d, %0d", sums[pattern][0], sums[pattern][1]));
+        pattern++;
+        trial = -1;
+      end else
+        trial++;
+    end
+  endfunction
+
+  // Load the clip pattern cells, row 0 of every azimuth cell, with zero carrier steps. Centers 0 and
+  // 1 sum to the range limits on bins 200 and 201, and center 2 passes a limit by one unit in one
+  // lane on bin 255 or 256 (I above, I below, Q above, Q below in cells 0 to 3). Centers 3 to 127 of
+  // cell 2 clip both ways on bins across the profile.
+  task automatic load_clip_cells();
+    int first;
+    int bin;
+    int amplitude;
+
+    step("load the clip pattern cells");
+    for (int az_cell = 0; az_cell < 4; az_cell++)
+      for (int channel = 0; channel < 4; channel++) begin
+        first = pool_next;
+        void'(pool_add({8'd0, 24'(200 << 15), clip_amplitudes[0][channel]}));
+        void'(pool_add({8'd0, 24'(201 << 15), clip_amplitudes[1][channel]}));
+        void'(pool_add({8'd0, 24'((255 + az_cell % 2) << 15), clip_amplitudes[2 + az_cell][channel]}));
+        if (az_cell == 2)
+          for (int center = 3; center < 128; center++) begin
+            bin = (center == 127) ? 511 : 4 * (center - 3) + center % 2;
+            amplitude = (center % 2 == 0) ? 12000 : -12000;
+            void'(pool_add({8'd0, 24'(bin << 15), 16'(-amplitude / 2), 16'(amplitude)}));
+          end
+        queue_load(channel, window_address(az_cell, 0, 0), first, (az_cell == 2) ? 128 : 3, descriptors_total, 1'b0);
+      end
+    for (int channel = 0; channel < 4; channel++)
+      set_carrier(channel, 16'd0);
+    wait_idle();
+  endtask
+
+  // Queue a clip pattern pulse
+  function automatic void queue_clip_pulse(input int az_cell, input int count, input int offset_bins, input int gain);
+    logic [3:0][127:0] data;
+    for (int channel = 0; channel < 4; channel++)
+      data[channel] = make_descriptor(channel, count, az_cell, 0, 0, offset_bins * 32768, 0, gain);
+    queue_pulse(data, 0, 1'b0);
+  endfunction
+
+  // Queue an unclipped pulse
+  function automatic void queue_unclipped_pulse(input int kind);
+    if (kind % 2 == 0)
+      queue_clip_pulse(kind % 4 / 2, 2, kind % 4 / 2, 32768);
+    else
+      queue_clip_pulse(2, 128, 0, 8192);
+  endfunction
+
+  // Check the model against the test's intent
+  function automatic void expect_clips(input longint mark, input int count, input string what);
+    if (clips_certain - mark != longint'(count) || clips_possible - mark != longint'(count))
+      fail($sformatf("testbench meant %0d clipped profiles in %s, the model has %0d to %0d", count, what,
+                     clips_certain - mark, clips_possible - mark));
+  endfunction
+
+  // Play one clipped profile from idle, its descriptors released phase core cycles after a register
+  // edge, and present a clear delay register cycles after that edge (none when negative)
+  task automatic clear_trial(input int phase, input int delay, output bit flag, output longint length);
+    logic [31:0] clip_before;
+    logic [31:0] clip_after;
+    bit completed;
+    longint reference;
+
+    wait_idle();
+    read_clip(clip_before, completed);
+    desc_hold = 1'b1;
+    queue_clip_pulse(0, 3, 0, 32768);
+    pulse_queue[pulse_queue.size() - 1].order = {2'd3, 2'd2, 2'd1, 2'd0};
+
+    // Align to a register edge
+    @(negedge core_clk);
+    while (!reg_clk)
+      @(negedge core_clk);
+    reference = core_cycle;
+    fork
+      begin
+        repeat (phase) @(negedge core_clk);
+        desc_hold = 1'b0;
+      end
+      if (delay >= 0) begin
+        repeat (2 * delay) @(negedge core_clk);
+        write_clip(12'h00C, 32'h0000_0001, 4'b0001);
+      end
+    join
+    wait_idle();
+    length = profile_end_cycle - reference;
+    read_clip(clip_after, completed);
+    if (clip_after[31:16] != clip_before[31:16] + 16'd1)
+      fail($sformatf("CLIP count went from %0d to %0d over one clipped profile", clip_before[31:16],
+                     clip_after[31:16]));
+    flag = clip_after[0];
+  endtask
+
+  // Sweep a clear across the count of a clipped profile, with the traffic on either core edge of a
+  // register cycle. Bit 0 must read 1 for a clear up to the count's edge and 0 after it, and traffic
+  // one core cycle later can move that change by one register cycle at most.
+  task automatic sweep_clear();
+    bit flag;
+    longint length;
+    int low;
+    int high;
+    int middle;
+    int last_set [2];
+
+    // Time one profile
+    clear_trial(0, -1, flag, length);
+    $display("clipped profile back %0d core cycles after the register edge", length);
+
+    // Find the change by bisection
+    low = 0;
+    high = int'(length / 2) + 1;
+    clear_trial(0, low, flag, length);
+    if (!flag)
+      fail("a clear long before the count of a clipped profile left CLIP[0] clear");
+    clear_trial(0, high, flag, length);
+    if (flag)
+      fail("a clear after a clipped profile came back left CLIP[0] set");
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      clear_trial(0, middle, flag, length);
+      if (flag)
+        low = middle;
+      else
+        high = middle;
+    end
+
+    // Sweep both traffic phases over the change
+    for (int phase = 0; phase < 2; phase++) begin
+      bit first;
+      bit previous;
+      int changes;
+      last_set[phase] = -1;
+      changes = 0;
+      for (int point = 0; point < SWEEP_POINTS; point++) begin
+        clear_trial(phase, low - 2 + point, flag, length);
+        $display("traffic phase %0d, clear %0d register cycles after the edge: CLIP[0] %0d", phase,
+                 low - 2 + point, flag);
+        if (point == 0)
+          first = flag;
+        else if (flag != previous)
+          changes++;
+        if (flag)
+          last_set[phase] = low - 2 + point;
+        previous = flag;
+      end
+      if (!first || flag || changes != 1)
+        fail($sformatf("CLIP[0] over the clear sweep in traffic phase %0d does not change once from 1 to 0", phase));
+    end
+    if (last_set[1] != last_set[0] && last_set[1] != last_set[0] + 1)
+      fail($sformatf("the clear sweep changes after %0d in traffic phase 0 but after %0d in phase 1",
+                     last_set[0], last_set[1]));
+  endtask
+
+  // Clip status and its clears
+  task automatic test_clip();
+    logic [31:0] clip_before;
+    logic [31:0] clip_after;
+    bit completed;
+    longint mark;
+    int clipped;
+    int target;
+
+    load_clip_cells();
+
+    step("play profiles that stay inside the range");
+    mark = clips_certain;
+    for (int kind = 0; kind < 4; kind++)
+      queue_unclipped_pulse(kind);
+    wait_idle();
+    expect_clips(mark, 0, "the unclipped profiles");
+    check_register(12'h00C, 32'd0, OKAY);
+    check_profile_count();
+
+    step("clip one profile in many beats");
+    mark = clips_certain;
+    queue_clip_pulse(2, 128, 0, 32768);
+    wait_idle();
+    expect_clips(mark, 1, "the profile clipped in many beats");
+    check_register(12'h00C, 32'h0001_0001, OKAY);
+
+    // Offsets of 0 and 1 bin put each clipping value in both lanes of its kind, and offsets of -255
+    // and 255 bins clip only beat 0 or beat 255
+    step("clip single lanes by one unit, between unclipped profiles");
+    read_clip(clip_before, completed);
+    mark = clips_certain;
+    for (int az_cell = 0; az_cell < 4; az_cell++)
+      for (int offset = 0; offset < 2; offset++) begin
+        queue_clip_pulse(az_cell, 3, offset, 32768);
+        if (offset == 1)
+          queue_unclipped_pulse(az_cell);
+      end
+    queue_clip_pulse(0, 3, -255, 32768);
+    queue_unclipped_pulse(0);
+    queue_clip_pulse(1, 3, 255, 32768);
+    wait_idle();
+    expect_clips(mark, 10, "the single-lane profiles");
+    read_clip(clip_after, completed);
+    $display("CLIP %h before and %h after 10 clipped profiles", clip_before, clip_after);
+    if (clip_after[31:16] - clip_before[31:16] != 16'd10 || !clip_after[0])
+      fail($sformatf("CLIP went from %h to %h over 10 clipped profiles", clip_before, clip_after));
+
+    step("write CLIP without clearing bit 0");
+    write_clip(12'h00C, 32'hFFFF_FFFE, 4'b1111);
+    check_register(12'h00C, clip_after, OKAY);
+    write_clip(12'h00C, 32'hFFFF_FFFF, 4'b1110);
+    check_register(12'h00C, clip_after, OKAY);
+    write_clip(12'h00C, 32'h0000_0001, 4'b0000);
+    check_register(12'h00C, clip_after, OKAY);
+    write_register(12'h000, 32'hFFFF_FFFF, 4'b1111, OKAY);
+    write_register(12'h004, 32'hFFFF_FFFF, 4'b1111, OKAY);
+    write_register(12'h008, 32'hFFFF_FFFF, 4'b1111, OKAY);
+    write_register(12'h024, 32'hFFFF_FFFF, 4'b1111, OKAY);
+    write_register(12'h40C, 32'hFFFF_FFFF, 4'b1111, OKAY);
+    check_register(12'h00C, clip_after, OKAY);
+    check_register(12'h00C, clip_after, OKAY);
+
+    step("clear bit 0");
+    write_clip(12'h00C, 32'h0000_0001, 4'b0001);
+    check_register(12'h00C, {clip_after[31:16], 16'd0}, OKAY);
+    write_clip(12'h00C, 32'hFFFF_FFFF, 4'b1111);
+    check_register(12'h00C, {clip_after[31:16], 16'd0}, OKAY);
+    queue_clip_pulse(3, 3, 0, 32768);
+    wait_idle();
+    check_register(12'h00C, {clip_after[31:16] + 16'd1, 16'd1}, OKAY);
+    write_clip(12'h00F, 32'h0000_0001, 4'b0001);
+    check_register(12'h00C, {clip_after[31:16] + 16'd1, 16'd0}, OKAY);
+
+    // Clear twice without an access between
+    write_clip(12'h00C, 32'h0000_0001, 4'b0001);
+    queue_clip_pulse(3, 3, 0, 32768);
+    wait_idle();
+    write_clip(12'h00C, 32'hFFFF_FFFF, 4'b1111);
+    check_register(12'h00C, {clip_after[31:16] + 16'd2, 16'd0}, OKAY);
+
+    step("read and clear CLIP while profiles clip");
+    read_clip(clip_before, completed);
+    mark = clips_certain;
+    clipped = 0;
+    target = profiles_received + 10;
+    for (int pulse = 0; pulse < 10; pulse++)
+      if (pulse % 3 == 1)
+        queue_unclipped_pulse(pulse);
+      else begin
+        if (pulse == 5)
+          queue_clip_pulse(2, 128, 0, 32768);
+        else
+          queue_clip_pulse(pulse % 4, 3, pulse % 2, 32768);
+        clipped++;
+      end
+    while (profiles_received < target) begin
+      wait_core(10 + random_below(60));
+      case (random_below(4))
+        0: check_clip();
+        1: write_clip(12'h00C, 32'h0000_0001, 4'b0001);
+        2: write_clip(12'h00C, 32'hFFFF_FFFF, 4'b1111);
+        default: write_clip(12'h00C, 32'hFFFF_FFFE, 4'b1111);
+      endcase
+    end
+    wait_idle();
+    expect_clips(mark, clipped, "the profiles under clears");
+    read_clip(clip_after, completed);
+    $display("CLIP %h before and %h after %0d clipped profiles under clears", clip_before, clip_after, clipped);
+    if (clip_after[31:16] - clip_before[31:16] != 16'(clipped))
+      fail($sformatf("CLIP count went from %0d to %0d over %0d clipped profiles", clip_before[31:16],
+                     clip_after[31:16], clipped));
+    write_clip(12'h00C, 32'h0000_0001, 4'b0001);
+    check_register(12'h00C, {clip_after[31:16], 16'd0}, OKAY);
+
+    step("sweep a clear across the count of a clipped profile");
+    axi_ready_percent = 100;
+    axi_skew_cycles = 0;
+    sweep_clear();
+    axi_ready_percent = 50;
+    axi_skew_cycles = 3;
+    check_profile_count();
   endtask
 
   // Tests
@@ -1479,20 +1969,25 @@
     logic [63:0] value;
 
     step("read the reset values");
-    check_register(12'h000, 32'h5353_5001, OKAY);
+    check_register(12'h000, IDENTIFIER, OKAY);
     check_register(12'h008, 32'd0, OKAY);
+    check_register(12'h00C, 32'd0, OKAY);
     for (int channel = 0; channel < 4; channel++)
       check_register(12'h010 + 12'(4 * channel), 32'd0, OKAY);
 
     step("access unlisted addresses");
-    write_register(12'h00C, 32'hFFFF_FFFF, 4'b1111, OKAY);
+    write_register(12'h024, 32'hFFFF_FFFF, 4'b1111, OKAY);
     write_register(12'h020, 32'h1234_5678, 4'b1111, OKAY);
     write_register(12'h7FC, 32'h1234_5678, 4'b1111, OKAY);
-    check_register(12'h00C, 32'd0, OKAY);
+    check_register(12'h024, 32'd0, OKAY);
     check_register(12'h020, 32'd0, OKAY);
     check_register(12'h7FC, 32'd0, OKAY);
     check_register(12'h400, 32'd0, OKAY);
 
+    step("write all ones to CLIP before any profile");
+    write_clip(12'h00C, 32'hFFFF_FFFF, 4'b1111);
+    check_register(12'h00C, 32'd0, OKAY);
+
     step("write a carrier step with byte strobes");
     axi_ready_percent = 50;
     axi_skew_cycles = 3;
@@ -1525,6 +2020,7 @@
     check_register(12'h804 + 12'(8 * 88), value[63:32], OKAY);
     set_weights(88, bilinear(8, 5));
     set_weights(136, bilinear(8, 8));
+    test_clip();
 
     step("present a write and a read together");
     carrier_alternative[2] = 16'h7E57;
@@ -1664,15 +2160,23 @@
     bit completed;
     int accumulation;
     load_and_program();
+    load_clip_cells();
     accumulation = 128 * 12 / INTERP_MULTIPLIERS;
 
     // Play one pulse first, which shows that the window loads are written
     queue_random_pulse(0);
 
+    // Clip a profile before each reset. In round 1 the reset cuts a profile that clips from its
+    // first beat.
     for (int round = 0; round < 3; round++) begin
       longint accepted;
       wait_idle();
+      queue_clip_pulse(round, 3, 0, 32768);
+      wait_idle();
+      check_clip();
       accepted = descriptors_total;
+      if (round == 1)
+        queue_clip_pulse(2, 128, 0, 32768);
       queue_random_pulse(0);
       if (round == 2)
         queue_random_pulse(0);
@@ -1707,6 +2211,7 @@
         pulse_core_reset(120);
         begin
           wait_core(6);
+          check_register(12'h00C, 32'd0, OKAY);
           axi_write(12'h800 + 12'(8 * 136), 32'hDEAD_BEEF, 4'b1111, response, completed);
           if (!completed || response != SLVERR)
             fail($sformatf("weight write in core reset answered %b", response));
@@ -1715,17 +2220,26 @@
             fail($sformatf("weight write in core reset answered %b", response));
           check_register(12'h800 + 12'(8 * 136), 32'd0, SLVERR);
           check_register(12'h004, 32'd0, OKAY);
-          check_register(12'h000, 32'h5353_5001, OKAY);
+          check_register(12'h000, IDENTIFIER, OKAY);
+          check_register(12'h00C, 32'd0, OKAY);
+          if (core_rst_n)
+            fail("the accesses meant for the core reset outlasted it");
         end
       join
       load_gap_percent = 0;
 
-      // An access in the first register cycle after the release
+      // An access in the first register cycle after the release, to CLIP in round 1
+      if (round == 1)
+        check_register(12'h00C, 32'd0, OKAY);
       check_register(12'h804 + 12'(8 * 136), 32'd0, SLVERR);
       check_register(12'h008, 32'd0, OKAY);
+      check_register(12'h00C, 32'd0, OKAY);
       wait_ready();
       check_register(12'h804 + 12'(8 * 136), weight_table[136][63:32], OKAY);
       check_register(12'h800 + 12'(8 * 136), weight_table[136][31:0], OKAY);
+
+      // An unclipped profile first, which a clip left over from the cut profile would count
+      queue_unclipped_pulse(round);
       queue_random_pulse(0);
       wait_idle();
       check_profile_count();
@@ -1738,6 +2252,14 @@
     logic [1:0] response;
     bit completed;
     load_and_program();
+    load_clip_cells();
+    step("clip a profile before the register reset");
+    queue_clip_pulse(2, 128, 0, 32768);
+    wait_idle();
+    check_register(12'h00C, 32'h0001_0001, OKAY);
+    for (int channel = 0; channel < 4; channel++)
+      set_carrier(channel, random32()[15:0]);
+
     step("play pulses with carrier steps set");
     for (int pulse = 0; pulse < 4; pulse++)
       queue_random_pulse(0);
@@ -1762,8 +2284,11 @@
     $display("register reset released at cycle %0d", core_cycle);
 
     step("access the port in the first cycle after the release");
+    read_clip(data, completed);
+    if (!completed)
+      fail("CLIP read after the register reset did not complete");
     check_register(12'h010, 32'd0, OKAY);
-    check_register(12'h000, 32'h5353_5001, OKAY);
+    check_register(12'h000, IDENTIFIER, OKAY);
     check_register(12'h800 + 12'(8 * 136), weight_table[136][31:0], OKAY);
     for (int channel = 0; channel < 4; channel++)
       set_carrier(channel, random32()[15:0]);
@@ -1914,6 +2439,7 @@
     for (int channel = 0; channel < 4; channel++)
       for (int address = 0; address < 1024; address++)
         record_known[channel][address] = 1'b0;
+    design_clip_patterns();
     #1;
     $display("test %s", test_name);
 
