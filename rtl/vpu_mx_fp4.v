module vpu_mx_fp4 (
    input  wire [2:0] code,
    output reg  [3:0] units
);

    // magnitude of an e2m1 element in units of 0.5
    always @(*) begin
        case (code)
            3'd0: units = 4'd0;
            3'd1: units = 4'd1;
            3'd2: units = 4'd2;
            3'd3: units = 4'd3;
            3'd4: units = 4'd4;
            3'd5: units = 4'd6;
            3'd6: units = 4'd8;
            default: units = 4'd12;
        endcase
    end

endmodule
