module vpu_regfile_macro (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [5:0]  read_row,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [5:0]  write_row,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask
);

    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (read_enable),
        .wen_in    (write_enable),
        .raddr_in  (read_row),
        .waddr_in  (write_row),
        .wdata_in  (write_data),
        .wmask_in  (write_mask),
        .rdata_out (read_data)
    );

endmodule
