--- a/tb/jamuna_vsm_tb.sv
+++ b/tb/jamuna_vsm_tb.sv
@@ -7,6 +7,10 @@
   localparam logic [7:0] NODE = 8'h4A;
   localparam int EPOCH_SAMPLES = 16368;
   localparam int VECTOR_DEPTH = 32768;
+  // with TIMEOUT 451 the error word is in the alarm filter in the cycle of the write 60 ring cycles after its start
+  localparam int SWEEP_FRAMES = 60;
+  localparam int SWEEP_TIMEOUT = 448;
+  localparam int SWEEP_STEPS = 6;
 
   localparam logic [15:0] ID = 16'h0000;
   localparam logic [15:0] PWR_CMD = 16'h0001;
@@ -1611,7 +1615,7 @@
     reg_expect(TARGET, '1, 32'h3F3F_3F3F, "TARGET fields");
     reg_write(TARGET, 32'd0);
     reg_write(ALARM_CTRL, '1);
-    reg_expect(ALARM_CTRL, '1, 32'h1F, "ALARM_CTRL fields");
+    reg_expect(ALARM_CTRL, '1, 32'h3F, "ALARM_CTRL fields");
     reg_write(ALARM_COUNT, '1);
     reg_expect(ALARM_COUNT, '1, 32'hFFFF, "ALARM_COUNT width");
     reg_write(ALARM_THRESH, '1);
@@ -1725,6 +1729,12 @@
     watchdog_ns = 9000000.0;
     unexpected_reports = 1'b0;
     bring_up();
+
+    // error alarm on through both maps, whose block words and ALARM_COUNT must still be the model's
+    reg_expect(ALARM_CTRL, '1, 32'h2, "ALARM_CTRL reset value");
+    reg_write(ALARM_CTRL, 32'h22);
+    reg_expect(ALARM_CTRL, '1, 32'h22, "ALARM_CTRL with the error alarm");
+
     read_taps(taps);
     passes = 1536 / taps;
     first_end = (second_map[1] + EPOCH_SAMPLES) * ADC_PERIOD + passes * 1024 * core_period;
@@ -1789,6 +1799,8 @@
       end
     end
     reg_expect(ALARM_COUNT, '1, second_map[base + 14], "ALARM_COUNT");
+
+    run_error_alarm();
   endtask
 
   // partition 0 in the PRN 32 run: once its first map is checked, TARGET names another PRN and a start with
@@ -1844,6 +1856,381 @@
     reg_expect(part_address(0, PEAK1), '1, prn_change[base + 3], "partition 0 PEAK1 after the PRN change");
   endtask
 
+  // error alarm (ALARM_CTRL bit 5), after the maps of the PRN 32 run
+
+  function automatic logic [31:0] error_word(input int partition, input bit alarm);
+    return {2'(partition), alarm, 29'h1000_0000};
+  endfunction
+
+  task automatic start_partitions(input logic [31:0] ctrl);
+    for (int partition = 0; partition < 4; partition++) begin
+      reg_write(part_address(partition, CTRL), ctrl);
+    end
+  endtask
+
+  task automatic check_error_words(input bit alarm, input string text, input int each = -1);
+    int count [4];
+    int wrong;
+    count = '{0, 0, 0, 0};
+    wrong = 0;
+    foreach (reports[index]) begin
+      if ((reports[index] & 32'h3FFF_FFFF) !== error_word(0, alarm)) begin
+        if (wrong == 0) begin
+          miss($sformatf("%s: word %h, expected an error word with alarm bit %0d", text, reports[index], alarm));
+        end
+        wrong++;
+      end
+      count[reports[index][31:30]]++;
+    end
+    if (wrong > 1) begin
+      miss($sformatf("%s: %0d of %0d words wrong", text, wrong, reports.size()));
+    end
+    for (int partition = 0; partition < 4 && each >= 0; partition++) begin
+      if (count[partition] != each) begin
+        miss($sformatf("%s: %0d error words from partition %0d, expected %0d", text, count[partition], partition,
+                       each));
+      end
+    end
+  endtask
+
+  // repeats an access for as long as it is refused, as it is until the core side and the partitions are up
+  task automatic access_once_up(input bit write, input logic [15:0] address, input logic [31:0] data,
+                                output logic [31:0] result, input string text);
+    logic [63:0] answer;
+    bit answered;
+    int refused;
+    refused = 0;
+    result = 32'hDEAD_BEEF;
+    forever begin
+      ring_access(write, address, data, answer, answered);
+      if (!answered) begin
+        miss($sformatf("%s: no answer", text));
+        break;
+      end
+      if (answer[55:48] !== (8'hC0 | {7'd0, write})) begin
+        if (answer_fields(answer, write, address, 8'h80, text)) begin
+          result = answer[31:0];
+        end
+        if (refused > 0) begin
+          $display("note: %s answered after %0d refusals", text, refused);
+        end
+        break;
+      end
+      if (answer[31:0] !== 32'd0) begin
+        miss($sformatf("%s: error answer carries data %h", text, answer[31:0]));
+      end
+      refused++;
+      if (refused == 50) begin
+        miss($sformatf("%s: still refused after %0d tries", text, refused));
+        break;
+      end
+    end
+  endtask
+
+  // A start of partition 1, then a write SWEEP_FRAMES ring cycles later. The start frame leaves at a ring edge
+  // that lies 1.0 to 2.7 ns after a core edge. Four ring cycles are 31 core cycles to within 20 ps, so one such
+  // edge comes in every four, and every trial has the same number of core cycles between the two frames.
+  task automatic timed_write(input int timeout, input logic [15:0] address, input logic [31:0] data,
+                             inout longint frame_cycles);
+    logic [63:0] answer;
+    bit answered;
+    real start;
+    longint first_cycle;
+    longint cycles;
+
+    reg_write(part_address(1, TIMEOUT), timeout);
+    while (ring_lock) begin
+      @(posedge clk_ring);
+    end
+    ring_lock = 1'b1;
+    do begin
+      @(posedge clk_ring);
+    end while ($realtime - last_core_edge < 1.0 || $realtime - last_core_edge > 2.7);
+    start = $realtime;
+    #5;
+    answer_seen = 1'b0;
+    answer_dropped = 1'b0;
+    answer_wanted = 1'b1;
+    ring_drive({NODE, 8'h01, part_address(1, CTRL), 32'h1});
+    first_cycle = core_cycles - longint'(last_core_edge > request_end_time - 5.0);
+    ring_answer(answer, answered, ANSWER_LIMIT);
+    if (!answered) begin
+      miss("no answer to the timed start");
+    end else begin
+      void'(answer_fields(answer, 1'b1, part_address(1, CTRL), 8'h80, "timed start"));
+    end
+    if ($realtime > start + SWEEP_FRAMES * RING_PERIOD) begin
+      miss($sformatf("timed start answered %0.0f ns after its first byte", $realtime - start));
+    end
+
+    wait_until(start + SWEEP_FRAMES * RING_PERIOD + 5.0);
+    answer_seen = 1'b0;
+    answer_dropped = 1'b0;
+    answer_wanted = 1'b1;
+    ring_drive({NODE, 8'h01, address, data});
+    cycles = core_cycles - longint'(last_core_edge > request_end_time - 5.0) - first_cycle;
+    ring_lock = 1'b0;
+    ring_answer(answer, answered, ANSWER_LIMIT);
+    if (!answered) begin
+      miss($sformatf("no answer to the timed write of %h", address));
+    end else if (answer_fields(answer, 1'b1, address, 8'h80, "timed write") && answer[31:0] !== data) begin
+      miss($sformatf("timed write of %h answered with data %h", address, answer[31:0]));
+    end
+    if (frame_cycles == 0) begin
+      frame_cycles = cycles;
+    end else if (cycles != frame_cycles) begin
+      miss($sformatf("timed write %0d core cycles after the start, not %0d as before", cycles, frame_cycles));
+    end
+  endtask
+
+  // One error word per trial, one core cycle later in each. An ALARM_COUNT write gives the written value plus 1
+  // once the count comes in its cycle or later, an ALARM_CTRL write an alarm once the word reaches the filter
+  // in the cycle after it.
+  task automatic write_sweep(input bit ctrl_write, output int switch_step, inout longint frame_cycles);
+    logic [31:0] value;
+    logic [31:0] written;
+    bit late;
+    string name;
+
+    name = ctrl_write ? "ALARM_CTRL" : "ALARM_COUNT";
+    switch_step = -1;
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      reports.delete();
+      if (ctrl_write) begin
+        reg_write(ALARM_CTRL, 32'h02);
+        reg_write(ALARM_COUNT, 32'h100);
+        timed_write(SWEEP_TIMEOUT + step, ALARM_CTRL, 32'h22, frame_cycles);
+      end else begin
+        written = 32'h4000 + 32'h10 * step;
+        timed_write(SWEEP_TIMEOUT + step, ALARM_COUNT, written, frame_cycles);
+      end
+      wait_reports(1, 10000.0);
+      #500;
+      reg_read(ALARM_COUNT, value);
+      if (reports.size() != 1) begin
+        miss($sformatf("%s sweep, TIMEOUT %0d: %0d report words, expected 1", name, SWEEP_TIMEOUT + step,
+                       reports.size()));
+        continue;
+      end
+      if (ctrl_write) begin
+        late = reports[0][29];
+        if (value !== 32'h100 + 32'(late)) begin
+          miss($sformatf("ALARM_CTRL sweep, TIMEOUT %0d: ALARM_COUNT %h after the word %h", SWEEP_TIMEOUT + step,
+                         value, reports[0]));
+        end
+      end else begin
+        late = value === written + 1;
+        if (!late && value !== written) begin
+          miss($sformatf("ALARM_COUNT sweep, TIMEOUT %0d: ALARM_COUNT %h after writing %h", SWEEP_TIMEOUT + step,
+                         value, written));
+        end
+      end
+      if (reports[0] !== error_word(1, ctrl_write ? late : 1'b1)) begin
+        miss($sformatf("%s sweep, TIMEOUT %0d: word %h", name, SWEEP_TIMEOUT + step, reports[0]));
+      end
+      if (late && switch_step < 0) begin
+        switch_step = step;
+      end else if (!late && switch_step >= 0) begin
+        miss($sformatf("%s sweep: TIMEOUT %0d takes the old value after %0d took the new one", name,
+                       SWEEP_TIMEOUT + step, SWEEP_TIMEOUT + switch_step));
+      end
+    end
+    if (switch_step <= 0) begin
+      miss($sformatf("%s sweep: no switch inside TIMEOUT %0d to %0d", name, SWEEP_TIMEOUT + 1,
+                     SWEEP_TIMEOUT + SWEEP_STEPS - 1));
+    end
+    reports.delete();
+  endtask
+
+  task automatic run_error_alarm();
+    logic [31:0] settings [4] = '{32'h02, 32'h22, 32'h12, 32'h32};
+    logic [31:0] value;
+    int count_switch;
+    int ctrl_switch;
+    int seen;
+    longint frame_cycles;
+    real release_time;
+    real word_time;
+
+    reports.delete();
+
+    // fields
+    reg_expect(ALARM_CTRL, '1, 32'h22, "ALARM_CTRL after the maps");
+    reg_write(ALARM_CTRL, '1);
+    reg_expect(ALARM_CTRL, '1, 32'h3F, "ALARM_CTRL fields with the error alarm");
+    reg_write(ALARM_CTRL, 32'h20);
+    reg_expect(ALARM_CTRL, '1, 32'h20, "ALARM_CTRL error alarm alone");
+
+    // one error word from each partition under each setting, forward every word off and on
+    for (int partition = 0; partition < 4; partition++) begin
+      reg_write(part_address(partition, TIMEOUT), 32'd100);
+    end
+    foreach (settings[index]) begin
+      reg_write(ALARM_CTRL, settings[index]);
+      reg_write(ALARM_COUNT, 32'h100);
+      start_partitions(32'h1);
+      wait_reports(4, 5000.0);
+      #500;
+      check_error_words(settings[index][5], $sformatf("ALARM_CTRL %h", settings[index]), 1);
+      reg_expect(ALARM_COUNT, '1, 32'h100 + 4 * settings[index][5],
+                 $sformatf("ALARM_COUNT after four error words with ALARM_CTRL %h", settings[index]));
+      reports.delete();
+    end
+
+    // wrap
+    reg_write(ALARM_COUNT, 32'hFFFF);
+    reg_write(part_address(2, CTRL), 32'h1);
+    wait_reports(1, 5000.0);
+    #500;
+    check_error_words(1'b1, "error alarm at ALARM_COUNT FFFF");
+    reg_expect(ALARM_COUNT, '1, 32'h0, "ALARM_COUNT wrapped by an error alarm");
+    reports.delete();
+
+    // a write in the cycle in which the error word is in the filter
+    reg_write(ALARM_CTRL, 32'h22);
+    frame_cycles = 0;
+    write_sweep(1'b0, count_switch, frame_cycles);
+    write_sweep(1'b1, ctrl_switch, frame_cycles);
+    if (count_switch > 0 && ctrl_switch > 0) begin
+      $display("note: a write %0d core cycles after the start: ALARM_COUNT from TIMEOUT %0d, ALARM_CTRL from %0d",
+               frame_cycles, SWEEP_TIMEOUT + count_switch, SWEEP_TIMEOUT + ctrl_switch);
+      if (ctrl_switch != count_switch + 2) begin
+        miss($sformatf("ALARM_CTRL takes effect from TIMEOUT %0d, ALARM_COUNT from %0d: expected 2 cycles apart",
+                       SWEEP_TIMEOUT + ctrl_switch, SWEEP_TIMEOUT + count_switch));
+      end
+    end
+
+    // ring and adc resets in mid-traffic
+    reg_write(ALARM_CTRL, 32'h22);
+    reg_write(ALARM_COUNT, 32'h0);
+    reg_write(part_address(1, TIMEOUT), 32'd100);
+    start_partitions(32'h5);
+    #2000;
+    seen = reports.size();
+    rst_ring_n = 1'b0;
+    repeat (3) @(posedge clk_ring);
+    #2;
+    rst_ring_n = 1'b1;
+    repeat (6) @(posedge clk_ring);
+    reg_expect(ALARM_CTRL, '1, 32'h22, "error alarm after the ring reset");
+    if (reports.size() <= seen) miss("no error words across the ring reset");
+    seen = reports.size();
+    @(negedge clk_adc);
+    rst_adc_n = 1'b0;
+    #300;
+    rst_adc_n = 1'b1;
+    #2000;
+    reg_expect(ALARM_CTRL, '1, 32'h22, "error alarm after the adc reset");
+    if (reports.size() <= seen) miss("no error words across the adc reset");
+    start_partitions(32'h2);
+    #3000;
+    check_error_words(1'b1, "error words across the ring and adc resets");
+    reg_expect(ALARM_COUNT, '1, reports.size(), "ALARM_COUNT against the error words across the ring and adc resets");
+    reports.delete();
+
+    // core reset in mid-traffic, then the earliest error word: a start needs the partitions powered up again
+    start_partitions(32'h5);
+    #2000;
+    @(posedge clk_core);
+    #2.1;
+    rst_core_n = 1'b0;
+    access_refused(1'b0, ALARM_CTRL, "read of ALARM_CTRL during the core reset");
+    check_error_words(1'b1, "error words before the core reset");
+    wait_until(last_core_edge + core_period + 2.1);
+    rst_core_n = 1'b1;
+    release_time = $realtime;
+    reports.delete();
+    word_time = 0.0;
+    fork
+      begin
+        while (rpt_valid !== 1'b1) begin
+          @(posedge clk_core);
+        end
+        word_time = $realtime;
+      end
+    join_none
+    access_once_up(1'b1, part_address(0, TIMEOUT), 32'd1, value, "first TIMEOUT write after the core reset");
+    reg_write(part_address(0, CTRL), 32'h1);
+    wait_reports(1, 5000.0);
+    $display("note: first error word after the core reset %0.0f ns after its end", word_time - release_time);
+    #500;
+    check_error_words(1'b0, "first error word after the core reset");
+    reg_expect(ALARM_CTRL, '1, 32'h2, "ALARM_CTRL after the core reset");
+    reg_expect(ALARM_COUNT, '1, 32'h0, "ALARM_COUNT after the core reset");
+    reports.delete();
+    reg_write(ALARM_CTRL, 32'h22);
+    reg_write(part_address(0, CTRL), 32'h1);
+    wait_reports(1, 5000.0);
+    #500;
+    check_error_words(1'b1, "error word with the error alarm set again");
+    reg_expect(ALARM_COUNT, '1, 32'h1, "ALARM_COUNT after the error alarm");
+    reports.delete();
+
+    early_ctrl_writes();
+  endtask
+
+  // A write of ALARM_CTRL whose first byte reaches the ring input at the given ring edge after the end of a core
+  // reset, with the error alarm set before the reset. The write must be refused, leaving the reset value, or be
+  // taken in full, and once one is taken every later one must be.
+  task automatic early_ctrl_writes();
+    logic [63:0] answer;
+    bit answered;
+    logic [31:0] value;
+    bit taken;
+    int first_taken;
+    string text;
+
+    first_taken = 0;
+    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
+      text = $sformatf("write of ALARM_CTRL from ring edge %0d after the core reset", edge_count);
+      reg_write(ALARM_CTRL, 32'h22);
+      @(posedge clk_core);
+      #2.1;
+      rst_core_n = 1'b0;
+      #200;
+      while (ring_lock) begin
+        @(posedge clk_ring);
+      end
+      ring_lock = 1'b1;
+      @(posedge clk_ring);
+      #5;
+      rst_core_n = 1'b1;
+      repeat (edge_count - 1) begin
+        @(posedge clk_ring);
+        #5;
+      end
+      answer_seen = 1'b0;
+      answer_dropped = 1'b0;
+      answer_wanted = 1'b1;
+      ring_drive({NODE, 8'h01, ALARM_CTRL, 32'h23});
+      ring_lock = 1'b0;
+      ring_answer(answer, answered, ANSWER_LIMIT);
+      taken = 1'b0;
+      if (!answered) begin
+        miss($sformatf("%s: no answer", text));
+      end else if (answer[55:48] === 8'hC1) begin
+        if (answer[31:0] !== 32'd0) miss($sformatf("%s: error answer carries data %h", text, answer[31:0]));
+      end else if (answer_fields(answer, 1'b1, ALARM_CTRL, 8'h80, text)) begin
+        taken = 1'b1;
+      end
+      access_once_up(1'b0, ALARM_CTRL, 32'd0, value, $sformatf("read after the %s", text));
+      if (taken && value !== 32'h23) begin
+        miss($sformatf("%s, taken: ALARM_CTRL reads %h", text, value));
+      end else if (!taken && value !== 32'h2) begin
+        miss($sformatf("%s, refused: ALARM_CTRL reads %h", text, value));
+      end
+      if (taken && first_taken == 0) begin
+        first_taken = edge_count;
+      end else if (!taken && first_taken != 0) begin
+        miss($sformatf("%s refused, but the one from edge %0d was taken", text, first_taken));
+      end
+    end
+    if (first_taken == 0) begin
+      miss("no write of ALARM_CTRL taken within 6 ring edges after the core reset");
+    end
+    $display("note: writes of ALARM_CTRL after a core reset are taken from ring edge %0d on", first_taken);
+  endtask
+
   // Partitions restarted after they went idle: after epoch time-outs, and after an abort early in a replay,
   // whose read sequence must not run on into the next capture. The map after the restart takes a clean
   // signal whose correlation sums exceed 2^16.
--- a/model/reference.py
+++ b/model/reference.py
@@ -375,12 +375,14 @@
         self.threshold = TOP_RESET["ALARM_THRESH"]
         self.persistence = TOP_RESET["ALARM_CTRL"] & 0xF
         self.forward = 0
+        self.error_alarm = 0
         self.counts = [0] * PARTITIONS
         self.alarm_count = 0
 
     def write_ctrl(self, data):
         self.persistence = data & 0xF
         self.forward = (data >> 4) & 1
+        self.error_alarm = (data >> 5) & 1
 
     def offer(self, partition, word):
         error = (word >> 28) & 1
@@ -394,7 +396,7 @@
                 self.counts[partition] = min(15, self.counts[partition] + 1)
         in_alarm = self.counts[partition] >= needed
         if error:
-            alarm = 0
+            alarm = self.error_alarm
         elif rank:
             alarm = int(in_alarm and power >= self.threshold)
         else:
--- a/model/self_test.py
+++ b/model/self_test.py
@@ -171,6 +171,23 @@
           "forward every word without the alarm bit")
     check(alarm.offer(1, high) == high | (1 << 29) | (1 << 30), "persistence 0 acts as 1")
 
+    # error alarm: error words carry the alarm bit and count, the persistence counts stay as they were
+    alarm = ref.AlarmFilter()
+    alarm.write_ctrl(0x22)
+    check(alarm.offer(2, high) is None, "first map below persistence 2 with the error alarm")
+    check(alarm.offer(2, ref.ERROR_WORD) == ref.ERROR_WORD | (1 << 29) | (2 << 30), "error word sent as an alarm")
+    check(alarm.offer(2, high) is None, "count restarts after an error alarm")
+    check(alarm.offer(2, high) == high | (1 << 29) | (2 << 30), "alarm after two maps past the error")
+    check(alarm.offer(2, high_second) == high_second | (1 << 29) | (2 << 30), "second rank unchanged")
+    check(alarm.offer(2, low_second) is None, "weak second rank still dropped")
+    check(alarm.alarm_count == 3, "ALARM_COUNT counts error alarms")
+    alarm.write_ctrl(0x30)
+    check(alarm.offer(0, ref.ERROR_WORD) == ref.ERROR_WORD | (1 << 29), "error alarm with forward every word")
+    check(alarm.offer(0, low_second) == low_second, "forwarded word without the alarm bit")
+    alarm.write_ctrl(0x12)
+    check(alarm.offer(0, ref.ERROR_WORD) == ref.ERROR_WORD, "error word without the error alarm")
+    check(alarm.alarm_count == 4, "error words without the error alarm do not count")
+
 
 def main():
     test_codes()
