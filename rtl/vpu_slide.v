module vpu_slide (
    input  wire         clk,
    input  wire         unit_clk,
    input  wire         rst_n,

    input  wire         dispatch_valid,
    input  wire [31:0]  dispatch_instr,
    input  wire [31:0]  dispatch_rs1,
    input  wire [4:0]   dispatch_vl,
    input  wire         dispatch_sew16,
    input  wire [1:0]   dispatch_result_index,
    input  wire [31:0]  dispatch_read_mask,
    input  wire [31:0]  dispatch_write_mask,
    output reg          ready,
    output reg  [31:0]  pending_read,
    output reg  [31:0]  pending_write,
    output wire         busy,

    output wire         read2_request,
    output wire [5:0]   read2_row,
    input  wire         read2_grant,
    input  wire [127:0] read2_data,

    output wire [3:0]   word_valid,
    output wire [5:0]   word_row,
    output wire [255:0] word_data,
    output wire [31:0]  word_strobe,
    input  wire [3:0]   word_grant,
    output wire         slot_request,
    input  wire         slot_arrived,

    output wire         fill_valid,
    output wire [1:0]   fill_index,
    output wire [31:0]  fill_data
);

    localparam OP_UP = 3'd0;
    localparam OP_DOWN = 3'd1;
    localparam OP_UP1 = 3'd2;
    localparam OP_DOWN1 = 3'd3;
    localparam OP_SPLAT = 3'd4;
    localparam OP_SCALAR_IN = 3'd5;
    localparam OP_SCALAR_OUT = 3'd6;

    // decode at dispatch
    wire [5:0] funct6 = dispatch_instr[31:26];
    wire [2:0] funct3 = dispatch_instr[14:12];
    wire mvx = (funct3 == 3'b110);
    wire [2:0] dispatch_op = (funct6 == 6'b001110) ? (mvx ? OP_UP1 : OP_UP) :
                             (funct6 == 6'b001111) ? (mvx ? OP_DOWN1 : OP_DOWN) :
                             (funct6 == 6'b010111) ? OP_SPLAT :
                             mvx ? OP_SCALAR_IN : OP_SCALAR_OUT;
    wire [31:0] offset_value = (funct3 == 3'b011) ? {27'd0, dispatch_instr[19:15]} : dispatch_rs1;
    wire [4:0] dispatch_offset = (offset_value > 32'd16) ? 5'd16 : offset_value[4:0];

    // input register
    reg        in_valid;
    reg [2:0]  in_op;
    reg [4:0]  in_vd;
    reg [4:0]  in_vs2;
    reg [4:0]  in_offset;
    reg [31:0] in_scalar;
    reg [4:0]  in_vl;
    reg        in_sew16;
    reg [1:0]  in_index;
    reg [31:0] in_read_mask;
    reg [31:0] in_write_mask;

    reg        active;
    wire       start = in_valid & ~active;
    wire       in_valid_next = (in_valid & ~start) | dispatch_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            ready <= 1'b1;
        end else begin
            in_valid <= in_valid_next;
            ready <= ~in_valid_next;
        end
    end

    always @(posedge clk) begin
        if (dispatch_valid) begin
            in_op <= dispatch_op;
            in_vd <= dispatch_instr[11:7];
            in_vs2 <= dispatch_instr[24:20];
            in_offset <= dispatch_offset;
            in_scalar <= dispatch_rs1;
            in_vl <= dispatch_vl;
            in_sew16 <= dispatch_sew16;
            in_index <= dispatch_result_index;
            in_read_mask <= dispatch_read_mask;
            in_write_mask <= dispatch_write_mask;
        end
    end

    // start values
    wire [4:0] start_vlmax = in_sew16 ? 5'd16 : 5'd8;
    wire start_beyond = (in_offset >= start_vlmax);
    wire [1:0] start_reads = ((in_op == OP_SPLAT) || (in_op == OP_SCALAR_IN)) ? 2'd0 :
                             (in_op == OP_SCALAR_OUT) ? 2'd1 : 2'd2;
    wire [4:0] element_step = in_sew16 ? 5'd1 : 5'd2;
    wire [4:0] start_shift = ((in_op == OP_UP1) || (in_op == OP_DOWN1)) ? element_step :
                             (((in_op == OP_UP) || (in_op == OP_DOWN)) && !start_beyond) ?
                             (in_sew16 ? in_offset : {in_offset[3:0], 1'b0}) : 5'd0;

    // current instruction
    reg [2:0]   op;
    reg [4:0]   vd;
    reg [4:0]   vs2;
    reg [4:0]   offset;
    reg [31:0]  scalar;
    reg [4:0]   vl;
    reg         sew16;
    reg [1:0]   index;
    reg         beyond;
    reg [1:0]   reads_needed;
    reg [1:0]   reads_issued;
    reg [1:0]   reads_have;
    reg         read_pending;
    reg         read_select;
    reg [4:0]   shift_left;
    reg         finished;
    reg [255:0] data;
    reg [15:0]  halfword_mask;
    reg [3:0]   words_pending;
    reg [2:0]   slots_out;
    reg [31:0]  read_mask;
    reg [31:0]  write_mask;

    wire reading = (reads_have != reads_needed);
    wire shifting = ~reading & (shift_left != 5'd0);
    wire finish = active & ~reading & (shift_left == 5'd0) & ~finished;
    wire up = (op == OP_UP) | (op == OP_UP1);

    assign read2_request = active & (reads_issued != reads_needed);
    assign read2_row = {vs2, reads_issued[0]};
    wire read_granted = read2_request & read2_grant;

    // element positions for the final step
    wire [3:0] insert_element = (op == OP_DOWN1) ? (vl[3:0] - 4'd1) : 4'd0;
    wire insert = ((op == OP_UP1) | (op == OP_DOWN1)) & (vl != 5'd0);
    wire [4:0] low_element = (op == OP_UP) ? offset : 5'd0;

    reg [255:0] final_data;
    reg [15:0]  final_mask;
    integer h;
    reg [4:0] element;
    always @(*) begin
        final_data = beyond & (op == OP_DOWN) ? 256'd0 : data;
        final_mask = 16'd0;
        for (h = 0; h < 16; h = h + 1) begin
            element = sew16 ? h[4:0] : {1'b0, h[4:1]};
            if (insert && (element[3:0] == insert_element)) begin
                if (sew16 || !h[0])
                    final_data[16 * h +: 16] = scalar[15:0];
                else
                    final_data[16 * h +: 16] = scalar[31:16];
            end
            if (op == OP_SCALAR_IN)
                final_mask[h] = (element == 5'd0) & (vl != 5'd0);
            else if (op != OP_SCALAR_OUT)
                final_mask[h] = (element >= low_element) & (element < vl);
        end
    end

    wire [3:0] final_words;
    assign final_words[0] = |final_mask[3:0];
    assign final_words[1] = |final_mask[7:4];
    assign final_words[2] = |final_mask[11:8];
    assign final_words[3] = |final_mask[15:12];

    // write slots for the waiting words
    wire [2:0] waiting = {2'd0, words_pending[0]} + {2'd0, words_pending[1]} +
                         {2'd0, words_pending[2]} + {2'd0, words_pending[3]};
    wire [3:0] covered = {slots_out, 1'b0};
    assign slot_request = ({1'b0, waiting} > covered);

    always @(posedge unit_clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            finished <= 1'b0;
            reads_issued <= 2'd0;
            reads_have <= 2'd0;
            reads_needed <= 2'd0;
            read_pending <= 1'b0;
            shift_left <= 5'd0;
            words_pending <= 4'd0;
            slots_out <= 3'd0;
        end else begin
            if (start) begin
                active <= 1'b1;
                finished <= 1'b0;
                reads_issued <= 2'd0;
                reads_have <= 2'd0;
                reads_needed <= start_reads;
                shift_left <= start_shift;
            end else begin
                if (read_granted)
                    reads_issued <= reads_issued + 2'd1;
                if (read_pending)
                    reads_have <= reads_have + 2'd1;
                if (shifting)
                    shift_left <= shift_left - 5'd1;
                if (finish)
                    finished <= 1'b1;
                if (active && finished && (words_pending == 4'd0))
                    active <= 1'b0;
            end
            read_pending <= read_granted;
            if (finish)
                words_pending <= final_words;
            else
                words_pending <= words_pending & ~word_grant;
            if (slot_arrived && (slots_out != 3'd0))
                slots_out <= slots_out + {2'd0, slot_request} - 3'd1;
            else
                slots_out <= slots_out + {2'd0, slot_request};
        end
    end

    always @(posedge unit_clk) begin
        if (start) begin
            op <= in_op;
            vd <= in_vd;
            vs2 <= in_vs2;
            offset <= in_offset;
            scalar <= in_scalar;
            vl <= in_vl;
            sew16 <= in_sew16;
            index <= in_index;
            beyond <= start_beyond;
            read_mask <= in_read_mask;
            write_mask <= in_write_mask;
            data <= in_sew16 ? {16{in_scalar[15:0]}} : {8{in_scalar}};
        end else if (read_pending) begin
            if (read_select)
                data[255:128] <= read2_data;
            else
                data[127:0] <= read2_data;
        end else if (shifting) begin
            if (up)
                data <= {data[239:0], 16'd0};
            else
                data <= {16'd0, data[255:16]};
        end else if (finish) begin
            data <= final_data;
        end
        if (read_granted)
            read_select <= reads_issued[0];
        if (finish)
            halfword_mask <= final_mask;
    end

    // words to the register file
    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : g_strobe
            assign word_strobe[2 * b +: 2] = {2{halfword_mask[b]}};
        end
    endgenerate

    assign word_valid = words_pending;
    assign word_row = {vd, 1'b0};
    assign word_data = data;

    // element 0 goes back as the scalar result
    assign fill_valid = finish & (op == OP_SCALAR_OUT);
    assign fill_index = index;
    assign fill_data = sew16 ? {{16{data[15]}}, data[15:0]} : data[31:0];

    // scoreboard
    always @(posedge clk) begin
        if (!rst_n) begin
            pending_read <= 32'd0;
            pending_write <= 32'd0;
        end else begin
            pending_read <= (dispatch_valid ? dispatch_read_mask : 32'd0) |
                            (in_valid ? in_read_mask : 32'd0) |
                            ((active & reading) ? read_mask : 32'd0);
            pending_write <= (dispatch_valid ? dispatch_write_mask : 32'd0) |
                             (in_valid ? in_write_mask : 32'd0) |
                             (active ? write_mask : 32'd0);
        end
    end

    assign busy = in_valid | active | read_pending | (slots_out != 3'd0);

endmodule
