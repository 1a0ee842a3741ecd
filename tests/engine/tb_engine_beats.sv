`timescale 1ns/10ps

module tb_engine_beats #(
    parameter int LANES = 3
);

    localparam real PERIOD = 10.0;
    localparam int RESET_CYCLES = 8;
    localparam int READ_DELAY = 2;
    localparam int WAIT_LIMIT = 2000;
    localparam int VL = 9;
    localparam int GROUP = 12;
    localparam int BEATS = (VL + LANES - 1) / LANES;
    localparam int GROUP_BEATS = GROUP * BEATS;
    localparam int SPAN_LIMIT = GROUP_BEATS + 1;
    localparam int LOOP_CYCLES = 3;
    localparam logic [31:0] ELEMENT_WORD = 32'h38383838;
    localparam logic [31:0] SCALE = 32'd120;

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
    // vsetvli x1, x10, e16: the AVL comes from rs1
    localparam logic [31:0] VSETVLI_E16 = {1'b0, 3'b000, 1'b0, 1'b0, 3'b001, 3'b000, 5'd10, 3'b111, 5'd1, 7'b1010111};
    // vle32.v v4, (x10)
    localparam logic [31:0] VLE32_V4 = {3'b000, 1'b0, 2'b00, 1'b1, 5'd0, 5'd10, 3'b110, 5'd4, 7'b0000111};

    function automatic logic [31:0] vmxdotp_wf(bit zero, logic [4:0] vd, logic [4:0] vs2, logic [4:0] vss);
        return {1'b0, zero, vss, vs2, 5'd0, 3'b011, vd, 7'b0101011};
    endfunction

    // failures
    string phase = "setup";
    int    failures = 0;

    function automatic void fail(string message);
        failures++;
        $display("FAIL beats: %s: %s (%t)", phase, message, $realtime);
    endfunction

    // L1 model: reads answer after READ_DELAY, writes after write_delay, both in order
    int          write_delay;
    longint      cycle = 0;
    longint      write_due [$];
    longint      read_due [$];
    logic [63:0] read_data [$];
    logic [3:0]  expected_tags [$];
    logic [31:0] expected_data [$];
    bit          recording = 1'b0;
    longint      dotp_cycles [$];

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            write_due.delete();
            read_due.delete();
            read_data.delete();
            l1_write_done <= 1'b0;
            l1_rsp_valid <= 1'b0;
        end else begin
            if (recording && status_dotp === 1'b1)
                dotp_cycles.push_back(cycle);
            if (status_illegal === 1'b1)
                fail("status_illegal pulsed");

            if (result_valid === 1'b1 && result_ready === 1'b1) begin
                if (expected_tags.size() == 0)
                    fail($sformatf("unexpected result tag %0d data %h error %b", result_tag, result_data, result_error));
                else if (result_tag !== expected_tags[0] || result_data !== expected_data[0] || result_error !== 1'b0)
                    fail($sformatf("result tag %0d data %h error %b, expected tag %0d data %h",
                                   result_tag, result_data, result_error, expected_tags[0], expected_data[0]));
                if (expected_tags.size() != 0) begin
                    void'(expected_tags.pop_front());
                    void'(expected_data.pop_front());
                end
            end

            if (l1_req_valid === 1'b1 && l1_req_ready === 1'b1) begin
                if (l1_req_write === 1'b1) begin
                    write_due.push_back(cycle + write_delay);
                end else begin
                    read_due.push_back(cycle + READ_DELAY);
                    read_data.push_back({2{ELEMENT_WORD}});
                end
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
    bit         stalled = 1'b0;

    task automatic issue(logic [31:0] instruction, logic [31:0] rs1 = '0, logic [31:0] rs2 = '0);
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
                fail($sformatf("instruction %h not accepted in %0d cycles", instruction, WAIT_LIMIT));
                stalled = 1'b1;
                issue_valid = 1'b0;
                return;
            end
        end
        next_tag++;
        @(negedge clk);
        issue_valid = 1'b0;
    endtask

    task automatic wait_idle();
        int waited = 0;
        repeat (4) @(negedge clk);
        while (!stalled && (status_idle !== 1'b1 || expected_tags.size() != 0)) begin
            @(negedge clk);
            waited++;
            if (waited >= WAIT_LIMIT) begin
                fail($sformatf("engine not idle %0d cycles after the last issue", WAIT_LIMIT));
                stalled = 1'b1;
            end
        end
    endtask

    // twelve vmxdotp.wf of three beats each
    task automatic beat_group(string name, bit chain, bit first_zero, bit later_zero);
        int span;
        int spacing;
        int spacing_max = 0;
        int misses = 0;
        phase = name;
        dotp_cycles.delete();
        recording = 1'b1;
        for (int i = 0; i < GROUP; i++)
            issue(vmxdotp_wf((i == 0) ? first_zero : later_zero, chain ? 5'd2 : 5'd8 + 5'd2 * (i % 8), 5'd4, 5'd5),
                  ELEMENT_WORD, SCALE);
        wait_idle();
        recording = 1'b0;
        if (dotp_cycles.size() != GROUP_BEATS) begin
            fail($sformatf("%0d dotp cycles, expected %0d", dotp_cycles.size(), GROUP_BEATS));
            return;
        end

        span = dotp_cycles[GROUP_BEATS - 1] - dotp_cycles[0] + 1;
        $display("FIGURE beats_%s_cycles %0d", name, span);
        if (!chain && span > SPAN_LIMIT)
            fail($sformatf("%0d beats took %0d cycles, at most %0d allowed", GROUP_BEATS, span, SPAN_LIMIT));

        // beat b of instruction i is dotp cycle 3i + b, exactly three cycles after beat b of instruction i - 1
        if (chain) begin
            for (int n = 0; n + BEATS < GROUP_BEATS; n++) begin
                spacing = dotp_cycles[n + BEATS] - dotp_cycles[n];
                if (spacing > spacing_max)
                    spacing_max = spacing;
                if (spacing != LOOP_CYCLES) begin
                    misses++;
                    if (misses <= 3)
                        fail($sformatf("beat %0d of instruction %0d entered the loop %0d cycles after the same beat of instruction %0d",
                                       n % BEATS, n / BEATS + 1, spacing, n / BEATS));
                end
            end
            $display("FIGURE beats_%s_spacing_max %0d", name, spacing_max);
            if (misses > 3)
                fail($sformatf("%0d beats in all off the %0d-cycle spacing", misses, LOOP_CYCLES));
        end
    endtask

    int waited = 0;

    initial begin
        $timeformat(-9, 1, " ns", 10);
        if (LANES != 3)
            $fatal(1, "the beat groups are counted for three lanes, not %0d", LANES);
        if (!$value$plusargs("write_delay=%d", write_delay))
            write_delay = 1;

        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        while (issue_ready !== 1'b1 && waited < WAIT_LIMIT) begin
            @(negedge clk);
            waited++;
        end
        if (issue_ready !== 1'b1) begin
            fail("issue_ready not up after reset");
            stalled = 1'b1;
        end

        expected_tags.push_back(next_tag);
        expected_data.push_back(VL);
        issue(VSETVLI_E16, VL);
        issue(VLE32_V4, 32'h100);
        wait_idle();

        beat_group("z1", 1'b0, 1'b1, 1'b1);
        beat_group("z0", 1'b0, 1'b0, 1'b0);
        beat_group("chain", 1'b1, 1'b1, 1'b0);

        repeat (10) @(negedge clk);
        if (failures == 0) begin
            $display("beats: PASS LANES=%0d vl=%0d: %0d vmxdotp.wf in each of three groups, %0d beats each",
                     LANES, VL, GROUP, GROUP_BEATS);
        end else begin
            phase = "summary";
            $display("FAIL beats: summary: %0d failures at LANES=%0d", failures, LANES);
            $error("beat check failed");
        end
        $finish;
    end

endmodule
