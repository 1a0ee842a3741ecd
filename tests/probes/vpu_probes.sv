package vpu_probe_pkg;

  import vpu_tb_pkg::*;

  // bank write times
  class bank_observer extends l1_observer;
    time written [0:32767];
    int store_byte [4][$];
    time store_time [4][$];
    int messages = 0;

    function new();
      foreach (written[i]) written[i] = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (messages < 20) $error("probe: %s", message);
      messages++;
    endfunction

    virtual function void engine_store(int engine, int bytes [$]);
      foreach (bytes[i]) begin
        store_byte[engine].push_back(bytes[i]);
        store_time[engine].push_back($time);
      end
    endfunction

    // earlier stores in the banks
    virtual function void engine_result(int engine, time issued);
      int late;
      int first;
      time since;
      late = 0;
      first = -1;
      if (store_time[engine].size() > 0 && store_time[engine][0] < issued) checks++;
      while (store_time[engine].size() > 0 && store_time[engine][0] < issued) begin
        int address;
        time at;
        address = store_byte[engine].pop_front();
        at = store_time[engine].pop_front();
        if (written[address] <= at) begin
          if (late == 0) begin
            first = address;
            since = at;
          end
          late++;
        end
      end
      if (late > 0)
        fail($sformatf("engine %0d: result of the instruction issued at %0t taken at %0t, but %0d bytes of earlier stores are not in the banks (first %04h, stored at %0t)",
                       engine, issued, $time, late, first, since));
    endfunction

    virtual function void engine_abandon(int engine);
      store_byte[engine].delete();
      store_time[engine].delete();
    endfunction

    // burst written before B
    virtual function void axi_response(int bytes [$], time since);
      int late;
      int first;
      late = 0;
      first = -1;
      checks++;
      foreach (bytes[i]) begin
        if (written[bytes[i]] <= since) begin
          if (late == 0) first = bytes[i];
          late++;
        end
      end
      if (late > 0)
        fail($sformatf("AXI B taken at %0t, but %0d bytes of the burst (first beat %0t) are not in the banks (first %04h)",
                       $time, late, since, first));
    endfunction
  endclass

endpackage

