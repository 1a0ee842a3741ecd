`timescale 1ns/10ps

module tb_engine_fourstate;

    localparam real PERIOD = 10.0;
    localparam int RESET_CYCLES = 8;
    localparam int SHIFT_CYCLES = 600;
    localparam int READY_TIMEOUT = 200;
    localparam logic [31:0] VSETVLI_E32 = 32'h010070d7;
    localparam logic [31:0] ILLEGAL = 32'hffffffff;

    logic        clk = 1'b0;
    logic        rst_n;
    logic        issue_valid;
    wire         issue_ready;
    logic [31:0] issue_instr;
    logic [31:0] issue_rs1;
    logic [31:0] issue_rs2;
    logic [3:0]  issue_tag;
    wire         result_valid;
    logic        result_ready;
    wire  [31:0] result_data;
    wire  [3:0]  result_tag;
    wire         result_error;
    wire         l1_req_valid;
    logic        l1_req_ready;
    wire         l1_req_write;
    wire  [11:0] l1_req_addr;
    wire  [63:0] l1_req_wdata;
    wire  [7:0]  l1_req_wstrb;
    logic        l1_rsp_valid;
    logic [63:0] l1_rsp_data;
    logic        l1_write_done;
    wire         status_idle;
    wire         status_dotp;
    wire         status_illegal;
    logic        scan_en;
    logic        test_mode;
    logic [19:0] scan_in;
    wire  [19:0] scan_out;

    always #(PERIOD / 2) clk = ~clk;

    vpu_engine dut (.*);

    int    reset_edges = 0;
    bit    armed = 0;
    int    unknowns = 0;
    int    errors = 0;
    int    scan_out_unknown = 0;
    string phase = "power-on";
    int    unknown_count [string];
    string unknown_first [string];

    always @(posedge clk) begin
        reset_edges <= (rst_n === 1'b0) ? reset_edges + 1 : 0;
        if (rst_n === 1'b0 && reset_edges + 1 >= RESET_CYCLES)
            armed <= 1'b1;
    end

    task automatic unknown(string name, logic [1:0] value, logic valid);
        unknowns++;
        if (!unknown_count.exists(name)) begin
            unknown_count[name] = 0;
            unknown_first[name] = $sformatf("%t (%s)", $realtime, phase);
            $display("%t %s: %s is unknown (%b) while its valid is %b", $realtime, phase, name, value, valid);
        end
        unknown_count[name]++;
    endtask

    // The stitched scan outputs come from the last flop of each chain, which need not be
    // reset, so they are counted but not failed.
    always @(negedge clk) begin
        if (armed) begin
            if ($isunknown(issue_ready))    unknown("issue_ready", issue_ready, 1'b1);
            if ($isunknown(result_valid))   unknown("result_valid", result_valid, 1'b1);
            if ($isunknown(result_error))   unknown("result_error", result_error, result_valid);
            if ($isunknown(l1_req_valid))   unknown("l1_req_valid", l1_req_valid, 1'b1);
            if ($isunknown(l1_req_write))   unknown("l1_req_write", l1_req_write, l1_req_valid);
            if ($isunknown(status_idle))    unknown("status_idle", status_idle, 1'b1);
            if ($isunknown(status_dotp))    unknown("status_dotp", status_dotp, 1'b1);
            if ($isunknown(status_illegal)) unknown("status_illegal", status_illegal, 1'b1);
            if ($isunknown(scan_out))       scan_out_unknown++;
        end
        if (rst_n === 1'b0 && reset_edges >= RESET_CYCLES &&
            (issue_ready !== 1'b0 || result_valid !== 1'b0 || l1_req_valid !== 1'b0)) begin
            errors++;
            if (errors <= 10)
                $display("%t %s: a port is active in reset: issue_ready %b result_valid %b l1_req_valid %b",
                         $realtime, phase, issue_ready, result_valid, l1_req_valid);
        end
    end

    task automatic idle_inputs();
        issue_valid = 1'b0;
        issue_instr = '0;
        issue_rs1 = '0;
        issue_rs2 = '0;
        issue_tag = '0;
        result_ready = 1'b1;
        l1_req_ready = 1'b1;
        l1_rsp_valid = 1'b0;
        l1_rsp_data = '0;
        l1_write_done = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
    endtask

    // every flop is loaded with random data through its chain, the functional pins random too
    task automatic scan_shift();
        phase = "scan shift";
        @(negedge clk);
        scan_en = 1'b1;
        test_mode = 1'b1;
        repeat (SHIFT_CYCLES) begin
            scan_in = $urandom;
            issue_valid = $urandom;
            issue_instr = $urandom;
            issue_rs1 = $urandom;
            issue_rs2 = $urandom;
            issue_tag = $urandom;
            result_ready = $urandom;
            l1_req_ready = $urandom;
            l1_rsp_valid = $urandom;
            l1_rsp_data = {$urandom, $urandom};
            l1_write_done = $urandom;
            @(negedge clk);
        end
        idle_inputs();
        repeat (4) @(negedge clk);
    endtask

    task automatic reset_engine(string name);
        int cycles = 0;
        phase = {name, " reset"};
        @(negedge clk);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        phase = {"after ", name, " reset"};
        while (issue_ready !== 1'b1 && cycles < READY_TIMEOUT) begin
            @(negedge clk);
            cycles++;
        end
        if (cycles >= READY_TIMEOUT) begin
            errors++;
            $display("%t %s: issue_ready not up %0d cycles after reset", $realtime, phase, READY_TIMEOUT);
        end else begin
            $display("%t %s: issue_ready up after %0d cycles", $realtime, phase, cycles);
        end
    endtask

    int results;
    int result_errors;

    always @(posedge clk) begin
        if (result_valid === 1'b1 && result_ready === 1'b1) begin
            results++;
            if (result_error === 1'b1)
                result_errors++;
        end
    end

    task automatic issue(logic [31:0] instruction);
        issue_valid = 1'b1;
        issue_instr = instruction;
        do @(posedge clk); while (issue_ready !== 1'b1);
        @(negedge clk);
        issue_valid = 1'b0;
    endtask

    task automatic traffic();
        int cycles = 0;
        phase = {phase, ", traffic"};
        results = 0;
        result_errors = 0;
        issue(VSETVLI_E32);
        issue(ILLEGAL);
        while (results < 2 && cycles < 200) begin
            @(negedge clk);
            cycles++;
        end
        $display("%t %s: %0d results, %0d with result_error", $realtime, phase, results, result_errors);
        if (results != 2 || result_errors != 1) begin
            errors++;
            $display("%t %s: traffic did not complete as expected", $realtime, phase);
        end
    endtask

    string scenario;

    initial begin
        $timeformat(-9, 3, " ns", 12);
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "after_shift";
        idle_inputs();
        rst_n = 1'b1;

        if (scenario == "after_shift") begin
            scan_shift();
            reset_engine("post-shift");
            traffic();
        end else if (scenario == "power_on") begin
            rst_n = 1'b0;
            reset_engine("power-on");
            traffic();
        end else begin
            $fatal(1, "unknown scenario %s", scenario);
        end

        repeat (10) @(negedge clk);
        foreach (unknown_count[name])
            $display("unknown: %s at %0d samples, first at %s", name, unknown_count[name], unknown_first[name]);
        $display("scan_out unknown at %0d samples (allowed: the RTL ties it)", scan_out_unknown);
        if (armed && unknowns == 0 && errors == 0) begin
            $display("four-state engine netlist %s: PASS: no control output unknown after reset", scenario);
        end else begin
            $display("four-state engine netlist %s: FAIL: %0d unknown control outputs, %0d other errors",
                     scenario, unknowns, errors);
            $error("four-state check failed");
        end
        $finish;
    end

endmodule
