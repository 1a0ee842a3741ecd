module vpu_mx_round (
    input  wire        bf16,
    input  wire [92:0] sum,
    input  wire        sign,
    input  wire [6:0]  leading,
    input  wire [6:0]  trailing,
    input  wire        zero,
    input  wire [10:0] exponent,
    input  wire        special_nan,
    input  wire        special_inf,
    input  wire        special_sign,
    output wire [31:0] result
);

    // top 25 bits after normalization
    wire [92:0] normalized = sum << leading;
    wire [24:0] top = normalized[92:68];

    // ones left below the guard bit
    wire [7:0] low_end = {1'b0, trailing} + {1'b0, leading};
    wire sticky_single = (low_end < 8'd68);
    wire sticky_half = (low_end < 8'd84);

    // round to nearest even
    wire up_single = top[0] & (sticky_single | top[1]);
    wire up_half = top[16] & (sticky_half | top[17]);
    wire [24:0] rounded_single = {1'b0, top[24:1]} + {24'd0, up_single};
    wire [8:0] rounded_half = {1'b0, top[24:17]} + {8'd0, up_half};
    wire carry = bf16 ? rounded_half[8] : rounded_single[24];

    // biased exponent of the rounded result
    wire [10:0] biased = exponent + 11'd1 - {4'd0, leading} + {10'd0, carry};
    wire overflow = ~biased[10] & (biased[9:0] >= 10'd255);
    wire underflow = biased[10] | (biased[9:0] == 10'd0);

    wire [30:0] magnitude_single = {biased[7:0], rounded_single[22:0]};
    wire [14:0] magnitude_half = {biased[7:0], rounded_half[6:0]};

    reg [31:0] word;
    always @(*) begin
        if (special_nan)
            word = 32'h7FC00000;
        else if (special_inf)
            word = {special_sign, 31'h7F800000};
        else if (zero)
            word = 32'd0;
        else if (overflow)
            word = {sign, 31'h7F800000};
        else if (underflow)
            word = {sign, 31'd0};
        else if (bf16)
            word = {sign, magnitude_half, 16'd0};
        else
            word = {sign, magnitude_single};
    end

    assign result = bf16 ? {16'd0, word[31:16]} : word;

endmodule
