module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

    reg enable_latched;

    // transparent while clk is low, so the enable can't glitch gclk
    always @(*) begin
        if (!clk)
            enable_latched = enable | test_enable;
    end

    assign gclk = clk & enable_latched;

endmodule
