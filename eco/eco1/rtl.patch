diff --git a/rtl/irc_mem_sched.sv b/rtl/irc_mem_sched.sv
index ce8c943..c7659bb 100644
--- a/rtl/irc_mem_sched.sv
+++ b/rtl/irc_mem_sched.sv
@@ -82,6 +82,7 @@ module irc_mem_sched (
   logic        line_node;
   logic        line_relax;
   logic        line_last;
+  logic        line_counted;
   logic [4:0]  relax_band;
   logic        switch_line;
   logic        pass_start;
@@ -108,6 +109,7 @@ module irc_mem_sched (
       line_node         <= 1'b0;
       line_relax        <= 1'b0;
       line_last         <= 1'b0;
+      line_counted      <= 1'b0;
       relax_band        <= '0;
       node_row_plus_one <= '0;
       bank              <= 1'b0;
@@ -122,6 +124,7 @@ module irc_mem_sched (
       line_node         <= s2_node_row;
       line_relax        <= s2_node_row & (s2_node_band != 5'd0);
       line_last         <= (s2_row == LAST_ROW) & ~s2_extra_line;
+      line_counted      <= ~s2_extra_line;
       relax_band        <= s2_node_band - 5'd1;
       node_row_plus_one <= s2_row + 10'd1;
       bank              <= frame_bank;
@@ -167,6 +170,7 @@ module irc_mem_sched (
   logic        park_window;
   logic        relax_window;
   logic        line_run;
+  logic        count_run;
   logic        pass_run;
   logic        sweep_run;
 
@@ -181,20 +185,21 @@ module irc_mem_sched (
   assign relax_window  = relax_ladder < LADDERS;
 
   assign line_run  = active & ~pass & ~kill;
+  assign count_run = line_run & line_counted;
   assign pass_run  = active & pass & ~kill;
   assign sweep_run = (line_run & line_relax) | pass_run;
 
-  // Accumulator banks
+  // Accumulator banks, left alone on lines after the 960th
   logic       current_read;
   logic       previous_read;
   logic       current_write;
   logic       park_write;
   logic       pass_read;
 
-  assign current_read  = line_run & (landing_slot == 2'd0) & ladder_window;
+  assign current_read  = count_run & (landing_slot == 2'd0) & ladder_window;
   assign previous_read = current_read & line_node & prev_valid;
-  assign current_write = line_run & (landing_slot == 2'd2) & ladder_window;
-  assign park_write    = line_run & line_node & (landing_slot == 2'd3) & park_window;
+  assign current_write = count_run & (landing_slot == 2'd2) & ladder_window;
+  assign park_write    = count_run & line_node & (landing_slot == 2'd3) & park_window;
   assign pass_read     = pass_run & (landing_slot == 2'd0) & ladder_window;
 
   logic [7:0] accumulator_request;
