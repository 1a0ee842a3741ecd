module vpu_mx_add (
    input  wire [65:0] dot_magnitude,
    input  wire [30:0] acc_fine,
    input  wire [3:0]  acc_coarse_shift,
    input  wire        acc_sticky,
    input  wire        subtract,
    input  wire        dot_sign,
    input  wire        acc_sign,
    output wire [92:0] sum,
    output wire        sign,
    output wire [6:0]  leading,
    output wire [6:0]  trailing,
    output wire        zero
);

    // the window holds the sticky bit in bit 0 and the dot sum in bits 66:1. the accumulator's
    // leading one is at bit 91 or below, inverted for a subtraction.
    wire [92:0] dot_window = {26'd0, dot_magnitude, 1'b0};
    wire signed [91:0] acc_placed = {subtract, acc_fine, {60{subtract}}};
    wire [91:0] acc_shifted = acc_placed >>> {acc_coarse_shift, 3'b000};
    wire [92:0] acc_window = {acc_shifted, acc_sticky};

    // sum and sum plus one
    wire [93:0] sum_plain = {1'b0, dot_window} + {1'b0, acc_window};
    wire [92:0] half = dot_window ^ acc_window;
    wire [92:0] carries = sum_plain[92:0] ^ half;
    wire [93:0] half_next = {1'b0, half} + 94'd1;
    wire [93:0] runs = half_next ^ {1'b0, half};
    wire [92:0] sum_next = half ^ (carries | runs[92:0]);
    wire carry_next = sum_plain[93] | runs[93];

    // a subtraction that borrows takes the complement of the plain sum, which is the magnitude.
    wire negative = subtract & ~carry_next;
    assign sum = negative ? ~sum_plain[92:0] : subtract ? sum_next : sum_plain[92:0];
    assign sign = negative ? acc_sign : dot_sign;

    // normalization counts
    // trailing zeros are only compared against bits 83:0, so a count past them stays at 127.
    reg [83:0] reversed;
    integer i;
    always @(*) begin
        for (i = 0; i < 84; i = i + 1)
            reversed[i] = sum[83-i];
    end

    vpu_mx_lzc u_leading (
        .bits  ({sum, 35'd0}),
        .count (leading),
        .zero  (zero)
    );

    vpu_mx_lzc u_trailing (
        .bits  ({reversed, 44'd0}),
        .count (trailing),
        .zero  ()
    );

endmodule
