module vpu_mx_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [1:0]  in_format,
    input  wire        in_bf16,
    input  wire [31:0] in_a,
    input  wire [31:0] in_b,
    input  wire [7:0]  in_scale_a,
    input  wire [7:0]  in_scale_b,
    input  wire [31:0] acc_in,
    input  wire        acc_from_loop,
    output reg         out_valid,
    output reg  [31:0] out_acc
);

    // M: decode and products
    wire [9:0]  product_value0;
    wire [9:0]  product_value1;
    wire [9:0]  product_value2;
    wire [9:0]  product_value3;
    wire [5:0]  product_shift0;
    wire [5:0]  product_shift1;
    wire [5:0]  product_shift2;
    wire [5:0]  product_shift3;
    wire [9:0]  product_exponent;
    wire        product_nan;
    wire        product_pos_inf;
    wire        product_neg_inf;

    vpu_mx_products u_products (
        .format   (in_format),
        .a        (in_a),
        .b        (in_b),
        .scale_a  (in_scale_a),
        .scale_b  (in_scale_b),
        .value0   (product_value0),
        .value1   (product_value1),
        .value2   (product_value2),
        .value3   (product_value3),
        .shift0   (product_shift0),
        .shift1   (product_shift1),
        .shift2   (product_shift2),
        .shift3   (product_shift3),
        .exponent (product_exponent),
        .nan      (product_nan),
        .pos_inf  (product_pos_inf),
        .neg_inf  (product_neg_inf)
    );

    reg         m_valid;
    reg         m_bf16;
    reg  [9:0]  m_value0;
    reg  [9:0]  m_value1;
    reg  [9:0]  m_value2;
    reg  [9:0]  m_value3;
    reg  [5:0]  m_shift0;
    reg  [5:0]  m_shift1;
    reg  [5:0]  m_shift2;
    reg  [5:0]  m_shift3;
    reg  [9:0]  m_exponent;
    reg         m_nan;
    reg         m_pos_inf;
    reg         m_neg_inf;

    always @(posedge clk) begin
        m_bf16 <= in_bf16;
        m_value0 <= product_value0;
        m_value1 <= product_value1;
        m_value2 <= product_value2;
        m_value3 <= product_value3;
        m_shift0 <= product_shift0;
        m_shift1 <= product_shift1;
        m_shift2 <= product_shift2;
        m_shift3 <= product_shift3;
        m_exponent <= product_exponent;
        m_nan <= product_nan;
        m_pos_inf <= product_pos_inf;
        m_neg_inf <= product_neg_inf;
    end

    // T: alignment and adder tree
    wire [66:0] placed0;
    wire [66:0] placed1;
    wire [66:0] placed2;
    wire [66:0] placed3;

    vpu_mx_place u_place0 (
        .value  (m_value0),
        .shift  (m_shift0),
        .placed (placed0)
    );

    vpu_mx_place u_place1 (
        .value  (m_value1),
        .shift  (m_shift1),
        .placed (placed1)
    );

    vpu_mx_place u_place2 (
        .value  (m_value2),
        .shift  (m_shift2),
        .placed (placed2)
    );

    vpu_mx_place u_place3 (
        .value  (m_value3),
        .shift  (m_shift3),
        .placed (placed3)
    );

    wire [66:0] dot = placed0 + placed1 + placed2 + placed3;

    reg         t_valid;
    reg         t_bf16;
    reg  [66:0] t_dot;
    reg  [9:0]  t_exponent;
    reg         t_nan;
    reg         t_pos_inf;
    reg         t_neg_inf;

    always @(posedge clk) begin
        t_bf16 <= m_bf16;
        t_dot <= dot;
        t_exponent <= m_exponent;
        t_nan <= m_nan;
        t_pos_inf <= m_pos_inf;
        t_neg_inf <= m_neg_inf;
    end

    // A1: accumulator select and alignment
    wire [31:0] acc = acc_from_loop ? out_acc : acc_in;
    wire [65:0] align_dot;
    wire [30:0] align_fine;
    wire [3:0]  align_coarse_shift;
    wire        align_sticky;
    wire        align_subtract;
    wire        align_dot_sign;
    wire        align_acc_sign;
    wire [10:0] align_exponent;
    wire        align_acc_nan;
    wire        align_acc_inf;

    vpu_mx_align u_align (
        .bf16             (t_bf16),
        .dot              (t_dot),
        .dot_exponent     (t_exponent),
        .acc              (acc),
        .dot_magnitude    (align_dot),
        .acc_fine         (align_fine),
        .acc_coarse_shift (align_coarse_shift),
        .acc_sticky       (align_sticky),
        .subtract         (align_subtract),
        .dot_sign         (align_dot_sign),
        .acc_sign         (align_acc_sign),
        .result_exponent  (align_exponent),
        .acc_nan          (align_acc_nan),
        .acc_inf          (align_acc_inf)
    );

    // rules for nan and infinity
    wire pos_inf = t_pos_inf | (align_acc_inf & ~align_acc_sign);
    wire neg_inf = t_neg_inf | (align_acc_inf & align_acc_sign);
    wire special_nan = t_nan | align_acc_nan | (pos_inf & neg_inf);
    wire special_inf = pos_inf | neg_inf;

    reg         a1_valid;
    reg         a1_bf16;
    reg  [65:0] a1_dot;
    reg  [30:0] a1_fine;
    reg  [3:0]  a1_coarse_shift;
    reg         a1_sticky;
    reg         a1_subtract;
    reg         a1_dot_sign;
    reg         a1_acc_sign;
    reg  [10:0] a1_exponent;
    reg         a1_nan;
    reg         a1_inf;
    reg         a1_inf_sign;

    always @(posedge clk) begin
        a1_bf16 <= t_bf16;
        a1_dot <= align_dot;
        a1_fine <= align_fine;
        a1_coarse_shift <= align_coarse_shift;
        a1_sticky <= align_sticky;
        a1_subtract <= align_subtract;
        a1_dot_sign <= align_dot_sign;
        a1_acc_sign <= align_acc_sign;
        a1_exponent <= align_exponent;
        a1_nan <= special_nan;
        a1_inf <= special_inf;
        a1_inf_sign <= neg_inf;
    end

    // A2: add and count leading and trailing zeros
    wire [92:0] add_sum;
    wire        add_sign;
    wire [6:0]  add_leading;
    wire [6:0]  add_trailing;
    wire        add_zero;

    vpu_mx_add u_add (
        .dot_magnitude    (a1_dot),
        .acc_fine         (a1_fine),
        .acc_coarse_shift (a1_coarse_shift),
        .acc_sticky       (a1_sticky),
        .subtract         (a1_subtract),
        .dot_sign         (a1_dot_sign),
        .acc_sign         (a1_acc_sign),
        .sum              (add_sum),
        .sign             (add_sign),
        .leading          (add_leading),
        .trailing         (add_trailing),
        .zero             (add_zero)
    );

    reg         a2_valid;
    reg         a2_bf16;
    reg  [92:0] a2_sum;
    reg         a2_sign;
    reg  [6:0]  a2_leading;
    reg  [6:0]  a2_trailing;
    reg         a2_zero;
    reg  [10:0] a2_exponent;
    reg         a2_nan;
    reg         a2_inf;
    reg         a2_inf_sign;

    always @(posedge clk) begin
        a2_bf16 <= a1_bf16;
        a2_sum <= add_sum;
        a2_sign <= add_sign;
        a2_leading <= add_leading;
        a2_trailing <= add_trailing;
        a2_zero <= add_zero;
        a2_exponent <= a1_exponent;
        a2_nan <= a1_nan;
        a2_inf <= a1_inf;
        a2_inf_sign <= a1_inf_sign;
    end

    // A3: normalize, round and pack
    wire [31:0] result;

    vpu_mx_round u_round (
        .bf16         (a2_bf16),
        .sum          (a2_sum),
        .sign         (a2_sign),
        .leading      (a2_leading),
        .trailing     (a2_trailing),
        .zero         (a2_zero),
        .exponent     (a2_exponent),
        .special_nan  (a2_nan),
        .special_inf  (a2_inf),
        .special_sign (a2_inf_sign),
        .result       (result)
    );

    always @(posedge clk) begin
        out_acc <= result;
    end

    // valid bits
    always @(posedge clk) begin
        if (!rst_n) begin
            m_valid <= 1'b0;
            t_valid <= 1'b0;
            a1_valid <= 1'b0;
            a2_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            m_valid <= in_valid;
            t_valid <= m_valid;
            a1_valid <= t_valid;
            a2_valid <= a1_valid;
            out_valid <= a2_valid;
        end
    end

endmodule
