diff -ruN a/rtl/rxe_ingress.sv b/rtl/rxe_ingress.sv
--- a/rtl/rxe_ingress.sv
+++ b/rtl/rxe_ingress.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic         clk,
   input  logic         reset,
+  input  logic         reset_pin_n,
   input  logic         scan_en,
   input  logic         pipe_hold,
   input  logic         report_backlog,
@@ -163,8 +164,9 @@
   // skid buffer
   assign push = in_valid & in_ready;
 
-  // the registered ready is cleared a cycle after the reset starts, so the reset also gates it
-  assign in_ready = ready & ~reset;
+  // the registered ready is cleared a cycle after the reset starts, so the reset also gates it. The reset follows
+  // the pin through a synchronizer and a register, and holds its power-up value until then, so the pin gates too
+  assign in_ready = ready & ~reset & reset_pin_n;
   assign pop = take_beat;
   assign count_next = count + 2'(push) - 2'(pop);
 
diff -ruN a/rtl/rxe_report.sv b/rtl/rxe_report.sv
--- a/rtl/rxe_report.sv
+++ b/rtl/rxe_report.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic                  clk,
   input  logic                  reset,
+  input  logic                  reset_pin_n,
   input  logic                  scan_en,
 
   input  logic                  up_valid,
@@ -300,6 +301,7 @@
   rxe_report_fifo fifo (
     .clk          (clk),
     .reset        (reset),
+    .reset_pin_n  (reset_pin_n),
     .scan_en      (scan_en),
     .word_valid   (en3_valid),
     .word         (en3_word),
diff -ruN a/rtl/rxe_report_fifo.sv b/rtl/rxe_report_fifo.sv
--- a/rtl/rxe_report_fifo.sv
+++ b/rtl/rxe_report_fifo.sv
@@ -1,6 +1,7 @@
 module rxe_report_fifo (
   input  logic        clk,
   input  logic        reset,
+  input  logic        reset_pin_n,
   input  logic        scan_en,
 
   input  logic        word_valid,
@@ -20,9 +21,14 @@
   logic        out_free;
   logic        taken;
 
-  assign rep_valid = out_valid & ~reset;
-  assign taken = rep_valid & rep_ready;
-  assign out_free = ~out_valid | rep_ready;
+  // the pin gates the port too, as if rep_ready were low, since the reset holds its power-up value until the
+  // synchronizer has passed the pin
+  logic egress_ready;
+
+  assign egress_ready = rep_ready & reset_pin_n;
+  assign rep_valid = out_valid & ~reset & reset_pin_n;
+  assign taken = rep_valid & egress_ready;
+  assign out_free = ~out_valid | egress_ready;
 
   // read buffer, three words
   logic [63:0] buffer [3];
@@ -191,9 +197,9 @@
       buffer_tail <= '0;
       buffer_count <= '0;
     end else begin
-      buffer_head <= ready_head[rep_ready];
-      buffer_tail <= ready_tail[rep_ready];
-      buffer_count <= ready_count[rep_ready];
+      buffer_head <= ready_head[egress_ready];
+      buffer_tail <= ready_tail[egress_ready];
+      buffer_count <= ready_count[egress_ready];
     end
   end
 
@@ -202,7 +208,7 @@
     if (reset) begin
       out_valid <= 1'b0;
     end else begin
-      out_valid <= ready_out_valid[rep_ready];
+      out_valid <= ready_out_valid[egress_ready];
     end
   end
 
@@ -228,7 +234,7 @@
     if (reset) begin
       backlog <= 1'b0;
     end else begin
-      backlog <= queue_busy & rep_ready;
+      backlog <= queue_busy & egress_ready;
     end
   end
 
diff -ruN a/rtl/rxe_revision.sv b/rtl/rxe_revision.sv
--- a/rtl/rxe_revision.sv
+++ b/rtl/rxe_revision.sv
@@ -1,5 +1,5 @@
 module rxe_revision #(
-  parameter logic [7:0] REVISION = 8'h03
+  parameter logic [7:0] REVISION = 8'h04
 ) (
   output logic [7:0] value
 );
diff -ruN a/rtl/rxe_top.sv b/rtl/rxe_top.sv
--- a/rtl/rxe_top.sv
+++ b/rtl/rxe_top.sv
@@ -191,6 +191,7 @@
   ) ingress (
     .clk                  (clk),
     .reset                (reset),
+    .reset_pin_n          (rst_n),
     .scan_en              (scan_en),
     .pipe_hold            (pipe_hold),
     .report_backlog       (report_backlog),
@@ -311,6 +312,7 @@
   ) report (
     .clk          (clk),
     .reset        (reset),
+    .reset_pin_n  (rst_n),
     .scan_en      (scan_en),
     .up_valid     (up_valid),
     .up_hits      (up_hits),
diff -ruN a/tb/powerup_tb.sv b/tb/powerup_tb.sv
--- a/tb/powerup_tb.sv
+++ b/tb/powerup_tb.sv
@@ -0,0 +1,153 @@
+`timescale 1ns / 1ps
+
+// the design under test, rxe512_top for the derivative
+`ifndef RXE_DUT
+`define RXE_DUT rxe_top
+`endif
+
+// the scope of rxe_top in the rtl, dut.rxe for the derivative
+`ifndef RXE_CORE
+`define RXE_CORE dut
+`endif
+
+module powerup_tb;
+
+  localparam realtime CLK_HALF = 0.5ns;
+  localparam realtime HCLK_HALF = 1.0ns;
+  localparam realtime SAMPLE_LEAD = 0.1ns;
+  localparam int HOLD_CYCLES = 20;
+
+  logic         clk = 1'b0;
+  logic         hclk = 1'b0;
+  logic         rst_n = 1'b0;
+  logic         hresetn = 1'b0;
+  logic         in_valid = 1'b1;
+  logic         in_ready;
+  logic [31:0]  in_data = 32'h6162_6364;
+  logic [3:0]   in_keep = 4'hF;
+  logic [5:0]   in_flow = 6'd5;
+  logic         in_sop = 1'b1;
+  logic         in_eop = 1'b1;
+  logic         rep_valid;
+  logic         rep_ready = 1'b1;
+  logic [63:0]  rep_data;
+  logic         ft_in_valid = 1'b0;
+  logic [511:0] ft_in_data = '0;
+  logic         ft_out_valid;
+  logic [511:0] ft_out_data;
+  logic         hsel = 1'b0;
+  logic [31:0]  haddr = '0;
+  logic [1:0]   htrans = '0;
+  logic         hwrite = 1'b0;
+  logic [2:0]   hsize = 3'd2;
+  logic [2:0]   hburst = '0;
+  logic [3:0]   hprot = '0;
+  logic         hmastlock = 1'b0;
+  logic [31:0]  hwdata = '0;
+  logic         hready;
+  logic         hreadyout;
+  logic         hresp;
+  logic [31:0]  hrdata;
+  logic         scan_en = 1'b0;
+  logic [15:0]  scan_in = '0;
+  logic [15:0]  scan_out;
+
+  `RXE_DUT dut (.*);
+
+  assign hready = hreadyout;
+
+  always #CLK_HALF clk = ~clk;
+  initial begin
+    #0.37ns;
+    forever #HCLK_HALF hclk = ~hclk;
+  end
+
+  // start state
+  // force and release deposit the state, because a released variable keeps the forced value until its own process
+  // next writes it, here on the first clk edge
+  int state_faults = 0;
+
+  function automatic void state_bit(string name, logic value, logic expected);
+    if (value !== expected) begin
+      state_faults++;
+      $display("start state: %s reads %b, not %b", name, value, expected);
+    end
+  endfunction
+
+`ifdef RXE_NETLIST
+  `include "powerup_state.svh"
+`else
+  task automatic set_start_state();
+    force `RXE_CORE.core_reset_sync.reset = 1'b0;
+    force `RXE_CORE.core_reset_sync.hold_count = '0;
+    force `RXE_CORE.core_reset_sync.u_sync.first_stage = 1'b1;
+    force `RXE_CORE.core_reset_sync.u_sync.second_stage = 1'b1;
+    force `RXE_CORE.report.fifo.out_valid = 1'b1;
+    force `RXE_CORE.ingress.ready = 1'b1;
+    #(SAMPLE_LEAD / 2);
+    release `RXE_CORE.core_reset_sync.reset;
+    release `RXE_CORE.core_reset_sync.hold_count;
+    release `RXE_CORE.core_reset_sync.u_sync.first_stage;
+    release `RXE_CORE.core_reset_sync.u_sync.second_stage;
+    release `RXE_CORE.report.fifo.out_valid;
+    release `RXE_CORE.ingress.ready;
+  endtask
+
+  task automatic check_start_state();
+    state_bit("core_reset_sync.reset", `RXE_CORE.core_reset_sync.reset, 1'b0);
+    state_bit("core_reset_sync.hold_count", |`RXE_CORE.core_reset_sync.hold_count, 1'b0);
+    state_bit("core_reset_sync.u_sync.first_stage", `RXE_CORE.core_reset_sync.u_sync.first_stage, 1'b1);
+    state_bit("core_reset_sync.u_sync.second_stage", `RXE_CORE.core_reset_sync.u_sync.second_stage, 1'b1);
+    state_bit("report.fifo.out_valid", `RXE_CORE.report.fifo.out_valid, 1'b1);
+    state_bit("ingress.ready", `RXE_CORE.ingress.ready, 1'b1);
+  endtask
+`endif
+
+  // both outputs at every clk edge while rst_n is low
+  int edges = 0;
+  int faults = 0;
+  int first_fault_edge = 0;
+  logic first_in_ready;
+  logic first_rep_valid;
+
+  initial begin
+    set_start_state();
+    check_start_state();
+    if (state_faults > 0) begin
+      $display("BENCH FAIL: %0d registers of the start state were not set", state_faults);
+      $finish;
+    end
+
+    // each sample is taken ahead of its edge, so that it shows the levels that the edge takes
+    #(CLK_HALF - SAMPLE_LEAD - SAMPLE_LEAD / 2);
+    repeat (HOLD_CYCLES) begin
+      edges++;
+      if (in_ready !== 1'b0 || rep_valid !== 1'b0) begin
+        faults++;
+        if (faults == 1) begin
+          first_fault_edge = edges;
+          first_in_ready = in_ready;
+          first_rep_valid = rep_valid;
+        end
+        $display("edge %0d: in_ready %b rep_valid %b rep_data %h with rst_n low", edges, in_ready, rep_valid, rep_data);
+      end
+      #(2 * CLK_HALF);
+    end
+
+    $display("checked %0d clk edges with rst_n low from power-up: %0d with in_ready or rep_valid not low", edges,
+             faults);
+    if (faults == 0 && edges == HOLD_CYCLES)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL: first at edge %0d, in_ready %b rep_valid %b", first_fault_edge, first_in_ready,
+               first_rep_valid);
+    $finish;
+  end
+
+  initial begin
+    #1us;
+    $display("BENCH FAIL: watchdog, the run did not finish");
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/rxe_tb.sv b/tb/rxe_tb.sv
--- a/tb/rxe_tb.sv
+++ b/tb/rxe_tb.sv
@@ -243,6 +243,8 @@
   bit s_in_ready;
   bit s_rep_valid;
   bit [63:0] s_rep_data;
+  bit word_waiting = 1'b0;
+  bit [63:0] waiting_data;
 
   expected_word_t expected[$];
   bit [63:0] replay_expected[$];
@@ -257,11 +259,14 @@
   int last_accept_flow = 0;
   int beats_accepted = 0;
   int in_ready_low_run = 0;
-  bit outputs_checked = 1'b0;
 
-  // core reset: the domain's reset acts on edges fall + 4 to rise + 11, and in_ready and rep_valid are low
-  // after edges fall + 3 to rise + 11
-  // rst_n is low from power-up, so the first edge after its fall is edge 0, the one before the first negedge
+  // core reset: rst_n is low on edges fall + 1 to rise, the domain's reset acts on edges fall + 4 to rise + 11, and
+  // in_ready and rep_valid are low after edges fall to rise + 11
+  // rst_n is low from power-up, so the first edge after its fall is edge 0, the one before the first negedge. The
+  // pin gates both outputs while it is low, and the reset register takes over on edge fall + 3, so a pulse that
+  // rises before then opens them with the core not reset. The minimum of four edges adds one for a fall too close
+  // to an edge for the synchronizer to see it
+  localparam int CORE_RESET_MIN_CYCLES = 4;
   int core_reset_cycles = 0;
   int core_fall_edge = -1;
   int core_rise_edge = -2;
@@ -281,7 +286,7 @@
   endfunction
 
   function automatic bit core_outputs_off_at(int edge_number);
-    if (edge_number < core_fall_edge + 3)
+    if (edge_number < core_fall_edge)
       return 1'b0;
     return core_rise_edge < core_fall_edge || edge_number <= core_rise_edge + 11;
   endfunction
@@ -300,6 +305,8 @@
 
   task automatic drive_core();
     beat_t filler;
+    if (core_edge == 0 && core_reset_cycles == 0)
+      rxe_log::fail("bench: no start-up reset was requested before the first negedge of clk");
     if (core_reset_cycles > 0) begin
       if (rst_n === 1'b1) begin
         core_fall_edge = core_edge;
@@ -373,17 +380,23 @@
     s_rep_valid = (rep_valid === 1'b1);
     s_rep_data = rep_data;
 
-    // the power-up state shows until the start-up reset drives the outputs low, and is undefined
-    if (core_outputs_off_at(core_edge))
-      outputs_checked = 1'b1;
-    if (outputs_checked) begin
-      if (in_ready !== 1'b0 && in_ready !== 1'b1)
-        rxe_log::fail("in_ready is unknown");
-      if (rep_valid !== 1'b0 && rep_valid !== 1'b1)
-        rxe_log::fail("rep_valid is unknown");
-      if (core_outputs_off_at(core_edge) && (in_ready !== 1'b0 || rep_valid !== 1'b0))
-        rxe_log::fail($sformatf("in_ready %b rep_valid %b after edge %0d, in the core reset from edge %0d",
-                                in_ready, rep_valid, core_edge, core_fall_edge + 3));
+    if (in_ready !== 1'b0 && in_ready !== 1'b1)
+      rxe_log::fail("in_ready is unknown");
+    if (rep_valid !== 1'b0 && rep_valid !== 1'b1)
+      rxe_log::fail("rep_valid is unknown");
+    if (core_outputs_off_at(core_edge) && (in_ready !== 1'b0 || rep_valid !== 1'b0))
+      rxe_log::fail($sformatf("in_ready %b rep_valid %b after edge %0d, %s", in_ready, rep_valid, core_edge,
+                              rst_n !== 1'b1 ? $sformatf("with rst_n low from edge %0d", core_fall_edge + 1)
+                                             : $sformatf("before the core domain leaves reset on edge %0d",
+                                                         core_rise_edge + 11)));
+
+    // a word offered and not taken before the fall is withdrawn with it
+    if (word_waiting && core_edge == core_fall_edge && core_fall_edge >= 0) begin
+      if (rep_valid !== 1'b0)
+        rxe_log::fail($sformatf("report word %h, not taken on edge %0d, is still offered after the fall of rst_n",
+                                waiting_data, core_edge));
+      else
+        cover_hit("report word withdrawn at the fall of rst_n");
     end
 
     // ft_out after edge e holds what was sampled on edge e-1
@@ -532,7 +545,15 @@
     if (!rep_ready)
       last_rep_low_edge = core_edge;
 
-    if (outputs_checked && rep_ready && s_rep_valid && !core_outputs_off_at(core_edge - 1))
+    // no transfer at an edge with rst_n low
+    if (rst_n !== 1'b1 && rep_ready && s_rep_valid)
+      rxe_log::fail($sformatf("report word %h taken on edge %0d with rst_n low", s_rep_data, core_edge));
+    if (rst_n !== 1'b1 && offering && s_in_ready)
+      rxe_log::fail($sformatf("beat accepted on edge %0d with rst_n low", core_edge));
+    word_waiting = s_rep_valid && !rep_ready;
+    waiting_data = s_rep_data;
+
+    if (rep_ready && s_rep_valid && !core_outputs_off_at(core_edge - 1))
       accept_word(core_edge);
 
     if (measure_rate && offering && !core_in_reset_at(core_edge - 1) && core_edge > core_fall_edge + 2) begin
@@ -555,6 +576,30 @@
       core_reset_flush();
   endtask
 
+  // minimum low time of rst_n, counted on the pin
+  int rst_n_low_edges = 0;
+
+  always @(posedge clk)
+    if (rst_n !== 1'b1)
+      rst_n_low_edges++;
+
+  always @(posedge rst_n) begin
+    if (rst_n_low_edges < CORE_RESET_MIN_CYCLES)
+      rxe_log::fail($sformatf("bench: rst_n rose after %0d clk edges low, fewer than %0d", rst_n_low_edges,
+                              CORE_RESET_MIN_CYCLES));
+    rst_n_low_edges = 0;
+  end
+
+  // edge 0 takes the outputs of the power-up state, before the loop below first samples them
+  initial begin
+    #0.1;
+    if (rst_n !== 1'b0)
+      rxe_log::fail("bench: rst_n is not low before the first clk edge");
+    if (in_ready !== 1'b0 || rep_valid !== 1'b0)
+      rxe_log::fail($sformatf("in_ready %b rep_valid %b before edge 0, with rst_n low from power-up", in_ready,
+                              rep_valid));
+  end
+
   initial begin
     for (int i = 0; i < 8; i++) begin
       ft_history_valid[i] = 1'b0;
@@ -2736,7 +2781,9 @@
       wait_drain();
       check_counters();
 
-      // review case 6: a short core reset while a core access waits
+      // review case 6: a short core reset while a core access waits, and the report word that back-pressure holds
+      // at the fall is withdrawn
+      cover_declare("report word withdrawn at the fall of rst_n");
       for (int j = 0; j < 600; j++)
         push_beat(one_lane("Z", j % 4), 4'hF, 3, j == 0, j == 599);
       stall_ingress();
@@ -2747,7 +2794,7 @@
         @(ahb_tick);
       if (read_op.done)
         rxe_log::fail("a read behind a held write did not wait");
-      core_reset_cycles = 2;
+      core_reset_cycles = CORE_RESET_MIN_CYCLES;
       limit = 0;
       while (!read_op.done && limit < 300) begin
         @(ahb_tick);
@@ -2787,8 +2834,8 @@
       check_counters();
     endtask
 
-    // a two-cycle core reset from 0 to 8 hclk cycles after a core read is sampled, so that some reset finds its
-    // request raised, and eight core reads queued behind it
+    // a core reset of the shortest legal length from 0 to 8 hclk cycles after a core read is sampled, so that some
+    // reset finds its request raised, and eight core reads queued behind it
     static task reset_raised_request();
       ahb_op first;
       ahb_op next [8];
@@ -2804,7 +2851,7 @@
           @(ahb_tick);
         repeat (delay)
           @(ahb_tick);
-        core_reset_cycles = 2;
+        core_reset_cycles = CORE_RESET_MIN_CYCLES;
         ahb_wait(next[7]);
       end
       wait_core_ready();
@@ -3662,7 +3709,7 @@
           end
           12: begin
             wait_cycles(random_stimulus.below(200));
-            core_reset_cycles = random_stimulus.range(2, 30);
+            core_reset_cycles = random_stimulus.range(CORE_RESET_MIN_CYCLES, 30);
             wait_cycles(2);
             wait_core_ready();
             load_plan();
diff -ruN a/tb/rxe_tb_pkg.sv b/tb/rxe_tb_pkg.sv
--- a/tb/rxe_tb_pkg.sv
+++ b/tb/rxe_tb_pkg.sv
@@ -9,7 +9,7 @@
   typedef bit [MAX_STATES-1:0] state_vector;
 
   localparam bit [31:0] EMPTY_SLOT = 32'hFFC0_0000;
-  localparam bit [31:0] ID_VALUE = 32'h5258_4503;
+  localparam bit [31:0] ID_VALUE = 32'h5258_4504;
 
   // register offsets
   localparam bit [11:0] ADDR_ID = 12'h000;
diff -ruN a/tb/xprop_tb.sv b/tb/xprop_tb.sv
--- a/tb/xprop_tb.sv
+++ b/tb/xprop_tb.sv
@@ -178,7 +178,7 @@
 
     // local and core registers
     ahb_access(1'b0, 32'h000, '0, value, error);
-    if (value !== 32'h5258_4503 || error)
+    if (value !== 32'h5258_4504 || error)
       $error("ID reads %h", value);
     ahb_access(1'b0, 32'h008, '0, value, error);
     ahb_access(1'b1, 32'h100, 32'h0000_0001, value, error);
