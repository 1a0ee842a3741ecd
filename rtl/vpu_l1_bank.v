module vpu_l1_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        access,
    input  wire        write,
    input  wire        merge,
    input  wire [7:0]  row,
    input  wire [63:0] write_data,
    input  wire [7:0]  write_strobe,
    output wire [63:0] read_data
);

    wire        bank_clk;
    wire [63:0] byte_mask;
    wire [63:0] stored_word;
    wire [63:0] macro_wdata;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (access | ~rst_n),
        .test_enable (test_mode),
        .gclk        (bank_clk)
    );

    // read-modify-write: the old word was read in the previous cycle and is still on rd_out
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_mask
            assign byte_mask[8*i+7:8*i] = {8{write_strobe[i]}};
        end
    endgenerate

    assign macro_wdata = merge ? ((stored_word & ~byte_mask) | (write_data & byte_mask)) : write_data;

    fakeram_256x64 u_ram (
        .clk     (bank_clk),
        .ce_in   (access),
        .we_in   (write),
        .addr_in (row),
        .wd_in   (macro_wdata),
        .rd_out  (stored_word)
    );

    assign read_data = stored_word;

endmodule
