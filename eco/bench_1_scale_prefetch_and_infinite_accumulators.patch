diff --git a/tb/tb_vpu_cluster.sv b/tb/tb_vpu_cluster.sv
index b172f2b..f93c7fe 100644
--- a/tb/tb_vpu_cluster.sv
+++ b/tb/tb_vpu_cluster.sv
@@ -1053,6 +1053,38 @@ module tb_vpu_cluster;
     dump(engine);
   endtask
 
+  // Infinite accumulators in every element, so that each lane of each engine sees them. An
+  // infinity plus a finite dot product of the other sign stays that infinity. The dot
+  // products here are -2^127 and +2^127, so an infinity read as 2^128 would give 2^127 or an
+  // infinity of the wrong sign.
+  task automatic directed_infinite_accumulators(int engine);
+    issue(engine, enc_csr(5, 0, 0, CSR_VMXFMT));
+    issue(engine, enc_vsetivli(0, 8, 32));
+    issue(engine, enc_vmv_v_x(8), 32'h7f80_0000);
+    issue(engine, enc_vmv_v_x(9), 32'hff80_0000);
+    issue(engine, enc_vmv_v_x(10), 32'hb8b8_b8b8);
+    issue(engine, enc_vmv_v_x(11), 32'h3838_3838);
+    issue(engine, enc_vmv_v_x(12), 32'hbdbd_bdbd);
+    issue(engine, enc_vmv_v_x(13), 32'hbebe_bebe);
+    issue(engine, enc_vmxdotp(1, 0, 8, 0, 10, 12), 32'h3838_3838, 190);
+    issue(engine, enc_vmxdotp(1, 0, 9, 0, 11, 12), 32'h3838_3838, 190);
+    issue(engine, enc_vmv_x_s(1, 8));
+    issue(engine, enc_vmv_x_s(1, 9));
+    issue(engine, enc_vmv_v_x(16), 32'h7f80_0000);
+    issue(engine, enc_vmv_v_x(17), 32'hff80_0000);
+    issue(engine, enc_vmxdotp(0, 0, 16, 11, 10, 12));
+    issue(engine, enc_vmxdotp(0, 0, 17, 11, 11, 12));
+
+    // BF16: the upper register of the pair holds +1.0, so both signs meet both infinities
+    issue(engine, enc_vsetivli(0, 16, 16));
+    issue(engine, enc_vmv_v_x(14), 32'h7f80);
+    issue(engine, enc_vmv_v_x(15), 32'hff80);
+    issue(engine, enc_vmxdotp(3, 0, 14, 0, 10, 12), 32'h3838_3838, 190);
+    issue(engine, enc_vmxdotp(3, 0, 15, 0, 10, 12), 32'h3838_3838, 190);
+    issue(engine, enc_vmv_x_s(1, 14));
+    dump(engine);
+  endtask
+
   task automatic run_directed();
     load_numeric();
     for (int e = 0; e < ENGINES; e++) l1_fill(region_base(e), DUMP_OFFSET);
@@ -1071,6 +1103,7 @@ module tb_vpu_cluster;
           directed_scale_buffer(engine);
           directed_scale_misses(engine);
           directed_numeric(engine);
+          directed_infinite_accumulators(engine);
           threads_done++;
         end
       join_none
@@ -2182,10 +2215,68 @@ module tb_vpu_cluster;
     issue(0, enc_vsetivli(0, lanes, 32));
   endtask
 
+  // A .vf whose scale register is buffered runs its beats while the next vmxdotp names one
+  // that is not, and the other entry holds a register that nothing uses. The second one's
+  // scales must be read as soon as it reaches the head, so its first beat follows the last
+  // beat of the first, or its own latency from issue, whichever is later. The second one is
+  // a .vf (rounds 0 to 11) or a .vv whose upper scale is the buffered one (rounds 12 to 23).
+  // Each group places the buffered register in entry 1 and then in entry 0, and issues the
+  // second one 1 to 6 cycles behind the first. Either form reads one scale register at the
+  // head, so both take the .vf's latency from their own issue.
+  localparam int PREFETCH_ROUNDS = 24;
+
+  task automatic scale_prefetch_rounds(output int measured [PREFETCH_ROUNDS], output int expected [PREFETCH_ROUNDS]);
+    int beats;
+    int first_write;
+    beats = (8 + lanes - 1) / lanes;
+    for (int round = 0; round < PREFETCH_ROUNDS; round++) begin
+      bit pair;
+      int target;
+      int gap;
+      pair = round >= 12;
+      target = (round / 6) % 2;
+      gap = round % 6 + 1;
+
+      // entry 0 gets the first fetch after the writes drop both
+      issue(0, enc_vsetivli(0, 8, 32));
+      for (int r = 20; r < 26; r++) issue(0, enc_vmv_v_x(r), 32'h3f80_3f80 + 32'(r));
+      issue(0, enc_vmxdotp(1, 0, 10, 0, 2, target == 0 ? 20 : 23), 32'h3838_3838, 127);
+      issue(0, enc_vmxdotp(1, 0, 11, 0, 2, target == 0 ? 23 : 20), 32'h3838_3838, 127);
+      issue(0, enc_vmv_x_s(1, 11));
+      wait_quiet(0);
+      wait_cycles(30);
+
+      core0.issue_cycles.delete();
+      core0.result_cycles.delete();
+      core0.log_cycles = 1;
+      issue(0, enc_vmxdotp(1, 0, 12, 0, 2, 23), 32'h3838_3838, 127);
+      wait_cycles(gap);
+      if (pair) issue(0, enc_vmxdotp(0, 0, 13, 1, 3, 22));
+      else issue(0, enc_vmxdotp(1, 0, 13, 0, 3, 24), 32'h3838_3838, 126);
+      issue(0, enc_vmv_x_s(1, 13));
+      wait_quiet(0);
+      core0.log_cycles = 0;
+
+      first_write = int'(core0.issue_cycles[0]) + LATENCY_VF - ARITH_READ_PATH + beats;
+      if (first_write < int'(core0.issue_cycles[1]) + LATENCY_VF - ARITH_READ_PATH)
+        first_write = int'(core0.issue_cycles[1]) + LATENCY_VF - ARITH_READ_PATH;
+      expected[round] = first_write + beats - 1 + ARITH_READ_PATH - int'(core0.issue_cycles[0]);
+      measured[round] = int'(core0.result_cycles[0] - core0.issue_cycles[0]);
+      $display("latency: scale prefetch round %0d, %s %0d cycles behind the .vf, fetch into entry %0d: %0d cycles, expected %0d",
+               round, pair ? ".vv" : ".vf", int'(core0.issue_cycles[1] - core0.issue_cycles[0]), target, measured[round],
+               expected[round]);
+    end
+    issue(0, enc_vsetivli(0, lanes, 32));
+  endtask
+
   task automatic run_latency();
     int latency;
     int slot_cycles [3];
     int entry_cycles [2];
+    int prefetch_cycles [PREFETCH_ROUNDS];
+    int prefetch_expected [PREFETCH_ROUNDS];
+    int lost_total;
+    int lost_worst;
     int worst_vf;
     int worst_vv;
     int best_vf;
@@ -2203,6 +2294,7 @@ module tb_vpu_cluster;
     for (int r = 1; r < 8; r++) issue(0, enc_load(r, 32, 0), 32'(64 * r));
     issue(0, enc_vsetivli(0, lanes, 32));
     scale_entry_rounds(entry_cycles);
+    scale_prefetch_rounds(prefetch_cycles, prefetch_expected);
     slot_rounds(slot_cycles);
     $display("FIGURE latency_slot_stream_cycles %0d", slot_cycles[1]);
     $display("FIGURE latency_slot_load_cycles %0d", slot_cycles[2]);
@@ -2214,6 +2306,20 @@ module tb_vpu_cluster;
     if (entry_cycles[0] != entry_cycles[1])
       fail($sformatf("a .vv with one scale buffered takes %0d cycles with the other fetched into entry 0, %0d into entry 1",
                      entry_cycles[0], entry_cycles[1]));
+    lost_total = 0;
+    lost_worst = 0;
+    foreach (prefetch_cycles[round]) begin
+      lost_total += prefetch_cycles[round] - prefetch_expected[round];
+      if (prefetch_cycles[round] - prefetch_expected[round] > lost_worst)
+        lost_worst = prefetch_cycles[round] - prefetch_expected[round];
+    end
+    $display("FIGURE latency_scale_prefetch_lost_cycles %0d", lost_total);
+    $display("FIGURE latency_scale_prefetch_worst_lost_cycles %0d", lost_worst);
+    foreach (prefetch_cycles[round]) begin
+      if (prefetch_cycles[round] != prefetch_expected[round])
+        fail($sformatf("scale prefetch round %0d: vmv.x.s result %0d cycles after the first vmxdotp, expected %0d",
+                       round, prefetch_cycles[round], prefetch_expected[round]));
+    end
     worst_vf = 0;
     worst_vv = 0;
     best_vf = 1000;
diff --git a/tests/probes/scale_mark_reversed.patch b/tests/probes/scale_mark_reversed.patch
new file mode 100644
index 0000000..0aebddd
--- /dev/null
+++ b/tests/probes/scale_mark_reversed.patch
@@ -0,0 +1,12 @@
+deliberate test bug: a beat in stage 1 marks the scale entry it does not read
+--- a/rtl/vpu_arith.v
++++ b/rtl/vpu_arith.v
+@@ -413,7 +413,7 @@
+             stage_format <= queue_format[0];
+             stage_entry_a <= entry_a;
+             stage_entry_b <= entry_b;
+-            stage_uses <= ({entry_a, ~entry_a} & {2{~queue_scalar[0]}}) | {entry_b, ~entry_b};
++            stage_uses <= ({~entry_a, entry_a} & {2{~queue_scalar[0]}}) | {~entry_b, entry_b};
+         end
+     end
+ 
diff --git a/tests/probes/vpu_probes.sv b/tests/probes/vpu_probes.sv
index 676053c..4ffc717 100644
--- a/tests/probes/vpu_probes.sv
+++ b/tests/probes/vpu_probes.sv
@@ -271,3 +271,102 @@ module vpu_gate_probe (
 endmodule
 
 bind clock_gate vpu_gate_probe gate_probe (.*);
+
+// An entry is free unless it is filling, holds a scale register that an instruction in the
+// queue still needs, or is read by the beat in stage 1. The queue's misses are fetched first,
+// then the head's where the arithmetic unit does not read port 2 itself. A cycle in which
+// such a fetch could start and none does is lost.
+module vpu_scale_fetch_probe (
+  input logic       clk,
+  input logic       rst_n,
+  input logic       head_miss_a,
+  input logic       head_miss_b,
+  input logic [1:0] head_ref,
+  input logic       q0_needs,
+  input logic       q1_needs,
+  input logic       q0_miss_a,
+  input logic       q0_miss_b,
+  input logic       q1_miss_a,
+  input logic       q1_miss_b,
+  input logic [4:0] q0_scale_a,
+  input logic [4:0] q0_scale_b,
+  input logic [4:0] q1_scale_a,
+  input logic [4:0] q1_scale_b,
+  input logic       queue_scalar [0:1],
+  input logic [1:0] entry_valid,
+  input logic [1:0] entry_fill,
+  input logic [4:0] scale_tag [0:1],
+  input logic       stage_valid [1:7],
+  input logic       stage_scalar,
+  input logic       stage_entry_a,
+  input logic       stage_entry_b,
+  input logic       issue,
+  input logic       needs_read2,
+  input logic       fetch,
+  input logic [4:0] fetch_register
+);
+
+  int engine = -1;
+  int lost = 0;
+  int held = 0;
+  int messages = 0;
+  int edges = 0;
+
+  initial begin
+    string path;
+    path = $sformatf("%m");
+    for (int i = 0; i + 8 < path.len(); i++)
+      if (path.substr(i, i + 7) == "u_engine") engine = path.getc(i + 8) - "0";
+  end
+
+  function automatic void held_fetch(string outcome);
+    lost += held;
+    if (messages < 5)
+      tb_vpu_cluster.probes.fail($sformatf("engine %0d: %s, after %0d cycles in which an entry and port 2 were free",
+                                           engine, outcome, held));
+    messages++;
+    held = 0;
+  endfunction
+
+  always @(posedge clk) begin
+    logic [1:0] q0_uses;
+    logic [1:0] q1_uses;
+    logic [1:0] stage_uses;
+    logic [1:0] free_q0;
+    logic [1:0] free_q1;
+    logic [1:0] free_head;
+    logic could;
+    logic wanted;
+    edges++;
+    for (int k = 0; k < 2; k++) begin
+      q0_uses[k] = entry_valid[k] & q0_needs & ((~queue_scalar[0] & (scale_tag[k] == q0_scale_a)) | (scale_tag[k] == q0_scale_b));
+      q1_uses[k] = entry_valid[k] & q1_needs & ((~queue_scalar[1] & (scale_tag[k] == q1_scale_a)) | (scale_tag[k] == q1_scale_b));
+      stage_uses[k] = entry_valid[k] & stage_valid[1] & ((~stage_scalar & (stage_entry_a == k[0])) | (stage_entry_b == k[0]));
+    end
+    free_q0 = ~entry_fill & ~(q0_uses | stage_uses);
+    free_q1 = free_q0 & ~q1_uses;
+    free_head = free_q1 & ~head_ref;
+    could = ((q0_miss_a | q0_miss_b) & (|free_q0)) | ((q1_miss_a | q1_miss_b) & (|free_q1)) |
+            ((head_miss_a | head_miss_b) & (|free_head) & ~(issue & needs_read2));
+    wanted = q0_miss_a | q0_miss_b | q1_miss_a | q1_miss_b | head_miss_a | head_miss_b;
+    if (rst_n !== 1'b1) begin
+      held = 0;
+    end else if (fetch) begin
+      if (engine == 0 && tb_vpu_cluster.test_name == "latency")
+        $display("probe: engine 0 scale fetch of v%0d on port 2 at edge %0d, %0d cycles after the first it could",
+                 fetch_register, edges, held);
+      if (held > 0) held_fetch($sformatf("scale fetch of v%0d on port 2 at edge %0d", fetch_register, edges));
+    end else if (could) begin
+      held++;
+    end else if (!wanted && held > 0) begin
+      held_fetch($sformatf("no scale fetch by edge %0d, where no instruction misses any more", edges));
+    end
+  end
+
+  final begin
+    if (engine >= 0 && lost > 0) $display("probes: engine %0d held scale fetches for %0d cycles", engine, lost);
+  end
+
+endmodule
+
+bind vpu_arith vpu_scale_fetch_probe scale_fetch_probe (.*);
