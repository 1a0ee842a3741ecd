module tb_vpu_cluster;

  import vpu_ref_pkg::*;
  import vpu_tb_pkg::*;

  // Latencies seen at the pins. The accumulator write itself is not visible, so each figure
  // adds the result path of the vmv.x.s issued right behind it, which is dispatched 2 cycles
  // after an arithmetic write and 3 after a load write. A lone vmv.x.s takes 10 cycles, 3 of
  // them before dispatch.
  localparam int LONE_MOVE = 10;
  localparam int ARITH_READ_PATH = 2 + LONE_MOVE - 3;
  localparam int LOAD_READ_PATH = 3 + LONE_MOVE - 3;
  localparam int LATENCY_VF = 11 + ARITH_READ_PATH;
  localparam int LATENCY_VV_FRESH = 12 + ARITH_READ_PATH;
  localparam int LATENCY_VV_MAX = 12 + ARITH_READ_PATH;
  // front end to the L1 request (top slice, input register, dispatch), then the load budget
  localparam int LATENCY_LOAD_MAX = 3 + 10 + LOAD_READ_PATH;

  localparam int ENGINES = 4;
  localparam logic [5:0] CLUSTER = 6'h2d;

  // clocks
  logic clk = 0;
  logic ring_clk = 0;
  real period_ns;
  int clk_high_ps;
  int clk_low_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    clk_high_ps = $rtoi(period_ns * 500.0);
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps) clk = 1;
      #(clk_high_ps * 1ps) clk = 0;
    end
  end

  task automatic set_clk_period(real ns);
    clk_high_ps = $rtoi(ns * 500.0);
    clk_low_ps = $rtoi(ns * 1000.0 + 0.5) - clk_high_ps;
  endtask

  // the ring clock runs at 100 MHz with a phase unrelated to clk
  initial begin
    #3217ps;
    forever begin
      #5000ps ring_clk = 1;
      #5000ps ring_clk = 0;
    end
  end

  logic rst_n = 0;
  logic ring_rst_n = 0;

  // design ports
  logic [3:0]   issue_valid;
  logic [3:0]   issue_ready;
  logic [127:0] issue_instr;
  logic [127:0] issue_rs1;
  logic [127:0] issue_rs2;
  logic [15:0]  issue_tag;
  logic [3:0]   result_valid;
  logic [3:0]   result_ready;
  logic [127:0] result_data;
  logic [15:0]  result_tag;
  logic [3:0]   result_error;
  logic [3:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [93:0]  scan_out;

  vpu_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cluster_id     (CLUSTER),
    .issue_valid    (issue_valid),
    .issue_ready    (issue_ready),
    .issue_instr    (issue_instr),
    .issue_rs1      (issue_rs1),
    .issue_rs2      (issue_rs2),
    .issue_tag      (issue_tag),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .result_tag     (result_tag),
    .result_error   (result_error),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (94'd0),
    .scan_out       (scan_out)
  );

  // one control core per engine
  vpu_core_agent core0 (
    .clk(clk), .issue_valid(issue_valid[0]), .issue_ready(issue_ready[0]), .issue_instr(issue_instr[31:0]),
    .issue_rs1(issue_rs1[31:0]), .issue_rs2(issue_rs2[31:0]), .issue_tag(issue_tag[3:0]),
    .result_valid(result_valid[0]), .result_ready(result_ready[0]), .result_data(result_data[31:0]),
    .result_tag(result_tag[3:0]), .result_error(result_error[0]));
  vpu_core_agent core1 (
    .clk(clk), .issue_valid(issue_valid[1]), .issue_ready(issue_ready[1]), .issue_instr(issue_instr[63:32]),
    .issue_rs1(issue_rs1[63:32]), .issue_rs2(issue_rs2[63:32]), .issue_tag(issue_tag[7:4]),
    .result_valid(result_valid[1]), .result_ready(result_ready[1]), .result_data(result_data[63:32]),
    .result_tag(result_tag[7:4]), .result_error(result_error[1]));
  vpu_core_agent core2 (
    .clk(clk), .issue_valid(issue_valid[2]), .issue_ready(issue_ready[2]), .issue_instr(issue_instr[95:64]),
    .issue_rs1(issue_rs1[95:64]), .issue_rs2(issue_rs2[95:64]), .issue_tag(issue_tag[11:8]),
    .result_valid(result_valid[2]), .result_ready(result_ready[2]), .result_data(result_data[95:64]),
    .result_tag(result_tag[11:8]), .result_error(result_error[2]));
  vpu_core_agent core3 (
    .clk(clk), .issue_valid(issue_valid[3]), .issue_ready(issue_ready[3]), .issue_instr(issue_instr[127:96]),
    .issue_rs1(issue_rs1[127:96]), .issue_rs2(issue_rs2[127:96]), .issue_tag(issue_tag[15:12]),
    .result_valid(result_valid[3]), .result_ready(result_ready[3]), .result_data(result_data[127:96]),
    .result_tag(result_tag[15:12]), .result_error(result_error[3]));

  axi_manager axi (
    .clk(clk),
    .axi_awid(axi_awid), .axi_awaddr(axi_awaddr), .axi_awlen(axi_awlen), .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst), .axi_awvalid(axi_awvalid), .axi_awready(axi_awready),
    .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb), .axi_wlast(axi_wlast), .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready), .axi_bid(axi_bid), .axi_bresp(axi_bresp), .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready), .axi_arid(axi_arid), .axi_araddr(axi_araddr), .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize), .axi_arburst(axi_arburst), .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready), .axi_rid(axi_rid), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast), .axi_rvalid(axi_rvalid), .axi_rready(axi_rready));

  ring_master ring (
    .ring_clk(ring_clk), .cluster_id(CLUSTER), .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data));

  string test_name;
  string stage = "reset";
  bit background = 0;
  int threads_done = 0;
  int seed;
  int errors = 0;
  longint cycle = 0;
  int lanes = 4;
  // set by a wrapper that overrides LANES, since the CLUSTER register follows only the default
  int engine_lanes = 0;
  tb_random rng;

  always @(posedge clk) cycle++;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // Readies around a core reset, counting the edges that sample rst_n low and then high. A
  // transfer on low edge 3 is still accepted, so the readies must be 0 from low edge 4 until the
  // top's logic leaves reset on high edge 4, and the AXI port must be ready on high edge 5.
  int reset_low_edges = 0;
  int reset_high_edges = 0;
  int reset_ready_checks = 0;
  int reset_release_checks = 0;
  bit trace_reset = $test$plusargs("trace_reset");
  int trace_edges = 0;
  // extra edges, metastable first stage
  int reset_slack = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_high_edges > 0) reset_low_edges = 0;
      reset_low_edges++;
      reset_high_edges = 0;
    end else if (reset_low_edges > 0) begin
      reset_high_edges++;
    end
    if (!rst_n) trace_edges = 60;
    else if (trace_edges > 0) trace_edges--;
    if (trace_reset && trace_edges > 0)
      $display("reset edge low %0d high %0d: issue_valid %b issue_ready %b aw %b%b w %b%b ar %b%b b %b%b r %b%b result %b%b",
               reset_low_edges, reset_high_edges, issue_valid, issue_ready, axi_awvalid, axi_awready, axi_wvalid,
               axi_wready, axi_arvalid, axi_arready, axi_bvalid, axi_bready, axi_rvalid, axi_rready, result_valid,
               result_ready);
    if (reset_low_edges >= 4 + reset_slack && reset_high_edges <= 4) begin
      reset_ready_checks++;
      if (issue_ready != 0 || axi_awready || axi_wready || axi_arready)
        fail($sformatf("ready is 1 at edge %0d that samples rst_n low, %0d that samples it high: issue_ready %b awready %b wready %b arready %b",
                       reset_low_edges, reset_high_edges, issue_ready, axi_awready, axi_wready, axi_arready));
    end
    if (reset_high_edges == 5 + reset_slack) begin
      if (reset_low_edges >= 4 + reset_slack) begin
        reset_release_checks++;
        if (!axi_awready || !axi_wready || !axi_arready)
          fail($sformatf("AXI port not ready at edge %0d that samples rst_n high: awready %b wready %b arready %b",
                         reset_high_edges, axi_awready, axi_wready, axi_arready));
      end
      reset_low_edges = 0;
      reset_high_edges = 0;
    end
  end

  // engine access by number
  function automatic void issue(int engine, logic [31:0] instr, logic [31:0] rs1 = 0, logic [31:0] rs2 = 0);
    issue_queue[engine].push_back({instr, rs1, rs2});
  endfunction

  function automatic engine_model model(int engine);
    case (engine)
      0: return core0.model;
      1: return core1.model;
      2: return core2.model;
      default: return core3.model;
    endcase
  endfunction

  function automatic bit quiet(int engine);
    case (engine)
      0: return core0.quiet();
      1: return core1.quiet();
      2: return core2.quiet();
      default: return core3.quiet();
    endcase
  endfunction

  function automatic void set_pressure(int engine, int gap_pct, int ready_pct);
    case (engine)
      0: begin core0.gap_pct = gap_pct; core0.ready_pct = ready_pct; end
      1: begin core1.gap_pct = gap_pct; core1.ready_pct = ready_pct; end
      2: begin core2.gap_pct = gap_pct; core2.ready_pct = ready_pct; end
      default: begin core3.gap_pct = gap_pct; core3.ready_pct = ready_pct; end
    endcase
  endfunction

  function automatic void start_random(int engine, int count);
    case (engine)
      0: core0.random_left = count;
      1: core1.random_left = count;
      2: core2.random_left = count;
      default: core3.random_left = count;
    endcase
  endfunction

  function automatic void hold_cores(bit value);
    core0.hold = value;
    core1.hold = value;
    core2.hold = value;
    core3.hold = value;
  endfunction

  function automatic void abandon_cores();
    core0.abandon();
    core1.abandon();
    core2.abandon();
    core3.abandon();
  endfunction

  function automatic int agent_errors();
    return core0.errors + core1.errors + core2.errors + core3.errors;
  endfunction

  task automatic wait_quiet(int engine);
    while (!quiet(engine)) @(posedge clk);
  endtask

  task automatic wait_all_quiet();
    for (int e = 0; e < ENGINES; e++) wait_quiet(e);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // AXI helpers
  task automatic wait_bursts(axi_burst bursts [$]);
    foreach (bursts[i]) begin
      while (bursts[i].done_cycle == 0) @(posedge clk);
    end
  endtask

  // write bytes over AXI as full 16-byte beats; base and count are multiples of 16
  task automatic l1_write(int base, logic [7:0] bytes [$]);
    axi_burst bursts [$];
    int offset;
    offset = 0;
    while (offset < bytes.size()) begin
      int address;
      int beats;
      axi_burst burst;
      address = base + offset;
      beats = (bytes.size() - offset) / 16;
      if (beats > 256) beats = 256;
      if (beats > (4096 - address % 4096) / 16) beats = (4096 - address % 4096) / 16;
      burst = new(1, 4'(rng.range(0, 15)), 32'(address), beats, 4, 2'b01);
      for (int n = 0; n < beats; n++) begin
        for (int lane = 0; lane < 16; lane++) burst.data[n][8 * lane +: 8] = bytes[offset + 16 * n + lane];
        burst.strb[n] = 16'hffff;
      end
      axi.queue_write(burst);
      bursts.push_back(burst);
      offset += 16 * beats;
    end
    wait_bursts(bursts);
  endtask

  task automatic l1_fill(int base, int count);
    logic [7:0] bytes [$];
    repeat (count) bytes.push_back(rng.data_byte());
    l1_write(base, bytes);
  endtask

  // read back over AXI; the manager compares every byte with the model
  task automatic l1_check(int base, int count);
    axi_burst bursts [$];
    int offset;
    offset = 0;
    while (offset < count) begin
      int address;
      int beats;
      axi_burst burst;
      address = base + offset;
      beats = (count - offset + 15) / 16;
      if (beats > 256) beats = 256;
      if (beats > (4096 - address % 4096) / 16) beats = (4096 - address % 4096) / 16;
      burst = new(0, 4'(rng.range(0, 15)), 32'(address), beats, 4, 2'b01);
      axi.queue_read(burst);
      bursts.push_back(burst);
      offset += 16 * beats;
    end
    wait_bursts(bursts);
  endtask

  // ring helpers
  task automatic ring_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] status;
    ring.read(address, data, status);
    if (status !== RING_OK) fail($sformatf("ring read of %03h: status %0d", address, status));
  endtask

  task automatic ring_write(logic [11:0] address, logic [31:0] data);
    logic [1:0] status;
    ring.write(address, data, status);
    if (status !== RING_OK) fail($sformatf("ring write of %03h: status %0d", address, status));
  endtask

  task automatic ring_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    ring_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("ring register %03h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  // Every load after the stores returns their data only once they are done, so a load and a
  // vmv.x.s of its register make a fence for the engine's own L1 accesses.
  task automatic fence(int engine, int register = 31);
    engine_model state;
    logic [31:0] saved_vl;
    logic [31:0] saved_vtype;
    wait_quiet(engine);
    state = model(engine);
    saved_vl = state.vl;
    saved_vtype = state.vtype;
    issue(engine, enc_vsetivli(0, 8, 32));
    issue(engine, enc_load(register, 32, 0), 32'(dump_base(engine) + 32 * register));
    issue(engine, enc_vmv_x_s(1, register));
    issue(engine, enc_vsetvl(0, 1, 2), saved_vl, saved_vtype);
    wait_quiet(engine);
  endtask

  // registers and CSRs: store every register, fence, and read the dump back over AXI
  task automatic dump(int engine);
    engine_model state;
    logic [31:0] saved_vl;
    logic [31:0] saved_vtype;
    wait_quiet(engine);
    state = model(engine);
    saved_vl = state.vl;
    saved_vtype = state.vtype;
    issue(engine, csr_read(CSR_VL));
    issue(engine, csr_read(CSR_VTYPE));
    issue(engine, csr_read(CSR_VMXFMT));
    issue(engine, enc_vsetivli(0, 8, 32));
    for (int r = 0; r < 32; r++) issue(engine, enc_store(r, 32, 0), 32'(dump_base(engine) + 32 * r));
    issue(engine, enc_load(31, 32, 0), 32'(dump_base(engine) + 32 * 31));
    issue(engine, enc_vmv_x_s(1, 31));
    issue(engine, enc_vsetvl(0, 1, 2), saved_vl, saved_vtype);
    wait_quiet(engine);
    l1_check(dump_base(engine), 1024);
  endtask

  task automatic read_lanes();
    logic [31:0] data;
    ring_read(REG_CLUSTER, data);
    lanes = int'(data[15:12]);
    if (data[5:0] !== CLUSTER || data[11:8] !== 4'd4 || lanes < 2 || lanes > 4)
      fail($sformatf("CLUSTER register %08h: cluster %0d engines %0d lanes %0d", data, data[5:0], data[11:8], lanes));
    if (engine_lanes != 0 && engine_lanes != lanes) begin
      $display("CLUSTER register reads LANES %0d, the engines are built with %0d", lanes, engine_lanes);
      lanes = engine_lanes;
    end
  endtask

  // reset
  task automatic power_on_reset();
    rst_n = 0;
    ring_rst_n = 0;
    repeat (12) @(posedge ring_clk);
    #1733ps;
    ring_rst_n = 1;
    #2411ps;
    rst_n = 1;
    repeat (3) @(posedge ring_clk);
    wait_cycles(8);
    arm_agents();
  endtask

  // agents judge from here on
  function automatic void arm_agents();
    core0.armed = 1;
    core1.armed = 1;
    core2.armed = 1;
    core3.armed = 1;
    axi.armed = 1;
    ring.armed = 1;
  endfunction

  // numeric vectors: the reference model is held to the expectations computed from the rules
  logic [159:0] numeric [0:299];
  int numeric_count;

  task automatic load_numeric();
    // the file ends in a vector of all ones, so a short file is told from a two-state fill
    for (int i = 0; i < 300; i++) numeric[i] = '0;
    $readmemh("tests/cases/mx_numeric.hex", numeric);
    numeric_count = 0;
    while (numeric_count < 300 && numeric[numeric_count] !== '1) numeric_count++;
    if (numeric_count == 300) fail("tests/cases/mx_numeric.hex has no end marker");
    else if (numeric_count < 100) fail($sformatf("tests/cases/mx_numeric.hex holds %0d vectors", numeric_count));
    for (int i = 0; i < numeric_count; i++) begin
      logic [31:0] value;
      logic [1:0] format;
      logic bf16;
      format = numeric[i][153:152];
      bf16 = numeric[i][144];
      value = mx_dot_acc(format, bf16, numeric[i][143:112], numeric[i][111:80], numeric[i][79:72],
                         numeric[i][71:64], numeric[i][63:32]);
      if (value !== numeric[i][31:0])
        fail($sformatf("reference model disagrees with vector %0d (%h): %08h, expected %08h", i, numeric[i],
                       value, numeric[i][31:0]));
    end
  endtask

  // directed: reset state, vill and the vsetvl rules
  task automatic directed_vset(int engine);
    logic [31:0] values [$];
    issue(engine, csr_read(CSR_VL));
    issue(engine, csr_read(CSR_VTYPE));
    issue(engine, csr_read(CSR_VMXFMT));
    issue(engine, csr_read(CSR_VLENB));

    // every vector instruction but vsetvl* is illegal while vill is set
    issue(engine, enc_vmv_v_x(1), 32'h1234);
    issue(engine, enc_vmv_s_x(1), 32'h1234);
    issue(engine, enc_vmv_x_s(1, 1));
    issue(engine, enc_load(1, 32, 0), 32'(region_base(engine)));
    issue(engine, enc_store(1, 16, 1), 32'(region_base(engine)), 4);
    for (int kind = 0; kind < 4; kind++) issue(engine, enc_slide(kind, 2, 3, 0, 0), 1);
    for (int funct3 = 0; funct3 < 4; funct3++) issue(engine, enc_vmxdotp(funct3, 0, 2, 4, 6, 8));
    issue(engine, enc_csr(5, 1, 2, CSR_VMXFMT));
    issue(engine, enc_csr(5, 1, 0, CSR_VMXFMT));
    dump(engine);

    // AVL from rs1, VLMAX, and keeping vl
    values = '{0, 1, 7, 8, 9, 100, 32'hffff_ffff, 32'h8000_0000};
    foreach (values[i]) begin
      issue(engine, enc_vsetvli(1, 1, 32), values[i]);
      issue(engine, enc_vsetvli(1, 3, 16), values[i]);
    end
    issue(engine, enc_vsetvli(1, 0, 16), 5);
    issue(engine, enc_vsetvli(0, 0, 32), 5);
    issue(engine, enc_vsetvli(0, 0, 16), 5);
    issue(engine, enc_vsetivli(0, 3, 16));
    issue(engine, enc_vsetvli(0, 0, 32), 5);
    for (int uimm = 0; uimm < 32; uimm += 3) begin
      issue(engine, enc_vsetivli(2, uimm, 32));
      issue(engine, enc_vsetivli(0, uimm, 16));
    end
    for (int tail = 0; tail < 2; tail++) begin
      for (int mask = 0; mask < 2; mask++) begin
        issue(engine, enc_vsetvli_raw(1, 1, vtypei(16, tail, mask)), 12);
        issue(engine, enc_vsetivli_raw(1, 6, 10'(vtypei(32, tail, mask))));
        issue(engine, enc_vsetvl(1, 1, 2), 20, {21'd0, vtypei(32, tail, mask)});
      end
    end

    // unsupported vtype values set vill and vl = 0
    values = '{32'h00, 32'h18, 32'h20, 32'h38, 32'h11, 32'h12, 32'h13, 32'h15, 32'h16, 32'h17, 32'h0d, 32'h109,
               32'h811, 32'h4000_0010, 32'h8000_0010, 32'h8000_0000, 32'hffff_ffff};
    foreach (values[i]) begin
      issue(engine, enc_vsetvl(1, 1, 2), 4, values[i]);
      issue(engine, csr_read(CSR_VTYPE));
      issue(engine, enc_vmv_v_x(1), 32'h55);
      issue(engine, enc_vsetvl(1, 1, 2), 4, 32'h10);
    end
    issue(engine, enc_vsetvli_raw(1, 1, 11'h110), 4);
    issue(engine, enc_vsetvli_raw(1, 1, 11'h410), 4);
    issue(engine, enc_vsetivli_raw(1, 4, 10'h210));
    issue(engine, enc_vsetivli_raw(1, 4, 10'h008));
    issue(engine, csr_read(CSR_VL));
    issue(engine, enc_vsetvli(0, 0, 32), 5);
    issue(engine, csr_read(CSR_VL));

    // bits 31:25 of a vsetvl other than 1000000 are illegal
    issue(engine, enc_vsetvl(1, 1, 2) | (32'd1 << 25), 4, 32'h10);
    issue(engine, enc_vsetvl(1, 1, 2) | (32'd1 << 29), 4, 32'h10);
    issue(engine, enc_vsetvli(1, 1, 32), 8);
    dump(engine);
  endtask

  task automatic directed_csr(int engine);
    logic [11:0] read_only [$];
    logic [11:0] unknown [$];
    issue(engine, enc_csr(1, 1, 1, CSR_VMXFMT), 32'hffff_ffff);
    issue(engine, csr_read(CSR_VMXFMT));
    issue(engine, enc_csr(3, 1, 1, CSR_VMXFMT), 32'h1);
    issue(engine, enc_csr(2, 1, 1, CSR_VMXFMT), 32'h1);
    issue(engine, enc_csr(3, 1, 1, CSR_VMXFMT), 32'hffff_fffe);
    issue(engine, enc_csr(2, 0, 0, CSR_VMXFMT), 32'h3);
    issue(engine, enc_csr(5, 0, 2, CSR_VMXFMT));
    issue(engine, enc_csr(6, 1, 1, CSR_VMXFMT));
    issue(engine, enc_csr(7, 1, 2, CSR_VMXFMT));
    issue(engine, enc_csr(7, 1, 31, CSR_VMXFMT));
    issue(engine, enc_csr(6, 1, 0, CSR_VMXFMT));

    // read-only CSRs: reads with a zero rs1 field or immediate only
    read_only = '{CSR_VL, CSR_VTYPE, CSR_VLENB};
    foreach (read_only[i]) begin
      issue(engine, enc_csr(1, 1, 0, read_only[i]), 0);
      issue(engine, enc_csr(1, 1, 1, read_only[i]), 0);
      issue(engine, enc_csr(2, 1, 0, read_only[i]), 32'hffff_ffff);
      issue(engine, enc_csr(2, 1, 1, read_only[i]), 0);
      issue(engine, enc_csr(3, 1, 0, read_only[i]), 32'hffff_ffff);
      issue(engine, enc_csr(3, 1, 5, read_only[i]), 0);
      issue(engine, enc_csr(5, 1, 0, read_only[i]));
      issue(engine, enc_csr(6, 1, 0, read_only[i]));
      issue(engine, enc_csr(6, 1, 1, read_only[i]));
      issue(engine, enc_csr(7, 1, 0, read_only[i]));
      issue(engine, enc_csr(7, 1, 4, read_only[i]));
    end

    // unknown CSRs and the other SYSTEM forms
    unknown = '{12'h000, 12'h008, 12'h009, 12'h00f, 12'h801, 12'hc1f, 12'hc23, 12'h300, 12'hfff};
    foreach (unknown[i]) begin
      issue(engine, enc_csr(2, 1, 0, unknown[i]));
      issue(engine, enc_csr(1, 1, 1, unknown[i]), 3);
    end
    issue(engine, enc_csr(0, 0, 0, 0));
    issue(engine, enc_csr(4, 1, 0, CSR_VMXFMT));
    issue(engine, enc_csr(1, 1, 0, CSR_VMXFMT), 0);
    dump(engine);
  endtask

  // preset registers first..last to distinct patterns at the current SEW
  task automatic preset(int engine, int first, int last);
    issue(engine, enc_vsetivli(0, 8, 32));
    for (int r = first; r <= last; r++) issue(engine, enc_vmv_v_x(r), 32'ha5a5_0000 + 32'(r * 32'h0101_0101));
  endtask

  task automatic directed_moves(int engine);
    logic [31:0] values [$];
    values = '{32'h1122_3344, 32'h8000_7fff, 32'hffff_8001, 32'h0000_0000, 32'h7fff_ffff};
    preset(engine, 8, 30);
    issue(engine, enc_vsetivli(0, 8, 32));
    issue(engine, enc_vmv_v_x(8), values[0]);
    issue(engine, enc_vmv_x_s(1, 8));
    issue(engine, enc_vsetivli(0, 3, 32));
    issue(engine, enc_vmv_v_x(9), values[1]);
    issue(engine, enc_vmv_x_s(1, 9));
    issue(engine, enc_vsetivli(0, 0, 32));
    issue(engine, enc_vmv_v_x(10), values[1]);
    issue(engine, enc_vmv_s_x(11), values[1]);
    issue(engine, enc_vmv_x_s(1, 11));
    issue(engine, enc_vsetivli(0, 1, 32));
    issue(engine, enc_vmv_s_x(12), values[2]);
    issue(engine, enc_vsetivli(0, 8, 32));
    issue(engine, enc_vmv_s_x(13), values[2]);
    issue(engine, enc_vmv_x_s(1, 13));
    issue(engine, enc_vsetivli(0, 16, 16));
    issue(engine, enc_vmv_v_x(14), values[2]);
    issue(engine, enc_vmv_x_s(1, 14));
    issue(engine, enc_vmv_s_x(15), values[1]);
    issue(engine, enc_vmv_x_s(1, 15));
    issue(engine, enc_vmv_x_s(1, 16));
    issue(engine, enc_vsetivli(0, 11, 16));
    issue(engine, enc_vmv_v_x(17), values[0]);
    issue(engine, enc_vmv_x_s(1, 17));
    issue(engine, enc_vsetivli(0, 1, 16));
    issue(engine, enc_vmv_v_x(18), values[4]);
    issue(engine, enc_vmv_s_x(19), values[3]);
    issue(engine, enc_vsetivli(0, 0, 16));
    issue(engine, enc_vmv_s_x(20), values[3]);
    issue(engine, enc_vmv_x_s(1, 20));

    // illegal operand fields and vm = 0
    issue(engine, enc_vsetivli(0, 8, 32));
    issue(engine, enc_vmv_v_x(21) | (32'd5 << 20), 7);
    issue(engine, enc_vmv_s_x(21) | (32'd1 << 20), 7);
    issue(engine, enc_vmv_x_s(1, 21) | (32'd2 << 15));
    issue(engine, enc_vmv_v_x(21) & ~(32'd1 << 25), 7);
    issue(engine, enc_vmv_s_x(21) & ~(32'd1 << 25), 7);
    issue(engine, enc_vmv_x_s(1, 21) & ~(32'd1 << 25));
    dump(engine);
  endtask

  task automatic directed_slides(int engine);
    int configs [$][2];
    configs = '{'{32, 8}, '{32, 5}, '{32, 1}, '{32, 0}, '{16, 16}, '{16, 11}, '{16, 1}};
    foreach (configs[c]) begin
      int sew;
      int vl;
      int vlmax;
      int vd;
      logic [31:0] offsets [$];
      sew = configs[c][0];
      vl = configs[c][1];
      vlmax = 256 / sew;
      issue(engine, enc_vsetivli(0, 8, 32));
      issue(engine, enc_load(4, 32, 0), 32'(region_base(engine) + 64 * c));
      preset(engine, 5, 30);
      issue(engine, enc_vsetivli(0, vl, sew));
      vd = 5;
      offsets = '{0, 1, 3, 32'(vl > 0 ? vl - 1 : 0), 32'(vl), 32'(vlmax), 32'hffff_ffff, 32'h8000_0001};
      foreach (offsets[i]) begin
        issue(engine, enc_slide(0, vd, 4, 0, 0), offsets[i]);
        vd++;
      end
      for (int i = 0; i < 3; i++) begin
        issue(engine, enc_slide(0, vd, 4, 1, i == 0 ? 0 : i == 1 ? 2 : 31));
        vd++;
      end
      offsets = '{0, 1, 3, 32'(vlmax - 1), 32'(vlmax), 32'hffff_ffff};
      foreach (offsets[i]) begin
        issue(engine, enc_slide(1, vd, 4, 0, 0), offsets[i]);
        vd++;
      end
      for (int i = 0; i < 3; i++) begin
        issue(engine, enc_slide(1, vd, 4, 1, i == 0 ? 0 : i == 1 ? 5 : 31));
        vd++;
      end
      issue(engine, enc_slide(2, vd, 4, 0, 0), 32'h8765_4321);
      issue(engine, enc_vmv_x_s(1, vd));
      vd++;
      issue(engine, enc_slide(3, vd, 4, 0, 0), 32'h1234_5678);
      vd++;

      // slide down onto its own source is legal, slide up onto it is not
      issue(engine, enc_slide(1, 30, 30, 0, 0), 1);
      issue(engine, enc_slide(3, 29, 29, 0, 0), 32'hcafe_f00d);
      issue(engine, enc_slide(0, 28, 28, 0, 0), 1);
      issue(engine, enc_slide(0, 28, 28, 1, 2));
      issue(engine, enc_slide(2, 27, 27, 0, 0), 1);
      issue(engine, enc_slide(1, 26, 4, 0, 0) & ~(32'd1 << 25), 1);
      dump(engine);
    end
  endtask

  typedef struct {
    int sew;
    int eew;
    bit strided;
    int offset;
    int stride;
    int vl;
    int vd;
  } access_t;

  task automatic directed_memory(int engine);
    access_t loads [$];
    access_t stores [$];
    int base;
    int scratch;
    logic [31:0] load;
    logic [31:0] store;
    base = region_base(engine);
    scratch = base + 2048;
    loads = '{
      '{32, 32, 0, 0, 0, 8, 8}, '{32, 32, 0, 102, 0, 5, 9}, '{32, 32, 0, 200, 0, 0, 10},
      '{32, 16, 0, 301, 0, 8, 11}, '{32, 16, 1, 1000, -6, 8, 12}, '{32, 32, 1, 16, 128, 8, 13},
      '{32, 32, 1, 500, 0, 8, 14}, '{32, 32, 1, 1900, -256, 8, 15}, '{32, 32, 1, 40, 32'h8004, 8, 16},
      '{32, 32, 0, 32'h1234_0040, 0, 8, 17}, '{16, 16, 0, 64, 0, 16, 18}, '{16, 16, 0, 90, 0, 9, 19},
      '{16, 32, 0, 128, 0, 16, 20}, '{16, 32, 1, 700, 12, 11, 22}, '{16, 32, 0, 128, 0, 16, 25},
      '{16, 16, 1, 800, 2, 16, 26}, '{16, 16, 1, 3, 130, 16, 27}, '{16, 32, 1, 1500, -68, 16, 28},
      '{32, 16, 1, 1200, 256, 5, 30}, '{16, 16, 1, 1024, 32'hffff_fffe, 16, 31}};
    preset(engine, 8, 31);
    foreach (loads[i]) begin
      issue(engine, enc_vsetivli(0, loads[i].vl, loads[i].sew));
      issue(engine, enc_load(loads[i].vd, loads[i].eew, loads[i].strided), 32'(base + loads[i].offset),
            32'(loads[i].stride));
    end
    dump(engine);

    // stores of the loaded registers into the scratch area, then read back
    stores = '{
      '{32, 32, 0, 0, 0, 8, 8}, '{32, 32, 0, 38, 0, 5, 9}, '{32, 32, 0, 80, 0, 0, 10},
      '{32, 16, 0, 97, 0, 8, 11}, '{32, 16, 1, 700, -6, 8, 12}, '{32, 32, 1, 130, 128, 8, 13},
      '{32, 32, 1, 200, 0, 8, 14}, '{32, 32, 1, 2900, -256, 8, 15}, '{32, 32, 1, 300, 32'h8004, 8, 16},
      '{32, 32, 0, 32'h7654_0400, 0, 8, 17}, '{16, 16, 0, 1200, 0, 16, 18}, '{16, 16, 0, 1250, 0, 9, 19},
      '{16, 32, 0, 1300, 0, 16, 20}, '{16, 32, 1, 1400, 12, 11, 22}, '{16, 32, 0, 1500, 0, 16, 21},
      '{16, 16, 1, 1600, 2, 16, 26}, '{16, 16, 1, 1700, 6, 16, 27}, '{16, 32, 1, 2500, -68, 16, 28},
      '{32, 16, 1, 1800, 66, 5, 30}, '{16, 16, 1, 2100, 32'hffff_fffe, 16, 31}};
    foreach (stores[i]) begin
      issue(engine, enc_vsetivli(0, stores[i].vl, stores[i].sew));
      issue(engine, enc_store(stores[i].vd, stores[i].eew, stores[i].strided), 32'(scratch + stores[i].offset),
            32'(stores[i].stride));
    end

    // a load right behind a store to the same place sees the stored data
    issue(engine, enc_vsetivli(0, 8, 32));
    issue(engine, enc_store(13, 32, 0), 32'(scratch + 2800));
    issue(engine, enc_load(5, 32, 0), 32'(scratch + 2800));
    issue(engine, enc_vmv_x_s(1, 5));
    issue(engine, enc_store(14, 16, 1), 32'(scratch + 2850), 2);
    issue(engine, enc_load(6, 32, 1), 32'(scratch + 2850), 4);
    issue(engine, enc_vmv_x_s(1, 6));

    // illegal encodings
    load = enc_load(7, 32, 0);
    store = enc_store(7, 32, 0);
    issue(engine, load | (32'd1 << 29), 32'(base));
    issue(engine, load | (32'd1 << 28), 32'(base));
    issue(engine, load & ~(32'd1 << 25), 32'(base));
    issue(engine, {load[31:15], 3'b000, load[11:0]}, 32'(base));
    issue(engine, {load[31:15], 3'b111, load[11:0]}, 32'(base));
    issue(engine, {load[31:15], 3'b001, load[11:0]}, 32'(base));
    issue(engine, load | (32'd1 << 26), 32'(base), 4);
    issue(engine, enc_load(7, 32, 1) | (32'd1 << 26), 32'(base), 4);
    issue(engine, load | (32'b01000 << 20), 32'(base));
    issue(engine, load | (32'b10000 << 20), 32'(base));
    issue(engine, store | (32'd1 << 30), 32'(scratch));
    issue(engine, enc_store(7, 16, 0) | (32'd1 << 28), 32'(scratch));
    issue(engine, enc_store(7, 32, 1) & ~(32'd1 << 25), 32'(scratch), 4);
    issue(engine, store | (32'b01000 << 20), 32'(scratch));
    issue(engine, {store[31:15], 3'b000, store[11:0]}, 32'(scratch));
    issue(engine, enc_vsetivli(0, 8, 16));
    issue(engine, enc_load(9, 32, 0), 32'(base));
    issue(engine, enc_store(9, 32, 1), 32'(scratch), 8);
    dump(engine);
    fence(engine);
    l1_check(scratch, 3072);
  endtask

  // unit-stride accesses at every byte offset within a word
  task automatic directed_unaligned(int engine);
    int base;
    int scratch;
    int lengths [4] = '{1, 5, 9, 13};
    base = region_base(engine) + 200;
    scratch = region_base(engine) + 3072;
    for (int half = 0; half < 2; half++) begin
      preset(engine, 8, 23);
      issue(engine, enc_vsetivli(0, 8, 16));
      for (int offset = 4 * half; offset < 4 * half + 4; offset++) begin
        foreach (lengths[i]) begin
          issue(engine, enc_vsetivli(0, lengths[i], 16));
          issue(engine, enc_load(8 + 4 * (offset % 4) + i, 16, 0), 32'(base + 128 * offset + 32 * i + offset));
        end
      end
      dump(engine);
      for (int offset = 4 * half; offset < 4 * half + 4; offset++) begin
        foreach (lengths[i]) begin
          issue(engine, enc_vsetivli(0, lengths[i], 16));
          issue(engine, enc_store(8 + 4 * (offset % 4) + i, 16, 0), 32'(scratch + 128 * offset + 32 * i + offset));
        end
      end
      fence(engine);
      l1_check(scratch + 512 * half, 512);
    end
  endtask

  // dot products on whole registers: element and scale indexing, chains and the scale buffer
  task automatic directed_dotp_registers(int engine);
    int base;
    logic [7:0] bytes [$];
    base = region_base(engine);
    for (int i = 0; i < 1024; i++) bytes.push_back(rng.element_byte());
    for (int i = 0; i < 256; i++) bytes.push_back(rng.scale_byte());
    for (int i = 0; i < 256; i++) bytes.push_back(rng.percent(90) ? rng.element_byte() : 8'h00);
    l1_write(base, bytes);

    for (int format = 0; format < 3; format++) begin
      issue(engine, enc_csr(5, 0, format, CSR_VMXFMT));

      // FP32 accumulation at SEW = 32
      issue(engine, enc_vsetivli(0, 8, 32));
      for (int r = 0; r < 6; r++) issue(engine, enc_load(8 + r, 32, 0), 32'(base + 32 * r + 256 * format));
      for (int r = 0; r < 4; r++) issue(engine, enc_load(14 + r, 32, 0), 32'(base + 1024 + 32 * r));
      for (int r = 0; r < 12; r++) issue(engine, enc_load(18 + r, 32, 0), 32'(base + 1280 + 16 * r));
      issue(engine, enc_vmxdotp(0, 0, 18, 8, 10, 14));
      issue(engine, enc_vmxdotp(0, 0, 18, 8, 10, 14));
      issue(engine, enc_vmxdotp(0, 0, 18, 9, 11, 16));
      issue(engine, enc_vmxdotp(0, 0, 18, 12, 13, 14));
      issue(engine, enc_vmxdotp(1, 0, 19, 0, 10, 15), rng.data_word(), 32'(rng.scale_byte()));
      issue(engine, enc_vmxdotp(1, 0, 19, 0, 11, 15), rng.data_word(), 32'(rng.scale_byte()));
      issue(engine, enc_vmxdotp(1, 0, 19, 0, 12, 17), rng.data_word(), 32'(rng.scale_byte()));
      issue(engine, enc_vmxdotp(0, 0, 20, 8, 9, 14));
      issue(engine, enc_vmxdotp(1, 0, 20, 0, 9, 17), rng.data_word(), 32'(rng.scale_byte()));
      issue(engine, enc_vmxdotp(0, 1, 21, 10, 11, 16));
      issue(engine, enc_vmxdotp(1, 1, 22, 0, 11, 15), rng.data_word(), 32'(rng.scale_byte()));
      issue(engine, enc_vmxdotp(0, 0, 23, 8, 23, 14));
      issue(engine, enc_vmxdotp(0, 0, 24, 24, 9, 16));

      // the previous result as the next source, right behind it
      issue(engine, enc_vmxdotp(0, 1, 28, 10, 10, 16));
      issue(engine, enc_vmxdotp(0, 0, 28, 28, 11, 14));
      issue(engine, enc_vmxdotp(0, 0, 29, 12, 13, 14));
      issue(engine, enc_vmxdotp(0, 0, 27, 8, 29, 16));
      issue(engine, enc_vmxdotp(1, 0, 13, 0, 9, 15), rng.data_word(), 32'(rng.scale_byte()));
      issue(engine, enc_vmxdotp(1, 0, 12, 0, 13, 17), rng.data_word(), 32'(rng.scale_byte()));

      // the same, with a vsetivli and two illegal instructions between them
      issue(engine, enc_vmxdotp(0, 1, 28, 10, 10, 16));
      issue(engine, enc_vsetivli_raw(3, 8, 10'h090));
      issue(engine, 32'h0210_e007);
      issue(engine, 32'h43e0_a0d7, 32'h1f);
      issue(engine, enc_vmxdotp(0, 0, 28, 28, 11, 14));
      issue(engine, enc_vsetivli(0, 8, 32));
      issue(engine, enc_vmv_x_s(1, 18));

      // a write to a buffered scale register must drop it, and a third pair evicts one
      issue(engine, enc_vmxdotp(0, 0, 25, 8, 9, 14));
      issue(engine, enc_vmv_v_x(14), 32'h7e7f_8081);
      issue(engine, enc_vmxdotp(0, 0, 25, 8, 9, 14));
      issue(engine, enc_vmxdotp(0, 0, 25, 8, 9, 16));
      issue(engine, enc_load(16, 32, 0), 32'(base + 1024 + 128));
      issue(engine, enc_vmxdotp(0, 0, 25, 8, 9, 16));
      issue(engine, enc_vmxdotp(0, 0, 26, 8, 9, 30));
      issue(engine, enc_vmxdotp(0, 0, 26, 8, 9, 14));
      issue(engine, enc_vmxdotp(0, 0, 26, 8, 9, 16));
      issue(engine, enc_vmxdotp(0, 0, 26, 8, 9, 30));
      issue(engine, enc_vmxdotp(0, 0, 14, 8, 9, 14));
      issue(engine, enc_vmxdotp(0, 0, 27, 8, 9, 14));
      issue(engine, enc_vmxdotp(1, 0, 15, 0, 9, 15), rng.data_word(), 32'(rng.scale_byte()));
      issue(engine, enc_vmxdotp(1, 0, 28, 0, 9, 15), rng.data_word(), 32'(rng.scale_byte()));

      // partial and empty vectors
      issue(engine, enc_vsetivli(0, 5, 32));
      issue(engine, enc_vmxdotp(0, 0, 29, 8, 9, 16));
      issue(engine, enc_vsetivli(0, 0, 32));
      issue(engine, enc_vmxdotp(0, 0, 29, 10, 11, 16));
      issue(engine, enc_vmxdotp(1, 1, 29, 0, 11, 15), 32'h3838_3838, 127);
      issue(engine, enc_vsetivli(0, 3, 32));
      issue(engine, enc_vmxdotp(1, 1, 29, 0, 11, 15), 32'h3838_3838, 127);
      dump(engine);

      // BF16 accumulation at SEW = 16 with register pairs
      issue(engine, enc_vsetivli(0, 8, 32));
      for (int r = 0; r < 6; r++) issue(engine, enc_load(8 + r, 32, 0), 32'(base + 32 * r + 256 * format + 16));
      for (int r = 0; r < 12; r++) issue(engine, enc_load(18 + r, 32, 0), 32'(base + 1300 + 16 * r));
      issue(engine, enc_vsetivli(0, 16, 16));
      issue(engine, enc_vmxdotp(2, 0, 18, 8, 10, 14));
      issue(engine, enc_vmxdotp(2, 0, 18, 8, 10, 14));
      issue(engine, enc_vmxdotp(2, 0, 18, 10, 12, 16));
      issue(engine, enc_vmxdotp(3, 0, 19, 0, 10, 15), rng.data_word(), 32'(rng.scale_byte()));
      issue(engine, enc_vmxdotp(3, 0, 19, 0, 12, 17), rng.data_word(), 32'(rng.scale_byte()));
      issue(engine, enc_vmxdotp(2, 1, 20, 8, 12, 16));
      issue(engine, enc_vmxdotp(3, 1, 21, 0, 8, 14), rng.data_word(), 32'(rng.scale_byte()));
      issue(engine, enc_vmxdotp(2, 0, 22, 22, 8, 14));
      issue(engine, enc_vmxdotp(2, 0, 24, 8, 24, 14));
      issue(engine, enc_vmxdotp(2, 0, 23, 8, 10, 23 & ~1));
      issue(engine, enc_vsetivli(0, 9, 16));
      issue(engine, enc_vmxdotp(2, 0, 26, 8, 10, 14));
      issue(engine, enc_vmxdotp(3, 0, 27, 0, 10, 17), rng.data_word(), 32'(rng.scale_byte()));
      // one register as accumulator, source and scales at once
      issue(engine, enc_vsetivli(0, 15, 16));
      issue(engine, enc_vmxdotp(3, 1, 22, 0, 22, 22), rng.data_word(), 32'(rng.scale_byte()));
      issue(engine, enc_vmxdotp(3, 0, 25, 0, 24, 25), rng.data_word(), 32'(rng.scale_byte()));
      issue(engine, enc_vmxdotp(2, 0, 24, 24, 12, 24));
      issue(engine, enc_vsetivli(0, 0, 16));
      issue(engine, enc_vmxdotp(2, 0, 28, 8, 10, 14));
      issue(engine, enc_vmxdotp(3, 1, 29, 0, 10, 17), rng.data_word(), 32'(rng.scale_byte()));
      issue(engine, enc_vsetivli(0, 1, 16));
      issue(engine, enc_vmxdotp(3, 0, 28, 0, 12, 15), rng.data_word(), 32'(rng.scale_byte()));
      issue(engine, enc_vmv_x_s(1, 18));
      dump(engine);
    end

    // illegal forms
    issue(engine, enc_csr(5, 0, 3, CSR_VMXFMT));
    issue(engine, enc_vsetivli(0, 8, 32));
    issue(engine, enc_vmxdotp(0, 0, 18, 8, 10, 14));
    issue(engine, enc_vmxdotp(1, 0, 18, 0, 10, 15), 1, 1);
    issue(engine, enc_csr(5, 0, 0, CSR_VMXFMT));
    issue(engine, enc_vmxdotp(0, 0, 18, 8, 10, 14) | (32'd1 << 31));
    for (int funct3 = 4; funct3 < 8; funct3++) issue(engine, enc_vmxdotp(funct3, 0, 18, 8, 10, 14));
    issue(engine, enc_vmxdotp(2, 0, 18, 8, 10, 14));
    issue(engine, enc_vmxdotp(3, 0, 18, 0, 10, 14), 1, 1);
    issue(engine, enc_vmxdotp(0, 0, 18, 8, 10, 15));
    issue(engine, enc_vmxdotp(1, 0, 18, 0, 11, 15), 1, 1);
    issue(engine, enc_vsetivli(0, 16, 16));
    issue(engine, enc_vmxdotp(0, 0, 18, 8, 10, 14));
    issue(engine, enc_vmxdotp(1, 0, 18, 0, 10, 14), 1, 1);
    issue(engine, enc_vmxdotp(2, 0, 18, 8, 10, 15));
    issue(engine, enc_vmxdotp(2, 0, 18, 8, 11, 14));
    issue(engine, enc_vmxdotp(2, 0, 18, 9, 10, 14));
    issue(engine, enc_vmxdotp(3, 0, 18, 0, 11, 14), 1, 1);
    issue(engine, enc_vmxdotp(3, 0, 18, 0, 10, 15), 32'h3838_3838, 127);
    dump(engine);
  endtask

  // scale buffer refills behind loads and short dot products
  task automatic directed_scale_buffer(int engine);
    int base;
    base = region_base(engine);
    issue(engine, enc_csr(5, 0, 0, CSR_VMXFMT));
    issue(engine, enc_vsetivli(0, 8, 32));
    for (int r = 0; r < 4; r++) issue(engine, enc_load(8 + r, 32, 0), 32'(base + 32 * r));
    for (int r = 0; r < 6; r++) issue(engine, enc_load(14 + r, 32, 0), 32'(base + 1024 + 32 * r));
    for (int length = 1; length <= 8; length = length * 2) begin
      issue(engine, enc_vsetivli(0, length, 32));
      issue(engine, enc_vmxdotp(1, 0, 20, 0, 8, 15), rng.data_word(), 32'(rng.scale_byte()));
      issue(engine, enc_vmxdotp(1, 0, 21, 0, 9, 17), rng.data_word(), 32'(rng.scale_byte()));
      issue(engine, enc_vmxdotp(0, 0, 22, 8, 9, 14));
      issue(engine, enc_vmxdotp(0, 0, 23, 10, 11, 16));
      issue(engine, enc_vmxdotp(1, 0, 24, 0, 10, 19), rng.data_word(), 32'(rng.scale_byte()));
      issue(engine, enc_load(18, 32, 0), 32'(base + 1024 + 64 + 32 * length));
      issue(engine, enc_vmxdotp(0, 0, 25, 9, 10, 18));
      issue(engine, enc_load(14, 32, 0), 32'(base + 1024 + 96 + 32 * length));
      issue(engine, enc_vmxdotp(0, 0, 26, 11, 8, 14));
      issue(engine, enc_vmxdotp(0, 0, 27, 8, 8, 16));
      issue(engine, enc_vmxdotp(1, 0, 28, 0, 11, 14), rng.data_word(), 32'(rng.scale_byte()));
      issue(engine, enc_vmxdotp(0, 0, 29, 10, 9, 18));
      dump(engine);
    end
  endtask

  // A .vv whose upper scale register is buffered and whose lower one is not. The .vf ahead
  // of it keeps the other entry in use, and the load of its vs1 ends at a different point
  // of that .vf's beats in each round, so the lower scale is still missing at the head of
  // the queue in some of them.
  task automatic directed_scale_misses(int engine);
    int base;
    base = region_base(engine);
    issue(engine, enc_csr(5, 0, 0, CSR_VMXFMT));
    issue(engine, enc_vsetivli(0, 8, 32));
    for (int r = 0; r < 4; r++) issue(engine, enc_load(8 + r, 32, 0), 32'(base + 32 * r));
    for (int r = 0; r < 4; r++) issue(engine, enc_load(14 + r, 32, 0), 32'(base + 1024 + 32 * r));
    for (int delay = 0; delay < 12; delay++) begin
      issue(engine, enc_load(14, 32, 0), 32'(base + 1024 + 8 * delay));
      wait_quiet(engine);
      issue(engine, enc_load(10, 32, 0), 32'(base + 64 + 8 * delay));
      wait_cycles(delay);
      issue(engine, enc_vmxdotp(1, 0, 20, 0, 8, 17), rng.data_word(), 32'(rng.scale_byte()));
      issue(engine, enc_vmxdotp(1, 0, 21, 0, 9, 15), rng.data_word(), 32'(rng.scale_byte()));
      issue(engine, enc_vmxdotp(0, 0, 22, 10, 9, 14));
      issue(engine, enc_vmv_x_s(1, 22));
    end
    dump(engine);
  endtask

  // numeric vectors through every form: .vv and .vf for FP32, .ww and .wf for BF16
  task automatic directed_numeric(int engine);
    for (int i = engine; i < numeric_count; i += ENGINES) begin
      logic [1:0] format;
      logic bf16;
      logic [31:0] a;
      logic [31:0] b;
      logic [7:0] scale_a;
      logic [7:0] scale_b;
      logic [31:0] acc;
      format = numeric[i][153:152];
      bf16 = numeric[i][144];
      a = numeric[i][143:112];
      b = numeric[i][111:80];
      scale_a = numeric[i][79:72];
      scale_b = numeric[i][71:64];
      acc = numeric[i][63:32];
      issue(engine, enc_csr(5, 0, format, CSR_VMXFMT));
      issue(engine, enc_vsetivli(0, 1, 32));
      issue(engine, enc_vmv_s_x(10), a);
      issue(engine, enc_vmv_s_x(12), b);
      issue(engine, enc_vmv_s_x(14), {24'h0, scale_a});
      issue(engine, enc_vmv_s_x(15), {24'h0, scale_b});
      issue(engine, enc_vmv_s_x(17), 32'h3f80_3f80);
      if (bf16) issue(engine, enc_vsetivli(0, 1, 16));
      issue(engine, enc_vmv_s_x(16), acc);
      issue(engine, enc_vmv_s_x(18), acc);
      issue(engine, enc_vmxdotp(bf16 ? 2 : 0, 0, 16, 10, 12, 14));
      issue(engine, enc_vmv_x_s(1, 16));
      issue(engine, enc_vmxdotp(bf16 ? 3 : 1, 0, 18, 0, 12, 15), a, {24'h0, scale_a});
      issue(engine, enc_vmv_x_s(1, 18));
      if (acc == 0) begin
        issue(engine, enc_vmxdotp(bf16 ? 2 : 0, 1, 17, 10, 12, 14));
        issue(engine, enc_vmv_x_s(1, 17));
      end
    end
    dump(engine);
  endtask

  // Infinite accumulators in every element, so that each lane of each engine sees them. An
  // infinity plus a finite dot product of the other sign stays that infinity. The dot
  // products here are -2^127 and +2^127, so an infinity read as 2^128 would give 2^127 or an
  // infinity of the wrong sign.
  task automatic directed_infinite_accumulators(int engine);
    issue(engine, enc_csr(5, 0, 0, CSR_VMXFMT));
    issue(engine, enc_vsetivli(0, 8, 32));
    issue(engine, enc_vmv_v_x(8), 32'h7f80_0000);
    issue(engine, enc_vmv_v_x(9), 32'hff80_0000);
    issue(engine, enc_vmv_v_x(10), 32'hb8b8_b8b8);
    issue(engine, enc_vmv_v_x(11), 32'h3838_3838);
    issue(engine, enc_vmv_v_x(12), 32'hbdbd_bdbd);
    issue(engine, enc_vmv_v_x(13), 32'hbebe_bebe);
    issue(engine, enc_vmxdotp(1, 0, 8, 0, 10, 12), 32'h3838_3838, 190);
    issue(engine, enc_vmxdotp(1, 0, 9, 0, 11, 12), 32'h3838_3838, 190);
    issue(engine, enc_vmv_x_s(1, 8));
    issue(engine, enc_vmv_x_s(1, 9));
    issue(engine, enc_vmv_v_x(16), 32'h7f80_0000);
    issue(engine, enc_vmv_v_x(17), 32'hff80_0000);
    issue(engine, enc_vmxdotp(0, 0, 16, 11, 10, 12));
    issue(engine, enc_vmxdotp(0, 0, 17, 11, 11, 12));

    // BF16: the upper register of the pair holds +1.0, so both signs meet both infinities
    issue(engine, enc_vsetivli(0, 16, 16));
    issue(engine, enc_vmv_v_x(14), 32'h7f80);
    issue(engine, enc_vmv_v_x(15), 32'hff80);
    issue(engine, enc_vmxdotp(3, 0, 14, 0, 10, 12), 32'h3838_3838, 190);
    issue(engine, enc_vmxdotp(3, 0, 15, 0, 10, 12), 32'h3838_3838, 190);
    issue(engine, enc_vmv_x_s(1, 14));
    dump(engine);
  endtask

  task automatic run_directed();
    load_numeric();
    for (int e = 0; e < ENGINES; e++) l1_fill(region_base(e), DUMP_OFFSET);
    threads_done = 0;
    for (int e = 0; e < ENGINES; e++) begin
      fork
        automatic int engine = e;
        begin
          directed_vset(engine);
          directed_csr(engine);
          directed_moves(engine);
          directed_slides(engine);
          directed_memory(engine);
          directed_unaligned(engine);
          directed_dotp_registers(engine);
          directed_scale_buffer(engine);
          directed_scale_misses(engine);
          directed_numeric(engine);
          directed_infinite_accumulators(engine);
          threads_done++;
        end
      join_none
    end
    while (threads_done < ENGINES) @(posedge clk);

    // other opcodes and OP-V functions that the engine does not have
    for (int e = 0; e < ENGINES; e++) begin
      issue(e, 32'h0000_0000);
      issue(e, 32'hffff_ffff);
      issue(e, 32'h0000_0013);
      issue(e, {6'b000000, 1'b1, 5'd2, 5'd3, 3'b000, 5'd4, OPCODE_OP_V});
      issue(e, {6'b010111, 1'b1, 5'd0, 5'd3, 3'b000, 5'd4, OPCODE_OP_V});
      issue(e, {6'b010000, 1'b1, 5'd2, 5'd0, 3'b001, 5'd4, OPCODE_OP_V});
      issue(e, {6'b001110, 1'b1, 5'd2, 5'd3, 3'b000, 5'd4, OPCODE_OP_V});
      issue(e, {6'b001111, 1'b1, 5'd2, 5'd3, 3'b101, 5'd4, OPCODE_OP_V});
      issue(e, {7'b0000000, 5'd2, 5'd3, 3'b000, 5'd4, 7'b1011011});
    end
    wait_all_quiet();
    for (int e = 0; e < ENGINES; e++) begin
      fence(e);
      l1_check(region_base(e), REGION_BYTES);
    end
  endtask

  // random instruction streams on all engines, AXI and ring traffic beside them
  task automatic axi_random_burst(int first, int bytes, bit allow_errors);
    axi_burst burst;
    bit write;
    int size;
    int beats;
    int address;
    logic [1:0] kind;
    int low;
    int high;
    write = rng.percent(50);
    size = rng.percent(60) ? 4 : rng.range(0, 4);
    case (rng.range(0, 9))
      0, 1, 2, 3: beats = rng.range(1, 4);
      4, 5, 6: beats = rng.range(5, 16);
      7, 8: beats = rng.range(17, 64);
      default: beats = rng.range(65, 256);
    endcase
    kind = rng.percent(20) ? 2'b00 : 2'b01;
    if (kind == 2'b00 && beats > 16) beats = rng.range(1, 16);
    address = first + rng.range(0, bytes - 1);
    if (kind == 2'b01) begin
      int aligned;
      int limit;
      aligned = address & ~((1 << size) - 1);
      limit = (first + bytes - aligned) >> size;
      if ((4096 - aligned % 4096) >> size < limit) limit = (4096 - aligned % 4096) >> size;
      if (beats > limit) beats = limit;
    end
    if (allow_errors) begin
      case (rng.range(0, 9))
        0: begin
          address = address & ~((1 << size) - 1);
          if (size == 0) size = 1;
          address = address & ~((1 << size) - 1);
          kind = 2'b10;
          beats = 1 << rng.range(1, 4);
        end
        1: kind = 2'b11;
        2: begin
          address = (32'h8000 + rng.range(0, 200) * 16) | 32'(rng.range(0, 15));
          if (beats > 16) beats = 16;
        end
        3: begin
          address = 32'hffff_0000;
          beats = rng.range(1, 8);
        end
        default: ;
      endcase
    end
    burst = new(write, 4'(rng.range(0, 15)), 32'(address), beats, size, kind);
    for (int n = 0; n < beats; n++) begin
      logic [15:0] lanes;
      lanes = burst.lanes(n);
      burst.data[n] = {rng.word(), rng.word(), rng.word(), rng.word()};
      case (rng.range(0, 9))
        0: burst.strb[n] = 0;
        1, 2: burst.strb[n] = lanes & 16'(rng.word());
        default: burst.strb[n] = lanes;
      endcase
    end
    burst.footprint(low, high);
    if (axi.busy_range(!write, low, high)) return;
    if (write) axi.queue_write(burst);
    else axi.queue_read(burst);
  endtask

  // foreign packets on the ring, and reads of this cluster's registers
  task automatic ring_background();
    logic [31:0] data;
    while (background) begin
      logic [5:0] other;
      other = 6'(rng.range(0, 63));
      if (other == CLUSTER) other = other + 1;
      ring.send_foreign(ring.header(rng.percent(50), rng.percent(50), other, 8'h80 | 8'(rng.range(0, 127)), 2'b00,
                                    12'(rng.range(0, 4095))), rng.word());
      ring.send_gap(rng.range(0, 3));
      if (rng.percent(30)) ring_read(REG_SCRATCH, data);
      else repeat (rng.range(1, 6)) @(posedge ring_clk);
    end
  endtask

  task automatic run_random();
    for (int e = 0; e < ENGINES; e++) l1_fill(region_base(e), REGION_BYTES);
    l1_fill(AXI_REGION_BASE, AXI_REGION_BYTES);
    axi.aw_gap_pct = rng.range(0, 40);
    axi.w_gap_pct = rng.range(0, 40);
    axi.ar_gap_pct = rng.range(0, 40);
    axi.b_ready_pct = rng.range(30, 90);
    axi.r_ready_pct = rng.range(30, 90);
    axi.data_before_address = 1;

    // segments of random instructions, each followed by a check of every register
    for (int segment = 0; segment < 5; segment++) begin
      stage = $sformatf("random segment %0d", segment);
      for (int e = 0; e < ENGINES; e++) begin
        set_pressure(e, rng.range(0, 50), rng.range(25, 90));
        start_random(e, 500);
      end
      background = 1;
      threads_done = 0;
      fork
        begin
          ring_background();
          threads_done++;
        end
        begin
          while (background) begin
            if (axi.outstanding_writes() + axi.ar_queue.size() + axi.r_queue.size() < 4)
              axi_random_burst(AXI_REGION_BASE, AXI_REGION_BYTES, 1);
            @(posedge clk);
          end
          threads_done++;
        end
      join_none
      wait_all_quiet();
      background = 0;
      while (threads_done < 2) @(posedge clk);
      while (!axi.quiet()) @(posedge clk);
      threads_done = 0;
      for (int e = 0; e < ENGINES; e++) begin
        fork
          automatic int engine = e;
          begin
            set_pressure(engine, 0, 100);
            dump(engine);
            threads_done++;
          end
        join_none
      end
      while (threads_done < ENGINES) @(posedge clk);
    end
    l1_check(0, 32768);
    $display("random: %0d %0d %0d %0d instructions issued, %0d AXI write and %0d read bursts",
             core0.issued, core1.issued, core2.issued, core3.issued, axi.writes_done, axi.reads_done);
  endtask

  // AXI bursts of every kind under back-pressure on all five channels
  task automatic run_axi();
    logic [31:0] data;
    l1_fill(0, 32768);
    for (int phase = 0; phase < 3; phase++) begin
      int bursts;
      axi.aw_gap_pct = phase == 0 ? 0 : phase == 1 ? 50 : 20;
      axi.w_gap_pct = phase == 0 ? 0 : phase == 1 ? 50 : 30;
      axi.ar_gap_pct = phase == 0 ? 0 : phase == 1 ? 50 : 10;
      axi.b_ready_pct = phase == 0 ? 100 : phase == 1 ? 30 : 60;
      axi.r_ready_pct = phase == 0 ? 100 : phase == 1 ? 30 : 60;
      axi.data_before_address = phase != 0;
      bursts = 0;
      while (bursts < 150) begin
        if (axi.outstanding_writes() + axi.ar_queue.size() + axi.r_queue.size() < 6) begin
          axi_random_burst(0, 32768, 1);
          bursts++;
        end
        @(posedge clk);
      end
      while (!axi.quiet()) @(posedge clk);
    end

    // lengths 1 to 255 at size 16, each read back after its response
    for (int beats = 1; beats <= 256; beats = beats * 2 + 1) begin
      axi_burst burst;
      burst = new(1, 4'(beats % 16), 32'h4000, beats, 4, 2'b01);
      for (int n = 0; n < beats; n++) begin
        burst.data[n] = {rng.word(), rng.word(), rng.word(), rng.word()};
        burst.strb[n] = 16'hffff;
      end
      axi.queue_write(burst);
      while (burst.done_cycle == 0) @(posedge clk);
      burst = new(0, 4'((beats + 1) % 16), 32'h4000, beats, 4, 2'b01);
      axi.queue_read(burst);
      while (burst.done_cycle == 0) @(posedge clk);
    end
    while (!axi.quiet()) @(posedge clk);
    l1_check(0, 32768);

    // a read racing a write to the same words sees each 64-bit half whole, old or new
    axi.update_model = 0;
    for (int trial = 0; trial < 24; trial++) begin
      axi_burst write_burst;
      axi_burst read_burst;
      int base;
      logic [127:0] old [16];
      base = 32'h2000 + 256 * trial;
      write_burst = new(1, 4'(trial % 16), 32'(base), 16, 4, 2'b01);
      read_burst = new(0, 4'((trial + 3) % 16), 32'(base), 16, 4, 2'b01);
      for (int n = 0; n < 16; n++) begin
        for (int lane = 0; lane < 16; lane++) old[n][8 * lane +: 8] = l1[base + 16 * n + lane];
        write_burst.data[n] = {rng.word(), rng.word(), rng.word(), rng.word()};
        write_burst.strb[n] = 16'hffff;
      end
      axi.read_data.delete();
      if (trial % 2 == 0) axi.queue_write(write_burst);
      repeat (trial % 6) @(posedge clk);
      axi.queue_read(read_burst);
      if (trial % 2 == 1) axi.queue_write(write_burst);
      while (write_burst.done_cycle == 0 || read_burst.done_cycle == 0) @(posedge clk);
      for (int n = 0; n < 16; n++) begin
        for (int half = 0; half < 2; half++) begin
          logic [63:0] seen;
          seen = axi.read_data[n][64 * half +: 64];
          if (seen !== old[n][64 * half +: 64] && seen !== write_burst.data[n][64 * half +: 64])
            fail($sformatf("read racing a write at %05h: word %016h is neither old %016h nor new %016h",
                           base + 16 * n + 8 * half, seen, old[n][64 * half +: 64],
                           write_burst.data[n][64 * half +: 64]));
        end
        for (int lane = 0; lane < 16; lane++) l1[base + 16 * n + lane] = write_burst.data[n][8 * lane +: 8];
      end
    end
    axi.update_model = 1;
    l1_check(32'h2000, 6144);

    // Narrow beats at every offset and size carry all sixteen strobes. Only the lanes that the
    // address selects may be written, and the whole area is read back to show it.
    for (int size = 0; size < 4; size++) begin
      for (int offset = 0; offset < 16; offset++) begin
        axi_burst burst;
        int address;
        address = 32'h6000 + 48 * (16 * size + offset) + offset;
        burst = new(1, 4'(offset), 32'(address), 3, size, 2'b01);
        for (int n = 0; n < 3; n++) begin
          burst.data[n] = {rng.word(), rng.word(), rng.word(), rng.word()};
          burst.strb[n] = 16'hffff;
        end
        axi.queue_write(burst);
        while (burst.done_cycle == 0) @(posedge clk);
        burst = new(0, 4'((offset + 1) % 16), 32'(address), 3, size, 2'b01);
        axi.queue_read(burst);
        while (burst.done_cycle == 0) @(posedge clk);
      end
    end
    l1_check(32'h6000, 3072);

    // SLVERR is sticky in the ERROR register
    ring_expect(REG_ERROR, 32'h10, 32'h10);
    $display("axi: %0d write and %0d read bursts, %0d and %0d beats, %0d SLVERR responses",
             axi.writes_done, axi.reads_done, axi.beats_written, axi.beats_read, axi.slverr_seen);
  endtask

  // partial writes to one 64-bit word from two requesters at once
  typedef struct {
    int requester;
    int first;
    int count;
  } writer_t;

  // engine store of register 1 (vse16 or vse32 at vl = 1), or an AXI beat with strobes
  task automatic partial_write(writer_t writer, int word, logic [63:0] axi_bytes);
    if (writer.requester < ENGINES) begin
      issue(writer.requester, enc_store(1, writer.count == 2 ? 16 : 32, 0), 32'(word + writer.first));
    end else begin
      axi_burst burst;
      logic [15:0] strobes;
      strobes = 0;
      for (int i = 0; i < writer.count; i++) strobes[(word % 16) + writer.first + i] = 1'b1;

      // a narrow beat where its lanes hold the strobes, else a full beat
      burst = new(1, 4'(rng.range(0, 15)), 32'(word + writer.first), 1,
                  writer.count == 4 ? 2 : writer.count == 2 ? 1 : 3, 2'b01);
      if (rng.percent(50) || (strobes & ~burst.lanes(0)) != 0)
        burst = new(1, 4'(rng.range(0, 15)), 32'(word & ~15), 1, 4, 2'b01);
      burst.data[0] = {axi_bytes, axi_bytes};
      burst.strb[0] = strobes;
      axi.queue_write(burst);
    end
  endtask

  function automatic logic [63:0] writer_bytes(writer_t writer, logic [63:0] axi_bytes);
    logic [63:0] value;
    if (writer.requester < ENGINES) begin
      engine_model state;
      state = model(writer.requester);
      value = {state.vreg[1][31:0], state.vreg[1][31:0]};
      return writer.count == 2 ? {4{value[15:0]}} : value;
    end
    return axi_bytes;
  endfunction

  function automatic logic [63:0] merge(logic [63:0] old, writer_t writer, logic [63:0] data);
    for (int i = 0; i < writer.count; i++) old[8 * (writer.first + i) +: 8] = data[8 * (writer.first + i) +: 8];
    return old;
  endfunction

  task automatic run_partial();
    logic [31:0] conflicts_before;
    logic [31:0] conflicts_after;
    writer_t pairs [$][2];
    int trials;
    int overlap_checked;
    l1_fill(0, 32768);
    ring_write(REG_COUNTER_CONTROL, 3);
    ring_read(REG_L1_CONFLICTS, conflicts_before);
    for (int e = 0; e < ENGINES; e++) begin
      issue(e, enc_vsetivli(0, 1, 32));
      issue(e, enc_vmv_v_x(1), 32'h1111_1111 * (e + 1) + 32'h0403_0201);
    end
    wait_all_quiet();

    // disjoint bytes: every byte has one writer, so the result is exact
    pairs = '{
      '{'{0, 0, 2}, '{1, 2, 2}}, '{'{2, 4, 4}, '{3, 0, 4}}, '{'{1, 6, 2}, '{4, 0, 4}},
      '{'{4, 4, 2}, '{3, 0, 2}}, '{'{0, 4, 4}, '{4, 0, 1}}, '{'{2, 0, 4}, '{1, 4, 4}},
      '{'{3, 2, 2}, '{4, 5, 3}}, '{'{0, 6, 2}, '{2, 0, 2}}};
    trials = 0;
    for (int round = 0; round < 12; round++) begin
      foreach (pairs[p]) begin
        int word;
        int offset;
        logic [63:0] axi_bytes;
        word = 32'h6000 + 8 * trials + 1024 * (trials % 3);
        axi_bytes = {rng.word(), rng.word()};
        offset = round - 4;
        if (offset < 0) partial_write(pairs[p][1], word, axi_bytes);
        repeat (offset < 0 ? -offset : 0) @(posedge clk);
        partial_write(pairs[p][0], word, axi_bytes);
        repeat (offset > 0 ? offset : 0) @(posedge clk);
        if (offset >= 0) partial_write(pairs[p][1], word, axi_bytes);
        trials++;
        wait_all_quiet();
        while (!axi.quiet()) @(posedge clk);
      end
    end
    for (int e = 0; e < ENGINES; e++) fence(e, 30);
    l1_check(32'h6000, 8192);

    // overlapping bytes: the word must match one of the two grant orders
    axi.update_model = 0;
    overlap_checked = 0;
    pairs = '{
      '{'{0, 0, 4}, '{1, 2, 2}}, '{'{2, 4, 4}, '{4, 4, 4}}, '{'{3, 0, 2}, '{4, 0, 8}},
      '{'{1, 4, 4}, '{2, 6, 2}}, '{'{4, 2, 4}, '{0, 4, 4}}};
    for (int round = 0; round < 10; round++) begin
      foreach (pairs[p]) begin
        int word;
        int offset;
        logic [63:0] old;
        logic [63:0] first_data;
        logic [63:0] second_data;
        logic [63:0] axi_bytes;
        logic [63:0] seen;
        logic [63:0] order_a;
        logic [63:0] order_b;
        axi_burst burst;
        word = 32'h5000 + 8 * (round * 5 + p);
        axi_bytes = {rng.word(), rng.word()};
        for (int i = 0; i < 8; i++) old[8 * i +: 8] = l1[word + i];
        first_data = writer_bytes(pairs[p][0], axi_bytes);
        second_data = writer_bytes(pairs[p][1], axi_bytes);
        offset = round - 5;
        if (offset < 0) partial_write(pairs[p][1], word, axi_bytes);
        repeat (offset < 0 ? -offset : 0) @(posedge clk);
        partial_write(pairs[p][0], word, axi_bytes);
        repeat (offset > 0 ? offset : 0) @(posedge clk);
        if (offset >= 0) partial_write(pairs[p][1], word, axi_bytes);
        wait_all_quiet();
        while (!axi.quiet()) @(posedge clk);
        for (int e = 0; e < ENGINES; e++) fence(e, 30);
        order_a = merge(merge(old, pairs[p][0], first_data), pairs[p][1], second_data);
        order_b = merge(merge(old, pairs[p][1], second_data), pairs[p][0], first_data);
        axi.read_data.delete();
        burst = new(0, 4'(p), 32'(word & ~15), 1, 4, 2'b01);
        axi.queue_read(burst);
        while (burst.done_cycle == 0) @(posedge clk);
        seen = axi.read_data[0][64 * ((word / 8) % 2) +: 64];
        if (seen !== order_a && seen !== order_b)
          fail($sformatf("partial writes to %05h by requesters %0d and %0d: word %016h, expected %016h or %016h",
                         word, pairs[p][0].requester, pairs[p][1].requester, seen, order_a, order_b));
        for (int i = 0; i < 8; i++) l1[word + i] = seen[8 * i +: 8];
        overlap_checked++;
      end
    end
    axi.update_model = 1;
    l1_check(0, 32768);
    ring_read(REG_L1_CONFLICTS, conflicts_after);
    $display("FIGURE partial_l1_conflicts %0d", conflicts_after - conflicts_before);
    $display("partial: %0d disjoint and %0d overlapping trials", trials, overlap_checked);
    if (conflicts_after == conflicts_before)
      fail("no bank conflict was counted during the partial-write trials");
  endtask

  // store fence
  function automatic int bank_address(int bank, int row);
    return 128 * row + 8 * (bank ^ (row % 16));
  endfunction

  int fence_engine = -1;
  int fence_words [$];
  int fence_reads = 0;

  // stored words read after the result
  always @(posedge clk) begin
    if (fence_engine >= 0 && result_valid[fence_engine] && result_ready[fence_engine]) begin
      for (int i = fence_words.size() - 1; i >= 0; i--) begin
        axi_burst burst;
        burst = new(0, 4'(i), 32'(fence_words[i]), 1, 3, 2'b01);
        axi.queue_read(burst);
        fence_reads++;
      end
      fence_engine = -1;
    end
  end

  task automatic store_fence_round(int round);
    int bank;
    int row;
    int base;
    int stride;
    bit strided;
    logic [31:0] results [4];
    bank = rng.range(0, 15);
    row = 16 * rng.range(0, 3) + rng.range(0, 15);
    strided = round % 2 == 1;
    stride = strided ? 2048 : 4;
    base = bank_address(bank, row);
    if (!strided) base = base & ~31;
    results = '{csr_read(CSR_VL), enc_vmv_x_s(1, 5), enc_vsetivli(1, 8, 32), 32'hffff_ffff};
    for (int e = 0; e < ENGINES; e++) wait_quiet(e);
    while (!axi.quiet()) @(posedge clk);

    // same banks, other rows
    for (int e = 1; e < ENGINES; e++) begin
      int other;
      other = row ^ (4 * e);
      issue(e, enc_vsetivli(0, 8, 32));
      for (int i = 0; i < 6; i++)
        issue(e, enc_load(4 + i % 4, 32, strided), 32'(128 * other + 8 * ((base / 8) % 16 ^ row % 16 ^ other % 16)),
              32'(stride));
    end
    if (round % 4 == 2) begin
      axi_burst burst;
      burst = new(0, 4'd7, 32'((base ^ 32'h4000) & ~15), 32, 4, 2'b00);
      axi.queue_read(burst);
    end
    if (round % 4 == 3) begin
      axi_burst burst;
      burst = new(1, 4'd6, 32'((base ^ 32'h6000) & ~15), 24, 4, 2'b00);
      for (int n = 0; n < 24; n++) begin
        burst.data[n] = {rng.word(), rng.word(), rng.word(), rng.word()};
        burst.strb[n] = 16'hffff;
      end
      axi.queue_write(burst);
    end
    wait_cycles(4);

    // store, then a result
    fence_words.delete();
    for (int i = 0; i < 8; i++) begin
      int word;
      word = (base + stride * i) & 32'h7ff8;
      if (fence_words.size() == 0 || fence_words[$] != word) fence_words.push_back(word);
    end
    issue(0, enc_vsetivli(0, 8, 32));
    issue(0, enc_vmv_v_x(5), rng.word());
    wait_quiet(0);
    fence_engine = 0;
    issue(0, enc_store(5, 32, strided), 32'(base), 32'(stride));
    issue(0, results[round % 4]);
    wait_all_quiet();
    while (!axi.quiet()) @(posedge clk);
    if (fence_engine >= 0) fail($sformatf("store fence round %0d: no result seen", round));
    fence_engine = -1;
  endtask

  task automatic run_store_fence();
    l1_fill(0, 32768);
    for (int round = 0; round < 16; round++) store_fence_round(round);
    $display("store fence: %0d words read over AXI right after the result", fence_reads);
    l1_check(0, 32768);
  endtask

  // core reset with the control cores and the NoC side reset alongside
  task automatic core_reset_pulse(int width, int skew_ps);
    #(skew_ps * 1ps);
    rst_n = 0;

    // valids stay offered until the edge where the logic enters reset has passed
    repeat (4) @(posedge clk);
    hold_cores(1);
    axi.hold = 1;
    @(posedge clk);
    abandon_cores();
    axi.abandon();
    repeat (width - 5) @(posedge clk);
    #(rng.range(1, 1000) * 1ps);
    rst_n = 1;
  endtask

  // an access on every port in the first cycle after the reset ends
  task automatic after_reset_accesses();
    axi_burst write_burst;
    axi_burst read_burst;
    logic [31:0] data;
    logic [1:0] status;
    for (int e = 0; e < ENGINES; e++) begin
      issue(e, enc_vsetivli(1, 5, 32));
      issue(e, csr_read(CSR_VTYPE));
      issue(e, enc_vmv_x_s(1, 8 * e + 7));
    end
    write_burst = new(1, 4'd3, 32'h6000, 2, 4, 2'b01);
    for (int n = 0; n < 2; n++) begin
      write_burst.data[n] = {rng.word(), rng.word(), rng.word(), rng.word()};
      write_burst.strb[n] = 16'hffff;
    end
    read_burst = new(0, 4'd5, 32'h7800, 4, 4, 2'b01);
    axi.queue_write(write_burst);
    axi.queue_read(read_burst);
    hold_cores(0);
    axi.hold = 0;
    fork
      begin
        ring.read(REG_ID, data, status);
        if (!(status == RING_OK && data == ID_VALUE) && !(status == RING_CORE_RESET && data == 0))
          fail($sformatf("ring read of ID right after a core reset: status %0d data %08h", status, data));
      end
      begin
        wait_all_quiet();
        while (write_burst.done_cycle == 0 || read_burst.done_cycle == 0) @(posedge clk);
      end
    join
  endtask

  // ring reads of ID in the background, each with the outcome a core reset allows
  task automatic ring_id_reads();
    logic [31:0] data;
    logic [1:0] status;
    while (background) begin
      ring.read(REG_ID, data, status);
      if (!(status == RING_OK && data == ID_VALUE) && !(status == RING_CORE_RESET && data == 0))
        fail($sformatf("ring read of ID around a core reset: status %0d data %08h", status, data));
    end
  endtask

  task automatic run_core_reset();
    axi_burst long_write;
    axi_burst long_read;
    logic [31:0] data;
    logic [1:0] status;
    int completed;
    l1_fill(0, 32768);

    // mid-traffic: a long write half done, queued instructions, loads outstanding
    for (int round = 0; round < 3; round++) begin
      for (int e = 0; e < ENGINES; e++) begin
        set_pressure(e, 10, round == 0 ? 5 : 40);
        start_random(e, 400);
      end
      axi.w_gap_pct = 30;
      axi.r_ready_pct = 30;
      long_write = new(1, 4'd9, 32'h6000, 256, 4, 2'b01);
      for (int n = 0; n < 256; n++) begin
        long_write.data[n] = {rng.word(), rng.word(), rng.word(), rng.word()};
        long_write.strb[n] = 16'hffff;
      end
      long_read = new(0, 4'd10, 32'h7000, 128, 4, 2'b01);
      axi.queue_write(long_write);
      axi.queue_read(long_read);
      background = 1;
      threads_done = 0;
      fork
        begin
          ring_id_reads();
          threads_done++;
        end
      join_none
      while (long_write.beats_sent < 60 + 40 * round || core3.issued < 30) @(posedge clk);
      stage = $sformatf("mid-traffic reset %0d", round);
      core_reset_pulse(10 + 4 * round, rng.range(0, 1110));
      stage = $sformatf("accesses after reset %0d", round);
      after_reset_accesses();
      stage = $sformatf("traffic after reset %0d", round);
      background = 0;
      while (threads_done < 1) @(posedge clk);
      axi.w_gap_pct = 0;
      axi.r_ready_pct = 100;

      // the L1 below the untouched area is rewritten, the engines must work again
      l1_fill(0, 32'h7800);
      for (int e = 0; e < ENGINES; e++) begin
        set_pressure(e, 20, 60);
        start_random(e, 150);
      end
      wait_all_quiet();
      for (int e = 0; e < ENGINES; e++) dump(e);
      l1_check(0, 32768);
    end

    // a ring access at every phase of its handshake against a short core reset
    stage = "ring phases";
    ring_write(REG_SCRATCH, 32'h1357_9bdf);
    completed = 0;
    for (int phase = 0; phase < 24; phase++) begin
      bit write;
      logic [31:0] value;
      logic [31:0] scratch;
      write = phase % 2 == 1;
      value = 32'hc0de_0000 + 32'(phase);
      fork
        begin
          logic [31:0] rdata;
          logic [1:0] rstatus;
          ring.access(write, write ? REG_SCRATCH : REG_ID, value, rstatus, rdata);
          status = rstatus;
          data = rdata;
          completed++;
        end
        begin
          @(posedge ring_clk);
          #(phase * 3700ps);
          core_reset_pulse(9 + phase % 4, rng.range(0, 1110));
          hold_cores(0);
          axi.hold = 0;
        end
      join
      if (write) begin
        if (status != RING_OK && status != RING_CORE_RESET)
          fail($sformatf("ring write at reset phase %0d: status %0d", phase, status));
        wait_cycles(20);
        ring_read(REG_SCRATCH, scratch);
        if (scratch !== 0 && !(status == RING_OK && scratch == value))
          fail($sformatf("ring write at reset phase %0d: status %0d, SCRATCH then reads %08h", phase, status,
                         scratch));
      end else if (!(status == RING_OK && data == ID_VALUE) && !(status == RING_CORE_RESET && data == 0)) begin
        fail($sformatf("ring read at reset phase %0d: status %0d data %08h", phase, status, data));
      end
    end
    if (completed != 24) fail($sformatf("%0d of 24 ring accesses completed", completed));

    // accesses wholly inside a long core reset, and the clk-domain registers it clears
    stage = "long reset";
    ring_write(REG_SCRATCH, 32'h2468_ace0);
    ring_write(REG_COUNTER_CONTROL, 1);
    issue(2, 32'h0000_0000);
    wait_all_quiet();
    ring_expect(REG_ERROR, 32'h4, 32'h1f);
    rst_n = 0;
    hold_cores(1);
    axi.hold = 1;
    wait_cycles(10);
    abandon_cores();
    axi.abandon();
    repeat (4) @(posedge ring_clk);
    ring.read(REG_ID, data, status);
    if (status !== RING_CORE_RESET || data !== 0)
      fail($sformatf("ring read during a core reset: status %0d data %08h", status, data));
    ring.write(REG_SCRATCH, 32'h1111_2222, status);
    if (status !== RING_CORE_RESET) fail($sformatf("ring write during a core reset: status %0d", status));
    rst_n = 1;
    hold_cores(0);
    axi.hold = 0;
    wait_cycles(20);
    ring_expect(REG_SCRATCH, 0);
    ring_expect(REG_ERROR, 0, 32'h1f);
    ring_expect(REG_COUNTER_CONTROL, 0, 32'h3);
    for (int e = 0; e < ENGINES; e++) ring_expect(reg_engine_busy(e), 0);
    ring_expect(REG_L1_CONFLICTS, 0);
    ring_expect(REG_ID, ID_VALUE);
    $display("core_reset: %0d edges checked with every ready at 0, %0d releases with the AXI port ready at edge 5",
             reset_ready_checks, reset_release_checks);
  endtask

  // ring reset alone while the engines and the AXI port keep working
  task automatic ring_reset_pulse(int phase);
    logic [31:0] data;
    logic [1:0] status;
    repeat (phase) @(posedge ring_clk);
    #(rng.range(100, 9900) * 1ps);
    ring_rst_n = 0;
    ring.hold = 1;
    ring.abandon();
    repeat (10) @(posedge ring_clk);
    #100ps;
    ring_rst_n = 1;

    // the node leaves reset two edges after the release, so this word arrives at the third
    @(posedge ring_clk);
    #1ns;
    ring.hold = 0;
    ring.read(REG_SCRATCH, data, status);
    if (status !== RING_OK || data !== 32'h5a5a_1234)
      fail($sformatf("first ring access after a ring reset: status %0d data %08h", status, data));
  endtask

  task automatic run_ring_reset();
    logic [31:0] busy_before;
    logic [31:0] busy_after;
    l1_fill(0, 32768);
    ring_write(REG_SCRATCH, 32'h5a5a_1234);
    ring_write(REG_COUNTER_CONTROL, 1);
    issue(0, 32'hffff_ffff);
    wait_all_quiet();
    for (int e = 0; e < ENGINES; e++) begin
      set_pressure(e, 20, 60);
      start_random(e, 700);
    end
    axi.aw_gap_pct = 20;
    axi.b_ready_pct = 60;
    axi.r_ready_pct = 60;
    background = 1;
    threads_done = 0;
    fork
      begin
        while (background) begin
          if (axi.outstanding_writes() + axi.ar_queue.size() + axi.r_queue.size() < 4)
            axi_random_burst(AXI_REGION_BASE, AXI_REGION_BYTES, 0);
          @(posedge clk);
        end
        threads_done++;
      end
    join_none
    for (int phase = 0; phase < 8; phase++) begin
      logic [31:0] data;
      logic [1:0] status;
      ring_read(reg_engine_busy(1), busy_before);
      fork
        ring.read(REG_ID, data, status);
        begin
          ring.send_foreign(ring.header(0, 1, CLUSTER + 1, 8'hc0 + 8'(phase), 0, 12'h10), rng.word());
          ring_reset_pulse(phase);
        end
      join
      ring_expect(REG_ERROR, 32'h1, 32'h1);
      ring_expect(REG_COUNTER_CONTROL, 1, 32'h3);
      ring_read(reg_engine_busy(1), busy_after);
      if (busy_after <= busy_before && core1.random_left > 0)
        fail($sformatf("ENGINE1_BUSY did not advance across a ring reset: %0d then %0d", busy_before, busy_after));
      for (int i = 0; i < 3; i++) begin
        ring.send_foreign(ring.header(1, 0, CLUSTER - 1, 8'h90 + 8'(i), 2'b01, 12'h20), rng.word());
        ring.send_gap(1);
      end
    end
    wait_all_quiet();
    background = 0;
    while (threads_done < 1) @(posedge clk);
    while (!axi.quiet()) @(posedge clk);
    for (int e = 0; e < ENGINES; e++) begin
      set_pressure(e, 0, 100);
      dump(e);
    end
    l1_check(0, 32768);
  endtask

  // no counter can pass the clk cycles from its clear to the read
  function automatic void check_counter_span(logic [31:0] busy [ENGINES], logic [31:0] dotp [ENGINES],
                                             logic [31:0] conflicts, longint span);
    for (int e = 0; e < ENGINES; e++) begin
      if (busy[e] > span || dotp[e] > span)
        fail($sformatf("ENGINE%0d counters BUSY %0d DOTP %0d exceed the %0d cycles since the clear", e, busy[e],
                       dotp[e], span));
    end
    if (conflicts > span)
      fail($sformatf("L1_CONFLICTS %0d exceeds the %0d cycles since the clear", conflicts, span));
  endfunction

  longint counted_from;

  // register map, forwarding and the one-request rule over the ring
  task automatic run_ring();
    logic [31:0] data;
    logic [1:0] status;
    logic [31:0] busy [ENGINES];
    logic [31:0] dotp [ENGINES];
    logic [31:0] conflicts;
    logic [11:0] unknown [$];
    logic [11:0] read_only [$];
    logic [31:0] patterns [$];
    int beats;

    ring_expect(REG_ID, ID_VALUE);
    ring_expect(12'h003, ID_VALUE);
    read_lanes();
    ring_expect(REG_STATUS, 32'h3f, 32'h3f);
    ring_expect(REG_ERROR, 0, 32'h1f);
    ring_expect(REG_SCRATCH, 0);
    ring_expect(REG_COUNTER_CONTROL, 0, 32'h3);
    for (int e = 0; e < ENGINES; e++) begin
      ring_expect(reg_engine_busy(e), 0);
      ring_expect(reg_engine_dotp(e), 0);
    end
    ring_expect(REG_L1_CONFLICTS, 0);

    // scratch, and writes to read-only registers
    patterns = '{32'hffff_ffff, 32'h0, 32'ha5a5_a5a5, 32'h5a5a_5a5a, 32'h0123_4567};
    foreach (patterns[i]) begin
      ring_write(REG_SCRATCH, patterns[i]);
      ring_expect(12'h012, patterns[i]);
    end
    read_only = '{REG_ID, REG_CLUSTER, REG_STATUS, 12'h020, 12'h024, 12'h03c, REG_L1_CONFLICTS};
    foreach (read_only[i]) ring_write(read_only[i], 32'hdead_beef);
    ring_expect(REG_ID, ID_VALUE);
    read_lanes();
    ring_expect(12'h024, 0);
    ring_expect(REG_L1_CONFLICTS, 0);
    ring_expect(REG_SCRATCH, 32'h0123_4567);

    // addresses outside the map
    unknown = '{12'h018, 12'h01c, 12'h044, 12'h048, 12'h080, 12'h100, 12'h800, 12'hffc};
    foreach (unknown[i]) begin
      ring.read(unknown[i], data, status);
      if (status !== RING_ADDRESS_ERROR || data !== 0)
        fail($sformatf("ring read of unknown %03h: status %0d data %08h", unknown[i], status, data));
      ring.write(unknown[i], 32'hffff_ffff, status);
      if (status !== RING_ADDRESS_ERROR) fail($sformatf("ring write of unknown %03h: status %0d", unknown[i], status));
    end
    ring_expect(REG_SCRATCH, 32'h0123_4567);

    // ERROR flags are sticky and cleared by writing ones
    issue(2, enc_vmv_v_x(1), 5);
    wait_all_quiet();
    ring_expect(REG_ERROR, 32'h4, 32'h1f);
    ring_write(REG_ERROR, 32'h0);
    ring_write(REG_ERROR, 32'h1b);
    ring_expect(REG_ERROR, 32'h4, 32'h1f);
    ring_write(REG_ERROR, 32'h4);
    ring_expect(REG_ERROR, 32'h0, 32'h1f);
    for (int e = 0; e < ENGINES; e++) issue(e, 32'h0000_0000);
    wait_all_quiet();
    begin
      axi_burst burst;
      burst = new(0, 4'd1, 32'h0001_0000, 2, 4, 2'b01);
      axi.queue_read(burst);
      while (burst.done_cycle == 0) @(posedge clk);
    end
    ring_expect(REG_ERROR, 32'h1f, 32'h1f);
    ring_write(REG_ERROR, 32'h10);
    ring_expect(REG_ERROR, 32'h0f, 32'h1f);
    ring_write(REG_ERROR, 32'hffff_ffff);
    ring_expect(REG_ERROR, 32'h00, 32'h1f);

    // STATUS while an engine and the AXI port are held busy
    l1_fill(32'h100, 1024);
    set_pressure(1, 0, 0);
    for (int i = 0; i < 24; i++) issue(1, enc_vsetivli(1, i, 32));
    axi.r_ready_pct = 0;
    begin
      axi_burst burst;
      burst = new(0, 4'd2, 32'h0100, 64, 4, 2'b01);
      axi.queue_read(burst);
      wait_cycles(40);
      ring_expect(REG_STATUS, 32'h0d, 32'h3f);
      axi.r_ready_pct = 100;
      while (burst.done_cycle == 0) @(posedge clk);
    end
    wait_cycles(10);
    ring_expect(REG_STATUS, 32'h1d, 32'h3f);
    set_pressure(1, 0, 100);
    wait_all_quiet();
    wait_cycles(10);
    ring_expect(REG_STATUS, 32'h3f, 32'h3f);

    // counters: clear, run, stop
    l1_fill(0, 4096);
    for (int e = 0; e < ENGINES; e++) l1_fill(dump_base(e), 1024);
    counted_from = cycle;
    ring_write(REG_COUNTER_CONTROL, 32'h3);
    ring_expect(REG_COUNTER_CONTROL, 32'h1, 32'h3);
    issue(0, enc_vsetivli(0, 8, 32));
    issue(0, enc_csr(5, 0, 0, CSR_VMXFMT));
    issue(0, enc_load(2, 32, 0), 32'h0);
    issue(0, enc_load(3, 32, 0), 32'h40);
    for (int i = 0; i < 20; i++) issue(0, enc_vmxdotp(1, i == 0, 8, 0, 2, 3), 32'h3838_3838, 127);
    issue(0, enc_vmv_x_s(1, 8));
    // one word from every other engine at once
    for (int e = 1; e < ENGINES; e++) begin
      issue(e, enc_vsetivli(0, 8, 32));
      for (int i = 0; i < 4; i++) issue(e, enc_load(4 + i, 32, 1), 32'h100, 0);
    end
    wait_all_quiet();
    for (int e = 1; e < ENGINES; e++) fence(e);
    fence(0, 30);
    ring_write(REG_COUNTER_CONTROL, 32'h0);
    for (int e = 0; e < ENGINES; e++) begin
      ring_read(reg_engine_busy(e), busy[e]);
      ring_read(reg_engine_dotp(e), dotp[e]);
    end
    ring_read(REG_L1_CONFLICTS, conflicts);
    check_counter_span(busy, dotp, conflicts, cycle - counted_from);
    beats = 20 * ((8 + lanes - 1) / lanes);
    $display("ring counters: busy %0d %0d %0d %0d, dotp %0d %0d %0d %0d, conflicts %0d, lanes %0d",
             busy[0], busy[1], busy[2], busy[3], dotp[0], dotp[1], dotp[2], dotp[3], conflicts, lanes);
    if (dotp[0] < beats || dotp[0] > 3 * beats || busy[0] < dotp[0])
      fail($sformatf("ENGINE0 counters after %0d beats: DOTP %0d BUSY %0d", beats, dotp[0], busy[0]));
    for (int e = 1; e < ENGINES; e++) begin
      if (dotp[e] != 0 || busy[e] == 0)
        fail($sformatf("ENGINE%0d counters after loads only: DOTP %0d BUSY %0d", e, dotp[e], busy[e]));
    end
    if (conflicts == 0) fail("L1_CONFLICTS stayed 0 while three engines loaded from one bank");

    // stopped counters hold while the engines work and contend for one bank
    issue(0, enc_vsetivli(0, 8, 32));
    for (int i = 0; i < 8; i++) issue(0, enc_vmxdotp(1, 0, 8, 0, 2, 3), 32'h3838_3838, 127);
    for (int e = 1; e < ENGINES; e++) begin
      for (int i = 0; i < 4; i++) issue(e, enc_load(4 + i, 32, 1), 32'h100, 0);
    end
    wait_all_quiet();
    wait_cycles(50);
    for (int e = 0; e < ENGINES; e++) begin
      ring_expect(reg_engine_busy(e), busy[e]);
      ring_expect(reg_engine_dotp(e), dotp[e]);
    end
    ring_expect(REG_L1_CONFLICTS, conflicts);
    ring_write(REG_COUNTER_CONTROL, 32'h2);
    ring_expect(REG_COUNTER_CONTROL, 32'h0, 32'h3);
    for (int e = 0; e < ENGINES; e++) ring_expect(reg_engine_dotp(e), 0);
    ring_expect(REG_L1_CONFLICTS, 0);

    // foreign traffic passes unchanged one cycle later, responses of this cluster included
    for (int i = 0; i < 12; i++) begin
      logic [5:0] other;
      other = CLUSTER ^ 6'(1 << (i % 6));
      ring.send_foreign(ring.header(i % 2, i % 3 == 0, other, 8'ha0 + 8'(i), 2'(i % 4), 12'(i * 68)), rng.word());
      ring.send_gap(i % 3);
    end
    ring.send_foreign(ring.header(1, 0, CLUSTER, 8'hb0, 2'b00, REG_ID), 32'h1234_5678);
    ring.send_foreign(ring.header(1, 1, CLUSTER, 8'hb1, 2'b10, REG_SCRATCH), 0);
    repeat (40) @(posedge ring_clk);

    // a second request while one is served comes back as a request
    fork
      begin
        ring.read(REG_ID, data, status);
        if (status !== RING_OK || data !== ID_VALUE) fail($sformatf("ring read with a second request behind it: %0d %08h", status, data));
      end
      begin
        #1ps;
        ring.send_foreign(ring.header(0, 1, CLUSTER, 8'hb2, 2'b00, REG_SCRATCH), 32'hbad0_bad0);
      end
    join
    repeat (10) @(posedge ring_clk);
    ring_expect(REG_SCRATCH, 32'h0123_4567);

    // a response that must find a gap in a stream of foreign packets
    fork
      begin
        ring.read(REG_SCRATCH, data, status);
        if (status !== RING_OK || data !== 32'h0123_4567) fail($sformatf("ring read inside traffic: %0d %08h", status, data));
      end
      begin
        #1ps;
        for (int i = 0; i < 24; i++) begin
          ring.send_foreign(ring.header(0, 0, CLUSTER + 6'd3, 8'hc0 + 8'(i), 0, 12'h8), rng.word());
          if (i % 4 == 3) ring.send_gap(1);
        end
      end
    join

    // response inside an unbroken stream
    for (int delay = 0; delay < 14; delay++) begin
      while (!ring.quiet()) @(posedge ring_clk);
      ring.forward_cycles.delete();
      fork
        begin
          ring.read(REG_SCRATCH, data, status);
          if (status !== RING_OK || data !== 32'h0123_4567)
            fail($sformatf("ring read before a stream %0d cycles later: %0d %08h", delay, status, data));
        end
        begin
          #1ps;
          ring.send_gap(delay);
          for (int i = 0; i < 20; i++) begin
            logic [5:0] other;
            other = CLUSTER ^ 6'(1 << (i % 6));
            if (i % 2 == 0) ring.send_foreign(ring.header(0, i % 4 == 0, other, 8'hd0 + 8'(i), 0, 12'(8 * i)), rng.word());
            else ring.send_foreign(ring.header(1, i % 3 == 0, i % 3 == 1 ? CLUSTER : other, 8'hd0 + 8'(i), 2'(i % 3),
                                                12'(4 * i)), rng.word());
          end
        end
      join
      while (!ring.quiet()) @(posedge ring_clk);
      if (ring.forward_cycles.size() != 40)
        fail($sformatf("stream %0d cycles after a request: %0d of 40 words forwarded", delay, ring.forward_cycles.size()));
      else if (ring.response_cycle > ring.forward_cycles[0] && ring.response_cycle < ring.forward_cycles[$])
        fail($sformatf("stream %0d cycles after a request: response at cycle %0d splits the stream of cycles %0d to %0d",
                       delay, ring.response_cycle, ring.forward_cycles[0], ring.forward_cycles[$]));
      else if (ring.response_cycle > ring.forward_cycles[$] + 2)
        fail($sformatf("stream %0d cycles after a request: response at cycle %0d, %0d cycles after the stream",
                       delay, ring.response_cycle, ring.response_cycle - ring.forward_cycles[$]));
    end

    // second request while one is served
    for (int phase = 0; phase < 7; phase++) begin
      int earlier;
      earlier = ring.responses;
      fork
        begin
          if (phase % 2 == 0) ring.read(REG_ID, data, status);
          else ring.write(REG_SCRATCH, 32'h0123_4567, status);
          if (status !== RING_OK || (phase % 2 == 0 && data !== ID_VALUE))
            fail($sformatf("ring access with a second request at phase %0d: %0d %08h", phase, status, data));
        end
        begin
          #1ps;
          ring.send_gap(phase);
          ring.send_foreign(ring.header(0, phase % 2 == 0, CLUSTER, 8'hb8 + 8'(phase), 2'b00, REG_SCRATCH),
                            32'hbad0_0000 + 32'(phase));
        end
      join
      while (!ring.quiet()) @(posedge ring_clk);
      repeat (20) @(posedge ring_clk);
      if (ring.responses != earlier + 1)
        fail($sformatf("second request at phase %0d: %0d responses to the first", phase, ring.responses - earlier));
      ring_expect(REG_SCRATCH, 32'h0123_4567);
    end

    // With clk slower than ring_clk the node can still be closing one access when the next
    // request arrives. It then forwards the request, and the master sends it again. At the
    // stated clock a returned request stays an error.
    set_clk_period(12.5);
    ring.resend_returned = 1;
    for (int i = 0; i < 16; i++) begin
      ring_write(REG_SCRATCH, 32'h3c00_0000 + 32'(i));
      ring_expect(REG_SCRATCH, 32'h3c00_0000 + 32'(i));
    end
    ring_expect(REG_ID, ID_VALUE);
    set_clk_period(period_ns);
    ring.resend_returned = 0;

    repeat (60) @(posedge ring_clk);
    if (!ring.quiet()) fail("ring traffic still outstanding");
    $display("ring: %0d responses, %0d forwarded words, %0d requests sent again", ring.responses,
             ring.forwarded_words, ring.requests_returned);
  endtask

  // A vmxdotp right behind a load or a slide into its vs2 or vs1, while its scale registers
  // were written long before and are no longer buffered. Each round writes the scales again
  // and waits for them, so the head of the queue misses them with nothing pending on them.
  task automatic directed_settled_scales(int engine);
    int base;
    base = region_base(engine);
    issue(engine, enc_csr(5, 0, 0, CSR_VMXFMT));
    issue(engine, enc_vsetivli(0, 8, 32));
    for (int r = 8; r < 12; r++) issue(engine, enc_load(r, 32, 0), 32'(base + 32 * (r - 8)));
    for (int round = 0; round < 12; round++) begin
      issue(engine, enc_load(14, 32, 0), 32'(base + 1024 + 8 * round));
      issue(engine, enc_load(15, 32, 0), 32'(base + 1120 + 8 * round));
      issue(engine, enc_load(16, 32, 0), 32'(base + 1216 + 8 * round));
      wait_quiet(engine);

      case (round % 4)
        0: issue(engine, enc_load(8, 32, 0), 32'(base + 128 + 8 * round));
        1: issue(engine, enc_load(9, 32, 0), 32'(base + 256 + 8 * round));
        2: issue(engine, enc_slide(1, 8, 10, 1, round / 4 + 1));
        default: issue(engine, enc_load(11, 32, 0), 32'(base + 384 + 8 * round));
      endcase
      wait_cycles(round / 4);
      if (round % 4 == 3) issue(engine, enc_vmxdotp(1, 0, 20, 0, 11, 16), rng.data_word(), 32'(rng.scale_byte()));
      else issue(engine, enc_vmxdotp(0, 0, 20, 9, 8, 14));
      issue(engine, enc_vmv_x_s(1, 20));
    end
    dump(engine);
  endtask

  task automatic run_scale_fetch();
    for (int e = 0; e < ENGINES; e++) l1_fill(region_base(e), DUMP_OFFSET);
    threads_done = 0;
    for (int e = 0; e < ENGINES; e++) begin
      fork
        automatic int engine = e;
        begin
          directed_settled_scales(engine);
          threads_done++;
        end
      join_none
    end
    while (threads_done < ENGINES) @(posedge clk);
    wait_all_quiet();
    for (int e = 0; e < ENGINES; e++) begin
      fence(e);
      l1_check(region_base(e), REGION_BYTES);
    end
  endtask

  // issue-to-result latencies seen at the pins
  // engine 0 only, whose control core logs its transfer cycles
  task automatic measure(logic [31:0] instr, logic [31:0] rs1, logic [31:0] rs2, int register, output int latency);
    wait_quiet(0);
    wait_cycles(30);
    core0.issue_cycles.delete();
    core0.result_cycles.delete();
    core0.log_cycles = 1;
    issue(0, instr, rs1, rs2);
    issue(0, enc_vmv_x_s(1, register));
    wait_quiet(0);
    core0.log_cycles = 0;
    latency = int'(core0.result_cycles[0] - core0.issue_cycles[0]);
  endtask

  // The two scale buffer entries must serve alike. A .vv whose upper scale register is
  // buffered fetches its lower one at the head into the other entry, once entry 0 and once
  // entry 1, and must reach its result in the same number of cycles.
  task automatic scale_entry_rounds(output int cycles [2]);
    issue(0, enc_vsetivli(0, 8, 32));
    for (int round = 0; round < 2; round++) begin
      for (int r = 20; r < 26; r++) issue(0, enc_vmv_v_x(r), 32'h3f80_3f80 + 32'(r));
      issue(0, enc_vmv_x_s(1, 25));
      issue(0, enc_vmxdotp(1, 0, 10, 0, 2, round == 0 ? 20 : 25), 32'h3838_3838, 127);
      issue(0, enc_vmv_x_s(1, 10));
      issue(0, enc_vmxdotp(1, 0, 11, 0, 2, round == 0 ? 25 : 20), 32'h3838_3838, 127);
      issue(0, enc_vmv_x_s(1, 11));
      wait_quiet(0);
      wait_cycles(30);
      core0.issue_cycles.delete();
      core0.result_cycles.delete();
      core0.log_cycles = 1;
      issue(0, enc_vmxdotp(0, 0, 14, 1, 2, 24));
      issue(0, enc_vmv_x_s(1, 14));
      wait_quiet(0);
      core0.log_cycles = 0;
      cycles[round] = int'(core0.result_cycles[0] - core0.issue_cycles[0]);
    end
    issue(0, enc_vsetivli(0, lanes, 32));
  endtask

  // A load into bank 0 while every beat of the arithmetic unit writes bank 0 gets its word
  // in only through a write slot, which costs the stream exactly one empty beat. Round 0
  // fills the scale buffer, round 1 runs the stream alone and round 2 with the load.
  task automatic slot_rounds(output int cycles [3]);
    for (int round = 0; round < 3; round++) begin
      wait_cycles(30);
      core0.issue_cycles.delete();
      core0.result_cycles.delete();
      core0.log_cycles = 1;
      issue(0, enc_vsetivli(0, 1, 32));
      if (round != 1) issue(0, enc_load(16, 32, 0), 32'(1024 + 8 * round));
      else issue(0, enc_csr(5, 0, 0, CSR_VMXFMT));
      for (int i = 0; i < 24; i++) issue(0, enc_vmxdotp(1, 0, 8 + i % 6, 0, 2, 4), 32'h3838_3838, 127);
      issue(0, enc_vmv_x_s(1, 16));
      issue(0, enc_vmv_x_s(1, 13));
      wait_quiet(0);
      core0.log_cycles = 0;
      cycles[round] = int'(core0.result_cycles[$] - core0.issue_cycles[0]);
    end
    issue(0, enc_vsetivli(0, lanes, 32));
  endtask

  // A .vf whose scale register is buffered runs its beats while the next vmxdotp names one
  // that is not, and the other entry holds a register that nothing uses. The second one's
  // scales must be read as soon as it reaches the head, so its first beat follows the last
  // beat of the first, or its own latency from issue, whichever is later. The second one is
  // a .vf (rounds 0 to 11) or a .vv whose upper scale is the buffered one (rounds 12 to 23).
  // Each group places the buffered register in entry 1 and then in entry 0, and issues the
  // second one 1 to 6 cycles behind the first. Either form reads one scale register at the
  // head, so both take the .vf's latency from their own issue.
  localparam int PREFETCH_ROUNDS = 24;

  task automatic scale_prefetch_rounds(output int measured [PREFETCH_ROUNDS], output int expected [PREFETCH_ROUNDS]);
    int beats;
    int first_write;
    beats = (8 + lanes - 1) / lanes;
    for (int round = 0; round < PREFETCH_ROUNDS; round++) begin
      bit pair;
      int target;
      int gap;
      pair = round >= 12;
      target = (round / 6) % 2;
      gap = round % 6 + 1;

      // entry 0 gets the first fetch after the writes drop both
      issue(0, enc_vsetivli(0, 8, 32));
      for (int r = 20; r < 26; r++) issue(0, enc_vmv_v_x(r), 32'h3f80_3f80 + 32'(r));
      issue(0, enc_vmxdotp(1, 0, 10, 0, 2, target == 0 ? 20 : 23), 32'h3838_3838, 127);
      issue(0, enc_vmxdotp(1, 0, 11, 0, 2, target == 0 ? 23 : 20), 32'h3838_3838, 127);
      issue(0, enc_vmv_x_s(1, 11));
      wait_quiet(0);
      wait_cycles(30);

      core0.issue_cycles.delete();
      core0.result_cycles.delete();
      core0.log_cycles = 1;
      issue(0, enc_vmxdotp(1, 0, 12, 0, 2, 23), 32'h3838_3838, 127);
      wait_cycles(gap);
      if (pair) issue(0, enc_vmxdotp(0, 0, 13, 1, 3, 22));
      else issue(0, enc_vmxdotp(1, 0, 13, 0, 3, 24), 32'h3838_3838, 126);
      issue(0, enc_vmv_x_s(1, 13));
      wait_quiet(0);
      core0.log_cycles = 0;

      first_write = int'(core0.issue_cycles[0]) + LATENCY_VF - ARITH_READ_PATH + beats;
      if (first_write < int'(core0.issue_cycles[1]) + LATENCY_VF - ARITH_READ_PATH)
        first_write = int'(core0.issue_cycles[1]) + LATENCY_VF - ARITH_READ_PATH;
      expected[round] = first_write + beats - 1 + ARITH_READ_PATH - int'(core0.issue_cycles[0]);
      measured[round] = int'(core0.result_cycles[0] - core0.issue_cycles[0]);
      $display("latency: scale prefetch round %0d, %s %0d cycles behind the .vf, fetch into entry %0d: %0d cycles, expected %0d",
               round, pair ? ".vv" : ".vf", int'(core0.issue_cycles[1] - core0.issue_cycles[0]), target, measured[round],
               expected[round]);
    end
    issue(0, enc_vsetivli(0, lanes, 32));
  endtask

  task automatic run_latency();
    int latency;
    int slot_cycles [3];
    int entry_cycles [2];
    int prefetch_cycles [PREFETCH_ROUNDS];
    int prefetch_expected [PREFETCH_ROUNDS];
    int lost_total;
    int lost_worst;
    int worst_vf;
    int worst_vv;
    int best_vf;
    int best_vv;
    int worst_load;
    int warm_vv;
    int unused_vv;
    int evicted_vv;
    int lone_move;
    read_lanes();
    lone_move = 0;
    l1_fill(0, 4096);
    issue(0, enc_csr(5, 0, 0, CSR_VMXFMT));
    issue(0, enc_vsetivli(0, 8, 32));
    for (int r = 1; r < 8; r++) issue(0, enc_load(r, 32, 0), 32'(64 * r));
    issue(0, enc_vsetivli(0, lanes, 32));
    scale_entry_rounds(entry_cycles);
    scale_prefetch_rounds(prefetch_cycles, prefetch_expected);
    slot_rounds(slot_cycles);
    $display("FIGURE latency_slot_stream_cycles %0d", slot_cycles[1]);
    $display("FIGURE latency_slot_load_cycles %0d", slot_cycles[2]);
    if (slot_cycles[2] != slot_cycles[1] + 1)
      fail($sformatf("a stream of dot products takes %0d cycles alone and %0d beside a one-word load, not one more",
                     slot_cycles[1], slot_cycles[2]));
    $display("FIGURE latency_scale_entry0_cycles %0d", entry_cycles[0]);
    $display("FIGURE latency_scale_entry1_cycles %0d", entry_cycles[1]);
    if (entry_cycles[0] != entry_cycles[1])
      fail($sformatf("a .vv with one scale buffered takes %0d cycles with the other fetched into entry 0, %0d into entry 1",
                     entry_cycles[0], entry_cycles[1]));
    lost_total = 0;
    lost_worst = 0;
    foreach (prefetch_cycles[round]) begin
      lost_total += prefetch_cycles[round] - prefetch_expected[round];
      if (prefetch_cycles[round] - prefetch_expected[round] > lost_worst)
        lost_worst = prefetch_cycles[round] - prefetch_expected[round];
    end
    $display("FIGURE latency_scale_prefetch_lost_cycles %0d", lost_total);
    $display("FIGURE latency_scale_prefetch_worst_lost_cycles %0d", lost_worst);
    foreach (prefetch_cycles[round]) begin
      if (prefetch_cycles[round] != prefetch_expected[round])
        fail($sformatf("scale prefetch round %0d: vmv.x.s result %0d cycles after the first vmxdotp, expected %0d",
                       round, prefetch_cycles[round], prefetch_expected[round]));
    end
    worst_vf = 0;
    worst_vv = 0;
    best_vf = 1000;
    best_vv = 1000;
    worst_load = 0;
    warm_vv = 0;
    // a lone vmv.x.s gives the front end and the read path
    for (int round = 0; round < 3; round++) begin
      wait_quiet(0);
      wait_cycles(30);
      core0.issue_cycles.delete();
      core0.result_cycles.delete();
      core0.log_cycles = 1;
      issue(0, enc_vmv_x_s(1, 3));
      wait_quiet(0);
      core0.log_cycles = 0;
      if (int'(core0.result_cycles[0] - core0.issue_cycles[0]) > lone_move)
        lone_move = int'(core0.result_cycles[0] - core0.issue_cycles[0]);
    end

    for (int round = 0; round < 3; round++) begin
      // vf with a scale register that was just written
      issue(0, enc_load(4, 32, 0), 32'(1024 + 32 * round));
      issue(0, enc_vmv_x_s(1, 4));
      measure(enc_vmxdotp(1, 0, 8, 0, 2, 4), 32'h3838_3838, 127, 8, latency);
      if (latency > worst_vf) worst_vf = latency;
      if (latency < best_vf) best_vf = latency;

      // vv whose two scale registers were just loaded
      issue(0, enc_load(6, 32, 0), 32'(2048 + 32 * round));
      issue(0, enc_load(7, 32, 0), 32'(2080 + 32 * round));
      issue(0, enc_vmv_x_s(1, 7));
      measure(enc_vmxdotp(0, 0, 9, 1, 2, 6), 0, 0, 9, latency);
      if (latency > worst_vv) worst_vv = latency;
      if (latency < best_vv) best_vv = latency;
      measure(enc_vmxdotp(0, 0, 9, 1, 2, 6), 0, 0, 9, latency);
      if (latency > warm_vv) warm_vv = latency;

      // a load of one 64-bit word
      issue(0, enc_vsetivli(0, 2, 32));
      measure(enc_load(10, 32, 0), 32'(3000 + 8 * round), 0, 10, latency);
      if (latency > worst_load) worst_load = latency;
      issue(0, enc_vsetivli(0, lanes, 32));
    end
    // vv scales never used, then evicted
    wait_quiet(0);
    issue(0, enc_load(12, 32, 0), 32'(2400));
    issue(0, enc_load(13, 32, 0), 32'(2432));
    issue(0, enc_vmv_x_s(1, 13));
    measure(enc_vmxdotp(0, 0, 9, 1, 2, 12), 0, 0, 9, latency);
    unused_vv = latency;
    measure(enc_vmxdotp(0, 0, 9, 1, 2, 6), 0, 0, 9, latency);
    evicted_vv = latency;
    $display("FIGURE latency_vv_unused_cycles %0d", unused_vv);
    $display("FIGURE latency_vv_evicted_cycles %0d", evicted_vv);
    $display("latency: vv issue to accumulator write %0d (fresh), %0d (never used), %0d (evicted), limit 12",
             worst_vv - ARITH_READ_PATH, unused_vv - ARITH_READ_PATH, evicted_vv - ARITH_READ_PATH);
    if (unused_vv > LATENCY_VV_MAX || evicted_vv > LATENCY_VV_MAX)
      fail($sformatf("vmxdotp.vv with scales not in the buffer to vmv.x.s result: %0d and %0d cycles, limit %0d",
                     unused_vv, evicted_vv, LATENCY_VV_MAX));
    $display("FIGURE latency_vmv_cycles %0d", lone_move);
    $display("FIGURE latency_vf_cycles %0d", worst_vf);
    $display("FIGURE latency_vv_cycles %0d", worst_vv);
    $display("FIGURE latency_vv_warm_cycles %0d", warm_vv);
    $display("FIGURE latency_load_cycles %0d", worst_load);
    if (lone_move != LONE_MOVE)
      fail($sformatf("a lone vmv.x.s takes %0d cycles, the latency bounds assume %0d", lone_move, LONE_MOVE));
    if (worst_vf != LATENCY_VF || best_vf != LATENCY_VF)
      fail($sformatf("vmxdotp.vf to vmv.x.s result: %0d to %0d cycles, expected %0d", best_vf, worst_vf, LATENCY_VF));
    if (worst_vv != LATENCY_VV_FRESH || best_vv != LATENCY_VV_FRESH)
      fail($sformatf("vmxdotp.vv with fresh scales to vmv.x.s result: %0d to %0d cycles, expected %0d", best_vv, worst_vv,
                     LATENCY_VV_FRESH));
    if (warm_vv > LATENCY_VV_MAX)
      fail($sformatf("vmxdotp.vv with buffered scales to vmv.x.s result: %0d cycles, limit %0d", warm_vv, LATENCY_VV_MAX));
    if (worst_load > LATENCY_LOAD_MAX) fail($sformatf("vle32 to vmv.x.s result: %0d cycles, limit %0d", worst_load, LATENCY_LOAD_MAX));
  endtask

  // clocks running with nothing issued
  bit idle_window = 0;

  task automatic run_idle();
    int busy_edges;
    wait_cycles(100);
    $display("FIGURE idle_start_ns %0.3f", $realtime / 1ns);
    busy_edges = 0;
    idle_window = 1;
    repeat (2000) begin
      @(posedge clk);
      if (result_valid != 0 || axi_bvalid || axi_rvalid || ring_out_valid) busy_edges++;
    end
    idle_window = 0;
    $display("FIGURE idle_end_ns %0.3f", $realtime / 1ns);
    if (busy_edges != 0) fail($sformatf("%0d edges with an output valid during the idle window", busy_edges));
    ring_expect(REG_STATUS, 32'h3f, 32'h3f);
  endtask

  // sustained workload: C = A * B, 64 x 64, inner dimension 128, MXFP8 E4M3, FP32 accumulation
  localparam int WORKLOAD_A = 0;
  localparam int WORKLOAD_A_SCALES = 8192;
  localparam int WORKLOAD_B = 8448;
  localparam int WORKLOAD_B_SCALES = 16640;
  localparam int WORKLOAD_C = 16896;
  localparam int WORKLOAD_BYTES = 33280;

  logic [7:0] workload [0:WORKLOAD_BYTES - 1];

  // loop bounds as variables, so that the kernel loops stay loops in the simulator
  int tiles;
  int blocks;
  int tile_rows;

  function automatic logic [31:0] a_word(int m, int k);
    return {workload[WORKLOAD_A + 128 * m + 4 * k + 3], workload[WORKLOAD_A + 128 * m + 4 * k + 2],
            workload[WORKLOAD_A + 128 * m + 4 * k + 1], workload[WORKLOAD_A + 128 * m + 4 * k]};
  endfunction

  function automatic logic [31:0] b_word(int k, int n);
    return {workload[WORKLOAD_B + 64 * (4 * k + 3) + n], workload[WORKLOAD_B + 64 * (4 * k + 2) + n],
            workload[WORKLOAD_B + 64 * (4 * k + 1) + n], workload[WORKLOAD_B + 64 * (4 * k) + n]};
  endfunction

  function automatic logic [7:0] a_scale(int m, int q);
    return workload[WORKLOAD_A_SCALES + 4 * m + q];
  endfunction

  function automatic logic [7:0] b_scale(int q, int n);
    return workload[WORKLOAD_B_SCALES + 64 * q + n];
  endfunction

  // the kernel of one engine: rows 16e to 16e+15, tiles of 8 columns, B one block ahead
  task automatic workload_stream(int engine);
    int block;
    int software_block;
    issue(engine, enc_csr(5, 0, 0, CSR_VMXFMT));
    issue(engine, enc_vsetivli(0, 8, 32));
    issue(engine, enc_load(16, 32, 1), 32'h0000, 128);
    issue(engine, enc_load(20, 16, 0), 32'h2000);
    block = 0;
    software_block = 0;
    for (int tile = 0; tile < tiles; tile++) begin
      for (int k = 0; k < blocks; k++) begin
        int next_k;
        int next_tile;
        next_k = (k + 1) % 32;
        next_tile = k == 31 ? tile + 1 : tile;
        if (next_tile < 8) begin
          issue(engine, enc_load(16 + (block + 1) % 3, 32, 1), 32'(128 * 8 * next_tile + 4 * next_k), 128);
          if (next_k % 8 == 0)
            issue(engine, enc_load(20 + (software_block + 1) % 2, 16, 0), 32'(32'h2000 + 64 * (next_k / 8) + 8 * next_tile));
        end
        for (int r = 0; r < tile_rows; r++) begin
          int m;
          m = 16 * engine + r;
          issue(engine, enc_vmxdotp(1, k == 0, r, 0, 16 + block % 3, 20 + software_block % 2), a_word(m, k),
                32'(a_scale(m, k / 8)));
        end
        block++;
        if (k % 8 == 7) software_block++;
      end
      for (int r = 0; r < tile_rows; r++) issue(engine, enc_store(r, 32, 0), 32'(32'h2100 + 256 * (16 * engine + r) + 32 * tile));
    end

    // a load of the last stored word ends the kernel of this engine
    issue(engine, enc_load(31, 32, 0), 32'(32'h2100 + 256 * (16 * engine + 15) + 32 * 7));
    issue(engine, enc_vmv_x_s(1, 31));
  endtask

  task automatic run_workload();
    logic [7:0] image [$];
    longint start;
    longint finish;
    real percent;
    real end_ns;
    logic [31:0] busy [ENGINES];
    logic [31:0] dotp [ENGINES];
    logic [31:0] conflicts;
    longint not_ready;
    longint nothing;
    int mismatches;
    logic [7:0] last_byte;
    // a short file leaves the last byte as it was, so it is read over two different fills
    for (int i = 0; i < WORKLOAD_BYTES; i++) workload[i] = 8'h00;
    $readmemh("tests/cases/workload.hex", workload);
    last_byte = workload[WORKLOAD_BYTES - 1];
    for (int i = 0; i < WORKLOAD_BYTES; i++) workload[i] = 8'hff;
    $readmemh("tests/cases/workload.hex", workload);
    if (workload[WORKLOAD_BYTES - 1] !== last_byte) fail("tests/cases/workload.hex is incomplete");
    tiles = 64 / 8;
    blocks = 128 / 4;
    tile_rows = 64 / ENGINES;
    read_lanes();

    // B column-major, its scales, and C overwritten with junk, all over AXI
    for (int n = 0; n < 64; n++)
      for (int k = 0; k < 32; k++)
        for (int j = 0; j < 4; j++) image.push_back(workload[WORKLOAD_B + 64 * (4 * k + j) + n]);
    for (int q = 0; q < 4; q++)
      for (int n = 0; n < 64; n++) image.push_back(b_scale(q, n));
    l1_write(0, image);
    l1_fill(32'h2100, 16384);

    counted_from = cycle;
    ring_write(REG_COUNTER_CONTROL, 3);
    core0.first_issue = -1;
    core1.first_issue = -1;
    core2.first_issue = -1;
    core3.first_issue = -1;
    for (int e = 0; e < ENGINES; e++) workload_stream(e);
    core0.measure = 1;
    core1.measure = 1;
    core2.measure = 1;
    core3.measure = 1;
    wait_all_quiet();
    finish = cycle;
    end_ns = $realtime / 1ns;
    core0.measure = 0;
    core1.measure = 0;
    core2.measure = 0;
    core3.measure = 0;
    ring_write(REG_COUNTER_CONTROL, 0);

    start = core0.first_issue;
    if (core1.first_issue < start) start = core1.first_issue;
    if (core2.first_issue < start) start = core2.first_issue;
    if (core3.first_issue < start) start = core3.first_issue;
    percent = 100.0 * 64.0 * 64.0 * 128.0 / (real'(finish - start) * real'(ENGINES * lanes * 4));
    for (int e = 0; e < ENGINES; e++) begin
      ring_read(reg_engine_busy(e), busy[e]);
      ring_read(reg_engine_dotp(e), dotp[e]);
    end
    ring_read(REG_L1_CONFLICTS, conflicts);
    check_counter_span(busy, dotp, conflicts, cycle - counted_from);
    not_ready = core0.stall_not_ready + core1.stall_not_ready + core2.stall_not_ready + core3.stall_not_ready;
    nothing = core0.stall_nothing + core1.stall_nothing + core2.stall_nothing + core3.stall_nothing;

    $display("FIGURE mxfp8_sustained_pct %0.2f", percent);
    $display("FIGURE workload_cycles %0d", finish - start);
    $display("FIGURE workload_start_ns %0.3f", end_ns - real'(finish - start) * period_ns);
    $display("FIGURE workload_end_ns %0.3f", end_ns);
    $display("FIGURE workload_lanes %0d", lanes);
    $display("FIGURE workload_products_per_engine_cycle %0.2f", 64.0 * 64.0 * 128.0 / (real'(finish - start) * ENGINES));
    $display("FIGURE workload_l1_conflicts %0d", conflicts);
    for (int e = 0; e < ENGINES; e++) begin
      $display("FIGURE workload_engine%0d_busy %0d", e, busy[e]);
      $display("FIGURE workload_engine%0d_dotp %0d", e, dotp[e]);
    end
    $display("FIGURE workload_stall_not_ready_cycles %0d", not_ready);
    $display("FIGURE workload_stall_nothing_offered_cycles %0d", nothing);

    // C: the reference chain, the generator's exact values, and the engines' stores read over AXI
    mismatches = 0;
    for (int m = 0; m < 64; m++) begin
      for (int n = 0; n < 64; n++) begin
        logic [31:0] acc;
        logic [31:0] expected;
        logic [31:0] stored;
        int address;
        acc = 0;
        for (int k = 0; k < 32; k++) acc = mx_dot_acc(0, 0, a_word(m, k), b_word(k, n), a_scale(m, k / 8),
                                                       b_scale(k / 8, n), acc);
        address = 32'h2100 + 256 * m + 4 * n;
        expected = {workload[WORKLOAD_C + 4 * (64 * m + n) + 3], workload[WORKLOAD_C + 4 * (64 * m + n) + 2],
                    workload[WORKLOAD_C + 4 * (64 * m + n) + 1], workload[WORKLOAD_C + 4 * (64 * m + n)]};
        stored = {l1[address + 3], l1[address + 2], l1[address + 1], l1[address]};
        if (acc !== expected || stored !== acc) begin
          if (mismatches < 10)
            fail($sformatf("C[%0d][%0d]: model chain %08h, generator %08h, engine model %08h", m, n, acc, expected,
                           stored));
          mismatches++;
        end
      end
    end
    l1_check(32'h2100, 16384);
    for (int e = 0; e < ENGINES; e++) begin
      if (dotp[e] < 8 * 512 * ((8 + lanes - 1) / lanes) || dotp[e] > busy[e])
        fail($sformatf("ENGINE%0d counters: DOTP %0d BUSY %0d for %0d beats", e, dotp[e], busy[e],
                       8 * 512 * ((8 + lanes - 1) / lanes)));
    end
  endtask

  // run selection and the verdict
  int watchdog_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(seed * 1000003 + 17);
    core0.configure(0, seed);
    core1.configure(1, seed);
    core2.configure(2, seed);
    core3.configure(3, seed);
    axi.seed(seed);
    power_on_reset();
    case (test_name)
      "directed": run_directed();
      "random": run_random();
      "axi": run_axi();
      "partial": begin
        run_partial();
        run_store_fence();
      end
      "store_fence": run_store_fence();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring": run_ring();
      "latency": run_latency();
      "idle": run_idle();
      "workload": run_workload();
      "scale_fetch": run_scale_fetch();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    int total;
    wait_cycles(50);
    for (int e = 0; e < ENGINES; e++) if (!quiet(e)) fail($sformatf("engine %0d has work outstanding at the end", e));
    if (!axi.quiet()) fail("AXI bursts outstanding at the end");
    if (!ring.quiet()) fail("ring traffic outstanding at the end");
    total = errors + agent_errors() + axi.errors + ring.errors;
    if (observer != null) begin
      total += observer.errors;
      $display("bank writes: %0d fences and write responses checked, %0d errors", observer.checks, observer.errors);
    end
    $display("%s: %0d cycles, %0d instructions, %0d results, %0d AXI bursts, %0d ring responses, %0d errors",
             test_name, cycle, core0.issued + core1.issued + core2.issued + core3.issued,
             core0.results + core1.results + core2.results + core3.results, axi.writes_done + axi.reads_done,
             ring.responses, total);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "directed";
    case (name)
      "idle", "latency": watchdog_ns = 100_000;
      "workload", "random", "core_reset": watchdog_ns = 400_000;
      default: watchdog_ns = 300_000;
    endcase
    #(watchdog_ns * 1ns);
    $display("watchdog: engines %0d %0d %0d %0d issued, pending %0d %0d %0d %0d, expected %0d %0d %0d %0d",
             core0.issued, core1.issued, core2.issued, core3.issued, issue_queue[0].size(), issue_queue[1].size(),
             issue_queue[2].size(), issue_queue[3].size(), core0.expected.size(), core1.expected.size(),
             core2.expected.size(), core3.expected.size());
    $display("watchdog: axi aw %0d w %0d b %0d ar %0d r %0d, ring waiting %0d, stage %s, quiet %0d%0d%0d%0d",
             axi.aw_queue.size(), axi.w_queue.size(), axi.b_queue.size(), axi.ar_queue.size(), axi.r_queue.size(),
             ring.waiting, stage, quiet(0), quiet(1), quiet(2), quiet(3));
    fail($sformatf("watchdog: %s did not finish within %0d ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
