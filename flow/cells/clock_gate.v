// synthesis view of the clock gate wrapper: the latch and AND of the RTL model as one kit cell
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

    ICGx2_ASAP7_75t_R u_icg (
        .CLK(clk),
        .ENA(enable),
        .SE(test_enable),
        .GCLK(gclk)
    );

endmodule
