module vpu_engine #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         issue_valid,
    output wire         issue_ready,
    input  wire [31:0]  issue_instr,
    input  wire [31:0]  issue_rs1,
    input  wire [31:0]  issue_rs2,
    input  wire [3:0]   issue_tag,

    output wire         result_valid,
    input  wire         result_ready,
    output wire [31:0]  result_data,
    output wire [3:0]   result_tag,
    output wire         result_error,

    output wire         l1_req_valid,
    input  wire         l1_req_ready,
    output wire         l1_req_write,
    output wire [11:0]  l1_req_addr,
    output wire [63:0]  l1_req_wdata,
    output wire [7:0]   l1_req_wstrb,
    input  wire         l1_rsp_valid,
    input  wire [63:0]  l1_rsp_data,
    input  wire         l1_write_done,

    output reg          status_idle,
    output wire         status_dotp,
    output wire         status_illegal,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [19:0]  scan_in,
    output wire [19:0]  scan_out
);

    // reset stage on the free clock
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // issue skid buffer on the free clock; ready falls on the edge that captures the reset
    wire        skid_valid;
    wire        skid_ready;
    wire [99:0] skid_data;
    wire        sweep_busy;

    vpu_slice #(
        .WIDTH (100)
    ) u_issue_skid (
        .clk       (clk),
        .rst_n     (reset_n),
        .block     (sweep_busy | ~rst_n),
        .in_valid  (issue_valid),
        .in_ready  (issue_ready),
        .in_data   ({issue_instr, issue_rs1, issue_rs2, issue_tag}),
        .out_valid (skid_valid),
        .out_ready (skid_ready),
        .out_data  (skid_data)
    );

    // root clock gate and idle detection
    wire frontend_busy;
    wire controller_busy;
    wire arith_busy;
    wire lsu_busy;
    wire slide_busy;
    wire clk_root;

    wire engine_busy = skid_valid | frontend_busy | controller_busy | arith_busy | lsu_busy |
                       slide_busy | sweep_busy;

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (engine_busy | ~reset_n),
        .test_enable (test_mode),
        .gclk        (clk_root)
    );

    always @(posedge clk) begin
        if (!reset_n)
            status_idle <= 1'b0;
        else
            status_idle <= ~engine_busy;
    end

    // front end
    wire        pop;
    wire        head_valid;
    wire [31:0] head_instr;
    wire [31:0] head_rs1;
    wire [14:0] head_rs2;
    wire [3:0]  head_tag;
    wire [3:0]  head_unit;
    wire        head_illegal;
    wire        head_vector;
    wire        head_wide;
    wire        head_narrow;
    wire        head_dotp;
    wire        head_pair;
    wire        head_pair_odd;
    wire        head_result;
    wire [31:0] head_read_mask;
    wire [31:0] head_write_mask;
    wire        head_vtype_ok;
    wire [7:0]  head_vtype;
    wire [4:0]  head_avl;
    wire [1:0]  head_avl_mode;
    wire [1:0]  head_csr_select;
    wire [1:0]  head_csr_op;
    wire        head_csr_modify;
    wire [1:0]  head_csr_value;

    vpu_frontend u_frontend (
        .clk             (clk_root),
        .rst_n           (reset_n),
        .in_valid        (skid_valid),
        .in_ready        (skid_ready),
        .in_instr        (skid_data[99:68]),
        .in_rs1          (skid_data[67:36]),
        .in_rs2          (skid_data[35:4]),
        .in_tag          (skid_data[3:0]),
        .pop             (pop),
        .head_valid      (head_valid),
        .head_instr      (head_instr),
        .head_rs1        (head_rs1),
        .head_rs2        (head_rs2),
        .head_tag        (head_tag),
        .head_unit       (head_unit),
        .head_illegal    (head_illegal),
        .head_vector     (head_vector),
        .head_wide       (head_wide),
        .head_narrow     (head_narrow),
        .head_dotp       (head_dotp),
        .head_pair       (head_pair),
        .head_pair_odd   (head_pair_odd),
        .head_result     (head_result),
        .head_read_mask  (head_read_mask),
        .head_write_mask (head_write_mask),
        .head_vtype_ok   (head_vtype_ok),
        .head_vtype      (head_vtype),
        .head_avl        (head_avl),
        .head_avl_mode   (head_avl_mode),
        .head_csr_select (head_csr_select),
        .head_csr_op     (head_csr_op),
        .head_csr_modify (head_csr_modify),
        .head_csr_value  (head_csr_value),
        .nonempty        (frontend_busy)
    );

    // controller
    wire        arith_ready;
    wire [31:0] arith_pending_read;
    wire [31:0] arith_pending_write;
    wire        lsu_ready;
    wire        lsu_store_pending;
    wire [31:0] lsu_pending_read;
    wire [31:0] lsu_pending_write;
    wire        slide_ready;
    wire [31:0] slide_pending_read;
    wire [31:0] slide_pending_write;
    wire        dispatch_arith;
    wire        dispatch_lsu;
    wire        dispatch_slide;
    wire [4:0]  dispatch_vl;
    wire        dispatch_sew16;
    wire [1:0]  dispatch_format;
    wire [31:0] dispatch_read_mask;
    wire [31:0] dispatch_write_mask;
    wire [1:0]  dispatch_result_index;
    wire        head_fetch_valid;
    wire [31:0] pending_write_all;
    wire        fill_valid;
    wire [1:0]  fill_index;
    wire [31:0] fill_data;

    vpu_controller u_controller (
        .clk                   (clk_root),
        .rst_n                 (reset_n),
        .head_valid            (head_valid),
        .head_opcode           (head_instr[6:0]),
        .head_tag              (head_tag),
        .head_unit             (head_unit),
        .head_illegal          (head_illegal),
        .head_vector           (head_vector),
        .head_wide             (head_wide),
        .head_narrow           (head_narrow),
        .head_dotp             (head_dotp),
        .head_pair             (head_pair),
        .head_pair_odd         (head_pair_odd),
        .head_result           (head_result),
        .head_read_mask        (head_read_mask),
        .head_write_mask       (head_write_mask),
        .head_vtype_ok         (head_vtype_ok),
        .head_vtype            (head_vtype),
        .head_avl              (head_avl),
        .head_avl_mode         (head_avl_mode),
        .head_csr_select       (head_csr_select),
        .head_csr_op           (head_csr_op),
        .head_csr_modify       (head_csr_modify),
        .head_csr_value        (head_csr_value),
        .pop                   (pop),
        .arith_ready           (arith_ready),
        .arith_pending_read    (arith_pending_read),
        .arith_pending_write   (arith_pending_write),
        .lsu_ready             (lsu_ready),
        .lsu_store_pending     (lsu_store_pending),
        .lsu_pending_read      (lsu_pending_read),
        .lsu_pending_write     (lsu_pending_write),
        .slide_ready           (slide_ready),
        .slide_pending_read    (slide_pending_read),
        .slide_pending_write   (slide_pending_write),
        .dispatch_arith        (dispatch_arith),
        .dispatch_lsu          (dispatch_lsu),
        .dispatch_slide        (dispatch_slide),
        .dispatch_vl           (dispatch_vl),
        .dispatch_sew16        (dispatch_sew16),
        .dispatch_format       (dispatch_format),
        .dispatch_read_mask    (dispatch_read_mask),
        .dispatch_write_mask   (dispatch_write_mask),
        .dispatch_result_index (dispatch_result_index),
        .head_fetch_valid      (head_fetch_valid),
        .pending_write_all     (pending_write_all),
        .fill_valid            (fill_valid),
        .fill_index            (fill_index),
        .fill_data             (fill_data),
        .result_valid          (result_valid),
        .result_ready          (result_ready),
        .result_data           (result_data),
        .result_tag            (result_tag),
        .result_error          (result_error),
        .status_illegal        (status_illegal),
        .busy                  (controller_busy)
    );

    // register file
    wire         read0_enable;
    wire [11:0]  read0_row;
    wire [127:0] read0_data;
    wire         read1_enable;
    wire [11:0]  read1_row;
    wire [127:0] read1_data;
    wire         arith_read2_request;
    wire [11:0]  arith_read2_row;
    wire         lsu_read2_request;
    wire [5:0]   lsu_read2_row;
    wire         lsu_read2_grant;
    wire         slide_read2_request;
    wire [5:0]   slide_read2_row;
    wire         slide_read2_grant;
    wire [127:0] read2_data;
    wire [1:0]   arith_write_enable;
    wire [11:0]  arith_write_row;
    wire [127:0] arith_write_data;
    wire [127:0] arith_write_mask;
    wire         lsu_slot;
    wire         slide_slot;
    wire [1:0]   lsu_word_valid;
    wire [1:0]   lsu_word_bank;
    wire [11:0]  lsu_word_row;
    wire [127:0] lsu_word_data;
    wire [15:0]  lsu_word_strobe;
    wire [1:0]   lsu_word_grant;
    wire [3:0]   slide_word_valid;
    wire [5:0]   slide_word_row;
    wire [255:0] slide_word_data;
    wire [31:0]  slide_word_strobe;
    wire [3:0]   slide_word_grant;
    wire [1:0]   write_event;
    wire [11:0]  write_event_row;

    vpu_regfile u_regfile (
        .clk                 (clk_root),
        .rst_n               (reset_n),
        .sweep_busy          (sweep_busy),
        .read0_enable        (read0_enable),
        .read0_row           (read0_row),
        .read0_data          (read0_data),
        .read1_enable        (read1_enable),
        .read1_row           (read1_row),
        .read1_data          (read1_data),
        .arith_read2_request (arith_read2_request),
        .arith_read2_row     (arith_read2_row),
        .lsu_read2_request   (lsu_read2_request),
        .lsu_read2_row       (lsu_read2_row),
        .lsu_read2_grant     (lsu_read2_grant),
        .slide_read2_request (slide_read2_request),
        .slide_read2_row     (slide_read2_row),
        .slide_read2_grant   (slide_read2_grant),
        .read2_data          (read2_data),
        .arith_write_enable  (arith_write_enable),
        .arith_write_row     (arith_write_row),
        .arith_write_data    (arith_write_data),
        .arith_write_mask    (arith_write_mask),
        .slide_slot          (slide_slot),
        .lsu_word_valid      (lsu_word_valid),
        .lsu_word_bank       (lsu_word_bank),
        .lsu_word_row        (lsu_word_row),
        .lsu_word_data       (lsu_word_data),
        .lsu_word_strobe     (lsu_word_strobe),
        .lsu_word_grant      (lsu_word_grant),
        .slide_word_valid    (slide_word_valid),
        .slide_row           (slide_word_row),
        .slide_data          (slide_word_data),
        .slide_strobe        (slide_word_strobe),
        .slide_word_grant    (slide_word_grant),
        .write_event         (write_event),
        .write_event_row     (write_event_row)
    );

    // arithmetic unit with a gate per lane
    wire [LANES-1:0] lane_clock_enable;
    wire [LANES-1:0] lane_clk;
    wire             lsu_slot_request;
    wire             slide_slot_request;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane_gate
            clock_gate u_lane_gate (
                .clk         (clk_root),
                .enable      (lane_clock_enable[k] | ~reset_n),
                .test_enable (test_mode),
                .gclk        (lane_clk[k])
            );
        end
    endgenerate

    vpu_arith #(
        .LANES (LANES)
    ) u_arith (
        .clk                 (clk_root),
        .rst_n               (reset_n),
        .lane_clk            (lane_clk),
        .dispatch_valid      (dispatch_arith),
        .dispatch_instr      (head_instr),
        .dispatch_rs1        (head_rs1),
        .dispatch_scale      (head_rs2[7:0]),
        .dispatch_vl         (dispatch_vl),
        .dispatch_format     (dispatch_format),
        .dispatch_read_mask  (dispatch_read_mask),
        .dispatch_write_mask (dispatch_write_mask),
        .ready               (arith_ready),
        .head_fetch_valid    (head_fetch_valid),
        .head_instr          (head_instr),
        .pending_write_all   (pending_write_all),
        .lsu_slot_request    (lsu_slot_request),
        .slide_slot_request  (slide_slot_request),
        .read0_enable        (read0_enable),
        .read0_row           (read0_row),
        .read0_data          (read0_data),
        .read1_enable        (read1_enable),
        .read1_row           (read1_row),
        .read1_data          (read1_data),
        .read2_request       (arith_read2_request),
        .read2_row           (arith_read2_row),
        .read2_data          (read2_data),
        .write_enable        (arith_write_enable),
        .write_row           (arith_write_row),
        .write_data          (arith_write_data),
        .write_mask          (arith_write_mask),
        .lsu_slot            (lsu_slot),
        .slide_slot          (slide_slot),
        .write_event         (write_event),
        .write_event_row     (write_event_row),
        .pending_read        (arith_pending_read),
        .pending_write       (arith_pending_write),
        .busy                (arith_busy),
        .lane_clock_enable   (lane_clock_enable),
        .dotp_active         (status_dotp)
    );

    // load-store unit
    wire clk_lsu;

    clock_gate u_lsu_gate (
        .clk         (clk_root),
        .enable      (lsu_busy | dispatch_lsu | ~reset_n),
        .test_enable (test_mode),
        .gclk        (clk_lsu)
    );

    vpu_loadstore u_loadstore (
        .clk                 (clk_root),
        .unit_clk            (clk_lsu),
        .rst_n               (reset_n),
        .dispatch_valid      (dispatch_lsu),
        .dispatch_instr      (head_instr),
        .dispatch_rs1        (head_rs1[14:0]),
        .dispatch_rs2        (head_rs2),
        .dispatch_vl         (dispatch_vl),
        .dispatch_read_mask  (dispatch_read_mask),
        .dispatch_write_mask (dispatch_write_mask),
        .ready               (lsu_ready),
        .pending_read        (lsu_pending_read),
        .pending_write       (lsu_pending_write),
        .busy                (lsu_busy),
        .store_pending       (lsu_store_pending),
        .read2_request       (lsu_read2_request),
        .read2_row           (lsu_read2_row),
        .read2_grant         (lsu_read2_grant),
        .read2_data          (read2_data),
        .word_valid          (lsu_word_valid),
        .word_bank           (lsu_word_bank),
        .word_row            (lsu_word_row),
        .word_data           (lsu_word_data),
        .word_strobe         (lsu_word_strobe),
        .word_grant          (lsu_word_grant),
        .slot_request        (lsu_slot_request),
        .slot_arrived        (lsu_slot),
        .l1_req_valid        (l1_req_valid),
        .l1_req_ready        (l1_req_ready),
        .l1_req_write        (l1_req_write),
        .l1_req_addr         (l1_req_addr),
        .l1_req_wdata        (l1_req_wdata),
        .l1_req_wstrb        (l1_req_wstrb),
        .l1_rsp_valid        (l1_rsp_valid),
        .l1_rsp_data         (l1_rsp_data),
        .l1_write_done       (l1_write_done)
    );

    // slide unit
    wire clk_slide;

    clock_gate u_slide_gate (
        .clk         (clk_root),
        .enable      (slide_busy | dispatch_slide | ~reset_n),
        .test_enable (test_mode),
        .gclk        (clk_slide)
    );

    vpu_slide u_slide (
        .clk                   (clk_root),
        .unit_clk              (clk_slide),
        .rst_n                 (reset_n),
        .dispatch_valid        (dispatch_slide),
        .dispatch_instr        (head_instr),
        .dispatch_rs1          (head_rs1),
        .dispatch_vl           (dispatch_vl),
        .dispatch_sew16        (dispatch_sew16),
        .dispatch_result_index (dispatch_result_index),
        .dispatch_read_mask    (dispatch_read_mask),
        .dispatch_write_mask   (dispatch_write_mask),
        .ready                 (slide_ready),
        .pending_read          (slide_pending_read),
        .pending_write         (slide_pending_write),
        .busy                  (slide_busy),
        .read2_request         (slide_read2_request),
        .read2_row             (slide_read2_row),
        .read2_grant           (slide_read2_grant),
        .read2_data            (read2_data),
        .word_valid            (slide_word_valid),
        .word_row              (slide_word_row),
        .word_data             (slide_word_data),
        .word_strobe           (slide_word_strobe),
        .word_grant            (slide_word_grant),
        .slot_request          (slide_slot_request),
        .slot_arrived          (slide_slot),
        .fill_valid            (fill_valid),
        .fill_index            (fill_index),
        .fill_data             (fill_data)
    );

    // scan chains are stitched in the layout
    assign scan_out = 20'd0;

endmodule
