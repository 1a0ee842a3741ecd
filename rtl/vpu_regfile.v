module vpu_regfile (
    input  wire         clk,
    input  wire         rst_n,
    output reg          sweep_busy,

    input  wire         read0_enable,
    input  wire [11:0]  read0_row,
    output wire [127:0] read0_data,
    input  wire         read1_enable,
    input  wire [11:0]  read1_row,
    output wire [127:0] read1_data,

    input  wire         arith_read2_request,
    input  wire [11:0]  arith_read2_row,
    input  wire         lsu_read2_request,
    input  wire [5:0]   lsu_read2_row,
    output wire         lsu_read2_grant,
    input  wire         slide_read2_request,
    input  wire [5:0]   slide_read2_row,
    output wire         slide_read2_grant,
    output wire [127:0] read2_data,

    input  wire [1:0]   arith_write_enable,
    input  wire [11:0]  arith_write_row,
    input  wire [127:0] arith_write_data,
    input  wire [127:0] arith_write_mask,
    input  wire         slide_slot,

    input  wire [1:0]   lsu_word_valid,
    input  wire [1:0]   lsu_word_bank,
    input  wire [11:0]  lsu_word_row,
    input  wire [127:0] lsu_word_data,
    input  wire [15:0]  lsu_word_strobe,
    output wire [1:0]   lsu_word_grant,

    input  wire [3:0]   slide_word_valid,
    input  wire [5:0]   slide_row,
    input  wire [255:0] slide_data,
    input  wire [31:0]  slide_strobe,
    output wire [3:0]   slide_word_grant,

    output wire [1:0]   write_event,
    output wire [11:0]  write_event_row
);

    genvar b;
    genvar c;
    genvar k;

    // clearing sweep after reset
    reg [5:0] sweep_row;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_busy <= 1'b1;
            sweep_row <= 6'd0;
        end else if (sweep_busy) begin
            sweep_row <= sweep_row + 6'd1;
            if (sweep_row == 6'd63)
                sweep_busy <= 1'b0;
        end
    end

    // read port 2 arbitration, arithmetic unit first
    assign lsu_read2_grant = lsu_read2_request & ~arith_read2_request;
    assign slide_read2_grant = slide_read2_request & ~arith_read2_request & ~lsu_read2_request;

    wire read2_enable = arith_read2_request | lsu_read2_request | slide_read2_request;
    // the arithmetic unit's rows are per bank, the other units read one row in both
    wire [11:0] read2_row = arith_read2_request ? arith_read2_row :
                            lsu_read2_request ? {2{lsu_read2_row}} : {2{slide_read2_row}};

    // write arbitration per bank
    wire [1:0] slide_has;
    assign slide_has[0] = slide_word_valid[0] | slide_word_valid[2];
    assign slide_has[1] = slide_word_valid[1] | slide_word_valid[3];

    wire [1:0] slide_claim = slide_has & {2{slide_slot}};
    wire [1:0] bank_blocked = arith_write_enable | slide_claim;

    wire lsu_bank0 = lsu_word_bank[0];
    wire lsu_bank1 = lsu_word_bank[1];
    wire lsu_grant0 = lsu_word_valid[0] & ~bank_blocked[lsu_bank0] & ~sweep_busy;
    wire lsu_grant1 = lsu_grant0 & lsu_word_valid[1] & (lsu_bank1 != lsu_bank0) & ~bank_blocked[lsu_bank1];
    assign lsu_word_grant = {lsu_grant1, lsu_grant0};

    wire [1:0] lsu_takes;
    assign lsu_takes[0] = (lsu_grant0 & ~lsu_bank0) | (lsu_grant1 & ~lsu_bank1);
    assign lsu_takes[1] = (lsu_grant0 & lsu_bank0) | (lsu_grant1 & lsu_bank1);

    wire [1:0] slide_takes = slide_has & ~arith_write_enable & ~lsu_takes & {2{~sweep_busy}};
    wire [1:0] slide_upper;
    assign slide_upper[0] = ~slide_word_valid[0];
    assign slide_upper[1] = ~slide_word_valid[1];
    assign slide_word_grant[0] = slide_takes[0] & ~slide_upper[0];
    assign slide_word_grant[1] = slide_takes[1] & ~slide_upper[1];
    assign slide_word_grant[2] = slide_takes[0] & slide_upper[0];
    assign slide_word_grant[3] = slide_takes[1] & slide_upper[1];

    wire [63:0] read0_bank [0:1];
    wire [63:0] read1_bank [0:1];
    wire [63:0] read2_bank [0:1];

    generate
        for (b = 0; b < 2; b = b + 1) begin : g_bank
            // word selection for this bank
            wire lsu_first = lsu_grant0 & (lsu_word_bank[0] == b);
            wire [63:0] lsu_data = lsu_first ? lsu_word_data[63:0] : lsu_word_data[127:64];
            wire [7:0] lsu_strobe = lsu_first ? lsu_word_strobe[7:0] : lsu_word_strobe[15:8];
            wire [63:0] slide_word = slide_upper[b] ? slide_data[128+64*b +: 64] : slide_data[64*b +: 64];
            wire [7:0] slide_bytes = slide_upper[b] ? slide_strobe[16+8*b +: 8] : slide_strobe[8*b +: 8];
            wire [5:0] lsu_row = lsu_first ? lsu_word_row[5:0] : lsu_word_row[11:6];
            wire [5:0] slide_word_row = slide_row + {5'd0, slide_upper[b]};

            wire [7:0] unit_strobe = lsu_takes[b] ? lsu_strobe : slide_bytes;
            wire [63:0] unit_mask;
            for (k = 0; k < 8; k = k + 1) begin : g_byte
                assign unit_mask[8*k +: 8] = {8{unit_strobe[k]}};
            end

            wire write_enable = sweep_busy | arith_write_enable[b] | lsu_takes[b] | slide_takes[b];
            wire [5:0] write_row = sweep_busy ? sweep_row :
                                   arith_write_enable[b] ? arith_write_row[6*b +: 6] :
                                   lsu_takes[b] ? lsu_row : slide_word_row;
            wire [63:0] write_data = sweep_busy ? 64'd0 :
                                     arith_write_enable[b] ? arith_write_data[64*b +: 64] :
                                     lsu_takes[b] ? lsu_data : slide_word;
            wire [63:0] write_mask = sweep_busy ? {64{1'b1}} :
                                     arith_write_enable[b] ? arith_write_mask[64*b +: 64] : unit_mask;

            assign write_event[b] = write_enable;
            assign write_event_row[6*b +: 6] = write_row;

            // three copies, one per read port
            wire [63:0] copy_data [0:2];
            for (c = 0; c < 3; c = c + 1) begin : g_copy
                wire read_enable = (c == 0) ? read0_enable : (c == 1) ? read1_enable : read2_enable;
                wire [5:0] read_row = (c == 0) ? read0_row[6*b +: 6] : (c == 1) ? read1_row[6*b +: 6] : read2_row[6*b +: 6];
                vpu_regfile_macro u_macro (
                    .clk          (clk),
                    .read_enable  (read_enable),
                    .read_row     (read_row),
                    .read_data    (copy_data[c]),
                    .write_enable (write_enable),
                    .write_row    (write_row),
                    .write_data   (write_data),
                    .write_mask   (write_mask)
                );
            end

            assign read0_bank[b] = copy_data[0];
            assign read1_bank[b] = copy_data[1];
            assign read2_bank[b] = copy_data[2];
        end
    endgenerate

    assign read0_data = {read0_bank[1], read0_bank[0]};
    assign read1_data = {read1_bank[1], read1_bank[0]};
    assign read2_data = {read2_bank[1], read2_bank[0]};

endmodule
