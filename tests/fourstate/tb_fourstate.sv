`timescale 1ns/1ps

module tb_fourstate;

    localparam real CORE_PERIOD = 1.111;
    localparam real RING_PERIOD = 10.0;
    localparam int RESET_CYCLES = 8;
    localparam int SHIFT_CYCLES = 600;
    localparam int READY_TIMEOUT = 200;
    localparam logic [5:0] CLUSTER = 6'd5;
    localparam logic [31:0] CSRR_VTYPE = 32'hc21020f3;
    localparam logic [31:0] CSRR_VL = 32'hc20020f3;
    localparam logic [31:0] CSRR_VMXFMT = 32'h800020f3;
    localparam logic [31:0] VSETVLI_E32 = 32'h010070d7;
    localparam logic [31:0] ILLEGAL = 32'hffffffff;
    localparam int INSTRUCTIONS = 5;

    // results of the instruction sequence, as {result_error, data}: the reset values of
    // vtype, vl and vmxfmt, then vl = VLMAX = 8, then the illegal instruction
    localparam logic [32:0] EXPECTED [INSTRUCTIONS] = '{
        {1'b0, 32'h8000_0000}, {1'b0, 32'h0}, {1'b0, 32'h0}, {1'b0, 32'h8}, {1'b1, 32'h0}};

    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst_n;
    logic         ring_rst_n;
    logic [5:0]   cluster_id = CLUSTER;
    logic [3:0]   issue_valid;
    wire  [3:0]   issue_ready;
    logic [127:0] issue_instr;
    logic [127:0] issue_rs1;
    logic [127:0] issue_rs2;
    logic [15:0]  issue_tag;
    wire  [3:0]   result_valid;
    logic [3:0]   result_ready;
    wire  [127:0] result_data;
    wire  [15:0]  result_tag;
    wire  [3:0]   result_error;
    logic [3:0]   axi_awid;
    logic [31:0]  axi_awaddr;
    logic [7:0]   axi_awlen;
    logic [2:0]   axi_awsize;
    logic [1:0]   axi_awburst;
    logic         axi_awvalid;
    wire          axi_awready;
    logic [127:0] axi_wdata;
    logic [15:0]  axi_wstrb;
    logic         axi_wlast;
    logic         axi_wvalid;
    wire          axi_wready;
    wire  [3:0]   axi_bid;
    wire  [1:0]   axi_bresp;
    wire          axi_bvalid;
    logic         axi_bready;
    logic [3:0]   axi_arid;
    logic [31:0]  axi_araddr;
    logic [7:0]   axi_arlen;
    logic [2:0]   axi_arsize;
    logic [1:0]   axi_arburst;
    logic         axi_arvalid;
    wire          axi_arready;
    wire  [3:0]   axi_rid;
    wire  [127:0] axi_rdata;
    wire  [1:0]   axi_rresp;
    wire          axi_rlast;
    wire          axi_rvalid;
    logic         axi_rready;
    logic         ring_in_valid;
    logic [31:0]  ring_in_data;
    wire          ring_out_valid;
    wire  [31:0]  ring_out_data;
    logic         scan_en;
    logic         test_mode;
    logic [93:0]  scan_in;
    wire  [93:0]  scan_out;

    always #(CORE_PERIOD / 2) clk = ~clk;

    initial begin
        #(0.37);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    vpu_cluster dut (.*);

    // The check of each domain starts at the falling clock edge after the eighth rising edge
    // with its reset low, the specification's minimum width, and runs to the end.
    int  core_reset_edges = 0;
    int  ring_reset_edges = 0;
    bit  core_armed = 0;
    bit  ring_armed = 0;
    int  unknowns = 0;
    int  errors = 0;
    string phase = "power-on";

    always @(posedge clk) begin
        core_reset_edges <= (rst_n === 1'b0) ? core_reset_edges + 1 : 0;
        if (rst_n === 1'b0 && core_reset_edges + 1 >= RESET_CYCLES)
            core_armed <= 1'b1;
    end

    always @(posedge ring_clk) begin
        ring_reset_edges <= (ring_rst_n === 1'b0) ? ring_reset_edges + 1 : 0;
        if (ring_rst_n === 1'b0 && ring_reset_edges + 1 >= RESET_CYCLES)
            ring_armed <= 1'b1;
    end

    int    unknown_count [string];
    int    unknown_while_valid [string];
    string unknown_first [string];

    task automatic unknown(string name, logic [127:0] value, logic valid);
        unknowns++;
        if (!unknown_count.exists(name)) begin
            unknown_count[name] = 0;
            unknown_while_valid[name] = 0;
            unknown_first[name] = $sformatf("%t (%s)", $realtime, phase);
            $display("%t %s: %s is unknown (%b) while its valid is %b", $realtime, phase, name, value[1:0], valid);
        end
        unknown_count[name]++;
        if (valid !== 1'b0)
            unknown_while_valid[name]++;
    endtask

    always @(negedge clk) begin
        if (core_armed) begin
            for (int e = 0; e < 4; e++) begin
                if ($isunknown(issue_ready[e]))  unknown($sformatf("issue_ready[%0d]", e), issue_ready[e], 1'b1);
                if ($isunknown(result_valid[e])) unknown($sformatf("result_valid[%0d]", e), result_valid[e], 1'b1);
                if ($isunknown(result_error[e])) unknown($sformatf("result_error[%0d]", e), result_error[e], result_valid[e]);
            end
            if ($isunknown(axi_awready)) unknown("axi_awready", axi_awready, 1'b1);
            if ($isunknown(axi_wready))  unknown("axi_wready", axi_wready, 1'b1);
            if ($isunknown(axi_bvalid))  unknown("axi_bvalid", axi_bvalid, 1'b1);
            if ($isunknown(axi_bresp))   unknown("axi_bresp", axi_bresp, axi_bvalid);
            if ($isunknown(axi_arready)) unknown("axi_arready", axi_arready, 1'b1);
            if ($isunknown(axi_rvalid))  unknown("axi_rvalid", axi_rvalid, 1'b1);
            if ($isunknown(axi_rresp))   unknown("axi_rresp", axi_rresp, axi_rvalid);
            if ($isunknown(axi_rlast))   unknown("axi_rlast", axi_rlast, axi_rvalid);
            if ($isunknown(scan_out))    unknown("scan_out", scan_out, 1'b1);
        end
    end

    always @(negedge ring_clk) begin
        if (ring_armed && $isunknown(ring_out_valid))
            unknown("ring_out_valid", ring_out_valid, 1'b1);
    end

    // No port may offer or accept a transfer while its domain is held in reset.
    always @(negedge clk) begin
        if (rst_n === 1'b0 && core_reset_edges >= RESET_CYCLES) begin
            if (issue_ready !== 4'b0 || result_valid !== 4'b0 || axi_awready !== 1'b0 || axi_wready !== 1'b0 ||
                axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
                errors++;
                if (errors <= 10)
                    $display("%t %s: a core port is active in reset: issue_ready %b result_valid %b aw/w/ar ready %b%b%b b/r valid %b%b",
                             $realtime, phase, issue_ready, result_valid, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid);
            end
        end
    end

    always @(negedge ring_clk) begin
        if (ring_rst_n === 1'b0 && ring_reset_edges >= RESET_CYCLES && ring_out_valid !== 1'b0) begin
            errors++;
            if (errors <= 10)
                $display("%t %s: ring_out_valid is %b in ring reset", $realtime, phase, ring_out_valid);
        end
    end

    task automatic idle_inputs();
        issue_valid = '0;
        issue_instr = '0;
        issue_rs1 = '0;
        issue_rs2 = '0;
        issue_tag = '0;
        result_ready = '1;
        axi_awid = '0;
        axi_awaddr = '0;
        axi_awlen = '0;
        axi_awsize = '0;
        axi_awburst = '0;
        axi_awvalid = 1'b0;
        axi_wdata = '0;
        axi_wstrb = '0;
        axi_wlast = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b1;
        axi_arid = '0;
        axi_araddr = '0;
        axi_arlen = '0;
        axi_arsize = '0;
        axi_arburst = '0;
        axi_arvalid = 1'b0;
        axi_rready = 1'b1;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
    endtask

    // scan shift: random data on every input, as a tester leaves the functional pins
    task automatic scan_shift();
        phase = "scan shift";
        @(negedge clk);
        scan_en = 1'b1;
        test_mode = 1'b1;
        repeat (SHIFT_CYCLES) begin
            scan_in = {$urandom, $urandom, $urandom};
            issue_valid = $urandom;
            issue_instr = {4{$urandom}};
            issue_rs1 = {4{$urandom}};
            issue_rs2 = {4{$urandom}};
            issue_tag = $urandom;
            result_ready = $urandom;
            axi_awid = $urandom;
            axi_awaddr = $urandom & 32'h0000ffff;
            axi_awlen = $urandom & 8'h07;
            axi_awsize = $urandom;
            axi_awburst = $urandom;
            axi_awvalid = $urandom;
            axi_wdata = {4{$urandom}};
            axi_wstrb = $urandom;
            axi_wlast = $urandom;
            axi_wvalid = $urandom;
            axi_bready = $urandom;
            axi_arid = $urandom;
            axi_araddr = $urandom & 32'h0000ffff;
            axi_arlen = $urandom & 8'h07;
            axi_arsize = $urandom;
            axi_arburst = $urandom;
            axi_arvalid = $urandom;
            axi_rready = $urandom;
            ring_in_valid = $urandom;
            ring_in_data = $urandom;
            @(negedge clk);
        end
        idle_inputs();
        repeat (4) @(negedge clk);
    endtask

    // Both resets are asserted for the minimum width of their own clock, then released
    // independently; the core waits for the readies that its sweep holds low.
    task automatic reset_both(string name);
        phase = {name, " reset"};
        fork
            begin
                @(negedge clk);
                rst_n = 1'b0;
                repeat (RESET_CYCLES) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                @(negedge ring_clk);
                ring_rst_n = 1'b0;
                repeat (RESET_CYCLES) @(posedge ring_clk);
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
            end
        join
        phase = {"after ", name, " reset"};
        wait_for_readies();

        // the ring has no back-pressure, so nothing is sent until its node has left reset
        repeat (4) @(negedge ring_clk);
    endtask

    task automatic wait_for_readies();
        int cycles = 0;
        while ((issue_ready !== 4'hf || axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1) &&
               cycles < READY_TIMEOUT) begin
            @(negedge clk);
            cycles++;
        end
        if (cycles >= READY_TIMEOUT) begin
            errors++;
            $display("%t %s: readies not up %0d cycles after reset: issue_ready %b aw/w/ar %b%b%b",
                     $realtime, phase, READY_TIMEOUT, issue_ready, axi_awready, axi_wready, axi_arready);
        end else begin
            $display("%t %s: every ready up after %0d cycles", $realtime, phase, cycles);
        end
    endtask

    // short traffic after a reset: CSR reads and two more instructions per engine, AXI and ring accesses
    bit counting = 0;
    int results [4];
    int result_errors [4];
    int b_responses;
    int r_beats;
    int ring_words;

    always @(posedge clk) begin
        for (int e = 0; e < 4; e++) begin
            if (counting && result_valid[e] === 1'b1 && result_ready[e] === 1'b1) begin
                if (results[e] < INSTRUCTIONS && {result_error[e], result_data[32 * e +: 32]} !== EXPECTED[results[e]]) begin
                    errors++;
                    $display("%t %s: engine %0d result %0d is %b/%h, expected %b/%h", $realtime, phase, e, results[e],
                             result_error[e], result_data[32 * e +: 32], EXPECTED[results[e]][32], EXPECTED[results[e]][31:0]);
                end
                results[e]++;
                if (result_error[e] === 1'b1)
                    result_errors[e]++;
            end
        end
        if (axi_bvalid === 1'b1 && axi_bready === 1'b1)
            b_responses++;
        if (axi_rvalid === 1'b1 && axi_rready === 1'b1)
            r_beats++;
    end

    // ring responses of this cluster, by tag: status and read data
    bit          ring_data_next = 0;
    logic [7:0]  ring_tag;
    logic [33:0] ring_responses [logic [7:0]];

    always @(posedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            ring_words++;
            if (ring_data_next) begin
                ring_responses[ring_tag][31:0] = ring_out_data;
                ring_data_next = 0;
            end else if (ring_out_data[31] === 1'b1 && ring_out_data[29:24] === CLUSTER) begin
                ring_tag = ring_out_data[23:16];
                ring_responses[ring_tag] = {ring_out_data[15:14], 32'bx};
                ring_data_next = 1;
            end
        end
    end

    // one request at a time, as the ring master does
    task automatic ring_read(logic [7:0] tag, logic [11:0] address, logic [31:0] mask, logic [31:0] expected);
        int cycles = 0;
        ring_responses.delete(tag);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = {1'b0, 1'b0, CLUSTER, tag, 2'b00, 2'b00, address};
        @(negedge ring_clk);
        ring_in_data = 32'h0;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        while (!(ring_responses.exists(tag) && !$isunknown(ring_responses[tag][31:0])) && cycles < 100) begin
            @(negedge ring_clk);
            cycles++;
        end
        if (!ring_responses.exists(tag)) begin
            errors++;
            $display("%t %s: no ring response to the read of 0x%h", $realtime, phase, address);
        end else if (ring_responses[tag][33:32] !== 2'b00 || (ring_responses[tag][31:0] & mask) !== expected) begin
            errors++;
            $display("%t %s: ring read of 0x%h gave status %b data %h, expected OK and %h under mask %h",
                     $realtime, phase, address, ring_responses[tag][33:32], ring_responses[tag][31:0], expected, mask);
        end
    endtask

    task automatic issue(int engine, logic [31:0] instruction);
        issue_valid[engine] = 1'b1;
        issue_instr[32 * engine +: 32] = instruction;
        issue_tag[4 * engine +: 4] = engine;
        do @(posedge clk); while (issue_ready[engine] !== 1'b1);
        @(negedge clk);
        issue_valid[engine] = 1'b0;
    endtask

    task automatic traffic();
        int cycles;
        phase = {phase, ", traffic"};
        foreach (results[e]) begin
            results[e] = 0;
            result_errors[e] = 0;
        end
        b_responses = 0;
        r_beats = 0;
        ring_words = 0;
        counting = 1;

        fork
            for (int e = 0; e < 4; e++) begin
                issue(e, CSRR_VTYPE);
                issue(e, CSRR_VL);
                issue(e, CSRR_VMXFMT);
                issue(e, VSETVLI_E32);
                issue(e, ILLEGAL);
            end
            begin
                axi_awid = 4'd3;
                axi_awaddr = 32'h100;
                axi_awlen = 8'd1;
                axi_awsize = 3'd4;
                axi_awburst = 2'b01;
                axi_awvalid = 1'b1;
                do @(posedge clk); while (axi_awready !== 1'b1);
                @(negedge clk);
                axi_awvalid = 1'b0;
                for (int beat = 0; beat < 2; beat++) begin
                    axi_wdata = {4{32'h1234_0000 + beat}};
                    axi_wstrb = '1;
                    axi_wlast = beat == 1;
                    axi_wvalid = 1'b1;
                    do @(posedge clk); while (axi_wready !== 1'b1);
                    @(negedge clk);
                end
                axi_wvalid = 1'b0;
                axi_wlast = 1'b0;
            end
            begin
                // a written row, a row never written (its data stays unknown) and one outside the L1
                logic [31:0] addresses [3] = '{32'h100, 32'h4000, 32'h9000};
                foreach (addresses[read]) begin
                    axi_arid = 4'd5;
                    axi_araddr = addresses[read];
                    axi_arlen = 8'd1;
                    axi_arsize = 3'd4;
                    axi_arburst = 2'b01;
                    axi_arvalid = 1'b1;
                    do @(posedge clk); while (axi_arready !== 1'b1);
                    @(negedge clk);
                    axi_arvalid = 1'b0;
                end
            end
            begin
                // reset values of the register block, then a packet for another cluster
                ring_read(8'h21, 12'h010, 32'hffff_ffff, 32'h0);
                ring_read(8'h22, 12'h014, 32'hffff_ffff, 32'h0);
                ring_read(8'h25, 12'h020, 32'hffff_ffff, 32'h0);
                ring_read(8'h26, 12'h03c, 32'hffff_ffff, 32'h0);
                @(negedge ring_clk);
                ring_in_valid = 1'b1;
                ring_in_data = {1'b0, 1'b0, CLUSTER + 6'd1, 8'h23, 2'b00, 2'b00, 12'h004};
                @(negedge ring_clk);
                ring_in_data = 32'h0;
                @(negedge ring_clk);
                ring_in_valid = 1'b0;
            end
        join

        cycles = 0;
        while ((results.sum() < 4 * INSTRUCTIONS || b_responses < 1 || r_beats < 6 || ring_words < 10) && cycles < 2000) begin
            @(negedge clk);
            cycles++;
        end

        // every engine and the AXI port idle once the traffic is done
        repeat (20) @(negedge clk);
        ring_read(8'h24, 12'h008, 32'h0000_003f, 32'h0000_003f);
        ring_words -= 2;
        counting = 0;
        $display("%t %s: results %p (errors %p), B %0d, R beats %0d, ring words out %0d",
                 $realtime, phase, results, result_errors, b_responses, r_beats, ring_words);
        if (results.sum() != 4 * INSTRUCTIONS || result_errors.sum() != 4 || b_responses != 1 || r_beats != 6 || ring_words != 10) begin
            errors++;
            $display("%t %s: traffic did not complete as expected", $realtime, phase);
        end
    endtask

    string scenario;

    initial begin
        $timeformat(-9, 3, " ns", 12);
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "power_on";
        idle_inputs();
        rst_n = 1'b0;
        ring_rst_n = 1'b0;

        if (scenario == "power_on") begin
            // power-on from unknown state, then a scan shift in mid-run and a second reset
            reset_both("power-on");
            traffic();
            scan_shift();
            reset_both("post-shift");
            traffic();
        end else if (scenario == "after_shift") begin
            // a scan shift straight from the unknown power-on state, before any reset
            rst_n = 1'b1;
            ring_rst_n = 1'b1;
            scan_shift();
            reset_both("post-shift");
            traffic();
        end else begin
            $fatal(1, "unknown scenario %s", scenario);
        end

        repeat (20) @(negedge ring_clk);
        if (!core_armed || !ring_armed) begin
            errors++;
            $display("the checks never started: core %b ring %b", core_armed, ring_armed);
        end
        foreach (unknown_count[name])
            $display("unknown: %s at %0d samples, %0d of them with its valid not 0, first at %s",
                     name, unknown_count[name], unknown_while_valid[name], unknown_first[name]);
        if (unknowns == 0 && errors == 0) begin
            $display("four-state %s: PASS: no control output unknown after reset", scenario);
        end else begin
            $display("four-state %s: FAIL: %0d unknown control outputs, %0d other errors", scenario, unknowns, errors);
            $error("four-state check failed");
        end
        $finish;
    end

endmodule
