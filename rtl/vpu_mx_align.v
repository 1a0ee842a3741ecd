module vpu_mx_align (
    input  wire        bf16,
    input  wire [66:0] dot,
    input  wire [9:0]  dot_exponent,
    input  wire [31:0] acc,
    output wire [65:0] dot_magnitude,
    output wire [30:0] acc_fine,
    output wire [3:0]  acc_coarse_shift,
    output wire        acc_sticky,
    output wire        subtract,
    output wire        dot_sign,
    output wire        acc_sign,
    output wire [10:0] result_exponent,
    output wire        acc_nan,
    output wire        acc_inf
);

    // accumulator fields
    wire [31:0] acc_word = bf16 ? {acc[15:0], 16'd0} : acc;
    wire [7:0] acc_field = acc_word[30:23];
    wire acc_nonzero = |acc_field;
    wire [23:0] acc_significand = {1'b1, acc_word[22:0]};

    assign acc_sign = acc_word[31];
    assign acc_nan = (&acc_field) & (|acc_word[22:0]);
    assign acc_inf = (&acc_field) & ~|acc_word[22:0];

    // dot sum magnitude
    // a sum below 2^33 is moved up by 32 bits. a nonzero sum then has its leading one at bit 32
    // or above, so accumulator bits that fall below the window can only count as sticky.
    assign dot_sign = dot[66];
    wire [65:0] dot_abs = (dot[65:0] ^ {66{dot_sign}}) + {65'd0, dot_sign};
    wire dot_small = ~|(dot[66:34] ^ dot[65:33]);
    wire dot_zero = ~|dot;

    // accumulator distance below the window top
    wire [10:0] distance_full = {dot_exponent[9], dot_exponent} - {3'b000, acc_field};
    wire [10:0] distance = dot_small ? distance_full - 11'd32 : distance_full;
    wire [10:0] dot_exponent_used = {dot_exponent[9], dot_exponent} - {5'd0, dot_small, 5'd0};

    // the accumulator is the result when the dot sum is zero or lies more than 25 bits below
    // the accumulator's leading one. it then goes through the adder alone, at the window top.
    wire bypass = acc_nonzero & (distance[10] | dot_zero);
    wire beyond = ~distance[10] & (|distance[9:7]);
    wire [6:0] shift = bypass ? 7'd0 : (beyond | ~acc_nonzero) ? 7'd127 : distance[6:0];

    assign dot_magnitude = bypass ? 66'd0 : dot_small ? {dot_abs[33:0], 32'd0} : dot_abs;
    assign subtract = dot_sign ^ acc_sign;
    assign result_exponent = bypass ? {3'b000, acc_field} : dot_exponent_used;

    // sticky from bits below the window
    reg [4:0] trailing;
    integer i;
    always @(*) begin
        trailing = 5'd23;
        for (i = 22; i >= 0; i = i - 1) begin
            if (acc_significand[i])
                trailing = i[4:0];
        end
    end
    wire sticky = acc_nonzero & ({2'b00, trailing} + 7'd68 <= shift);
    assign acc_sticky = sticky ^ subtract;

    // fine shift here, coarse shift in A2
    wire [30:0] fine = {acc_nonzero ? acc_significand : 24'd0, 7'd0} >> shift[2:0];
    assign acc_fine = fine ^ {31{subtract}};
    assign acc_coarse_shift = shift[6:3];

endmodule
