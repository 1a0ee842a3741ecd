`timescale 1ns/10ps

module tb_engine_fence #(
    parameter int LANES = 2
);

    localparam real PERIOD = 10.0;
    localparam int RESET_CYCLES = 8;
    localparam int READ_DELAY = 2;
    localparam int WAIT_LIMIT = 4000;
    localparam int RANDOM_LENGTH = 80;
    localparam int REPORT_LIMIT = 5;
    localparam logic [31:0] ILLEGAL = 32'hffffffff;
    localparam logic [31:0] CSRR_VL = 32'hc20022f3;
    localparam logic [31:0] CSRR_VTYPE = 32'hc21022f3;
    localparam logic [2:0] SEW16 = 3'b001;
    localparam logic [2:0] SEW32 = 3'b010;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        issue_valid = 1'b0;
    wire         issue_ready;
    logic [31:0] issue_instr = '0;
    logic [31:0] issue_rs1 = '0;
    logic [31:0] issue_rs2 = '0;
    logic [3:0]  issue_tag = '0;
    wire         result_valid;
    logic        result_ready = 1'b1;
    wire  [31:0] result_data;
    wire  [3:0]  result_tag;
    wire         result_error;
    wire         l1_req_valid;
    logic        l1_req_ready = 1'b1;
    wire         l1_req_write;
    wire  [11:0] l1_req_addr;
    wire  [63:0] l1_req_wdata;
    wire  [7:0]  l1_req_wstrb;
    logic        l1_rsp_valid = 1'b0;
    logic [63:0] l1_rsp_data = '0;
    logic        l1_write_done = 1'b0;
    wire         status_idle;
    wire         status_dotp;
    wire         status_illegal;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [19:0] scan_in = '0;
    wire  [19:0] scan_out;

    always #(PERIOD / 2) clk = ~clk;

    vpu_engine #(
        .LANES (LANES)
    ) dut (.*);

    // instruction encodings
    // rd is x1, and the AVL comes from rs1 (x10), or is VLMAX with the rs1 field 0
    function automatic logic [31:0] vsetvli(logic [2:0] sew, bit maximum);
        return {1'b0, 3'b000, 1'b0, 1'b0, sew, 3'b000, maximum ? 5'd0 : 5'd10, 3'b111, 5'd1, 7'b1010111};
    endfunction

    function automatic logic [31:0] vector_memory(bit store, bit strided, int width, logic [4:0] register);
        return {3'b000, 1'b0, strided ? 2'b10 : 2'b00, 1'b1, strided ? 5'd11 : 5'd0, 5'd10,
                (width == 16) ? 3'b101 : 3'b110, register, store ? 7'b0100111 : 7'b0000111};
    endfunction

    // failures
    string case_name = "reset";
    int    failures = 0;
    int    case_failures = 0;

    function automatic void fail(string message);
        failures++;
        case_failures++;
        $display("FAIL fence: %s: %s (%t)", case_name, message, $realtime);
    endfunction

    // architectural model, advanced in issue order
    typedef struct {
        logic [3:0]  tag;
        logic [31:0] data;
        logic        error;
        int          writes_before;
        string       name;
    } result_entry;

    result_entry expected [$];
    int          model_vl;
    int          model_vlmax;
    bit          model_vill;
    logic [31:0] model_vtype;
    int          writes_predicted;

    function automatic void model_reset();
        model_vl = 0;
        model_vlmax = 0;
        model_vill = 1'b1;
        model_vtype = 32'h8000_0000;
        expected.delete();
    endfunction

    function automatic int store_writes(logic [31:0] instruction, logic [31:0] base);
        int width = (instruction[14:12] == 3'b101) ? 16 : 32;
        int bytes = model_vl * width / 8;
        int first;
        if (model_vl == 0)
            return 0;
        if (instruction[27:26] == 2'b10)
            return model_vl;
        first = base[14:0] & ~(width / 8 - 1);
        return ((first + bytes - 1) >> 3) - (first >> 3) + 1;
    endfunction

    function automatic void model(logic [31:0] instruction, logic [31:0] rs1, logic [3:0] tag, string name);
        result_entry entry;
        logic [6:0] opcode = instruction[6:0];
        entry.tag = tag;
        entry.data = '0;
        entry.error = 1'b0;
        entry.writes_before = writes_predicted;
        entry.name = name;
        if (opcode == 7'b1010111 && instruction[14:12] == 3'b111 && !instruction[31]) begin
            model_vill = 1'b0;
            model_vtype = {24'd0, instruction[27:20]};
            model_vlmax = (instruction[25:23] == SEW16) ? 16 : 8;
            if (instruction[19:15] != 5'd0)
                model_vl = (rs1 > model_vlmax) ? model_vlmax : rs1;
            else
                model_vl = model_vlmax;
            entry.data = model_vl;
            expected.push_back(entry);
        end else if (instruction == CSRR_VL || instruction == CSRR_VTYPE) begin
            entry.data = (instruction == CSRR_VL) ? model_vl : model_vtype;
            expected.push_back(entry);
        end else if ((opcode == 7'b0100111 || opcode == 7'b0000111) && !model_vill) begin
            if (opcode == 7'b0100111)
                writes_predicted += store_writes(instruction, rs1);
        end else begin
            entry.error = 1'b1;
            expected.push_back(entry);
        end
    endfunction

    // L1 model: reads answer after READ_DELAY, each write gets its write-done pulse in order
    int          write_delay;
    bit          random_delays = 1'b0;
    longint      cycle = 0;
    longint      write_due [$];
    longint      last_due = 0;
    longint      read_due [$];
    logic [63:0] read_data [$];
    logic [63:0] memory [int];
    int          writes_accepted = 0;
    int          pulses = 0;
    longint      pulse_cycles [$];
    int          idle_faults = 0;
    longint      due;
    int          results = 0;
    int          closest_lag = -1;
    int          case_lag = -1;
    int          writes_case_start = 0;

    function automatic logic [63:0] memory_word(int address);
        return memory.exists(address) ? memory[address] : {20'h0, address[11:0], 20'h0, address[11:0]};
    endfunction

    function automatic void check_result(int pulses_seen);
        result_entry entry;
        int lag;
        results++;
        if (expected.size() == 0) begin
            fail($sformatf("unexpected result tag %0d data %h error %b", result_tag, result_data, result_error));
            return;
        end
        entry = expected.pop_front();
        if (result_tag !== entry.tag || result_error !== entry.error || result_data !== entry.data)
            fail($sformatf("%s: result tag %0d data %h error %b, expected tag %0d data %h error %b",
                           entry.name, result_tag, result_data, result_error, entry.tag, entry.data, entry.error));
        if (pulses_seen < entry.writes_before) begin
            fail($sformatf("%s: result offered after %0d of the %0d write-done pulses owed before it",
                           entry.name, pulses_seen - writes_case_start, entry.writes_before - writes_case_start));
        end else if (entry.writes_before > 0 && entry.writes_before > writes_case_start) begin
            lag = cycle - pulse_cycles[entry.writes_before - 1];
            if (closest_lag < 0 || lag < closest_lag)
                closest_lag = lag;
            if (case_lag < 0 || lag < case_lag)
                case_lag = lag;
        end
    endfunction

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            write_due.delete();
            read_due.delete();
            read_data.delete();
            l1_write_done <= 1'b0;
            l1_rsp_valid <= 1'b0;
            writes_accepted = pulses;
        end else begin
            if (result_valid === 1'b1 && result_ready === 1'b1)
                check_result(pulses + (l1_write_done === 1'b1));

            if (status_idle === 1'b1 && writes_accepted != pulses) begin
                idle_faults++;
                if (idle_faults <= REPORT_LIMIT)
                    fail($sformatf("status_idle is 1 with %0d write-done pulses owed", writes_accepted - pulses));
            end

            if (l1_req_valid === 1'b1 && l1_req_ready === 1'b1) begin
                if (l1_req_write === 1'b1) begin
                    due = cycle + (random_delays ? $urandom_range(1, write_delay) : write_delay);
                    if (due <= last_due)
                        due = last_due + 1;
                    last_due = due;
                    write_due.push_back(due);
                    writes_accepted++;
                    if (l1_req_wstrb == 8'd0)
                        fail($sformatf("write to word %h with no byte strobe", l1_req_addr));
                    for (int b = 0; b < 8; b++)
                        if (l1_req_wstrb[b])
                            memory[l1_req_addr] = (memory_word(l1_req_addr) & ~(64'hff << (8 * b))) |
                                                  (l1_req_wdata & (64'hff << (8 * b)));
                end else begin
                    read_due.push_back(cycle + READ_DELAY);
                    read_data.push_back(memory_word(l1_req_addr));
                end
            end

            if (l1_write_done === 1'b1) begin
                pulses++;
                pulse_cycles.push_back(cycle);
            end

            l1_write_done <= 1'b0;
            if (write_due.size() != 0 && write_due[0] == cycle + 1) begin
                l1_write_done <= 1'b1;
                void'(write_due.pop_front());
            end
            l1_rsp_valid <= 1'b0;
            if (read_due.size() != 0 && read_due[0] == cycle + 1) begin
                l1_rsp_valid <= 1'b1;
                l1_rsp_data <= read_data.pop_front();
                void'(read_due.pop_front());
            end
        end
        cycle++;
    end

    // issue port
    logic [3:0] next_tag = '0;
    int         issued = 0;
    bit         stalled = 1'b0;

    task automatic issue(string name, logic [31:0] instruction, logic [31:0] rs1 = '0, logic [31:0] rs2 = '0);
        int waited = 0;
        bit accepted;
        if (stalled)
            return;
        issue_valid = 1'b1;
        issue_instr = instruction;
        issue_rs1 = rs1;
        issue_rs2 = rs2;
        issue_tag = next_tag;
        forever begin
            accepted = (issue_ready === 1'b1);
            @(posedge clk);
            if (accepted)
                break;
            @(negedge clk);
            waited++;
            if (waited >= WAIT_LIMIT) begin
                fail($sformatf("%s not accepted in %0d cycles", name, WAIT_LIMIT));
                stalled = 1'b1;
                issue_valid = 1'b0;
                return;
            end
        end
        model(instruction, rs1, next_tag, name);
        issued++;
        next_tag++;
        @(negedge clk);
        issue_valid = 1'b0;
    endtask

    task automatic wait_results();
        int waited = 0;
        while (!stalled && expected.size() != 0) begin
            @(negedge clk);
            waited++;
            if (waited >= WAIT_LIMIT) begin
                fail($sformatf("%0d results outstanding after %0d cycles", expected.size(), WAIT_LIMIT));
                stalled = 1'b1;
            end
        end
    endtask

    // cases
    int cases = 0;

    task automatic start_case(string name);
        int waited = 0;
        case_name = name;
        case_failures = 0;
        case_lag = -1;
        idle_faults = 0;
        cases++;
        stalled = 1'b0;
        random_delays = 1'b0;
        @(negedge clk);
        issue_valid = 1'b0;
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        model_reset();
        writes_predicted = writes_accepted;
        writes_case_start = writes_accepted;
        rst_n = 1'b1;
        while (issue_ready !== 1'b1 && waited < WAIT_LIMIT) begin
            @(negedge clk);
            waited++;
        end
        if (issue_ready !== 1'b1) begin
            fail("issue_ready not up after reset");
            stalled = 1'b1;
        end
    endtask

    task automatic finish_case();
        int waited = 0;
        repeat (4) @(negedge clk);
        while (!stalled && (expected.size() != 0 || writes_accepted != pulses || writes_accepted != writes_predicted ||
                            status_idle !== 1'b1)) begin
            @(negedge clk);
            waited++;
            if (waited >= WAIT_LIMIT) begin
                fail($sformatf("timed out: %0d results outstanding, %0d of %0d writes accepted, %0d write-done pulses owed, status_idle %b",
                               expected.size(), writes_accepted - writes_case_start, writes_predicted - writes_case_start,
                               writes_accepted - pulses, status_idle));
                stalled = 1'b1;
            end
        end
        if (idle_faults > REPORT_LIMIT)
            $display("fence: case %s: status_idle was 1 with write-done pulses owed in %0d cycles", case_name, idle_faults);
        $display("fence: case %s: %0d writes, %s, %s", case_name, writes_accepted - writes_case_start,
                 (case_lag < 0) ? "no result measured behind a write" :
                 $sformatf("closest result %0d cycles after the write-done it waited for", case_lag),
                 (case_failures == 0) ? "pass" : "FAIL");
    endtask

    task automatic store_then_csr();
        start_case("store_then_csr");
        issue("vsetvli e32", vsetvli(SEW32, 1'b1));
        wait_results();
        issue("vsse32.v stride 4", vector_memory(1'b1, 1'b1, 32, 5'd2), 32'h4000, 32'd4);
        issue("csrr vl", CSRR_VL);
        finish_case();
    endtask

    task automatic store_past_counter(string name, bit illegal);
        start_case(name);
        issue("vsetvli e16", vsetvli(SEW16, 1'b1));
        wait_results();
        issue("vsse32.v stride 8", vector_memory(1'b1, 1'b1, 32, 5'd2), 32'h4000, 32'd8);
        if (illegal)
            issue("illegal", ILLEGAL);
        else
            issue("vsetvli e16", vsetvli(SEW16, 1'b1));
        issue("vle32.v", vector_memory(1'b0, 1'b0, 32, 5'd4), 32'h100);
        issue("csrr vl", CSRR_VL);
        finish_case();
    endtask

    task automatic random_stream();
        int choice;
        int width;
        logic [4:0] register;
        int strides [] = '{-8, -4, 0, 2, 4, 8, 12, 16, 64};
        start_case("random");
        random_delays = 1'b1;
        issue("vsetvli e32", vsetvli(SEW32, 1'b0), $urandom_range(1, 8));
        repeat (RANDOM_LENGTH) begin
            choice = $urandom_range(0, 99);
            width = $urandom_range(0, 1) ? 16 : 32;
            register = 5'd2 * $urandom_range(1, 4);
            if (choice < 35)
                if ($urandom_range(0, 1))
                    issue($sformatf("vsse%0d.v", width), vector_memory(1'b1, 1'b1, width, register),
                          32'h4000 + $urandom_range(0, 1023), strides[$urandom_range(0, strides.size() - 1)]);
                else
                    issue($sformatf("vse%0d.v", width), vector_memory(1'b1, 1'b0, width, register),
                          32'h4000 + $urandom_range(0, 1023));
            else if (choice < 55)
                issue($sformatf("vle%0d.v", width), vector_memory(1'b0, $urandom_range(0, 1), width, register),
                      32'h100 + $urandom_range(0, 255), strides[$urandom_range(0, strides.size() - 1)]);
            else if (choice < 75)
                issue("csrr vl", CSRR_VL);
            else if (choice < 80)
                issue("csrr vtype", CSRR_VTYPE);
            else if (choice < 93)
                issue($sformatf("vsetvli e%0d", width), vsetvli((width == 16) ? SEW16 : SEW32, 1'b0), $urandom_range(0, 20));
            else
                issue("illegal", ILLEGAL);
            repeat ($urandom_range(0, 3)) @(negedge clk);
        end
        finish_case();
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 10);
        if (!$value$plusargs("write_delay=%d", write_delay))
            write_delay = 8;
        if (write_delay < 1)
            $fatal(1, "write_delay must be 1 or more");

        store_then_csr();
        store_past_counter("store_past_counter_illegal", 1'b1);
        store_past_counter("store_past_counter_vsetvli", 1'b0);
        random_stream();

        repeat (10) @(negedge clk);
        if (failures == 0) begin
            $display("fence: PASS LANES=%0d write_delay=%0d: %0d cases, %0d instructions, %0d results, %0d writes, closest result %0d cycles after its write-done",
                     LANES, write_delay, cases, issued, results, writes_accepted, closest_lag);
        end else begin
            case_name = "summary";
            $display("FAIL fence: summary: %0d failures in %0d cases at LANES=%0d write_delay=%0d", failures, cases, LANES, write_delay);
            $error("fence check failed");
        end
        $finish;
    end

endmodule
