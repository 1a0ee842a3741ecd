module vpu_arith #(
    parameter LANES = 4
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [LANES-1:0]   lane_clk,

    input  wire               dispatch_valid,
    input  wire [31:0]        dispatch_instr,
    input  wire [31:0]        dispatch_rs1,
    input  wire [7:0]         dispatch_scale,
    input  wire [4:0]         dispatch_vl,
    input  wire [1:0]         dispatch_format,
    input  wire [31:0]        dispatch_read_mask,
    input  wire [31:0]        dispatch_write_mask,
    output reg                ready,

    input  wire               head_fetch_valid,
    input  wire [31:0]        head_instr,
    input  wire [31:0]        pending_write_all,

    input  wire               lsu_slot_request,
    input  wire               slide_slot_request,

    output wire               read0_enable,
    output wire [11:0]        read0_row,
    input  wire [127:0]       read0_data,
    output wire               read1_enable,
    output wire [11:0]        read1_row,
    input  wire [127:0]       read1_data,
    output wire               read2_request,
    output wire [11:0]        read2_row,
    input  wire [127:0]       read2_data,

    output wire [1:0]         write_enable,
    output wire [11:0]        write_row,
    output reg  [127:0]       write_data,
    output reg  [127:0]       write_mask,
    output wire               lsu_slot,
    output wire               slide_slot,

    input  wire [1:0]         write_event,
    input  wire [11:0]        write_event_row,

    output reg  [31:0]        pending_read,
    output reg  [31:0]        pending_write,
    output wire               busy,
    output wire [LANES-1:0]   lane_clock_enable,
    output reg                dotp_active
);

    genvar k;
    integer s;
    integer e;

    // instruction queue, head in entry 0
    reg        queue_valid [0:1];
    reg        queue_wide [0:1];
    reg        queue_scalar [0:1];
    reg        queue_zero [0:1];
    reg [4:0]  queue_vd [0:1];
    reg [4:0]  queue_vs1 [0:1];
    reg [4:0]  queue_vs2 [0:1];
    reg [4:0]  queue_vss [0:1];
    reg [31:0] queue_word [0:1];
    reg [7:0]  queue_scale [0:1];
    reg [4:0]  queue_vl [0:1];
    reg [1:0]  queue_format [0:1];
    reg [31:0] queue_read_mask [0:1];
    reg [31:0] queue_write_mask [0:1];

    // scale buffer
    reg         scale_valid [0:1];
    reg [4:0]   scale_tag [0:1];
    reg         scale_fill [0:1];
    reg [127:0] scale_data [0:1];

    // The spacing check marks the accumulators of a row that a beat covers. A quarter of a row
    // (32 bits) holds one FP32 or two BF16 accumulators. With an even LANES every beat starts
    // on an even element, so a BF16 beat covers whole quarters, and the marks are the four
    // quarters. With an odd LANES a beat boundary can split a quarter (elements 2 and 3 at
    // three lanes), so the marks are the eight halves of the row: a BF16 accumulator marks
    // its half, an FP32 accumulator both halves of its quarter. The mask names keep the word
    // quarters for either unit.
    localparam SPLIT = (LANES % 2) != 0;
    localparam UNITS = SPLIT ? 8 : 4;

    // beat pipeline: stage 1 is the read edge, stage 7 the write cycle
    reg             stage_valid [1:7];
    reg [1:0]       stage_owner [1:7];
    reg [3:0]       stage_first [1:7];
    reg [LANES-1:0] stage_active [1:7];
    reg [5:0]       stage_row [1:7];
    reg [UNITS-1:0] stage_quarters [1:7];
    reg             stage_wide [1:7];
    reg             stage_zero [1:3];
    reg [LANES-1:0] stage_loop [1:3];
    reg             stage_scalar;
    reg [31:0]      stage_word;
    reg [7:0]       stage_scale;
    reg [1:0]       stage_format;
    reg             stage_entry_a;
    reg             stage_entry_b;
    reg [1:0]       stage_uses;

    reg [2:0] beat;
    reg [2:0] lsu_debt;
    reg [2:0] slide_debt;

    // scale registers named by the queue entries and the controller head
    wire [4:0] q0_scale_a = queue_vss[0];
    wire [4:0] q0_scale_b = queue_scalar[0] ? queue_vss[0] : {queue_vss[0][4:1], 1'b1};
    wire [4:0] q1_scale_a = queue_vss[1];
    wire [4:0] q1_scale_b = queue_scalar[1] ? queue_vss[1] : {queue_vss[1][4:1], 1'b1};
    wire       head_scalar = head_instr[12];
    wire [4:0] head_scale_a = head_instr[29:25];
    wire [4:0] head_scale_b = head_scalar ? head_instr[29:25] : {head_instr[29:26], 1'b1};

    wire [1:0] q0_hit_a;
    wire [1:0] q0_hit_b;
    wire [1:0] q1_hit_a;
    wire [1:0] q1_hit_b;
    wire [1:0] head_hit_a;
    wire [1:0] head_hit_b;
    wire [1:0] stage_ref;
    wire [1:0] entry_valid;
    wire [1:0] entry_fill;

    generate
        for (k = 0; k < 2; k = k + 1) begin : g_hit
            assign entry_valid[k] = scale_valid[k];
            assign entry_fill[k] = scale_fill[k];
            assign q0_hit_a[k] = scale_valid[k] & (scale_tag[k] == q0_scale_a);
            assign q0_hit_b[k] = scale_valid[k] & (scale_tag[k] == q0_scale_b);
            assign q1_hit_a[k] = scale_valid[k] & (scale_tag[k] == q1_scale_a);
            assign q1_hit_b[k] = scale_valid[k] & (scale_tag[k] == q1_scale_b);
            assign head_hit_a[k] = scale_valid[k] & (scale_tag[k] == head_scale_a);
            assign head_hit_b[k] = scale_valid[k] & (scale_tag[k] == head_scale_b);
            assign stage_ref[k] = stage_valid[1] & stage_uses[k];
        end
    endgenerate

    wire q0_needs = queue_valid[0] & (queue_vl[0] != 5'd0);
    wire q1_needs = queue_valid[1] & (queue_vl[1] != 5'd0);

    wire q0_miss_a = q0_needs & ~queue_scalar[0] & ~(|q0_hit_a);
    wire q0_miss_b = q0_needs & ~(|q0_hit_b);
    wire q1_miss_a = q1_needs & ~queue_scalar[1] & ~(|q1_hit_a);
    wire q1_miss_b = q1_needs & ~(|q1_hit_b);
    // a head scale register with a write still pending is neither fetched nor held
    wire head_fetch_a = head_fetch_valid & ~head_scalar & ~pending_write_all[head_scale_a];
    wire head_fetch_b = head_fetch_valid & ~pending_write_all[head_scale_b];

    wire head_miss_a = head_fetch_a & ~(|head_hit_a);
    wire head_miss_b = head_fetch_b & ~(|head_hit_b);

    wire [1:0] q0_ref = {2{q0_needs}} & ((q0_hit_a & {2{~queue_scalar[0]}}) | q0_hit_b);
    wire [1:0] q1_ref = {2{q1_needs}} & ((q1_hit_a & {2{~queue_scalar[1]}}) | q1_hit_b);
    wire [1:0] head_ref = (head_hit_a & {2{head_fetch_a}}) | (head_hit_b & {2{head_fetch_b}});

    // an entry is never replaced while being filled or while an older instruction uses it
    wire [1:0] free_q0 = ~entry_fill & (~entry_valid | ~(q0_ref | stage_ref));
    wire [1:0] free_q1 = ~entry_fill & (~entry_valid | ~(q0_ref | q1_ref | stage_ref));
    wire [1:0] free_head = ~entry_fill & (~entry_valid | ~(q0_ref | q1_ref | stage_ref | head_ref));

    wire fetch_q0 = (q0_miss_a | q0_miss_b) & (|free_q0);
    wire fetch_q1 = ~fetch_q0 & (q1_miss_a | q1_miss_b) & (|free_q1);
    wire fetch_queue = fetch_q0 | fetch_q1;
    wire [1:0] fetch_free = fetch_q0 ? free_q0 : fetch_q1 ? free_q1 : free_head;
    wire fetch_victim = ~((~entry_valid[0] & fetch_free[0]) | (entry_valid[1] & fetch_free[0]) | ~fetch_free[1]);
    wire [4:0] fetch_register = fetch_q0 ? (q0_miss_a ? q0_scale_a : q0_scale_b) :
                                fetch_q1 ? (q1_miss_a ? q1_scale_a : q1_scale_b) :
                                (head_miss_a ? head_scale_a : head_scale_b);

    // beat selection for the head instruction
    wire        head_wide = queue_wide[0];
    wire        head_zero = queue_zero[0];
    wire [3:0]  first = LANES * beat;
    wire [4:0]  next_first = {1'b0, first} + LANES;
    wire        has_beats = (queue_vl[0] != 5'd0);
    wire        last_beat = (next_first >= queue_vl[0]);
    wire [5:0]  acc_row = head_wide ? {queue_vd[0], first[3]} : {queue_vd[0], first[2]};

    // Where LANES does not divide the four elements of an operand row, a beat can run past
    // the end of a row. Its last elements then lie in bank 0 of the next row, so each bank
    // is read and written at a row of its own, and the spacing check covers both rows.
    localparam ROW_CROSSING = (4 % LANES) != 0;

    // element first + offset lies in the row after the one of element first
    function automatic crosses_row(input [3:0] first_element, input wide, input integer offset);
        crosses_row = wide ? ({1'b0, first_element[2:0]} + offset > 7) : ({1'b0, first_element[1:0]} + offset > 3);
    endfunction

    // mark of the accumulator of one element
    function automatic [UNITS-1:0] unit_mark(input [4:0] element, input wide);
        reg [2:0] half;
        begin
            half = wide ? element[2:0] : {element[1:0], 1'b0};
            if (SPLIT)
                unit_mark = {{(UNITS - 2){1'b0}}, ~wide, 1'b1} << half;
            else
                unit_mark = {{(UNITS - 1){1'b0}}, 1'b1} << half[2:1];
        end
    endfunction

    // marks of the accumulators that a beat's active lanes cover in the row after its first
    function automatic [UNITS-1:0] next_row_quarters(input [3:0] first_element, input wide, input [LANES-1:0] lanes);
        integer lane;
        reg [4:0] element;
        begin
            next_row_quarters = {UNITS{1'b0}};
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                element = {1'b0, first_element} + lane;
                if (ROW_CROSSING && lanes[lane] && crosses_row(first_element, wide, lane))
                    next_row_quarters = next_row_quarters | unit_mark(element, wide);
            end
        end
    endfunction

    wire operand_crossing = ROW_CROSSING && crosses_row(first, 1'b0, LANES - 1);
    wire read0_crossing = ROW_CROSSING && crosses_row(stage_first[2], stage_wide[2], LANES - 1);
    wire write_crossing = ROW_CROSSING && crosses_row(stage_first[7], stage_wide[7], LANES - 1);

    wire [LANES-1:0] active;
    wire [UNITS-1:0] quarter_hit [0:LANES-1];
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_active
            wire [4:0] element = {1'b0, first} + k;
            assign active[k] = (element < queue_vl[0]);
            assign quarter_hit[k] = (ROW_CROSSING && crosses_row(first, head_wide, k)) ? {UNITS{1'b0}} :
                                    unit_mark(element, head_wide);
        end
    endgenerate

    reg [UNITS-1:0] quarters;
    integer q;
    always @(*) begin
        quarters = {UNITS{1'b0}};
        for (q = 0; q < LANES; q = q + 1)
            quarters = quarters | quarter_hit[q];
    end

    wire [UNITS-1:0] quarters_next = next_row_quarters(first, head_wide, active);

    // accumulator spacing: exactly three beats uses the loop, six or more reads the file
    wire [5:1] overlap;
    generate
        for (k = 1; k < 6; k = k + 1) begin : g_overlap
            wire [UNITS-1:0] stage_next = next_row_quarters(stage_first[k], stage_wide[k], stage_active[k]);
            wire row_equal = (stage_row[k] == acc_row);
            wire row_after = (stage_row[k] == acc_row + 6'd1);
            wire row_before = (stage_row[k] + 6'd1 == acc_row);
            assign overlap[k] = stage_valid[k] & ((row_equal & (|(stage_quarters[k] & quarters))) |
                                                  (row_equal & (|(stage_next & quarters_next))) |
                                                  (row_after & (|(stage_quarters[k] & quarters_next))) |
                                                  (row_before & (|(stage_next & quarters))));
        end
    endgenerate
    wire same_elements = (stage_quarters[3] == quarters) & (stage_wide[3] == head_wide) &
                         (next_row_quarters(stage_first[3], stage_wide[3], stage_active[3]) == quarters_next);
    wire spacing_stall = ~head_zero & (overlap[1] | overlap[2] | overlap[4] | overlap[5] | (overlap[3] & ~same_elements));
    wire [LANES-1:0] loop_lanes = {LANES{~head_zero & overlap[3] & same_elements}} & stage_active[3];

    wire scales_ready = (queue_scalar[0] | (|q0_hit_a)) & (|q0_hit_b);
    wire slot_insert = (lsu_debt != 3'd0) | (slide_debt != 3'd0);
    wire needs_read2 = ~queue_scalar[0];

    wire issue = queue_valid[0] & has_beats & scales_ready & ~spacing_stall & ~slot_insert & ~(needs_read2 & fetch_queue);
    wire pop = queue_valid[0] & (~has_beats | (issue & last_beat));
    wire fetch_head = ~fetch_queue & (head_miss_a | head_miss_b) & (|free_head) & ~(issue & needs_read2);
    wire fetch = fetch_queue | fetch_head;

    wire event_hit = (write_event[0] & (write_event_row[5:1] == fetch_register)) |
                     (write_event[1] & (write_event_row[11:7] == fetch_register));

    // empty beats carry the write slot to the write stage
    wire give_lsu = ~issue & (lsu_debt != 3'd0);
    wire give_slide = ~issue & (lsu_debt == 3'd0) & (slide_debt != 3'd0);

    // read addresses
    assign read1_enable = issue;
    // bank 1 in the upper half, bank 0 in the lower
    wire [5:0] vs2_row = {queue_vs2[0], 1'b0} + {4'd0, first[3:2]};
    wire [5:0] vs1_row = {queue_vs1[0], 1'b0} + {4'd0, first[3:2]};
    assign read1_row = {vs2_row, vs2_row + {5'd0, operand_crossing}};
    assign read2_request = fetch | (issue & needs_read2);
    assign read2_row = fetch ? {2{fetch_register, 1'b0}} : {vs1_row, vs1_row + {5'd0, operand_crossing}};

    wire entry_a = q0_hit_a[1];
    wire entry_b = q0_hit_b[1];

    // queue update
    wire [1:0] count = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]};
    wire [1:0] count_next = count + {1'b0, dispatch_valid} - {1'b0, pop};
    wire [1:0] push_index = pop ? count - 2'd1 : count;

    always @(posedge clk) begin
        if (!rst_n)
            ready <= 1'b1;
        else
            ready <= (count_next < 2'd2);
    end

    generate
        for (k = 0; k < 2; k = k + 1) begin : g_queue
            localparam [1:0] INDEX = k;
            always @(posedge clk) begin
                if (!rst_n)
                    queue_valid[k] <= 1'b0;
                else
                    queue_valid[k] <= (count_next > INDEX);
            end
            always @(posedge clk) begin
                if (dispatch_valid && (push_index == INDEX)) begin
                    queue_wide[k] <= dispatch_instr[13];
                    queue_scalar[k] <= dispatch_instr[12];
                    queue_zero[k] <= dispatch_instr[30];
                    queue_vd[k] <= dispatch_instr[11:7];
                    queue_vs1[k] <= dispatch_instr[19:15];
                    queue_vs2[k] <= dispatch_instr[24:20];
                    queue_vss[k] <= dispatch_instr[29:25];
                    queue_word[k] <= dispatch_rs1;
                    queue_scale[k] <= dispatch_scale;
                    queue_vl[k] <= dispatch_vl;
                    queue_format[k] <= dispatch_format;
                    queue_read_mask[k] <= dispatch_read_mask;
                    queue_write_mask[k] <= dispatch_write_mask;
                end else if (pop && (k == 0)) begin
                    queue_wide[k] <= queue_wide[1];
                    queue_scalar[k] <= queue_scalar[1];
                    queue_zero[k] <= queue_zero[1];
                    queue_vd[k] <= queue_vd[1];
                    queue_vs1[k] <= queue_vs1[1];
                    queue_vs2[k] <= queue_vs2[1];
                    queue_vss[k] <= queue_vss[1];
                    queue_word[k] <= queue_word[1];
                    queue_scale[k] <= queue_scale[1];
                    queue_vl[k] <= queue_vl[1];
                    queue_format[k] <= queue_format[1];
                    queue_read_mask[k] <= queue_read_mask[1];
                    queue_write_mask[k] <= queue_write_mask[1];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            beat <= 3'd0;
        else if (pop)
            beat <= 3'd0;
        else if (issue)
            beat <= beat + 3'd1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            lsu_debt <= 3'd0;
            slide_debt <= 3'd0;
        end else begin
            lsu_debt <= lsu_debt + {2'd0, lsu_slot_request} - {2'd0, give_lsu};
            slide_debt <= slide_debt + {2'd0, slide_slot_request} - {2'd0, give_slide};
        end
    end

    // scale buffer update
    // an entry written by the head's own beats stays until the head leaves the queue, because
    // its later beats must still read the scales as they were before its first write
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_scale
            wire chosen = fetch & (fetch_victim == k);
            wire own_write = pop & (queue_vd[0] == scale_tag[k]);
            wire dropped = (write_event[0] & ~write_enable[0] & (write_event_row[5:1] == scale_tag[k])) |
                           (write_event[1] & ~write_enable[1] & (write_event_row[11:7] == scale_tag[k])) |
                           own_write;
            always @(posedge clk) begin
                if (!rst_n) begin
                    scale_valid[k] <= 1'b0;
                    scale_fill[k] <= 1'b0;
                end else begin
                    scale_fill[k] <= chosen;
                    if (chosen)
                        scale_valid[k] <= ~event_hit;
                    else if (dropped)
                        scale_valid[k] <= 1'b0;
                end
            end
            always @(posedge clk) begin
                if (chosen)
                    scale_tag[k] <= fetch_register;
                if (scale_fill[k])
                    scale_data[k] <= read2_data;
            end
        end
    endgenerate

    // beat pipeline
    always @(posedge clk) begin
        if (!rst_n) begin
            for (s = 1; s < 8; s = s + 1) begin
                stage_valid[s] <= 1'b0;
                stage_owner[s] <= 2'd0;
            end
        end else begin
            stage_valid[1] <= issue;
            stage_owner[1] <= {give_slide, give_lsu};
            for (s = 2; s < 8; s = s + 1) begin
                stage_valid[s] <= stage_valid[s - 1];
                stage_owner[s] <= stage_owner[s - 1];
            end
        end
    end

    always @(posedge clk) begin
        stage_first[1] <= first;
        stage_active[1] <= active;
        stage_row[1] <= acc_row;
        stage_quarters[1] <= quarters;
        stage_wide[1] <= head_wide;
        stage_zero[1] <= head_zero;
        stage_loop[1] <= loop_lanes;
        for (s = 2; s < 8; s = s + 1) begin
            stage_first[s] <= stage_first[s - 1];
            stage_active[s] <= stage_active[s - 1];
            stage_row[s] <= stage_row[s - 1];
            stage_quarters[s] <= stage_quarters[s - 1];
            stage_wide[s] <= stage_wide[s - 1];
        end
        for (s = 2; s < 4; s = s + 1) begin
            stage_zero[s] <= stage_zero[s - 1];
            stage_loop[s] <= stage_loop[s - 1];
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            stage_scalar <= queue_scalar[0];
            stage_word <= queue_word[0];
            stage_scale <= queue_scale[0];
            stage_format <= queue_format[0];
            stage_entry_a <= entry_a;
            stage_entry_b <= entry_b;
            stage_uses <= ({entry_a, ~entry_a} & {2{~queue_scalar[0]}}) | {entry_b, ~entry_b};
        end
    end

    // operand registers at the lane inputs
    reg [LANES-1:0] operand_valid;
    reg [31:0]      operand_a [0:LANES-1];
    reg [31:0]      operand_b [0:LANES-1];
    reg [7:0]       operand_scale_a [0:LANES-1];
    reg [7:0]       operand_scale_b [0:LANES-1];
    reg [1:0]       operand_format [0:LANES-1];
    reg [LANES-1:0] operand_bf16;
    reg [31:0]      accumulator [0:LANES-1];
    reg [LANES-1:0] accumulator_loop;
    wire [31:0]     lane_result [0:LANES-1];

    always @(posedge clk) begin
        if (!rst_n)
            operand_valid <= {LANES{1'b0}};
        else
            operand_valid <= stage_active[1] & {LANES{stage_valid[1]}};
    end

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            wire [3:0] element1 = stage_first[1] + k;
            wire [3:0] element3 = stage_first[3] + k;
            wire [127:0] scale_a_row = scale_data[stage_entry_a];
            wire [127:0] scale_b_row = scale_data[stage_entry_b];

            always @(posedge clk) begin
                if (stage_valid[1]) begin
                    operand_format[k] <= stage_format;
                    operand_bf16[k] <= stage_wide[1];
                    operand_b[k] <= read1_data[32 * element1[1:0] +: 32];
                    operand_a[k] <= stage_scalar ? stage_word : read2_data[32 * element1[1:0] +: 32];
                    operand_scale_a[k] <= stage_scalar ? stage_scale : scale_a_row[8 * element1 +: 8];
                    operand_scale_b[k] <= scale_b_row[8 * element1 +: 8];
                end
            end

            always @(posedge clk) begin
                if (stage_valid[3]) begin
                    if (stage_zero[3])
                        accumulator[k] <= 32'd0;
                    else if (stage_wide[3])
                        accumulator[k] <= {16'd0, read0_data[16 * element3[2:0] +: 16]};
                    else
                        accumulator[k] <= read0_data[32 * element3[1:0] +: 32];
                end
            end

            always @(posedge clk) begin
                if (!rst_n)
                    accumulator_loop[k] <= 1'b0;
                else
                    accumulator_loop[k] <= stage_valid[3] & stage_loop[3][k];
            end

            vpu_mx_lane u_lane (
                .clk           (lane_clk[k]),
                .rst_n         (rst_n),
                .in_valid      (operand_valid[k]),
                .in_format     (operand_format[k]),
                .in_bf16       (operand_bf16[k]),
                .in_a          (operand_a[k]),
                .in_b          (operand_b[k]),
                .in_scale_a    (operand_scale_a[k]),
                .in_scale_b    (operand_scale_b[k]),
                .acc_in        (accumulator[k]),
                .acc_from_loop (accumulator_loop[k]),
                .out_valid     (),
                .out_acc       (lane_result[k])
            );

            assign lane_clock_enable[k] = (stage_valid[2] & stage_active[2][k]) |
                                          (stage_valid[3] & stage_active[3][k]) |
                                          (stage_valid[4] & stage_active[4][k]) |
                                          (stage_valid[5] & stage_active[5][k]) |
                                          (stage_valid[6] & stage_active[6][k]) |
                                          (stage_valid[7] & stage_active[7][k]);
        end
    endgenerate

    // accumulator read, skipped where every active lane takes the loop
    assign read0_enable = stage_valid[2] & ~stage_zero[2] & (|(stage_active[2] & ~stage_loop[2]));
    assign read0_row = {stage_row[2], stage_row[2] + {5'd0, read0_crossing}};

    // write-back
    // decode each position, because a variable offset on the left becomes a
    // negative shift in the word-level netlist, which its simulation misreads
    integer w;
    integer p;
    reg [3:0] write_element;
    always @(*) begin
        write_data = 128'd0;
        write_mask = 128'd0;
        for (w = 0; w < LANES; w = w + 1) begin
            write_element = stage_first[7] + w[3:0];
            for (p = 0; p < 8; p = p + 1) begin
                if (stage_active[7][w] && stage_wide[7] && (write_element[2:0] == p)) begin
                    write_data[16 * p +: 16] = lane_result[w][15:0];
                    write_mask[16 * p +: 16] = 16'hFFFF;
                end
            end
            for (p = 0; p < 4; p = p + 1) begin
                if (stage_active[7][w] && !stage_wide[7] && (write_element[1:0] == p)) begin
                    write_data[32 * p +: 32] = lane_result[w];
                    write_mask[32 * p +: 32] = 32'hFFFF_FFFF;
                end
            end
        end
    end

    assign write_enable[0] = stage_valid[7] & (|write_mask[63:0]);
    assign write_enable[1] = stage_valid[7] & (|write_mask[127:64]);
    assign write_row = {stage_row[7], stage_row[7] + {5'd0, write_crossing}};
    assign lsu_slot = stage_owner[7][0];
    assign slide_slot = stage_owner[7][1];

    // pending registers for the scoreboard
    reg [31:0] write_next;
    always @(*) begin
        write_next = dispatch_valid ? dispatch_write_mask : 32'd0;
        if (queue_valid[0])
            write_next = write_next | queue_write_mask[0];
        if (queue_valid[1])
            write_next = write_next | queue_write_mask[1];
        for (e = 1; e < 8; e = e + 1) begin
            if (stage_valid[e])
                write_next = write_next | (32'd1 << stage_row[e][5:1]);
        end
    end

    wire [31:0] read_next = (dispatch_valid ? dispatch_read_mask : 32'd0) |
                            (queue_valid[0] ? queue_read_mask[0] : 32'd0) |
                            (queue_valid[1] ? queue_read_mask[1] : 32'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_read <= 32'd0;
            pending_write <= 32'd0;
            dotp_active <= 1'b0;
        end else begin
            pending_read <= read_next;
            pending_write <= write_next;
            dotp_active <= stage_valid[3] & (|stage_active[3]);
        end
    end

    reg stages_busy;
    always @(*) begin
        stages_busy = 1'b0;
        for (e = 1; e < 8; e = e + 1)
            stages_busy = stages_busy | stage_valid[e] | (stage_owner[e] != 2'd0);
    end

    assign busy = queue_valid[0] | queue_valid[1] | stages_busy | scale_fill[0] | scale_fill[1] |
                  slot_insert | dotp_active;

endmodule
