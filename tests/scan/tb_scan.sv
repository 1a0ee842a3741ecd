`timescale 1ns/10ps

module tb_scan;

    `include "chains.svh"

    localparam real PERIOD = 10.0;
    localparam int WALK = 64;

    logic shift_clock = 1'b0;
    logic [SCAN_WIDTH-1:0] scan_in;
    wire  [SCAN_WIDTH-1:0] scan_out;

    always #(PERIOD / 2) shift_clock = ~shift_clock;

    `include "dut_instance.svh"

    int longest;
    int edges;
    bit pattern [CHAIN_COUNT][];
    int first_known [CHAIN_COUNT];
    int mismatches [CHAIN_COUNT];
    int seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        longest = 0;
        foreach (CHAIN_LENGTH[c])
            longest = (CHAIN_LENGTH[c] > longest) ? CHAIN_LENGTH[c] : longest;

        // walking one, walking zero, then random, each chain its own
        edges = longest + WALK + longest + 16;
        foreach (pattern[c]) begin
            pattern[c] = new[edges];
            for (int k = 0; k < edges; k++) begin
                if (k < WALK / 2)
                    pattern[c][k] = (k % 16) == (c % 16);
                else if (k < WALK)
                    pattern[c][k] = (k % 16) != ((c + 5) % 16);
                else
                    pattern[c][k] = $urandom_range(1);
            end
            first_known[c] = 0;
            mismatches[c] = 0;
        end

        scan_in = 'x;
        foreach (CHAIN_PORT[c])
            scan_in[CHAIN_PORT[c]] = pattern[c][0];

        // Output k is sampled after rising edge k. A chain of L flops gives back the bit
        // that went in before edge k - L + 1, inverted once for every QN stage.
        for (int k = 1; k <= edges; k++) begin
            @(negedge shift_clock);
            foreach (CHAIN_PORT[c]) begin
                automatic int length = CHAIN_LENGTH[c];
                automatic logic out = scan_out[CHAIN_PORT[c]];
                if (first_known[c] == 0 && !$isunknown(out))
                    first_known[c] = k;
                if (k < length) begin
                    if (!$isunknown(out) && mismatches[c] == 0) begin
                        $display("chain %0d: scan_out known after %0d edges, expected unknown until edge %0d",
                                 CHAIN_PORT[c], k, length);
                        mismatches[c]++;
                    end
                end else if (out !== (pattern[c][k - length] ^ CHAIN_INVERTS[c])) begin
                    if (mismatches[c] < 5)
                        $display("chain %0d: edge %0d: scan_out %b, expected %b (bit %0d in)",
                                 CHAIN_PORT[c], k, out, pattern[c][k - length] ^ CHAIN_INVERTS[c], k - length);
                    mismatches[c]++;
                end
            end
            foreach (CHAIN_PORT[c])
                scan_in[CHAIN_PORT[c]] = (k < edges) ? pattern[c][k] : 1'b0;
        end

        // results
        begin
            automatic int failed = 0;
            foreach (CHAIN_PORT[c]) begin
                automatic string verdict = "ok";
                if (first_known[c] != CHAIN_LENGTH[c]) begin
                    verdict = "wrong length";
                    failed++;
                end else if (first_known[c] > CHAIN_LIMIT) begin
                    verdict = "over the limit";
                    failed++;
                end else if (mismatches[c] != 0) begin
                    verdict = "mismatch";
                    failed++;
                end
                $display("chain %0d clock %s listed %0d measured %0d inverts %0d mismatches %0d: %s",
                         CHAIN_PORT[c], CHAIN_CLOCK[c], CHAIN_LENGTH[c], first_known[c], CHAIN_INVERTS[c],
                         mismatches[c], verdict);
            end
            if (failed == 0) begin
                $display("scan shift: PASS: %0d chains, %0d edges, seed %0d", CHAIN_COUNT, edges, seed);
            end else begin
                $display("scan shift: FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
                $error("scan shift failed");
            end
        end
        $finish;
    end

endmodule
