`timescale 1ns / 1ps

// Prints each change of a clock gate's open state, sampled at the clock's rising edge, so the
// idle power analysis knows which gated clocks run in the idle window.
module gate_monitor (
    input wire clk,
    input wire enable,
    input wire test_enable
);

    reg open_state = 1'bx;

    always @(posedge clk) begin
        if ((enable | test_enable) !== open_state) begin
            open_state = enable | test_enable;
            $display("GATE %m %0.3f %b", $realtime, open_state);
        end
    end

endmodule

bind clock_gate gate_monitor u_gate_monitor (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable)
);
