module vpu_mx_place (
    input  wire [9:0]  value,
    input  wire [5:0]  shift,
    output wire [66:0] placed
);

    // each stage grows by its own shift, the sign fills above
    wire sign = value[9];
    wire [10:0] stage1 = shift[0] ? {value, 1'b0} : {sign, value};
    wire [12:0] stage2 = shift[1] ? {stage1, 2'b0} : {{2{sign}}, stage1};
    wire [16:0] stage3 = shift[2] ? {stage2, 4'b0} : {{4{sign}}, stage2};
    wire [24:0] stage4 = shift[3] ? {stage3, 8'b0} : {{8{sign}}, stage3};
    wire [40:0] stage5 = shift[4] ? {stage4, 16'b0} : {{16{sign}}, stage4};
    wire [66:0] extended = {{26{sign}}, stage5};

    assign placed = shift[5] ? {extended[34:0], 32'b0} : extended;

endmodule