module vpu_probes;

  import vpu_tb_pkg::*;
  import vpu_probe_pkg::*;

  bank_observer banks;
  int resolved_old = 0;
  int resolved_new = 0;
  int reset_edges = 0;
  int result_in_reset = 0;
  logic last_rst_n = 0;

  initial begin
    banks = new();
    observer = banks;
    tb_vpu_cluster.reset_slack = 1;
  end

  function automatic void fail(string message);
    banks.errors++;
    $error("probe: %s", message);
  endfunction

  // bank macro writes
  always @(posedge tb_vpu_cluster.clk) begin
    for (int b = 0; b < 16; b++) begin
      if (tb_vpu_cluster.dut.bank_access[b] && tb_vpu_cluster.dut.bank_write[b]) begin
        logic [7:0] row;
        row = tb_vpu_cluster.dut.bank_row[8 * b +: 8];
        for (int i = 0; i < 8; i++) begin
          if (!tb_vpu_cluster.dut.bank_merge[b] || tb_vpu_cluster.dut.bank_wstrb[8 * b + i])
            banks.written[128 * int'(row) + 8 * (b ^ int'(row[3:0])) + i] = $time;
        end
      end
    end
  end

  // metastable first stage
  always @(posedge tb_vpu_cluster.clk) begin
    if (tb_vpu_cluster.rst_n !== last_rst_n) begin
      last_rst_n = tb_vpu_cluster.rst_n;
      if ($urandom_range(0, 1) == 1) begin
        resolved_old++;
        #1ps;
        tb_vpu_cluster.dut.u_core_reset_sync.stage1 = ~last_rst_n;
      end else begin
        resolved_new++;
      end
    end
  end

  // no transfer into reset
  logic [3:0] engine_reset_n;
  assign engine_reset_n = {tb_vpu_cluster.dut.u_engine3.reset_n, tb_vpu_cluster.dut.u_engine2.reset_n,
                         tb_vpu_cluster.dut.u_engine1.reset_n, tb_vpu_cluster.dut.u_engine0.reset_n};

  always @(posedge tb_vpu_cluster.clk) begin
    if (tb_vpu_cluster.dut.core_logic_reset_n !== 1'b1) begin
      reset_edges++;
      for (int e = 0; e < 4; e++) begin
        if (tb_vpu_cluster.issue_valid[e] && tb_vpu_cluster.issue_ready[e])
          fail($sformatf("issue transfer of engine %0d accepted at the pins while the top's logic is in reset", e));
        if (tb_vpu_cluster.dut.engine_result_valid[e] && tb_vpu_cluster.dut.engine_result_ready[e])
          result_in_reset++;
      end
      if (tb_vpu_cluster.axi_awvalid && tb_vpu_cluster.axi_awready)
        fail("AXI AW accepted while the top's logic is in reset");
      if (tb_vpu_cluster.axi_wvalid && tb_vpu_cluster.axi_wready)
        fail("AXI W accepted while the top's logic is in reset");
      if (tb_vpu_cluster.axi_arvalid && tb_vpu_cluster.axi_arready)
        fail("AXI AR accepted while the top's logic is in reset");
    end
    for (int e = 0; e < 4; e++) begin
      if (engine_reset_n[e] !== 1'b1 && tb_vpu_cluster.dut.engine_issue_valid[e] && tb_vpu_cluster.dut.engine_issue_ready[e])
        fail($sformatf("engine %0d took an instruction while its reset stage is low", e));
    end
  end

  // issue to accumulator write, latency test
  // counted in clock edges, since a simulator may round the clock's half periods
  int edges = 0;
  int dotp_issue = 0;
  logic [31:0] dotp_instr;
  int dotp_worst = 0;

  always @(posedge tb_vpu_cluster.clk) begin
    edges++;
    if (dotp_issue != 0 && tb_vpu_cluster.dut.u_engine0.u_regfile.arith_write_enable != 0) begin
      int cycles;
      cycles = edges - dotp_issue;
      if (cycles > dotp_worst) dotp_worst = cycles;
      $display("probe: vmxdotp %08h issued at edge %0d, first accumulator write %0d cycles later", dotp_instr, dotp_issue,
                 cycles);
      if (cycles > 12) fail($sformatf("vmxdotp %08h: first accumulator write %0d cycles after issue", dotp_instr, cycles));
      dotp_issue = 0;
    end
    if (tb_vpu_cluster.issue_valid[0] && tb_vpu_cluster.issue_ready[0] &&
        tb_vpu_cluster.issue_instr[6:0] == vpu_ref_pkg::OPCODE_CUSTOM_1 &&
        tb_vpu_cluster.dut.u_engine0.status_idle && dotp_issue == 0 && tb_vpu_cluster.test_name == "latency") begin
      dotp_issue = edges;
      dotp_instr = tb_vpu_cluster.issue_instr[31:0];
    end
  end

  // clock gates, counted by the probe bound into each one
  int gate_edges = 0;
  int gate_idle_edges = 0;

  // each L1 bank gate opens for an access and while the top's logic is in reset, and at no other edge
  for (genvar b = 0; b < 16; b++) begin : g_bank_gate
    always @(posedge tb_vpu_cluster.clk) begin
      logic expected;
      expected = tb_vpu_cluster.dut.bank_access[b] | ~tb_vpu_cluster.dut.core_logic_reset_n;
      #1ps;
      if (!$isunknown(expected) && tb_vpu_cluster.dut.g_l1[b].u_bank.bank_clk !== expected)
        fail($sformatf("L1 bank %0d clock %s at an edge with access %b and the top's reset %b", b,
                       expected ? "closed" : "open", tb_vpu_cluster.dut.bank_access[b],
                       ~tb_vpu_cluster.dut.core_logic_reset_n));
    end
  end

  // each engine root gate opens in reset and at every edge after which the engine reports work
  logic [3:0] root_clk;
  logic [3:0] engine_idle;
  assign root_clk = {tb_vpu_cluster.dut.u_engine3.clk_root, tb_vpu_cluster.dut.u_engine2.clk_root,
                     tb_vpu_cluster.dut.u_engine1.clk_root, tb_vpu_cluster.dut.u_engine0.clk_root};
  assign engine_idle = {tb_vpu_cluster.dut.u_engine3.status_idle, tb_vpu_cluster.dut.u_engine2.status_idle,
                        tb_vpu_cluster.dut.u_engine1.status_idle, tb_vpu_cluster.dut.u_engine0.status_idle};

  always @(posedge tb_vpu_cluster.clk) begin
    logic [3:0] in_reset;
    in_reset = ~engine_reset_n;
    #1ps;
    for (int e = 0; e < 4; e++) begin
      if (in_reset[e] === 1'b1 && root_clk[e] !== 1'b1)
        fail($sformatf("engine %0d root clock closed during its reset", e));
      if (in_reset[e] === 1'b0 && engine_idle[e] === 1'b1 && root_clk[e] !== 1'b0)
        fail($sformatf("engine %0d root clock open at an edge after which the engine is idle", e));
      if (in_reset[e] === 1'b0 && engine_idle[e] === 1'b0 && root_clk[e] !== 1'b1)
        fail($sformatf("engine %0d root clock closed at an edge after which the engine is busy", e));
    end
  end

  // head scale fetches, counted by the probe bound into each engine
  int head_fetches [4] = '{default: 0};
  int held_fetches [4] = '{default: 0};
  int held_cycles [4] = '{default: 0};
  int held_engines = 0;

  final begin
    int fetches;
    int held;
    int cycles;
    fetches = 0;
    held = 0;
    cycles = 0;
    for (int e = 0; e < 4; e++) begin
      $display("head scale fetch: engine %0d: %0d fetches at the head, %0d held for a source register, %0d cycles held",
               e, head_fetches[e], held_fetches[e], held_cycles[e]);
      fetches += head_fetches[e];
      held += held_fetches[e];
      cycles += held_cycles[e];
    end
    if (held_engines != 4)
      $display("head scale fetch: FAIL, the probe is bound into %0d engines, not 4", held_engines);
    else if (held > 0)
      $display("head scale fetch: FAIL, %0d fetches held %0d cycles for a pending vs1 or vs2 with their scale registers settled, %0d head fetches in all",
               held, cycles, fetches);
    else
      $display("head scale fetch: PASS, %0d head fetches, none held for a source register", fetches);
  end

  final begin
    $display("probes: %0d gated clock edges checked against their enables, %0d in the idle window",
             gate_edges, gate_idle_edges);
    $display("probes: first stage resolved to the old level %0d and the new %0d times; %0d edges in reset, %0d engine results taken by a slice in reset",
             resolved_old, resolved_new, reset_edges, result_in_reset);
    if (tb_vpu_cluster.test_name == "latency")
      $display("probes: worst issue to accumulator write from an idle engine 0: %0d cycles", dotp_worst);
  end

endmodule

bind tb_vpu_cluster vpu_probes probes ();

// every clock gate opens at an edge exactly when its enable was high before it, and never in
// the idle run's window
module vpu_gate_probe (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gclk
);

  int idle_edges = 0;

  always @(posedge clk) begin
    logic expected;
    expected = enable | test_enable;
    #1ps;
    if (!$isunknown(expected)) begin
      tb_vpu_cluster.probes.gate_edges++;
      if (gclk !== expected)
        tb_vpu_cluster.probes.fail($sformatf("clock gate %m %s at an edge where its enable was %b",
                                             expected ? "closed" : "open", expected));
    end
  end

  always @(posedge gclk) begin
    if (tb_vpu_cluster.idle_window) begin
      idle_edges++;
      tb_vpu_cluster.probes.gate_idle_edges++;
    end
  end

  always @(negedge tb_vpu_cluster.idle_window) begin
    if (idle_edges > 0) tb_vpu_cluster.probes.fail($sformatf("clock gate %m open at %0d edges of the idle window", idle_edges));
  end

endmodule

bind clock_gate vpu_gate_probe gate_probe (.*);

// An entry is free unless it is filling, holds a scale register that an instruction in the
// queue still needs, or is read by the beat in stage 1. The queue's misses are fetched first,
// then the head's where the arithmetic unit does not read port 2 itself. A cycle in which
// such a fetch could start and none does is lost.
module vpu_scale_fetch_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       head_miss_a,
  input logic       head_miss_b,
  input logic [1:0] head_ref,
  input logic       q0_needs,
  input logic       q1_needs,
  input logic       q0_miss_a,
  input logic       q0_miss_b,
  input logic       q1_miss_a,
  input logic       q1_miss_b,
  input logic [4:0] q0_scale_a,
  input logic [4:0] q0_scale_b,
  input logic [4:0] q1_scale_a,
  input logic [4:0] q1_scale_b,
  input logic       queue_scalar [0:1],
  input logic [1:0] entry_valid,
  input logic [1:0] entry_fill,
  input logic [4:0] scale_tag [0:1],
  input logic       stage_valid [1:7],
  input logic       stage_scalar,
  input logic       stage_entry_a,
  input logic       stage_entry_b,
  input logic       issue,
  input logic       needs_read2,
  input logic       fetch,
  input logic [4:0] fetch_register
);

  int engine = -1;
  int lost = 0;
  int held = 0;
  int messages = 0;
  int edges = 0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 8 < path.len(); i++)
      if (path.substr(i, i + 7) == "u_engine") engine = path.getc(i + 8) - "0";
  end

  function automatic void held_fetch(string outcome);
    lost += held;
    if (messages < 5)
      tb_vpu_cluster.probes.fail($sformatf("engine %0d: %s, after %0d cycles in which an entry and port 2 were free",
                                           engine, outcome, held));
    messages++;
    held = 0;
  endfunction

  always @(posedge clk) begin
    logic [1:0] q0_uses;
    logic [1:0] q1_uses;
    logic [1:0] stage_uses;
    logic [1:0] free_q0;
    logic [1:0] free_q1;
    logic [1:0] free_head;
    logic could;
    logic wanted;
    edges++;
    for (int k = 0; k < 2; k++) begin
      q0_uses[k] = entry_valid[k] & q0_needs & ((~queue_scalar[0] & (scale_tag[k] == q0_scale_a)) | (scale_tag[k] == q0_scale_b));
      q1_uses[k] = entry_valid[k] & q1_needs & ((~queue_scalar[1] & (scale_tag[k] == q1_scale_a)) | (scale_tag[k] == q1_scale_b));
      stage_uses[k] = entry_valid[k] & stage_valid[1] & ((~stage_scalar & (stage_entry_a == k[0])) | (stage_entry_b == k[0]));
    end
    free_q0 = ~entry_fill & ~(q0_uses | stage_uses);
    free_q1 = free_q0 & ~q1_uses;
    free_head = free_q1 & ~head_ref;
    could = ((q0_miss_a | q0_miss_b) & (|free_q0)) | ((q1_miss_a | q1_miss_b) & (|free_q1)) |
            ((head_miss_a | head_miss_b) & (|free_head) & ~(issue & needs_read2));
    wanted = q0_miss_a | q0_miss_b | q1_miss_a | q1_miss_b | head_miss_a | head_miss_b;
    if (rst_n !== 1'b1) begin
      held = 0;
    end else if (fetch) begin
      if (engine == 0 && tb_vpu_cluster.test_name == "latency")
        $display("probe: engine 0 scale fetch of v%0d on port 2 at edge %0d, %0d cycles after the first it could",
                 fetch_register, edges, held);
      if (held > 0) held_fetch($sformatf("scale fetch of v%0d on port 2 at edge %0d", fetch_register, edges));
    end else if (could) begin
      held++;
    end else if (!wanted && held > 0) begin
      held_fetch($sformatf("no scale fetch by edge %0d, where no instruction misses any more", edges));
    end
  end

  final begin
    if (engine >= 0 && lost > 0) $display("probes: engine %0d held scale fetches for %0d cycles", engine, lost);
  end

endmodule

bind vpu_arith vpu_scale_fetch_probe scale_fetch_probe (.*);

// A scale register named by the head vmxdotp is read on port 2 as soon as it has no pending
// write, whatever the state of the head's vs1 and vs2. A cycle in which the head misses a
// settled scale register, an entry and port 2 are free, and the fetch still does not start
// because a source register is pending is held.
module vpu_head_fetch_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        head_valid,
  input logic        head_dotp,
  input logic [31:0] head_instr,
  input logic [31:0] head_read_mask,
  input logic [31:0] write_any,
  input logic        head_fetch_valid,
  input logic        pop,
  input logic [1:0]  head_hit_a,
  input logic [1:0]  head_hit_b,
  input logic [1:0]  entry_valid,
  input logic [1:0]  entry_fill,
  input logic [1:0]  q0_ref,
  input logic [1:0]  q1_ref,
  input logic [1:0]  stage_ref,
  input logic        fetch_queue,
  input logic        fetch,
  input logic        issue,
  input logic        needs_read2
);

  int engine = -1;
  int messages = 0;
  int held = 0;
  longint since = 0;
  int blocker = 0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 8 < path.len(); i++)
      if (path.substr(i, i + 7) == "u_engine") engine = path.getc(i + 8) - "0";
    tb_vpu_cluster.probes.held_engines++;
  end

  function automatic void close_hold(string outcome);
    if (messages < 5)
      $display("probe: engine %0d: head scale fetch of vmxdotp %08h held %0d cycles from cycle %0d while v%0d had a pending write, %s",
               engine, head_instr, held, since, blocker, outcome);
    messages++;
    held = 0;
  endfunction

  always @(posedge clk) begin
    logic       scalar;
    logic [4:0] scale_a;
    logic [4:0] scale_b;
    logic [31:0] scale_mask;
    logic [31:0] source_pending;
    logic       settled;
    logic       miss;
    logic [1:0] head_ref;
    logic [1:0] free_head;
    logic       could;
    scalar = head_instr[12];
    scale_a = head_instr[29:25];
    scale_b = scalar ? scale_a : {scale_a[4:1], 1'b1};
    scale_mask = (32'd1 << scale_a) | (32'd1 << scale_b);
    source_pending = head_read_mask & ~scale_mask & write_any;
    settled = head_valid & head_dotp & ~(|(scale_mask & write_any));
    miss = settled & ((~scalar & ~(|head_hit_a)) | ~(|head_hit_b));
    head_ref = {2{settled}} & ((head_hit_a & {2{~scalar}}) | head_hit_b);
    free_head = ~entry_fill & (~entry_valid | ~(q0_ref | q1_ref | stage_ref | head_ref));
    could = miss & (|free_head) & ~fetch_queue & ~(issue & needs_read2);
    if (rst_n !== 1'b1) begin
      held = 0;
    end else begin
      if (fetch && !fetch_queue) tb_vpu_cluster.probes.head_fetches[engine]++;
      if (could && !head_fetch_valid && source_pending != 0) begin
        if (held == 0) begin
          since = tb_vpu_cluster.cycle;
          for (int r = 31; r >= 0; r--) if (source_pending[r]) blocker = r;
          tb_vpu_cluster.probes.held_fetches[engine]++;
        end
        held++;
        tb_vpu_cluster.probes.held_cycles[engine]++;
      end else if (held > 0) begin
        if (head_fetch_valid) close_hold($sformatf("released at cycle %0d", tb_vpu_cluster.cycle));
        else if (pop) close_hold($sformatf("dispatched at cycle %0d", tb_vpu_cluster.cycle));
        else if (!miss) close_hold($sformatf("no longer missing at cycle %0d", tb_vpu_cluster.cycle));
      end
    end
  end

endmodule

bind vpu_engine vpu_head_fetch_probe head_fetch_probe (
  .clk              (clk_root),
  .rst_n            (reset_n),
  .head_valid       (head_valid),
  .head_dotp        (head_dotp),
  .head_instr       (head_instr),
  .head_read_mask   (head_read_mask),
  .write_any        (u_controller.write_any),
  .head_fetch_valid (u_arith.head_fetch_valid),
  .pop              (pop),
  .head_hit_a       (u_arith.head_hit_a),
  .head_hit_b       (u_arith.head_hit_b),
  .entry_valid      (u_arith.entry_valid),
  .entry_fill       (u_arith.entry_fill),
  .q0_ref           (u_arith.q0_ref),
  .q1_ref           (u_arith.q1_ref),
  .stage_ref        (u_arith.stage_ref),
  .fetch_queue      (u_arith.fetch_queue),
  .fetch            (u_arith.fetch),
  .issue            (u_arith.issue),
  .needs_read2      (u_arith.needs_read2)
);
