diff -ruN a/rtl/ibanda/top_egress_fifo.sv b/rtl/ibanda/top_egress_fifo.sv
--- a/rtl/ibanda/top_egress_fifo.sv
+++ b/rtl/ibanda/top_egress_fifo.sv
@@ -1,7 +1,6 @@
 // Asynchronous egress FIFO: storage written on core_clk, read on egress_clk.
 module top_egress_fifo (
   input  logic         core_clk,
-  input  logic         core_reset_n,
   input  logic         core_fifo_ready,
   input  logic         scan_en,
   input  logic         write,
@@ -53,23 +52,21 @@
     end
   end
 
+  // The words carry no reset. A core reset must not change a word that the read
+  // side may still be loading, and the pointers alone say which words hold beats.
   for (genvar i = 0; i < 16; i++) begin : g_entry
     logic         entry_clk;
     logic [130:0] word;
 
     clock_gate u_gate (
       .clk         (core_clk),
-      .enable      ((write && (write_ptr[3:0] == 4'(i))) || !core_reset_n),
+      .enable      (write && (write_ptr[3:0] == 4'(i))),
       .test_enable (scan_en),
       .gated_clk   (entry_clk)
     );
 
-    always_ff @(posedge entry_clk) begin
-      if (!core_reset_n)
-        word <= '0;
-      else
-        word <= write_data;
-    end
+    always_ff @(posedge entry_clk)
+      word <= write_data;
 
     assign storage[i] = word;
   end
diff -ruN a/rtl/ibanda/top_egress_out.sv b/rtl/ibanda/top_egress_out.sv
--- a/rtl/ibanda/top_egress_out.sv
+++ b/rtl/ibanda/top_egress_out.sv
@@ -31,6 +31,8 @@
   logic       data_clk;
   logic       completed_clk;
   logic [5:0] completed;
+  logic       last_accepted;
+  logic       count_last;
 
   // HANDSHAKE
 
@@ -43,9 +45,8 @@
   assign abort_next = open_after && (cut || !core_reset_egress_n);
   assign send_abort = free && abort_next;
 
-  // The resets take the read port off at once. Both assert asynchronously, and
-  // a core reset clears the FIFO storage on the next core_clk edge, which can
-  // come before the settle counter on this side has seen the reset.
+  // The egress reset takes the read port off at once, since it clears this
+  // register in any case. The core reset arrives here synchronous to clk.
   assign fifo_read  = free && !send_abort && fifo_available && core_reset_egress_n && egress_reset_n;
 
   // OUTPUT REGISTER
@@ -112,9 +113,23 @@
       current <= 1'b1;
   end
 
+  // The egress reset asserts asynchronously inside accept, so a last beat taken
+  // at its edge is decided by last_accepted alone and counted two edges later.
+  // Neither flop is cleared by the egress reset, because a packet whose last
+  // beat was taken must count.
+  always_ff @(posedge clk) begin
+    if (!core_reset_egress_n) begin
+      last_accepted <= 1'b0;
+      count_last    <= 1'b0;
+    end else begin
+      last_accepted <= accept && eg_tlast && current;
+      count_last    <= last_accepted;
+    end
+  end
+
   clock_gate u_completed_gate (
     .clk         (clk),
-    .enable      ((accept && eg_tlast && current) || !core_reset_egress_n),
+    .enable      (count_last || !core_reset_egress_n),
     .test_enable (scan_en),
     .gated_clk   (completed_clk)
   );
diff -ruN a/rtl/ibanda/top_logic.sv b/rtl/ibanda/top_logic.sv
--- a/rtl/ibanda/top_logic.sv
+++ b/rtl/ibanda/top_logic.sv
@@ -284,7 +284,6 @@
 
   top_egress_fifo u_egress_fifo (
     .core_clk          (core_clk),
-    .core_reset_n      (core_reset_n),
     .core_fifo_ready   (core_fifo_ready),
     .scan_en           (scan_en),
     .write             (fifo_write),
diff -ruN a/rtl/ibanda/top_reset_ctrl.sv b/rtl/ibanda/top_reset_ctrl.sv
--- a/rtl/ibanda/top_reset_ctrl.sv
+++ b/rtl/ibanda/top_reset_ctrl.sv
@@ -7,13 +7,15 @@
   input  logic scan_en,
   output logic core_reset_n,          // core_rst_n on core_clk
   output logic egress_reset_n,        // egress_rst_n on egress_clk
-  output logic core_reset_egress_n,   // core_rst_n on egress_clk
+  output logic core_reset_egress_n,   // core_rst_n on egress_clk, both edges synchronous
   output logic core_settled,
   output logic core_fifo_ready,
   output logic egress_fifo_ready
 );
 
   logic egress_reset_core_n;          // egress_rst_n on core_clk
+  logic core_reset_egress_async_n;    // asserts asynchronously
+  logic core_reset_egress_sync;
 
   // SYNCHRONIZERS
 
@@ -35,9 +37,20 @@
     .clk         (egress_clk),
     .rst_n_async (core_rst_n),
     .scan_en     (scan_en),
-    .rst_n_sync  (core_reset_egress_n)
+    .rst_n_sync  (core_reset_egress_async_n)
   );
 
+  // The egress side never clears its output register on a core reset, but the
+  // reset decides what that register loads. Its assertion is therefore taken
+  // through two more flops, so that it reaches those loads at an egress_clk edge.
+  bit_sync u_core_reset_egress_hold (
+    .clk      (egress_clk),
+    .data_in  (core_reset_egress_async_n),
+    .data_out (core_reset_egress_sync)
+  );
+
+  assign core_reset_egress_n = core_reset_egress_sync | scan_en;
+
   reset_sync u_egress_reset_core (
     .clk         (core_clk),
     .rst_n_async (egress_rst_n),
diff -ruN a/tb/ibanda/bench.f b/tb/ibanda/bench.f
--- a/tb/ibanda/bench.f
+++ b/tb/ibanda/bench.f
@@ -11,3 +11,4 @@
 tb/ibanda/ingress_driver.sv
 tb/ibanda/egress_monitor.sv
 tb/ibanda_tb.sv
+tb/ibanda/egress_window_check.sv
diff -ruN a/tb/ibanda/egress_window_check.sv b/tb/ibanda/egress_window_check.sv
--- a/tb/ibanda/egress_window_check.sv
+++ b/tb/ibanda/egress_window_check.sv
@@ -0,0 +1,166 @@
+// Reports a mixed egress beat where a load control of the output register changes inside its setup window.
+module egress_window_check (
+  input logic         clk,
+  input logic         egress_reset_n,
+  input logic         core_reset_egress_n,
+  input logic         fifo_read,
+  input logic         send_abort,
+  input logic         abort_next,
+  input logic [130:0] fifo_data
+);
+
+  timeunit 1ps;
+  timeprecision 1ps;
+
+  import ibanda_scoreboard_pkg::*;
+
+  localparam int EGRESS_RESET = 135;
+  localparam int CORE_RESET = 134;
+  localparam int ABORT_NEXT = 133;
+  localparam int SEND_ABORT = 132;
+  localparam int FIFO_READ = 131;
+
+  // SETTLED VALUES
+  // One entry for each time step in which a watched signal moved, holding its values at the end of that
+  // step, so that zero-delay glitches within a step do not count as changes.
+  longint       step_time [$];
+  logic [135:0] step_value [$];
+  bit           clear_due;
+  longint       clear_edge;
+
+  initial begin
+    clear_due = 0;
+    clear_edge = 0;
+  end
+
+  always @(egress_reset_n, core_reset_egress_n, abort_next, send_abort, fifo_read, fifo_data) begin
+    if (step_time.size() > 0 && step_time[step_time.size() - 1] == $time) begin
+      step_value[step_value.size() - 1] = {egress_reset_n, core_reset_egress_n, abort_next, send_abort, fifo_read,
+                                           fifo_data};
+    end else begin
+      step_time.push_back($time);
+      step_value.push_back({egress_reset_n, core_reset_egress_n, abort_next, send_abort, fifo_read, fifo_data});
+    end
+  end
+
+  function automatic string changed_names(logic [135:0] previous, logic [135:0] current);
+    string names;
+    names = "";
+    if (previous[CORE_RESET] !== current[CORE_RESET])
+      names = {names, " core_reset_egress_n"};
+    if (previous[ABORT_NEXT] !== current[ABORT_NEXT])
+      names = {names, " abort_next"};
+    if (previous[SEND_ABORT] !== current[SEND_ABORT])
+      names = {names, " send_abort"};
+    if (previous[FIFO_READ] !== current[FIFO_READ])
+      names = {names, " fifo_read"};
+    if (previous[130:0] !== current[130:0])
+      names = {names, " fifo_data"};
+    return names;
+  endfunction
+
+  // EDGE CHECK
+  // Changes in the time step of an edge follow it, since egress flops launch them. A change counts when it
+  // comes less than LOAD_WINDOW_PS ahead of the edge.
+  always @(posedge clk) begin
+    longint       edge_time;
+    int           last;
+    int           first;
+    logic [135:0] previous;
+    logic [135:0] current;
+    string        names;
+    longint       lead;
+    bit           loading;
+    bit           reading;
+    bit           in_reset;
+    bit           falling;
+    bit           controls_moved;
+    bit           data_moved;
+
+    edge_time = $time;
+    window_edges++;
+
+    // The beat that an egress reset left undefined must be cleared at this edge
+    if (clear_due) begin
+      clear_due = 0;
+      last = step_time.size() - 1;
+      while (last >= 0 && step_time[last] >= edge_time)
+        last--;
+      if (last >= 0 && step_value[last][EGRESS_RESET] !== 1'b0)
+        miss($sformatf("mixed beat: loaded as the egress reset fell at the egress_clk edge at %0d ps, not cleared at %0d ps",
+                       clear_edge, edge_time));
+    end
+
+    last = step_time.size() - 1;
+    while (last >= 0 && step_time[last] >= edge_time)
+      last--;
+    first = last;
+    while (first > 0 && step_time[first] > edge_time - longint'(LOAD_WINDOW_PS))
+      first--;
+
+    if (last > first) begin
+      previous = step_value[first];
+      falling = previous[EGRESS_RESET] === 1'b1;
+      loading = previous[FIFO_READ] === 1'b1 || previous[SEND_ABORT] === 1'b1;
+      reading = previous[FIFO_READ] === 1'b1;
+      in_reset = previous[EGRESS_RESET] !== 1'b1;
+      controls_moved = 0;
+      data_moved = 0;
+      lead = 0;
+      for (int i = first + 1; i <= last; i++) begin
+        current = step_value[i];
+        if (current[CORE_RESET:FIFO_READ] !== previous[CORE_RESET:FIFO_READ]) begin
+          controls_moved = 1;
+          lead = edge_time - step_time[i];
+        end
+        if (current[130:0] !== previous[130:0]) begin
+          data_moved = 1;
+          lead = edge_time - step_time[i];
+        end
+        loading |= current[FIFO_READ] === 1'b1 || current[SEND_ABORT] === 1'b1;
+        reading |= current[FIFO_READ] === 1'b1;
+        in_reset |= current[EGRESS_RESET] !== 1'b1;
+        previous = current;
+      end
+      names = changed_names(step_value[first], step_value[last]);
+
+      // An egress reset that falls inside the window leaves the beat undefined, but clears it at the next
+      // edge, before it can be taken. One that was already asserted clears the register at this edge.
+      if (in_reset && (controls_moved || data_moved)) begin
+        window_resets++;
+        if (falling) begin
+          clear_due = 1;
+          clear_edge = edge_time;
+        end
+      end else if (controls_moved || data_moved) begin
+        window_controls += int'(controls_moved);
+        window_data += int'(data_moved);
+        if ((controls_moved && loading) || (data_moved && reading)) begin
+          window_loads++;
+          window_fault = $sformatf("%s changed %0d ps before the egress_clk edge at %0d ps, at which the output register loads",
+                                   names == "" ? " a load control" : names, lead, edge_time);
+          miss({"mixed beat:", window_fault});
+        end
+      end
+    end
+
+    // Entries older than the one in force at the window start are no longer needed
+    for (int i = 0; i < first; i++)
+      void'(step_time.pop_front());
+    for (int i = 0; i < first; i++)
+      void'(step_value.pop_front());
+  end
+
+endmodule
+
+// Only the simulator's file list of the bench holds this file, because the sign-off copy of the bench may not
+// reach inside the design
+bind top_egress_out egress_window_check u_window_check (
+  .clk                 (clk),
+  .egress_reset_n      (egress_reset_n),
+  .core_reset_egress_n (core_reset_egress_n),
+  .fifo_read           (fifo_read),
+  .send_abort          (send_abort),
+  .abort_next          (abort_next),
+  .fifo_data           (fifo_data)
+);
diff -ruN a/tb/ibanda/ibanda_scoreboard_pkg.sv b/tb/ibanda/ibanda_scoreboard_pkg.sv
--- a/tb/ibanda/ibanda_scoreboard_pkg.sv
+++ b/tb/ibanda/ibanda_scoreboard_pkg.sv
@@ -90,6 +90,19 @@
   int     aborts_seen;
   int     cut_packets;
 
+  // EGRESS LOAD WINDOW
+  // Setup plus hold of the ASAP7 flops at the slow corner, with margin. A load control of the egress output
+  // register that changes closer than this ahead of an egress_clk edge leaves an undefined beat, and a reset
+  // input that changes this close may be taken at that edge or at the next.
+  localparam int LOAD_WINDOW_PS = 50;
+
+  int     window_edges = 0;         // egress_clk edges seen by the load window check
+  int     window_controls = 0;      // edges with a load control moving inside the window
+  int     window_data = 0;          // edges with the FIFO read data moving inside the window
+  int     window_loads = 0;         // mixed beats, where such a move meets a load
+  int     window_resets = 0;        // edges with moves inside the window under an egress reset
+  string  window_fault = "";        // the last mixed beat
+
   // A broken design can miss on every beat, so the run stops after a fixed count
   function automatic void miss(string text);
     misses++;
diff -ruN a/tb/ibanda_tb.sv b/tb/ibanda_tb.sv
--- a/tb/ibanda_tb.sv
+++ b/tb/ibanda_tb.sv
@@ -946,6 +946,402 @@
     end
   endtask
 
+  // RUN: RESET PHASES
+  // Each reset input falls and rises at points across the phase of egress_clk and of core_clk, in
+  // mid-traffic, with eg_tready high and with it low. The egress edges around each reset are recorded and
+  // checked against the counts of the interface note (Egress through a reset of one domain) afterwards.
+  // Every change is made with a nonblocking assignment, so one that lands on a clock edge follows it.
+  localparam int PHASE_STEP_PS = 5;
+  localparam int PHASE_WAIT = 20000;
+
+  class egress_edge;
+    longint       time_ps;
+    logic         valid;
+    logic [127:0] data;
+    logic         last;
+    logic [1:0]   user;
+    logic         ready;
+  endclass
+
+  egress_edge phase_edges [$];
+  bit         phase_recording = 0;
+  int         core_period_ps;
+  int         egress_period_ps;
+  int         phase_points;
+  int         phase_aborts;
+
+  always @(posedge egress_clk)
+    if (phase_recording) begin
+      egress_edge sample;
+      sample = new();
+      sample.time_ps = now_ps();
+      sample.valid = eg_tvalid;
+      sample.data = eg_tdata;
+      sample.last = eg_tlast;
+      sample.user = eg_tuser;
+      sample.ready = eg_tready;
+      phase_edges.push_back(sample);
+    end
+
+  // Type of the packet under way, followed at the port, so that a run can pick a result among other packets
+  int phase_kind = -1;
+
+  always @(posedge egress_clk)
+    if (!egress_rst_n)
+      phase_kind = -1;
+    else if (eg_tvalid === 1'b1 && eg_tready === 1'b1)
+      phase_kind = eg_tlast ? -1 : int'(eg_tuser);
+
+  // $realtime goes through a variable, since one simulator reads it as 0 inside the cast
+  function automatic longint now_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  // Index of the first recorded edge after TIME_PS, or -1
+  function automatic int edge_after(longint time_ps);
+    foreach (phase_edges[i])
+      if (phase_edges[i].time_ps > time_ps)
+        return i;
+    return -1;
+  endfunction
+
+  // A rising edge of the reference clock, then OFFSET_PS more
+  task automatic phase_point(bit core_ref, int offset_ps);
+    if (core_ref)
+      @(posedge core_clk);
+    else
+      @(posedge egress_clk);
+    if (offset_ps > 0)
+      #(offset_ps * 1ps);
+  endtask
+
+  // Misses of the phase checks are also counted by kind, since the bench prints only the first ones
+  int    phase_faults [string];
+  string mixed_points [$];
+
+  function automatic void phase_miss(string kind, string what, string text);
+    if (phase_faults.exists(kind))
+      phase_faults[kind]++;
+    else
+      phase_faults[kind] = 1;
+    miss($sformatf("%s: %s", what, text));
+  endfunction
+
+  function automatic string phase_name(bit core_ref, int offset_ps);
+    string clock;
+    clock = core_ref ? "a core_clk" : "an egress_clk";
+    if (offset_ps == 0)
+      return $sformatf("on %s edge", clock);
+    return $sformatf("%0d ps after %s edge", offset_ps, clock);
+  endfunction
+
+  // Short codewords and reads on both streams
+  function automatic void push_phase_traffic();
+    push_read(TARGET_TOP, 2);
+    push_burst(0, simple_plan(SHORT, NOISE_CLEAN, 12));
+    push_read(1, 3);
+    push_burst(1, simple_plan(SHORT, NOISE_CLEAN, 12));
+    push_read(TARGET_COND, 'h005);
+    push_burst(1, simple_plan(SHORT, NOISE_CLEAN, 12));
+  endfunction
+
+  function automatic bit ingress_done();
+    return !driver_busy[0] && !driver_busy[1] && stream_queue[0].size() == 0 && stream_queue[1].size() == 0;
+  endfunction
+
+  // A result packet under way after a whole one has left. Steps on falling edges of egress_clk, where the
+  // monitor's state of the last rising edge is settled. With INGRESS_IDLE the streams must have sent
+  // everything, so that no ingress beat meets the reset.
+  task automatic wait_result_under_way(bit ingress_idle, bit ready_low, output bit found);
+    int results_before;
+    found = 0;
+    results_before = results_seen;
+    for (int waited = 0; waited < PHASE_WAIT; waited++) begin
+      @(negedge egress_clk);
+      if (packet_open && phase_kind == KIND_RESULT && open_beats >= 1 && open_beats <= 4
+          && results_seen > results_before && (!ingress_idle || ingress_done())) begin
+        found = 1;
+        break;
+      end
+      if (pending_results() < 2 && ingress_done())
+        push_phase_traffic();
+    end
+    if (!found) begin
+      miss("no result packet under way on the egress");
+      return;
+    end
+    if (ready_low) begin
+      found = 0;
+      ready_mode = READY_LOW;
+      for (int waited = 0; waited < 200 && !found; waited++) begin
+        @(negedge egress_clk);
+        found = offer_waiting;
+      end
+      if (!found)
+        miss("no result beat held on offer");
+    end
+  endtask
+
+  // The first beat offered after a reset starts a packet
+  task automatic check_first_beat(string what);
+    bit offered;
+    offered = 0;
+    for (int waited = 0; waited < PHASE_WAIT && !offered; waited++) begin
+      @(negedge egress_clk);
+      offered = eg_tvalid === 1'b1;
+    end
+    if (!offered)
+      phase_miss("no beat after the reset", what, "no beat offered after the reset");
+    else if (packet_open || eg_tuser == 2'(KIND_ABORT))
+      phase_miss("first beat after the reset not a packet start", what,
+                 $sformatf("the first beat after the reset (eg_tuser %0d) does not start a packet", eg_tuser));
+  endtask
+
+  // CORE RESET COUNTS
+  // e1 is the first egress edge after the reset input falls. A beat loaded at an edge shows at the next one.
+  // An input that changes inside the load window of e1 may be taken one edge later.
+  function automatic void check_core_phase(string what, longint fall_ps, longint rise_ps, bit open_before);
+    int  fall_edge;
+    int  rise_edge;
+    int  fall_late;
+    bit  open;
+    int  aborts;
+    int  closed_from;
+
+    fall_edge = edge_after(fall_ps);
+    rise_edge = edge_after(rise_ps);
+    if (fall_edge < 0 || rise_edge < 0 || rise_edge + 12 > phase_edges.size()) begin
+      phase_miss("record too short", what, $sformatf("%0d egress edges recorded around the reset, too few",
+                                                       phase_edges.size()));
+      return;
+    end
+    fall_late = int'(phase_edges[fall_edge].time_ps - fall_ps < longint'(LOAD_WINDOW_PS));
+    closed_from = 3 + fall_late;
+    open = open_before;
+    aborts = 0;
+
+    for (int i = 0; i + 1 < phase_edges.size(); i++) begin
+      egress_edge this_edge;
+      egress_edge next_edge;
+      bit         transfer;
+      bit         free;
+      bit         open_after;
+      int         edge_number;
+      int         rise_number;
+
+      this_edge = phase_edges[i];
+      next_edge = phase_edges[i + 1];
+      transfer = this_edge.valid === 1'b1 && this_edge.ready === 1'b1;
+      free = this_edge.valid !== 1'b1 || transfer;
+      open_after = this_edge.valid === 1'b1 ? !this_edge.last : open;
+      edge_number = i - fall_edge + 1;
+      rise_number = i - rise_edge + 1;
+      if (transfer)
+        open = this_edge.user != 2'(KIND_ABORT) && !this_edge.last;
+
+      if (edge_number < 1 || !free)
+        continue;
+
+      // A beat loaded at this edge
+      if (next_edge.valid === 1'b1) begin
+        if (next_edge.user == 2'(KIND_ABORT)) begin
+          aborts++;
+          if (edge_number < 3)
+            phase_miss("abort beat before e3", what, $sformatf("abort beat loaded at e%0d, expected from e3 on",
+                                                               edge_number));
+          if (!open_after)
+            phase_miss("abort beat with no packet open", what,
+                       $sformatf("abort beat loaded at e%0d with no packet open", edge_number));
+          if (aborts > 1)
+            phase_miss("second abort beat", what, $sformatf("a second abort beat loaded at e%0d", edge_number));
+        end else if (rise_number >= 1 && rise_number <= 11) begin
+          phase_miss(rise_number == 1 ? "beat in the first egress cycle after a core reset"
+                                      : "beat before the read side settled",
+                     what, $sformatf("beat loaded at edge %0d after the core reset ended", rise_number));
+        end else if (edge_number >= closed_from && rise_number < 1) begin
+          phase_miss("FIFO beat from e3 on", what, $sformatf("FIFO beat loaded at e%0d of the core reset", edge_number));
+        end
+      end
+
+      // The abort closes an open packet at the first free edge from e3 on
+      if (edge_number >= closed_from && open_after && aborts == 0 && !(next_edge.valid === 1'b1
+                                                                       && next_edge.user == 2'(KIND_ABORT)))
+        phase_miss("no abort beat at the first free edge", what,
+                   $sformatf("packet left open at e%0d, where the output register was free", edge_number));
+    end
+
+    if (open)
+      phase_miss("packet open after the core reset", what, "packet still open after the core reset");
+    phase_aborts += aborts;
+  endfunction
+
+  // EGRESS RESET COUNTS
+  // eg_tvalid is 0 from e1 on, through the reset, and at the first 15 edges at which egress_rst_n is 1
+  function automatic void check_egress_phase(string what, longint fall_ps, longint rise_ps);
+    int fall_edge;
+    int rise_edge;
+    int fall_late;
+
+    fall_edge = edge_after(fall_ps);
+    rise_edge = edge_after(rise_ps);
+    if (fall_edge < 0 || rise_edge < 0 || rise_edge + 15 > phase_edges.size()) begin
+      phase_miss("record too short", what, $sformatf("%0d egress edges recorded around the reset, too few",
+                                                       phase_edges.size()));
+      return;
+    end
+    fall_late = int'(phase_edges[fall_edge].time_ps - fall_ps < longint'(LOAD_WINDOW_PS));
+
+    for (int i = fall_edge + 1 + fall_late; i < rise_edge + 15; i++)
+      if (phase_edges[i].valid !== 1'b0) begin
+        if (i < rise_edge)
+          phase_miss("eg_tvalid in an egress reset", what,
+                     $sformatf("eg_tvalid %b after e%0d of the egress reset", phase_edges[i].valid, i - fall_edge));
+        else
+          phase_miss(i == rise_edge ? "eg_tvalid in the first egress cycle after an egress reset"
+                                    : "eg_tvalid within 15 edges after an egress reset",
+                     what, $sformatf("eg_tvalid %b at edge %0d after the egress reset ended", phase_edges[i].valid,
+                                     i - rise_edge + 1));
+        break;
+      end
+  endfunction
+
+  // ONE CORE RESET
+  task automatic core_reset_phase(bit ready_low, bit fall_core, int fall_offset, bit rise_core, int rise_offset);
+    string  what;
+    bit     found;
+    bit     open_before;
+    longint fall_ps;
+    longint rise_ps;
+    int     mixed_before;
+
+    what = $sformatf("core reset %0d (eg_tready %s), falling %s, rising %s", phase_points, ready_low ? "low" : "high",
+                     phase_name(fall_core, fall_offset), phase_name(rise_core, rise_offset));
+    note(what);
+    phase_points++;
+    wait_result_under_way(1, ready_low, found);
+    if (!found)
+      return;
+
+    open_before = packet_open;
+    mixed_before = window_loads;
+    phase_edges.delete();
+    phase_recording = 1;
+    phase_point(fall_core, fall_offset);
+    core_rst_n <= 1'b0;
+    fall_ps = now_ps();
+    core_reset_asserted();
+
+    // The held beat and the abort leave inside the reset
+    egress_cycles(6);
+    ready_mode = READY_ALWAYS;
+    egress_cycles(10);
+    phase_point(rise_core, rise_offset);
+    core_rst_n <= 1'b1;
+    rise_ps = now_ps();
+    egress_cycles(14);
+    phase_recording = 0;
+    check_core_phase(what, fall_ps, rise_ps, open_before);
+    if (window_loads != mixed_before)
+      mixed_points.push_back({what, ":", window_fault});
+
+    drop_in_flight();
+    push_throwaway(0);
+    push_throwaway(1);
+    push_phase_traffic();
+    check_first_beat(what);
+  endtask
+
+  // ONE EGRESS RESET
+  task automatic egress_reset_phase(bit ready_low, bit fall_core, int fall_offset, bit rise_core, int rise_offset);
+    string  what;
+    bit     found;
+    longint fall_ps;
+    longint rise_ps;
+    int     mixed_before;
+
+    what = $sformatf("egress reset %0d (eg_tready %s), falling %s, rising %s", phase_points,
+                     ready_low ? "low" : "high", phase_name(fall_core, fall_offset), phase_name(rise_core, rise_offset));
+    note(what);
+    phase_points++;
+    wait_result_under_way(0, ready_low, found);
+    if (!found)
+      return;
+
+    mixed_before = window_loads;
+    phase_edges.delete();
+    phase_recording = 1;
+    phase_point(fall_core, fall_offset);
+    egress_rst_n <= 1'b0;
+    fall_ps = now_ps();
+    egress_cycles(3 + phase_points % 4);
+    phase_point(rise_core, rise_offset);
+    egress_rst_n <= 1'b1;
+    rise_ps = now_ps();
+    ready_mode = READY_ALWAYS;
+    egress_cycles(17);
+    phase_recording = 0;
+    check_egress_phase(what, fall_ps, rise_ps);
+    if (window_loads != mixed_before)
+      mixed_points.push_back({what, ":", window_fault});
+  endtask
+
+  task automatic run_reset_phases();
+    longint start;
+    int     count;
+    int     edge_points[5];
+
+    load_profiles(1);
+    @(posedge core_clk);
+    start = now_ps();
+    @(posedge core_clk);
+    core_period_ps = int'(now_ps() - start);
+    @(posedge egress_clk);
+    start = now_ps();
+    @(posedge egress_clk);
+    egress_period_ps = int'(now_ps() - start);
+    count = egress_period_ps / PHASE_STEP_PS;
+
+    // The load window check is bound from the bench's file list, and it has seen the profiles go out
+    if (window_edges == 0)
+      miss("the load window check of the egress output register is not bound");
+
+    // On an egress edge, 1 ps before one, and either side of the load window
+    edge_points = '{0, egress_period_ps - 1, egress_period_ps - LOAD_WINDOW_PS + 1, egress_period_ps - LOAD_WINDOW_PS,
+                    egress_period_ps - LOAD_WINDOW_PS - 1};
+    push_phase_traffic();
+
+    for (int ready = 0; ready < 2; ready++) begin
+      bit low;
+      low = ready != 0;
+      // Falls swept over one egress period, and rises in another order over it
+      for (int k = 0; k < count; k++) begin
+        core_reset_phase(low, 0, k * PHASE_STEP_PS, 0, ((k * 7 + 3) % count) * PHASE_STEP_PS);
+        egress_reset_phase(low, 0, k * PHASE_STEP_PS, 0, ((k * 7 + 3) % count) * PHASE_STEP_PS);
+      end
+      foreach (edge_points[p]) begin
+        core_reset_phase(low, 0, edge_points[p], 0, edge_points[p]);
+        egress_reset_phase(low, 0, edge_points[p], 0, edge_points[p]);
+      end
+      // On a core_clk edge and 1 ps before one
+      core_reset_phase(low, 1, 0, 1, 0);
+      egress_reset_phase(low, 1, 0, 1, 0);
+      core_reset_phase(low, 1, core_period_ps - 1, 1, core_period_ps - 1);
+      egress_reset_phase(low, 1, core_period_ps - 1, 1, core_period_ps - 1);
+    end
+    ready_mode = READY_ALWAYS;
+
+    $display("reset phases: %0d resets, %0d abort beats, core_clk %0d ps, egress_clk %0d ps", phase_points,
+             phase_aborts, core_period_ps, egress_period_ps);
+    foreach (phase_faults[kind])
+      $display("reset phases: %s, %0d times", kind, phase_faults[kind]);
+    foreach (mixed_points[i])
+      $display("reset phases: mixed beat in %s", mixed_points[i]);
+    $display("load window of %0d ps: %0d egress edges, %0d with a load control inside it, %0d with the read data inside it, %0d mixed beats, %0d under an egress reset",
+             LOAD_WINDOW_PS, window_edges, window_controls, window_data, window_loads, window_resets);
+  endtask
+
   // RUN SELECTION
   task automatic finish_run();
     wait_idle(20000, "end of run");
@@ -973,6 +1369,7 @@
     case (test_name)
       "workload_medium": watchdog_cycles = 200000;
       "workload_long":   watchdog_cycles = 400000;
+      "reset_phases":    watchdog_cycles = 2000000;
       default:           watchdog_cycles = 150000;
     endcase
     core_rst_n = 0;
@@ -994,6 +1391,7 @@
       "cut_codeword":    run_cut_codeword();
       "config":          run_config();
       "ordering":        run_ordering();
+      "reset_phases":    run_reset_phases();
       default:           miss($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
