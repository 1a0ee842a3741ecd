module vpu_mx_products (
    input  wire [1:0]  format,
    input  wire [31:0] a,
    input  wire [31:0] b,
    input  wire [7:0]  scale_a,
    input  wire [7:0]  scale_b,
    output wire [9:0]  value0,
    output wire [9:0]  value1,
    output wire [9:0]  value2,
    output wire [9:0]  value3,
    output wire [5:0]  shift0,
    output wire [5:0]  shift1,
    output wire [5:0]  shift2,
    output wire [5:0]  shift3,
    output wire [9:0]  exponent,
    output wire        nan,
    output wire        pos_inf,
    output wire        neg_inf
);

    wire e5m2 = (format == 2'd1);
    wire fp4 = format[1];

    wire [9:0] slot_value [0:3];
    wire [5:0] slot_shift [0:3];
    wire [3:0] slot_nan;
    wire [3:0] slot_pos_inf;
    wire [3:0] slot_neg_inf;

    genvar j;

    // one slot per fp8 element pair or per two fp4 element pairs
    generate
        for (j = 0; j < 4; j = j + 1) begin : slot
            wire [7:0] byte_a = a[8*j+7:8*j];
            wire [7:0] byte_b = b[8*j+7:8*j];
            wire [3:0] low_a = a[4*j+3:4*j];
            wire [3:0] low_b = b[4*j+3:4*j];
            wire [3:0] high_a = a[4*j+19:4*j+16];
            wire [3:0] high_b = b[4*j+19:4*j+16];

            // fp8 fields
            wire field_a = e5m2 ? |byte_a[6:2] : |byte_a[6:3];
            wire field_b = e5m2 ? |byte_b[6:2] : |byte_b[6:3];
            wire [3:0] significand_a = e5m2 ? {1'b0, field_a, byte_a[1:0]} : {field_a, byte_a[2:0]};
            wire [3:0] significand_b = e5m2 ? {1'b0, field_b, byte_b[1:0]} : {field_b, byte_b[2:0]};
            wire [4:0] exponent_a = e5m2 ? {byte_a[6:3], byte_a[2] | ~field_a} : {1'b0, byte_a[6:4], byte_a[3] | ~field_a};
            wire [4:0] exponent_b = e5m2 ? {byte_b[6:3], byte_b[2] | ~field_b} : {1'b0, byte_b[6:4], byte_b[3] | ~field_b};

            // fp4 elements as integers in units of 0.5
            wire [3:0] low_a_units;
            wire [3:0] low_b_units;
            wire [3:0] high_a_units;
            wire [3:0] high_b_units;

            vpu_mx_fp4 u_low_a (.code (low_a[2:0]), .units (low_a_units));
            vpu_mx_fp4 u_low_b (.code (low_b[2:0]), .units (low_b_units));
            vpu_mx_fp4 u_high_a (.code (high_a[2:0]), .units (high_a_units));
            vpu_mx_fp4 u_high_b (.code (high_b[2:0]), .units (high_b_units));

            // the fp8 multiplier also takes the low fp4 pair
            wire [3:0] factor_a = fp4 ? low_a_units : significand_a;
            wire [3:0] factor_b = fp4 ? low_b_units : significand_b;
            wire [7:0] product = factor_a * factor_b;
            wire [7:0] high_product = high_a_units * high_b_units;
            wire sign = fp4 ? low_a[3] ^ low_b[3] : byte_a[7] ^ byte_b[7];
            wire high_sign = high_a[3] ^ high_b[3];

            // signed terms
            wire [9:0] term = sign ? 10'd0 - {2'b00, product} : {2'b00, product};
            wire [9:0] high_term = high_sign ? 10'd0 - {2'b00, high_product} : {2'b00, high_product};
            assign slot_value[j] = fp4 ? term + high_term : term;
            assign slot_shift[j] = fp4 ? 6'd0 : exponent_a + exponent_b - 6'd2;

            // specials
            wire top_a = &byte_a[6:2];
            wire top_b = &byte_b[6:2];
            wire inf_a = e5m2 & top_a & ~|byte_a[1:0];
            wire inf_b = e5m2 & top_b & ~|byte_b[1:0];
            wire zero_a = ~|byte_a[6:0];
            wire zero_b = ~|byte_b[6:0];
            wire nan_a = e5m2 ? top_a & |byte_a[1:0] : &byte_a[6:0];
            wire nan_b = e5m2 ? top_b & |byte_b[1:0] : &byte_b[6:0];
            wire infinite = inf_a | inf_b;
            assign slot_nan[j] = ~fp4 & (nan_a | nan_b | (inf_a & zero_b) | (inf_b & zero_a));
            assign slot_pos_inf[j] = ~fp4 & infinite & ~sign;
            assign slot_neg_inf[j] = ~fp4 & infinite & sign;
        end
    endgenerate

    assign value0 = slot_value[0];
    assign value1 = slot_value[1];
    assign value2 = slot_value[2];
    assign value3 = slot_value[3];
    assign shift0 = slot_shift[0];
    assign shift1 = slot_shift[1];
    assign shift2 = slot_shift[2];
    assign shift3 = slot_shift[3];

    // dot sum exponent
    // the scale sum less the bias of 254, plus the weight of the sum's lowest bit (2^-18, 2^-32
    // or 2^-2), plus 217 so that A1 finds the alignment shift by one subtraction.
    wire [9:0] offset = fp4 ? -10'd39 : e5m2 ? -10'd69 : -10'd55;
    assign exponent = {2'b00, scale_a} + {2'b00, scale_b} + offset;

    wire scale_nan = (&scale_a) | (&scale_b);
    assign nan = scale_nan | (|slot_nan);
    assign pos_inf = |slot_pos_inf;
    assign neg_inf = |slot_neg_inf;

endmodule
