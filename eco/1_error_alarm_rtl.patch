--- a/rtl/top/alarm.sv
+++ b/rtl/top/alarm.sv
@@ -10,6 +10,7 @@
   input  logic [15:0]      alarm_thresh,
   input  logic [3:0]       persistence,
   input  logic             forward,
+  input  logic             error_alarm,
   output logic             alarm_sent,
 
   output logic             rpt_valid,
@@ -105,7 +106,7 @@
     end
   end
 
-  assign alarm_bit = count_next >= needed && (!rank || high_power);
+  assign alarm_bit = (count_next >= needed && (!rank || high_power)) || (error_alarm && error);
   assign send = held_valid && (forward || alarm_bit || error);
   assign sent_word = {held_partition, alarm_bit, held_word[28:0]};
 
--- a/rtl/top/jamuna_vsm.sv
+++ b/rtl/top/jamuna_vsm.sv
@@ -231,6 +231,7 @@
   logic [15:0]      alarm_thresh;
   logic [3:0]       persistence;
   logic             forward;
+  logic             error_alarm;
   logic             alarm_sent;
 
   reg_decode u_reg_decode (
@@ -265,6 +266,7 @@
     .alarm_thresh     (alarm_thresh),
     .persistence      (persistence),
     .forward          (forward),
+    .error_alarm      (error_alarm),
     .alarm_sent       (alarm_sent)
   );
 
@@ -662,6 +664,7 @@
     .alarm_thresh(alarm_thresh),
     .persistence (persistence),
     .forward     (forward),
+    .error_alarm (error_alarm),
     .alarm_sent  (alarm_sent),
     .rpt_valid   (rpt_valid),
     .rpt_data    (rpt_data),
--- a/rtl/top/reg_decode.sv
+++ b/rtl/top/reg_decode.sv
@@ -35,6 +35,7 @@
   output logic [15:0]     alarm_thresh,
   output logic [3:0]      persistence,
   output logic            forward,
+  output logic            error_alarm,
   input  logic            alarm_sent
 );
 
@@ -77,7 +78,7 @@
       RES_THRESH:   read_value = {23'd0, res_thresh};
       TARGET:       read_value = {2'd0, target[3], 2'd0, target[2], 2'd0, target[1], 2'd0, target[0]};
       ALARM_THRESH: read_value = {16'd0, alarm_thresh};
-      ALARM_CTRL:   read_value = {27'd0, forward, persistence};
+      ALARM_CTRL:   read_value = {26'd0, error_alarm, forward, persistence};
       ALARM_COUNT:  read_value = {16'd0, alarm_count};
       SCU_STATUS:   read_value = {29'd0, gap_seen, commit_pending, cancelling};
       default:      read_value = '0;
@@ -94,6 +95,7 @@
       alarm_thresh <= 16'h1000;
       persistence  <= 4'd2;
       forward      <= 1'b0;
+      error_alarm  <= 1'b0;
       command_down <= 1'b0;
       command_up   <= 1'b0;
     end else begin
@@ -122,6 +124,7 @@
           ALARM_CTRL: begin
             persistence <= access_wdata[3:0];
             forward     <= access_wdata[4];
+            error_alarm <= access_wdata[5];
           end
           default: begin
           end
