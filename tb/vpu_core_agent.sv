module vpu_core_agent (
  input  logic        clk,
  output logic        issue_valid,
  input  logic        issue_ready,
  output logic [31:0] issue_instr,
  output logic [31:0] issue_rs1,
  output logic [31:0] issue_rs2,
  output logic [3:0]  issue_tag,
  input  logic        result_valid,
  output logic        result_ready,
  input  logic [31:0] result_data,
  input  logic [3:0]  result_tag,
  input  logic        result_error
);

  import vpu_ref_pkg::*;
  import vpu_tb_pkg::*;

  typedef struct {
    logic [31:0] data;
    logic [3:0]  tag;
    bit          error;
    logic [31:0] instr;
    longint      issued;
    time         issued_at;
  } expect_t;

  int engine = 0;
  engine_model model;
  tb_random rng;
  stream_gen generator;

  expect_t expected [$];
  longint issue_cycles [$];
  longint result_cycles [$];

  // judging starts after reset
  bit armed = 0;

  // back-pressure and mode settings, written by the test
  int gap_pct = 0;
  int ready_pct = 100;
  bit hold = 0;
  bit log_cycles = 0;
  bit measure = 0;
  int random_left = 0;
  bit trace = 0;

  longint cycle = 0;
  int errors = 0;
  int issued = 0;
  int results = 0;
  longint stall_not_ready = 0;
  longint stall_nothing = 0;
  longint first_issue = -1;
  longint last_issue = -1;

  logic [3:0] next_tag = 0;
  logic last_result_valid = 0;
  logic last_result_ready = 0;
  logic [36:0] last_result_payload = 0;

  initial begin
    model = new();
    rng = new(1);
    issue_valid = 0;
    issue_instr = 0;
    issue_rs1 = 0;
    issue_rs2 = 0;
    issue_tag = 0;
    result_ready = 0;
  end

  function automatic void configure(int engine_index, longint seed);
    int traced;
    engine = engine_index;
    if ($value$plusargs("trace_engine=%d", traced)) trace = traced == engine_index;
    rng = new(seed * 31 + engine_index + 5);
    generator = new(engine_index, seed);
  endfunction

  // everything handed over has been issued and answered
  function automatic bit quiet();
    return issue_queue[engine].size() == 0 && random_left == 0 && !issue_valid && expected.size() == 0;
  endfunction

  // the core model is reset with the core domain: work in flight is dropped
  function automatic void abandon();
    issue_queue[engine].delete();
    expected.delete();
    random_left = 0;
    model.reset();
    next_tag = 0;
    if (observer != null) observer.engine_abandon(engine);
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("engine %0d: %s", engine, message);
  endfunction

  always @(posedge clk) begin
    bit offered;
    cycle++;
    if (!armed) begin
      last_result_valid = 0;
      last_result_ready = 0;
      issue_valid <= 0;
      result_ready <= 0;
    end else begin
      offered = issue_valid;

      // result port rules: valid holds with its payload until taken
      if (last_result_valid && !last_result_ready && !hold) begin
        if (!result_valid) fail("result_valid dropped before the transfer");
        else if ({result_data, result_tag, result_error} != last_result_payload)
          fail("result payload changed while waiting for result_ready");
      end
      last_result_valid = result_valid;
      last_result_ready = result_ready;
      last_result_payload = {result_data, result_tag, result_error};

      // results, in issue order
      if (result_valid && result_ready) begin
        results++;
        if (log_cycles) result_cycles.push_back(cycle);
        if (expected.size() == 0) begin
          fail($sformatf("unexpected result data %08h tag %0d error %0d (lost or repeated)",
                         result_data, result_tag, result_error));
        end else begin
          expect_t head;
          head = expected.pop_front();
          if (observer != null) observer.engine_result(engine, head.issued_at);
          if (result_data !== head.data || result_tag !== head.tag || result_error !== head.error)
            fail($sformatf("instr %08h issued at cycle %0d: result %08h tag %0d error %0d, expected %08h tag %0d error %0d",
                           head.instr, head.issued, result_data, result_tag, result_error,
                           head.data, head.tag, head.error));
        end
      end

      // issue transfer: the model executes in issue order
      if (issue_valid && issue_ready && !hold) begin
        bit has_result;
        bit error;
        logic [31:0] value;
        model.step(issue_instr, issue_rs1, issue_rs2, has_result, value, error);
        if (trace) $display("engine %0d cycle %0d: issue %08h rs1 %08h rs2 %08h tag %0d, vl %0d vtype %08h%s", engine,
                            cycle, issue_instr, issue_rs1, issue_rs2, issue_tag, model.vl, model.vtype,
                            error ? " illegal" : "");
        if (has_result) expected.push_back('{value, issue_tag, error, issue_instr, cycle, $time});
        if (observer != null && model.store_bytes.size() > 0) observer.engine_store(engine, model.store_bytes);
        issued++;
        if (log_cycles) issue_cycles.push_back(cycle);
        if (first_issue < 0) first_issue = cycle;
        last_issue = cycle;
        offered = 0;
      end

      if (measure) begin
        if (issue_valid && !issue_ready) stall_not_ready++;
        if (!issue_valid) stall_nothing++;
      end

      // next offer
      if (hold) begin
        offered = 0;
      end else if (!offered) begin
        if (issue_queue[engine].size() == 0 && random_left > 0) begin
          issue_queue[engine].push_back(generator.next(model));
          random_left--;
        end
        if (issue_queue[engine].size() > 0 && !rng.percent(gap_pct)) begin
          op_t op;
          op = issue_queue[engine].pop_front();
          issue_instr <= op.instr;
          issue_rs1 <= op.rs1;
          issue_rs2 <= op.rs2;
          issue_tag <= next_tag;
          next_tag = next_tag + 1;
          offered = 1;
        end
      end
      issue_valid <= offered;
      result_ready <= !hold && rng.percent(ready_pct);
    end
  end

endmodule
