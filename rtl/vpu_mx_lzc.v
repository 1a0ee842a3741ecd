module vpu_mx_lzc (
    input  wire [127:0] bits,
    output wire [6:0]   count,
    output wire         zero
);

    // binary tree, the upper half wins where it holds a one
    wire [63:0] found1;
    wire [31:0] found2;
    wire [15:0] found3;
    wire [7:0]  found4;
    wire [3:0]  found5;
    wire [1:0]  found6;
    wire [63:0] count1;
    wire [63:0] count2;
    wire [47:0] count3;
    wire [31:0] count4;
    wire [19:0] count5;
    wire [11:0] count6;

    genvar n;

    generate
        for (n = 0; n < 64; n = n + 1) begin : level1
            assign found1[n] = bits[2*n+1] | bits[2*n];
            assign count1[n] = ~bits[2*n+1];
        end

        for (n = 0; n < 32; n = n + 1) begin : level2
            assign found2[n] = found1[2*n+1] | found1[2*n];
            assign count2[2*n+1:2*n] = found1[2*n+1] ? {1'b0, count1[2*n+1]} : {1'b1, count1[2*n]};
        end

        for (n = 0; n < 16; n = n + 1) begin : level3
            assign found3[n] = found2[2*n+1] | found2[2*n];
            assign count3[3*n+2:3*n] = found2[2*n+1] ? {1'b0, count2[4*n+3:4*n+2]} : {1'b1, count2[4*n+1:4*n]};
        end

        for (n = 0; n < 8; n = n + 1) begin : level4
            assign found4[n] = found3[2*n+1] | found3[2*n];
            assign count4[4*n+3:4*n] = found3[2*n+1] ? {1'b0, count3[6*n+5:6*n+3]} : {1'b1, count3[6*n+2:6*n]};
        end

        for (n = 0; n < 4; n = n + 1) begin : level5
            assign found5[n] = found4[2*n+1] | found4[2*n];
            assign count5[5*n+4:5*n] = found4[2*n+1] ? {1'b0, count4[8*n+7:8*n+4]} : {1'b1, count4[8*n+3:8*n]};
        end

        for (n = 0; n < 2; n = n + 1) begin : level6
            assign found6[n] = found5[2*n+1] | found5[2*n];
            assign count6[6*n+5:6*n] = found5[2*n+1] ? {1'b0, count5[10*n+9:10*n+5]} : {1'b1, count5[10*n+4:10*n]};
        end
    endgenerate

    assign count = found6[1] ? {1'b0, count6[11:6]} : {1'b1, count6[5:0]};
    assign zero = ~(found6[1] | found6[0]);

endmodule
