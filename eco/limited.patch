--- a/model/trk_model_pkg.sv
+++ b/model/trk_model_pkg.sv
@@ -63,6 +63,7 @@
   localparam int StTracking = 7;
   localparam int StBusy = 8;
   localparam int StSumsValid = 9;
+  localparam int StLimited = 10;
 
   // LOOPS
   localparam int LoopX = 0;
@@ -322,6 +323,7 @@
     // loops
     int integ[3];
     int offset[3];
+    bit limited;      // a clamp has acted since the last clear
 
     // last completed tracked B-scan
     peak_t last_peak;
@@ -361,6 +363,7 @@
         offset[i] = 0;
       end
       sum_index = 0;
+      limited = 0;
       ref_valid = '{0, 0};
       armed = '{0, 0};
       paused = 0;
@@ -396,6 +399,7 @@
             armed[1] = 1;
             ref_valid[1] = 0;
           end
+          if (data[2]) limited = 0;
         end
         RegWindow: begin
           window_written = window_of(int'(data[9:0]));
@@ -431,6 +435,7 @@
       word[StTracking] = kind == KindTracked && !complete;
       word[StBusy] = busy;
       word[StSumsValid] = sums_valid;
+      word[StLimited] = limited;
       return word;
     endfunction
 
@@ -627,10 +632,15 @@
     function void loop_update(int loop, int error, int gain, int limit_value);
       int kp;
       int ki;
+      int sum;
       kp = gain & 8'hFF;
       ki = (gain >> 8) & 8'hFF;
-      integ[loop] = clamp(integ[loop] + loop_term(error, ki), limit_value);
-      offset[loop] = clamp(integ[loop] + loop_term(error, kp), limit_value);
+      sum = integ[loop] + loop_term(error, ki);
+      integ[loop] = clamp(sum, limit_value);
+      if (integ[loop] != sum) limited = 1;
+      sum = integ[loop] + loop_term(error, kp);
+      offset[loop] = clamp(sum, limit_value);
+      if (offset[loop] != sum) limited = 1;
     endfunction
 
     function bit finish_bscan(bit axis, output correction_t correction);
--- a/rtl/trk.sv
+++ b/rtl/trk.sv
@@ -329,6 +329,7 @@
   logic [11:0] lf_error_ax;
   logic        lf_done;
   logic        lf_busy;
+  logic        lf_clamping;
   logic [15:0] last_peak;
   logic [31:0] last_mag;
   logic [15:0] last_phase;
@@ -387,6 +388,7 @@
     .limit_z   (limit_z),
     .done      (lf_done),
     .busy      (lf_busy),
+    .clamping  (lf_clamping),
     .offset_x  (offset_x),
     .offset_y  (offset_y),
     .offset_z  (offset_z),
@@ -442,6 +444,7 @@
     .sums_valid     (sums_valid),
     .window_now     (window_now),
     .completed_bank (completed_bank),
+    .clamping       (lf_clamping),
     .offset_x       (offset_x),
     .offset_y       (offset_y),
     .offset_z       (offset_z),
--- a/rtl/trk_loop_filter.sv
+++ b/rtl/trk_loop_filter.sv
@@ -19,6 +19,7 @@
   // STATE
   output logic        done,
   output logic        busy,
+  output logic        clamping,        // a clamp acts in this step
   output logic [15:0] offset_x,
   output logic [15:0] offset_y,
   output logic [15:0] offset_z,
@@ -31,16 +32,6 @@
   localparam logic [1:0] LoopY = 2'd1;
   localparam logic [1:0] LoopZ = 2'd2;
 
-  function automatic logic [15:0] clamp(input logic signed [16:0] value, input logic [14:0] limit);
-    logic signed [16:0] high;
-    high = {2'b00, limit};
-    if (value > high)
-      return high[15:0];
-    if (value < -high)
-      return 16'(-high);
-    return value[15:0];
-  endfunction
-
   // CONTROL
   // Each loop takes the integral term first and the proportional term second,
   // through one multiplier and one adder.
@@ -152,11 +143,25 @@
   logic signed [15:0] integ_now;
   logic [14:0]        limit;
   logic signed [16:0] sum;
+  logic signed [16:0] high;
+  logic               over_limit;
+  logic               under_limit;
   logic [15:0]        clamped;
+  logic               integrate_step;
+  logic               output_step;
 
   assign integ_now = integ_q[loop_q];
   assign sum = {integ_now[15], integ_now} + {{5{term_q[11]}}, term_q};
-  assign clamped = clamp(sum, limit);
+
+  // One clamp serves both steps. Its two comparisons also drive STATUS.limited.
+  assign high = {2'b00, limit};
+  assign over_limit = sum > high;
+  assign under_limit = sum < -high;
+  assign clamped = over_limit ? high[15:0] : under_limit ? 16'(-high) : sum[15:0];
+
+  assign integrate_step = state_q == StateIntegrate;
+  assign output_step = state_q == StateOutput;
+  assign clamping = (integrate_step || output_step) && (over_limit || under_limit);
 
   always_comb begin
     case (loop_q)
@@ -173,9 +178,9 @@
         offset_q[loop] <= 16'd0;
       end
     end
-    else if (state_q == StateIntegrate)
+    else if (integrate_step)
       integ_q[loop_q] <= clamped;
-    else if (state_q == StateOutput)
+    else if (output_step)
       offset_q[loop_q] <= clamped;
   end
 
--- a/rtl/trk_registers.sv
+++ b/rtl/trk_registers.sv
@@ -44,6 +44,7 @@
   input  logic        completed_bank,
 
   // LOOPS AND PEAK
+  input  logic        clamping,
   input  logic [15:0] offset_x,
   input  logic [15:0] offset_y,
   input  logic [15:0] offset_z,
@@ -180,6 +181,10 @@
   end
 
   // COMMAND PULSES
+  logic cmd_write;
+
+  assign cmd_write = write && acc_addr == AddrCmd;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       window_wr <= 1'b0;
@@ -188,11 +193,31 @@
     end
     else begin
       window_wr <= write && acc_addr == AddrWindow;
-      arm_x <= write && acc_addr == AddrCmd && acc_wdata[0];
-      arm_y <= write && acc_addr == AddrCmd && acc_wdata[1];
+      arm_x <= cmd_write && acc_wdata[0];
+      arm_y <= cmd_write && acc_wdata[1];
     end
   end
 
+  // LIMITED FLAG
+  // A clamp in the same cycle as a CMD[2] clear leaves the flag set, unlike a
+  // counter and its clearing write. The order cannot be seen at the ports, so
+  // an assertion checks that the cycle after every clamp reads the flag set.
+  logic limited;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      limited <= 1'b0;
+    else if (clamping)
+      limited <= 1'b1;
+    else if (cmd_write && acc_wdata[2])
+      limited <= 1'b0;
+  end
+
+  // Icarus, which the four-state check runs, has no concurrent assertions.
+`ifndef __ICARUS__
+  a_set_wins: assert property (@(posedge clk) disable iff (!rst_n) clamping |=> limited);
+`endif
+
   // COUNTERS
   // A write clears a counter and wins over an event in the same cycle.
   logic [15:0] cnt_tracked;
@@ -262,7 +287,7 @@
   logic [15:0] status;
   logic [15:0] read_value;
 
-  assign status = {6'd0, sums_valid, busy, tracking, window_pending, capturing,
+  assign status = {5'd0, limited, sums_valid, busy, tracking, window_pending, capturing,
                    armed_y, armed_x, ref_valid_y, ref_valid_x, paused};
 
   always_comb begin
--- a/tb/trk_tb.sv
+++ b/tb/trk_tb.sv
@@ -1518,6 +1518,85 @@
     void'(push_imaging(1));
   endtask
 
+  // One tracked B-scan at a chosen shift, checked once its update has landed
+  task automatic track_checked(bit axis, int lateral, int axial, string where);
+    int tag;
+    tag = push_track(axis, scene_of(axis), lateral, axial, random_turns());
+    wait_sweep(tag + Alines - 1, 0);
+    expect_status(where);
+    check_loops(where);
+  endtask
+
+  // Integrator and output of a loop strictly inside its limit, so no clamp acted on them
+  function automatic bit inside_limit(int loop);
+    return model.integ[loop] > -model.limit[loop] && model.integ[loop] < model.limit[loop] &&
+           model.offset[loop] > -model.limit[loop] && model.offset[loop] < model.limit[loop];
+  endfunction
+
+  // STATUS.limited: set by a clamp on each loop, not by a sum exactly at the limit, held until CMD[2] or pix_rst_n
+  task automatic check_limited();
+    int tag;
+
+    // x integrator clamps at +LIMIT, and with kp = 0 the output sits exactly on it
+    reg_write(RegGainLat, 16'hFF00);
+    reg_write(RegLimitX, 16'd300);
+    track_checked(0, 2, random_axial(), "x integrator clamped");
+    if (!model.limited || model.integ[LoopX] != 300 || model.offset[LoopX] != 300 || !inside_limit(LoopZ))
+      fail("bench: the x integrator alone did not clamp at +300");
+
+    // held across a y update without a clamp, a pause and writes of bit 2 elsewhere, then cleared while paused
+    reg_write(RegGainLat, 16'h0000);
+    track_checked(1, random_lateral(), random_axial(), "held across a y update");
+    if (!inside_limit(LoopY) || !inside_limit(LoopZ)) fail("bench: the y update clamped");
+    reg_write(RegCtrl, 16'h0001);
+    tag = push_imaging(1);
+    wait_sweep(tag, 50);
+    reg_write(RegStatus, 16'hFFFF);
+    reg_write(RegCtrl, 16'h0005);
+    expect_status("held while paused");
+    reg_write(RegCmd, 16'h0004);
+    expect_status("cleared while paused");
+    reg_write(RegCtrl, 16'h0000);
+
+    // y output alone clamps, at -LIMIT
+    reg_write(RegGainLat, 16'h00FF);
+    reg_write(RegLimitY, 16'd300);
+    if (model.integ[LoopY] < -300 || model.integ[LoopY] > 300) fail("bench: the y integrator would clamp");
+    track_checked(1, -3, random_axial(), "y output clamped");
+    if (!model.limited || model.offset[LoopY] != -300 || !inside_limit(LoopZ))
+      fail("bench: the y output alone did not clamp at -300");
+
+    // z integrator clamps at -LIMIT in an x update whose own sums sit exactly at +LIMIT
+    reg_write(RegCmd, 16'h0004);
+    reg_write(RegGainLat, 16'h0000);
+    reg_write(RegGainAx, 16'hFF00);
+    reg_write(RegLimitZ, 16'd300);
+    track_checked(0, random_lateral(), -3, "z integrator clamped");
+    if (!model.limited || model.integ[LoopZ] != -300 || model.offset[LoopZ] != -300 || model.offset[LoopX] != 300)
+      fail("bench: the z integrator alone did not clamp at -300");
+
+    // sums exactly at +LIMIT (x) and -LIMIT (z) leave it clear
+    reg_write(RegCmd, 16'h0004);
+    reg_write(RegGainAx, 16'h0000);
+    expect_status("cleared");
+    track_checked(0, random_lateral(), random_axial(), "sums exactly at +LIMIT and -LIMIT");
+    if (model.limited || model.offset[LoopX] != 300 || model.offset[LoopZ] != -300)
+      fail("bench: the x and z sums were not exactly at their limits");
+
+    // set again, kept through the bridge and link resets, cleared by pix_rst_n
+    reg_write(RegGainLat, 16'h00FF);
+    track_checked(1, -3, random_axial(), "y output clamped again");
+    if (!model.limited) fail("bench: the y output did not clamp again");
+    random_reset_point();
+    pulse_resets(0, 1, 1);
+    access_after_reset("reg_rst_n and servo_rst_n with limited set");
+    expect_status("limited kept through reg_rst_n and servo_rst_n");
+    random_reset_point();
+    pulse_resets(1, 0, 0);
+    access_after_reset("pix_rst_n with limited set");
+    check_registers("limited cleared by pix_rst_n");
+  endtask
+
   // Blank and weak B-scans, short and long B-scans, and a slow scanner
   task automatic test_limits();
     int tag;
@@ -1560,6 +1639,8 @@
     check_registers("slow scanner");
     ack_delay = 1;
 
+    check_limited();
+
     // short capture of y, long capture of x
     arm(0, 1);
     void'(push_capture(1, SceneY, 10));
