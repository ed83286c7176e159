--- a/model/nice_model.py
+++ b/model/nice_model.py
@@ -4,6 +4,7 @@
 
 CONFIG_BITS = {"smooth": 4, "load": 12, "threshold": 16, "cap": 4}
 CAP_LIMIT = 8
+CAPPED_LIMIT = 127
 
 PORTS = 8
 FULL_LENGTH = 48
@@ -288,6 +289,7 @@
         self.carriers = [CarrierState(), CarrierState()]
         self.completed = 0
         self.dropped = 0
+        self.capped = 0
         self.last = {}
         self._beats = []
         self._first_user = 0
@@ -295,7 +297,8 @@
         self._discarding = False
 
     def status(self):
-        return (self.completed & 0xFFFF) | (min(self.dropped, 255) << 16)
+        return ((self.completed & 0xFFFF) | (min(self.dropped, 255) << 16)
+                | (min(self.capped, CAPPED_LIMIT) << 25))
 
     def push(self, tdata: int, tlast: int, tuser: int) -> list[tuple[int, int, int]]:
         tdata &= (1 << 256) - 1
@@ -386,6 +389,8 @@
         state.whitening = whitening
         state.shift = shift
         self.completed += 1
+        if not result["converged"]:
+            self.capped = min(self.capped + 1, CAPPED_LIMIT)
 
         self.last = {
             "carrier": carrier,
--- a/model/test_nice_model.py
+++ b/model/test_nice_model.py
@@ -544,7 +544,7 @@
     assert model.dropped == 1
     model.core_reset()
     assert len(send(model, stimulus.block(48, 0.003), 0, 3)) == 8
-    assert model.last["first"] and model.status() == 1
+    assert model.last["first"] and model.status() == 1 | (int(not model.last["converged"]) << 25)
     report("core reset: parser idle, carriers invalid, counters cleared: ok")
 
 
@@ -556,6 +556,55 @@
     report("status wraps and saturates: ok")
 
 
+def test_capped_counter(report):
+    model = NiceModel()
+    stimulus = Stimulus(64)
+
+    def capped():
+        return model.status() >> 25
+
+    # count only RBGs that miss the check
+    model.write_config(cap=8)
+    send(model, stimulus.block(48, 0.003), 0, 0)
+    assert model.last["converged"] and capped() == 0
+    model.write_config(threshold=0, cap=2)
+    beats = send(model, stimulus.block(48, 0.003), 0, 1)
+    assert fields(beats[0][2])["converged"] == 0 and fields(beats[0][2])["iterations"] == 2
+    assert capped() == 1 and model.status() & 0xFFFF == 2
+    model.write_config(threshold=0xFFFF, cap=3)
+    send(model, stimulus.block(48, 0.003), 0, 2)
+    assert model.last["converged"] and model.last["iterations"] == 0 and capped() == 1
+
+    # count every RBG at cap 0, even with the largest threshold
+    model.write_config(cap=0)
+    for index in range(3, 6):
+        beats = send(model, stimulus.block(48, 0.003), 0, index)
+        assert fields(beats[0][2])["converged"] == 0
+    assert capped() == 4 and model.status() & 0xFFFF == 6
+
+    # leave dropped RBGs out
+    send_raw(model, stimulus.block(5, 0.003), 1, last_at=4)
+    assert model.status() == (4 << 25) | (1 << 16) | 6
+
+    # saturate at 127
+    short = stimulus.block(12, 0.003)
+    counts = []
+    for _ in range(130):
+        send(model, short, 1, 68)
+        counts.append(capped())
+    assert counts == list(range(5, 128)) + [127] * 7
+    assert model.status() == (127 << 25) | (1 << 16) | 136
+
+    # clear with the other counters on a core reset
+    model.write_config(cap=1)
+    model.core_reset()
+    assert model.status() == 0 and model.config["cap"] == 1
+    model.write_config(cap=0)
+    send(model, short, 1, 68)
+    assert model.status() == (1 << 25) | 1
+    report("capped counter: counts unconverged RBGs, all at cap 0, saturates at 127, cleared by core reset: ok")
+
+
 # check schedule estimate
 
 def test_cycle_estimate(report):
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -102,6 +102,7 @@
     core_reset hold flags, core_join          assert the core reset for hold cycles, wait for its end
     apb_reset hold flags                      reset the APB domain for hold APB cycles
     status_reset offset hold snapshot flags   read STATUS with a core reset offset cycles into the read
+    status_race offset before after           hold the seventh beat, read STATUS, release it at offset
     hold_output outstanding hold remaining    hold m_axis_tready low once outstanding beats are left
     limit N, random gap stall                 cycle limit, random input gap and backpressure percentages
     note text, mark name, params, throughput  progress line, time figure, PARAMS check, cycle figure
@@ -178,6 +179,9 @@
         self.emit("status_reset", offset, hold, f"{self.model.status():08x}", flags)
         self.model.core_reset()
 
+    def status_race(self, offset, before):
+        self.emit("status_race", offset, f"{before & ~BUSY:08x}", f"{self.model.status() & ~BUSY:08x}")
+
     def hold_output(self, outstanding, hold, remaining):
         self.emit("hold_output", outstanding, hold, remaining)
 
@@ -622,6 +626,31 @@
     case.rbg(0, LAST_INDEX, scene)
     case.drain()
     case.status()
+
+    # Saturate the capped counter with the shortest RBG
+    case.note("capped counter saturation at cap 0 with RBG 68")
+    case.rbg(1, 5, scene, count=1, last_at=0)
+    while case.model.capped < 126:
+        case.rbg(case.model.completed % 2, LAST_INDEX, scene)
+        if case.model.capped % 25 == 0:
+            case.drain()
+            case.status()
+    case.drain()
+    case.status()
+    for count in range(4):
+        case.rbg(count % 2, LAST_INDEX, scene)
+        case.drain()
+        case.status()
+    check(case.model.status() >> 25 == 127 and case.model.completed > 128, "capped counter not saturated")
+
+    # Clear it with a core reset
+    case.note("capped counter cleared by a core reset")
+    case.status_reset(30, 4, FIRST_STATUS)
+    case.status()
+    for carrier in (0, 1, 0):
+        case.rbg(carrier, LAST_INDEX, scene)
+    case.drain()
+    case.status()
     return case
 
 
@@ -683,6 +712,40 @@
         if cap == 0:
             check(all(result["products"] == 0 for result in results), text)
     case.status()
+
+    # Count only RBGs that miss the check
+    case.note("capped counter with converging RBGs")
+    case.config(2, 0x200, 0x100, 8)
+    start = len(case.results)
+    for index in range(10, 13):
+        case.rbg(0, index, scenes[0])
+        case.drain()
+        case.status()
+    check(all(result["converged"] for result in case.results[start:]), "converging RBGs do not converge")
+
+    case.note("capped counter with cap 1 and threshold 0x400, one RBG at a time")
+    case.config(2, 0x200, 0x400, 1)
+    start = len(case.results)
+    for carrier, index in ((1, 10), (0, 13), (1, 11), (1, LAST_INDEX), (0, 14), (1, 12)):
+        case.rbg(carrier, index, scenes[carrier])
+        case.drain()
+        case.status()
+    flags = {result["converged"] for result in case.results[start:]}
+    check(flags == {False, True}, "cap 1 RBGs are not a mix of converged and capped")
+
+    # Count every RBG at cap 0
+    case.note("capped counter at cap 0 and threshold 0xFFFF")
+    case.config(2, 0x200, 0xFFFF, 0)
+    start = len(case.results)
+    for carrier, index in ((0, 15), (1, 13), (0, LAST_INDEX), (1, 14)):
+        case.rbg(carrier, index, scenes[carrier])
+        case.drain()
+        case.status()
+    case.rbg(0, 16, scenes[0], last_at=9, stop=10)
+    case.rbg(0, 17, scenes[0])
+    case.drain()
+    case.status()
+    check(not any(result["converged"] for result in case.results[start:]), "an RBG converged at cap 0")
     return case
 
 
@@ -771,6 +834,20 @@
     result = case.rbg(1, 11, scene)
     case.drain()
     case.status()
+
+    # Read STATUS as the counters move
+    # Each RBG's output is held on its seventh beat and released at a swept offset around the
+    # start of a STATUS read, so that some read takes its snapshot in the cycle in which both
+    # counters move.
+    case.note("status read while the capped and output counters move, offset swept in core cycles")
+    case.config(2, 0x200, 0x100, 0)
+    for offset in range(80):
+        before = case.model.status()
+        case.rbg(offset % 2, LAST_INDEX, scene)
+        case.status_race(offset, before)
+    case.drain()
+    case.status()
+    check(case.model.status() >> 25 < 127, "capped counter saturated during the race")
     return case
 
 
--- a/tb/nice_tb.sv
+++ b/tb/nice_tb.sv
@@ -1,6 +1,10 @@
 // Blackthorn-NICE top-level testbench
 `timescale 1ns/1ps
 
+`ifndef CASE_DIRECTORY
+`define CASE_DIRECTORY "tests/cases"
+`endif
+
 module nice_tb;
 
   localparam logic [11:0] SMOOTH_ADDRESS = 12'h004;
@@ -9,7 +13,8 @@
   localparam logic [11:0] THRESHOLD_ADDRESS = 12'h00C;
   localparam logic [11:0] STATUS_ADDRESS = 12'h014;
   localparam logic [11:0] PARAMS_ADDRESS = 12'h018;
-  localparam logic [31:0] COUNTERS = 32'h00FF_FFFF;
+  localparam logic [31:0] COUNTERS = 32'hFEFF_FFFF;
+  localparam logic [31:0] BUSY = 32'h0100_0000;
   localparam real APB_PERIOD = 10.0;
   localparam int APB_TIMEOUT = 200;
   localparam longint STALL_LIMIT = 50000;
@@ -123,6 +128,8 @@
   real tlast_times[$];
   real tlast_weights[$];
   int update_total = 0;
+  int race_before = 0;
+  int race_after = 0;
 
   // Reset pin edge counts
   int core_low_edges = 0;
@@ -614,6 +621,53 @@
     last_progress_cycle = core_cycle;
   endtask
 
+  // Read STATUS while the counters move
+  // The seventh beat is held, so the eighth can't load into the output register until the
+  // release. That comes offset core cycles after the APB falling edge one cycle ahead of the
+  // read's setup phase.
+  task automatic status_race(int offset, logic [31:0] uncounted, logic [31:0] counted);
+    string outcome;
+    logic [31:0] data;
+    logic slave_error;
+    bit complete;
+    int wait_states;
+    last_progress_cycle = core_cycle;
+    while (output_queue.size() > 2) begin
+      tick();
+      wait_progress("the seventh beat to hold");
+    end
+    output_hold = 1'b1;
+    repeat (40) tick();
+    if (output_queue.size() != 2)
+      report_error($sformatf("%0d beats left with the output held, expected 2", output_queue.size()));
+
+    // Release the output around the read
+    @(negedge apb_pclk);
+    fork
+      apb_transfer(1'b0, STATUS_ADDRESS, 32'd0, data, slave_error, complete, wait_states);
+      begin
+        repeat (offset) @(posedge core_clk);
+        #(core_period * 0.3);
+        output_hold = 1'b0;
+      end
+    join
+    last_progress_cycle = core_cycle;
+    if (!complete)
+      return;
+    outcome = (data & ~BUSY) === uncounted ? "before the count" : (data & ~BUSY) === counted ? "after the count"
+                                                                                             : "neither";
+    if (slave_error)
+      report_error("STATUS read during the count ended with apb_pslverr");
+    else if (outcome == "neither")
+      report_error($sformatf("STATUS read during the count returned %h, expected %h or %h outside bit 24", data,
+                             uncounted, counted));
+    else if (outcome == "before the count")
+      race_before++;
+    else
+      race_after++;
+    $display("status read with the output released %0d cycles in: %h, %s", offset, data, outcome);
+  endtask
+
   task automatic check_params();
     logic [31:0] data;
     logic slave_error;
@@ -681,6 +735,7 @@
     logic [11:0] address;
     logic [31:0] value;
     logic [31:0] mask;
+    logic [31:0] counted;
     logic [15:0] smooth;
     logic [15:0] load;
     logic [15:0] threshold;
@@ -692,7 +747,7 @@
       test_name = "workload";
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
-    path = {"tests/cases/", test_name, ".txt"};
+    path = {`CASE_DIRECTORY, "/", test_name, ".txt"};
     file = $fopen(path, "r");
     if (file == 0) begin
       $display("ERROR cannot open %s", path);
@@ -779,6 +834,10 @@
           code = $fscanf(file, "%d %d %h %d", count, hold, value, flags);
           status_reset(count, hold, value, flags);
         end
+        "status_race": begin
+          code = $fscanf(file, "%d %h %h", count, value, counted);
+          status_race(count, value, counted);
+        end
         "hold_output": begin
           code = $fscanf(file, "%d %d %d", count, hold, last);
           hold_output(count, hold, last);
@@ -809,6 +868,10 @@
     if (input_queue.size() != 0 || output_queue.size() != 0)
       report_error($sformatf("%0d beats not sent and %0d expected beats not received", input_queue.size(),
                              output_queue.size()));
+    if (race_before + race_after != 0)
+      $display("status race: %0d reads before the count, %0d after", race_before, race_after);
+    if (race_before + race_after != 0 && (race_before == 0 || race_after == 0))
+      report_error("the STATUS reads of the sweep never saw the counters move");
     finish_run();
   end
 
