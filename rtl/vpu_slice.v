module vpu_slice #(
    parameter             WIDTH      = 32,
    parameter [WIDTH-1:0] RESET_MASK = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             block,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             main_valid;
    reg [WIDTH-1:0] main_data;
    reg             spare_valid;
    reg [WIDTH-1:0] spare_data;
    reg             ready_q;

    wire accept = in_valid & ready_q;
    wire drain  = main_valid & out_ready;

    // the spare entry catches the word accepted while the output stalls
    always @(posedge clk) begin
        if (!rst_n) begin
            main_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (!main_valid || drain)
                main_valid <= spare_valid | accept;
            if (spare_valid && (!main_valid || drain))
                spare_valid <= 1'b0;
            else if (accept && main_valid && !drain)
                spare_valid <= 1'b1;
        end
    end

    // payload bits in RESET_MASK are control qualifiers and clear in reset, so they are never unknown
    always @(posedge clk) begin
        if (!rst_n)
            main_data <= main_data & ~RESET_MASK;
        else if ((!main_valid || drain) && (spare_valid || accept))
            main_data <= spare_valid ? spare_data : in_data;
        if (accept && main_valid && !drain && !spare_valid)
            spare_data <= in_data;
    end

    // ready is registered: it only falls when the spare entry fills
    always @(posedge clk) begin
        if (!rst_n || block)
            ready_q <= 1'b0;
        else if (spare_valid && (!main_valid || drain))
            ready_q <= 1'b1;
        else if (accept && main_valid && !drain)
            ready_q <= 1'b0;
        else
            ready_q <= ~spare_valid;
    end

    assign in_ready  = ready_q;
    assign out_valid = main_valid;
    assign out_data  = main_data;

endmodule
