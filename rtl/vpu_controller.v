module vpu_controller (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         head_valid,
    input  wire [6:0]   head_opcode,
    input  wire [3:0]   head_tag,
    input  wire [3:0]   head_unit,
    input  wire         head_illegal,
    input  wire         head_vector,
    input  wire         head_wide,
    input  wire         head_narrow,
    input  wire         head_dotp,
    input  wire         head_pair,
    input  wire         head_pair_odd,
    input  wire         head_result,
    input  wire [31:0]  head_read_mask,
    input  wire [31:0]  head_write_mask,
    input  wire         head_vtype_ok,
    input  wire [7:0]   head_vtype,
    input  wire [4:0]   head_avl,
    input  wire [1:0]   head_avl_mode,
    input  wire [1:0]   head_csr_select,
    input  wire [1:0]   head_csr_op,
    input  wire         head_csr_modify,
    input  wire [1:0]   head_csr_value,
    output wire         pop,

    input  wire         arith_ready,
    input  wire [31:0]  arith_pending_read,
    input  wire [31:0]  arith_pending_write,
    input  wire         lsu_ready,
    input  wire         lsu_store_pending,
    input  wire [31:0]  lsu_pending_read,
    input  wire [31:0]  lsu_pending_write,
    input  wire         slide_ready,
    input  wire [31:0]  slide_pending_read,
    input  wire [31:0]  slide_pending_write,

    output wire         dispatch_arith,
    output wire         dispatch_lsu,
    output wire         dispatch_slide,
    output wire [4:0]   dispatch_vl,
    output wire         dispatch_sew16,
    output wire [1:0]   dispatch_format,
    output wire [31:0]  dispatch_read_mask,
    output wire [31:0]  dispatch_write_mask,
    output wire [1:0]   dispatch_result_index,
    output wire         head_fetch_valid,
    output wire [31:0]  pending_write_all,

    input  wire         fill_valid,
    input  wire [1:0]   fill_index,
    input  wire [31:0]  fill_data,

    output wire         result_valid,
    input  wire         result_ready,
    output wire [31:0]  result_data,
    output wire [3:0]   result_tag,
    output wire         result_error,

    output reg          status_illegal,
    output wire         busy
);

    // architectural state
    reg [4:0] vl;
    reg       vill;
    reg [7:0] vtype;
    reg [1:0] vmxfmt;

    wire sew16 = (vtype[5:3] == 3'b001);

    // legality under the current vtype
    wire illegal = head_illegal |
                   (head_vector & vill) |
                   (head_wide & ~sew16) |
                   (head_narrow & sew16) |
                   (head_dotp & (vmxfmt == 2'd3)) |
                   (head_pair & sew16 & head_pair_odd);

    wire [3:0] unit = head_unit & {4{~illegal}};
    wire needs_result = illegal | head_result;

    // register masks, doubled for a group of two
    wire group = head_pair & sew16;
    wire [31:0] read_mask = head_read_mask | (group ? (head_read_mask << 1) : 32'd0);
    wire [31:0] write_mask = head_write_mask | (group ? (head_write_mask << 1) : 32'd0);

    wire [31:0] write_any = arith_pending_write | lsu_pending_write | slide_pending_write;
    wire [31:0] busy_arith = arith_pending_read | arith_pending_write;
    wire [31:0] busy_lsu = lsu_pending_read | lsu_pending_write;
    wire [31:0] busy_slide = slide_pending_read | slide_pending_write;

    wire source_hazard = |(read_mask & write_any);
    wire hazard_arith = source_hazard | (|(write_mask & (busy_lsu | busy_slide)));
    wire hazard_lsu = source_hazard | (|(write_mask & (busy_arith | busy_slide)));
    wire hazard_slide = source_hazard | (|(write_mask & (busy_arith | busy_lsu)));

    // result queue
    reg        queue_filled [0:3];
    reg        queue_error [0:3];
    reg [31:0] queue_data [0:3];
    reg [3:0]  queue_tag [0:3];
    reg [1:0]  queue_write;
    reg [1:0]  queue_read;
    reg [2:0]  queue_count;

    wire queue_full = (queue_count == 3'd4);

    wire hold = (unit[1] & (~arith_ready | hazard_arith)) |
                (unit[2] & (~lsu_ready | hazard_lsu)) |
                (unit[3] & (~slide_ready | hazard_slide)) |
                (needs_result & (queue_full | lsu_store_pending));

    wire dispatch = head_valid & ~hold;
    assign pop = dispatch;
    assign dispatch_arith = dispatch & unit[1];
    assign dispatch_lsu = dispatch & unit[2];
    assign dispatch_slide = dispatch & unit[3];
    assign dispatch_vl = vl;
    assign dispatch_sew16 = sew16;
    assign dispatch_format = vmxfmt;
    assign dispatch_read_mask = read_mask;
    assign dispatch_write_mask = write_mask;
    assign dispatch_result_index = queue_write;

    // the arithmetic unit fetches each head scale once its own register has no pending write
    assign head_fetch_valid = head_valid & head_dotp;
    assign pending_write_all = write_any;

    // configuration and csr instructions
    wire is_csr = (head_opcode == 7'b1110011);
    wire new_sew16 = (head_vtype[5:3] == 3'b001);
    wire [4:0] new_vlmax = new_sew16 ? 5'd16 : 5'd8;
    wire [4:0] kept_vl = (vl > new_vlmax) ? new_vlmax : vl;
    wire [4:0] asked_vl = (head_avl > new_vlmax) ? new_vlmax : head_avl;
    wire [4:0] new_vl = ~head_vtype_ok ? 5'd0 :
                        (head_avl_mode == 2'd0) ? asked_vl :
                        (head_avl_mode == 2'd1) ? new_vlmax : kept_vl;

    wire [31:0] csr_old = (head_csr_select == 2'd0) ? {30'd0, vmxfmt} :
                          (head_csr_select == 2'd1) ? {27'd0, vl} :
                          (head_csr_select == 2'd2) ? (vill ? 32'h8000_0000 : {24'd0, vtype}) : 32'd32;
    wire [1:0] csr_new = (head_csr_op == 2'b01) ? head_csr_value :
                         (head_csr_op == 2'b10) ? (vmxfmt | head_csr_value) : (vmxfmt & ~head_csr_value);

    wire execute = dispatch & unit[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            vl <= 5'd0;
            vill <= 1'b1;
            vtype <= 8'd0;
            vmxfmt <= 2'd0;
        end else if (execute) begin
            if (is_csr) begin
                if (head_csr_modify && (head_csr_select == 2'd0))
                    vmxfmt <= csr_new;
            end else begin
                vl <= new_vl;
                vill <= ~head_vtype_ok;
                vtype <= head_vtype_ok ? head_vtype : 8'd0;
            end
        end
    end

    wire [31:0] result_value = illegal ? 32'd0 : is_csr ? csr_old : {27'd0, new_vl};
    wire allocate = dispatch & needs_result;
    wire late_fill = unit[3];

    wire slice_ready;
    wire slice_valid = (queue_count != 3'd0) & queue_filled[queue_read];
    wire send = slice_valid & slice_ready;

    integer i;

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (allocate && (queue_write == i[1:0])) begin
                queue_filled[i] <= ~late_fill;
                queue_error[i] <= illegal;
                queue_data[i] <= result_value;
                queue_tag[i] <= head_tag;
            end else if (fill_valid && (fill_index == i[1:0])) begin
                queue_filled[i] <= 1'b1;
                queue_data[i] <= fill_data;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (allocate)
                queue_write <= queue_write + 2'd1;
            if (send)
                queue_read <= queue_read + 2'd1;
            queue_count <= queue_count + {2'd0, allocate} - {2'd0, send};
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            status_illegal <= 1'b0;
        else
            status_illegal <= dispatch & illegal;
    end

    // result port
    wire [36:0] slice_out;

    vpu_slice #(
        .WIDTH      (37),
        .RESET_MASK (37'h10_0000_0000)
    ) u_result_slice (
        .clk       (clk),
        .rst_n     (rst_n),
        .block     (1'b0),
        .in_valid  (slice_valid),
        .in_ready  (slice_ready),
        .in_data   ({queue_error[queue_read], queue_tag[queue_read], queue_data[queue_read]}),
        .out_valid (result_valid),
        .out_ready (result_ready),
        .out_data  (slice_out)
    );

    assign result_error = slice_out[36];
    assign result_tag = slice_out[35:32];
    assign result_data = slice_out[31:0];

    assign busy = (queue_count != 3'd0) | result_valid | status_illegal;

endmodule
