module vpu_loadstore (
    input  wire         clk,
    input  wire         unit_clk,
    input  wire         rst_n,

    input  wire         dispatch_valid,
    input  wire [31:0]  dispatch_instr,
    input  wire [14:0]  dispatch_rs1,
    input  wire [14:0]  dispatch_rs2,
    input  wire [4:0]   dispatch_vl,
    input  wire [31:0]  dispatch_read_mask,
    input  wire [31:0]  dispatch_write_mask,
    output reg          ready,
    output reg  [31:0]  pending_read,
    output reg  [31:0]  pending_write,
    output wire         busy,
    output wire         store_pending,

    output wire         read2_request,
    output wire [5:0]   read2_row,
    input  wire         read2_grant,
    input  wire [127:0] read2_data,

    output wire [1:0]   word_valid,
    output wire [1:0]   word_bank,
    output wire [11:0]  word_row,
    output wire [127:0] word_data,
    output wire [15:0]  word_strobe,
    input  wire [1:0]   word_grant,
    output wire         slot_request,
    input  wire         slot_arrived,

    output wire         l1_req_valid,
    input  wire         l1_req_ready,
    output wire         l1_req_write,
    output wire [11:0]  l1_req_addr,
    output wire [63:0]  l1_req_wdata,
    output wire [7:0]   l1_req_wstrb,
    input  wire         l1_rsp_valid,
    input  wire [63:0]  l1_rsp_data,
    input  wire         l1_write_done
);

    // input register on the unit's parent clock
    reg        in_valid;
    reg        in_store;
    reg        in_strided;
    reg        in_eew32;
    reg [4:0]  in_vd;
    reg [14:0] in_base;
    reg [14:0] in_stride;
    reg [4:0]  in_vl;
    reg [31:0] in_mask;

    reg        active;
    wire       finishing;
    wire       start = in_valid & (~active | finishing);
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
            in_store <= dispatch_instr[5];
            in_strided <= dispatch_instr[27];
            in_eew32 <= dispatch_instr[13];
            in_vd <= dispatch_instr[11:7];
            in_base <= dispatch_rs1;
            in_stride <= dispatch_rs2;
            in_vl <= dispatch_vl;
            in_mask <= dispatch_read_mask | dispatch_write_mask;
        end
    end

    // sizes of the access at start
    wire [14:0] start_base = in_eew32 ? {in_base[14:2], 2'b00} : {in_base[14:1], 1'b0};
    wire [6:0]  start_length = in_eew32 ? {in_vl, 2'b00} : {1'b0, in_vl, 1'b0};
    wire [7:0]  start_span = {5'd0, start_base[2:0]} + {1'b0, start_length} + 8'd7;
    wire [4:0]  start_total = in_strided ? in_vl : (start_length == 7'd0) ? 5'd0 : start_span[7:3];
    wire [6:0]  start_rows = start_length + 7'd15;

    // current instruction
    reg        is_store;
    reg        strided;
    reg        eew32;
    reg [4:0]  vd;
    reg [4:0]  vl;
    reg [6:0]  length;
    reg [2:0]  offset;
    reg [14:0] address;
    reg [14:0] stride;
    reg [4:0]  request_index;
    reg [4:0]  request_total;
    reg [4:0]  response_index;
    reg [2:0]  rows_total;
    reg [2:0]  row_fetch;
    reg [2:0]  row_have;
    reg [31:0] mask;

    // store rows, alternating between two buffers
    reg [127:0] row_buffer [0:1];
    reg         row_pending;
    reg         row_pending_select;

    // write queue of assembled register words
    reg [63:0] queue_data [0:3];
    reg [7:0]  queue_strobe [0:3];
    reg [2:0]  queue_word [0:3];
    reg        queue_complete [0:3];
    reg [1:0]  queue_read;
    reg [1:0]  queue_write;
    reg [2:0]  queue_count;
    reg [2:0]  reserved;
    reg [2:0]  slots_out;

    // strided load byte offsets in flight
    reg [2:0]  lane_offset [0:7];
    reg [2:0]  offset_read;
    reg [2:0]  offset_write;

    reg        response_valid;
    reg [63:0] response_data;

    // request generation
    wire [6:0] element_byte = eew32 ? {request_index, 2'b00} : {1'b0, request_index, 1'b0};
    wire [3:0] word_index = request_index[4:1];
    wire [7:0] unit_byte = {request_index, 3'b000};
    wire [2:0] element_row = element_byte[6:4];
    wire [2:0] unit_row = request_index[3:1];

    wire remaining = active & (request_index != request_total);
    wire [4:0] in_flight = request_index - response_index;
    wire new_word = strided ? (element_byte[2:0] == 3'd0) : (unit_byte < {1'b0, length});
    wire load_go = (~new_word | (reserved < 3'd4)) & (in_flight < 5'd8);
    wire store_go = strided ? (element_row < row_have) : ((unit_row >= rows_total) | (unit_row < row_have));
    // Writes owed to the banks: taken into the request slice and not yet answered by
    // l1_write_done. The engine's ports set no bound on the write-done delay, so the unit sets
    // its own: a store takes no new request into the slice while 15 writes are owed, and the
    // count never passes 15.
    reg [3:0] writes_out;
    wire writes_full = (writes_out == 4'd15);
    wire request_valid = remaining & (is_store ? (store_go & ~writes_full) : load_go);
    wire request_ready;
    wire transfer = request_valid & request_ready;

    // store data for one word of a unit-stride access
    wire [127:0] current_row = row_buffer[unit_row[0]];
    wire [127:0] previous_row = row_buffer[~unit_row[0]];
    wire [127:0] word_pair = request_index[0] ? current_row : {current_row[63:0], previous_row[127:64]};
    wire [63:0] unit_data = (offset == 3'd0) ? word_pair[127:64] :
                            (offset == 3'd2) ? word_pair[111:48] :
                            (offset == 3'd4) ? word_pair[95:32] : word_pair[79:16];
    wire [7:0] unit_strobe;
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_strobe
            wire [7:0] position = unit_byte + b;
            assign unit_strobe[b] = (position >= {5'd0, offset}) & (position < ({1'b0, length} + {5'd0, offset}));
        end
    endgenerate

    // store data for one element
    wire [127:0] element_row_data = row_buffer[element_row[0]];
    wire [31:0] element32 = element_row_data[32 * element_byte[3:2] +: 32];
    wire [15:0] element16 = element_row_data[16 * element_byte[3:1] +: 16];
    wire [63:0] element_data = eew32 ? {2{element32}} : {4{element16}};
    wire [2:0] address_byte = eew32 ? {address[2], 2'b00} : {address[2:1], 1'b0};
    wire [7:0] element_strobe = (eew32 ? 8'h0F : 8'h03) << address_byte;

    wire [11:0] request_word = strided ? address[14:3] : (address[14:3] + {7'd0, request_index});
    wire [63:0] request_data = strided ? element_data : unit_data;
    wire [7:0] request_strobe = strided ? element_strobe : unit_strobe;

    wire [84:0] slice_out;

    vpu_slice #(
        .WIDTH      (85),
        .RESET_MASK ({1'b1, 84'd0})
    ) u_request_slice (
        .clk       (unit_clk),
        .rst_n     (rst_n),
        .block     (1'b0),
        .in_valid  (request_valid),
        .in_ready  (request_ready),
        .in_data   ({is_store, request_word, request_data, request_strobe}),
        .out_valid (l1_req_valid),
        .out_ready (l1_req_ready),
        .out_data  (slice_out)
    );

    assign l1_req_write = slice_out[84];
    assign l1_req_addr = slice_out[83:72];
    assign l1_req_wdata = slice_out[71:8];
    assign l1_req_wstrb = slice_out[7:0];

    // store row reads run ahead until the older buffer is still needed
    wire [4:0] index_after = request_index + {4'd0, transfer};
    wire [6:0] byte_after = eew32 ? {index_after, 2'b00} : {1'b0, index_after, 1'b0};
    wire [2:0] unit_low = (~index_after[0] & (offset != 3'd0) & (index_after[3:1] != 3'd0)) ?
                          (index_after[3:1] - 3'd1) : index_after[3:1];
    wire [2:0] needed_low = strided ? byte_after[6:4] : unit_low;
    wire fetch_row = active & is_store & (row_fetch < rows_total) & (row_fetch <= needed_low + 3'd1);

    // a store reads its first row in its start cycle
    wire fetch_first = start & in_store & (start_length != 7'd0);
    assign read2_request = fetch_row | fetch_first;
    assign read2_row = fetch_first ? {in_vd, 1'b0} : ({vd, 1'b0} + {3'd0, row_fetch});
    wire row_granted = read2_request & read2_grant;
    wire first_granted = fetch_first & read2_grant;

    // load response assembly
    wire [4:0] response_element = response_index;
    wire [6:0] response_byte = eew32 ? {response_element, 2'b00} : {1'b0, response_element, 1'b0};
    wire [2:0] response_position = response_byte[2:0];
    wire [2:0] element_offset = lane_offset[offset_read];
    wire [2:0] rotate = strided ? (element_offset - response_position) : offset;
    wire [127:0] doubled = {response_data, response_data};
    wire [63:0] rotated = doubled[8 * rotate +: 64];

    wire [7:0] unit_first_byte = {response_index, 3'b000};
    wire [7:0] lo_unit;
    wire [7:0] hi_unit;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_lanes
            wire [7:0] lo_position = unit_first_byte + b;
            wire [7:0] hi_position = unit_first_byte + b - 8'd8;
            assign lo_unit[b] = (b < 8 - offset) & (lo_position < {1'b0, length});
            assign hi_unit[b] = (response_index != 5'd0) & (offset != 3'd0) & (b >= 8 - offset) &
                                (hi_position < {1'b0, length});
        end
    endgenerate

    wire [7:0] lo_element = (eew32 ? 8'h0F : 8'h03) << response_position;
    wire [7:0] lo_mask = strided ? lo_element : lo_unit;
    wire [7:0] hi_mask = strided ? 8'd0 : hi_unit;
    wire [7:0] unit_end = unit_first_byte + 8'd8 - {5'd0, offset};
    wire lo_new = strided ? (response_position == 3'd0) : (unit_first_byte < {1'b0, length});
    wire lo_done = strided ? ((response_position + (eew32 ? 3'd4 : 3'd2)) == 3'd0) | (response_index == vl - 5'd1) :
                             ((offset == 3'd0) | (unit_end >= {1'b0, length}));
    wire [2:0] lo_word = strided ? response_byte[5:3] : response_index[2:0];

    wire response_take = response_valid;
    wire push_word = response_take & (lo_mask != 8'd0) & lo_new;
    wire merge_lo = response_take & (lo_mask != 8'd0) & ~lo_new;
    wire merge_hi = response_take & (hi_mask != 8'd0);
    wire [1:0] tail = queue_write - 2'd1;

    // words offered to the register file
    wire [1:0] second = queue_read + 2'd1;
    wire head_ready = (queue_count != 3'd0) & queue_complete[queue_read];
    wire next_ready = head_ready & (queue_count > 3'd1) & queue_complete[second];
    assign word_valid = {next_ready, head_ready};
    assign word_bank = {queue_word[second][0], queue_word[queue_read][0]};
    assign word_row = {{vd, 1'b0} + {4'd0, queue_word[second][2:1]}, {vd, 1'b0} + {4'd0, queue_word[queue_read][2:1]}};
    assign word_data = {queue_data[second], queue_data[queue_read]};
    assign word_strobe = {queue_strobe[second], queue_strobe[queue_read]};
    wire [2:0] popped = {2'd0, word_grant[0]} + {2'd0, word_grant[1]};

    // write slots, one per pair of waiting words
    wire tail_open = (queue_count != 3'd0) & ~queue_complete[tail];
    wire [2:0] waiting = queue_count - {2'd0, tail_open};
    wire more_coming = active & ~is_store & ((response_index != request_total) | tail_open);
    wire [3:0] covered = {slots_out, 1'b0};
    assign slot_request = ({1'b0, waiting} >= covered + 4'd2) | (({1'b0, waiting} > covered) & ~more_coming);

    wire load_done = ~is_store & (request_index == request_total) & (response_index == request_total) &
                     ~response_valid & (queue_count == 3'd0);
    wire store_done = is_store & (request_index == request_total);
    wire store_last = is_store & transfer & (index_after == request_total);
    assign finishing = active & (load_done | store_done | store_last);

    always @(posedge unit_clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            request_index <= 5'd0;
            response_index <= 5'd0;
            row_fetch <= 3'd0;
            row_have <= 3'd0;
            row_pending <= 1'b0;
            queue_read <= 2'd0;
            queue_write <= 2'd0;
            queue_count <= 3'd0;
            reserved <= 3'd0;
            slots_out <= 3'd0;
            offset_read <= 3'd0;
            offset_write <= 3'd0;
            response_valid <= 1'b0;
        end else begin
            if (start) begin
                active <= 1'b1;
                request_index <= 5'd0;
                response_index <= 5'd0;
                row_fetch <= {2'd0, first_granted};
                row_have <= 3'd0;
            end else begin
                if (finishing)
                    active <= 1'b0;
                if (transfer)
                    request_index <= request_index + 5'd1;
                if (response_take)
                    response_index <= response_index + 5'd1;
                if (row_granted)
                    row_fetch <= row_fetch + 3'd1;
                if (row_pending)
                    row_have <= row_have + 3'd1;
            end
            row_pending <= row_granted;
            if (push_word)
                queue_write <= queue_write + 2'd1;
            queue_read <= queue_read + popped[1:0];
            queue_count <= queue_count + {2'd0, push_word} - popped;
            reserved <= reserved + {2'd0, transfer & ~is_store & new_word} - popped;
            if (slot_arrived && (slots_out != 3'd0))
                slots_out <= slots_out + {2'd0, slot_request} - 3'd1;
            else
                slots_out <= slots_out + {2'd0, slot_request};
            if (transfer && !is_store && strided)
                offset_write <= offset_write + 3'd1;
            if (response_take && strided)
                offset_read <= offset_read + 3'd1;
            response_valid <= l1_rsp_valid;
        end
    end

    always @(posedge unit_clk) begin
        if (start) begin
            is_store <= in_store;
            strided <= in_strided;
            eew32 <= in_eew32;
            vd <= in_vd;
            vl <= in_vl;
            length <= start_length;
            offset <= start_base[2:0];
            address <= in_strided ? in_base : start_base;
            stride <= in_stride;
            request_total <= start_total;
            rows_total <= start_rows[6:4];
            mask <= in_mask;
        end else if (transfer && strided) begin
            address <= address + stride;
        end
        if (row_granted)
            row_pending_select <= row_fetch[0] & ~fetch_first;
        if (row_pending)
            row_buffer[row_pending_select] <= read2_data;
        if (transfer && !is_store && strided)
            lane_offset[offset_write] <= address_byte;
        if (l1_rsp_valid)
            response_data <= l1_rsp_data;
    end

    // each queue byte takes the rotated response under its own enable
    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_queue
            localparam [1:0] INDEX = q;
            wire pushed = push_word & (queue_write == INDEX);
            wire merged_lo = merge_lo & (tail == INDEX);
            wire merged_hi = merge_hi & (tail == INDEX);
            wire [7:0] take = ({8{pushed | merged_lo}} & lo_mask) | ({8{merged_hi}} & hi_mask);
            for (b = 0; b < 8; b = b + 1) begin : g_byte
                always @(posedge unit_clk) begin
                    if (take[b])
                        queue_data[q][8 * b +: 8] <= rotated[8 * b +: 8];
                end
            end
            always @(posedge unit_clk) begin
                if (pushed) begin
                    queue_strobe[q] <= lo_mask;
                    queue_word[q] <= lo_word;
                    queue_complete[q] <= lo_done;
                end else if (merged_lo) begin
                    queue_strobe[q] <= queue_strobe[q] | lo_mask;
                    queue_complete[q] <= lo_done;
                end else if (merged_hi) begin
                    queue_strobe[q] <= queue_strobe[q] | hi_mask;
                    queue_complete[q] <= 1'b1;
                end
            end
        end
    endgenerate

    // scoreboard
    wire store_reading = active & is_store & (row_have != rows_total);
    wire load_writing = active & ~is_store;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_read <= 32'd0;
            pending_write <= 32'd0;
        end else begin
            pending_read <= (dispatch_valid ? dispatch_read_mask : 32'd0) |
                            ((in_valid & in_store) ? in_mask : 32'd0) |
                            (store_reading ? mask : 32'd0);
            pending_write <= (dispatch_valid ? dispatch_write_mask : 32'd0) |
                             ((in_valid & ~in_store) ? in_mask : 32'd0) |
                             (load_writing ? mask : 32'd0);
        end
    end

    always @(posedge unit_clk) begin
        if (!rst_n)
            writes_out <= 4'd0;
        else
            writes_out <= writes_out + {3'd0, transfer & is_store} - {3'd0, l1_write_done};
    end

    // a scalar result waits until every earlier store is in the banks
    assign store_pending = (in_valid & in_store) | (active & is_store) | (writes_out != 4'd0);

    assign busy = in_valid | active | l1_req_valid | response_valid | (queue_count != 3'd0) |
                  row_pending | (slots_out != 3'd0) | (writes_out != 4'd0);

endmodule
