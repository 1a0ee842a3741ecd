module vpu_cluster (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire [5:0]   cluster_id,
    input  wire [3:0]   issue_valid,
    output wire [3:0]   issue_ready,
    input  wire [127:0] issue_instr,
    input  wire [127:0] issue_rs1,
    input  wire [127:0] issue_rs2,
    input  wire [15:0]  issue_tag,
    output wire [3:0]   result_valid,
    input  wire [3:0]   result_ready,
    output wire [127:0] result_data,
    output wire [15:0]  result_tag,
    output wire [3:0]   result_error,
    input  wire [3:0]   axi_awid,
    input  wire [31:0]  axi_awaddr,
    input  wire [7:0]   axi_awlen,
    input  wire [2:0]   axi_awsize,
    input  wire [1:0]   axi_awburst,
    input  wire         axi_awvalid,
    output wire         axi_awready,
    input  wire [127:0] axi_wdata,
    input  wire [15:0]  axi_wstrb,
    input  wire         axi_wlast,
    input  wire         axi_wvalid,
    output wire         axi_wready,
    output wire [3:0]   axi_bid,
    output wire [1:0]   axi_bresp,
    output wire         axi_bvalid,
    input  wire         axi_bready,
    input  wire [3:0]   axi_arid,
    input  wire [31:0]  axi_araddr,
    input  wire [7:0]   axi_arlen,
    input  wire [2:0]   axi_arsize,
    input  wire [1:0]   axi_arburst,
    input  wire         axi_arvalid,
    output wire         axi_arready,
    output wire [3:0]   axi_rid,
    output wire [127:0] axi_rdata,
    output wire [1:0]   axi_rresp,
    output wire         axi_rlast,
    output wire         axi_rvalid,
    input  wire         axi_rready,
    input  wire         ring_in_valid,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [31:0]  ring_out_data,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [93:0]  scan_in,
    output wire [93:0]  scan_out
);

    wire          core_reset_n;
    reg           core_logic_reset_n;
    wire          ring_reset_n;
    wire          crossing_reset_n;
    reg  [3:0]    engine_reset_n;

    wire [3:0]    issue_slice_ready;
    wire [3:0]    engine_issue_valid;
    wire [3:0]    engine_issue_ready;
    wire [127:0]  engine_issue_instr;
    wire [127:0]  engine_issue_rs1;
    wire [127:0]  engine_issue_rs2;
    wire [15:0]   engine_issue_tag;
    wire [3:0]    engine_result_valid;
    wire [3:0]    engine_result_ready;
    wire [127:0]  engine_result_data;
    wire [15:0]   engine_result_tag;
    wire [3:0]    engine_result_error;
    wire [3:0]    engine_idle;
    wire [3:0]    engine_dotp;
    wire [3:0]    engine_illegal;

    wire [4:0]    l1_req_valid;
    wire [4:0]    l1_req_ready;
    wire [4:0]    l1_req_write;
    wire [59:0]   l1_req_addr;
    wire [319:0]  l1_req_wdata;
    wire [39:0]   l1_req_wstrb;
    wire [4:0]    l1_rsp_valid;
    wire [319:0]  l1_rsp_data;
    wire [4:0]    l1_write_done;

    wire [15:0]   bank_access;
    wire [15:0]   bank_write;
    wire [15:0]   bank_merge;
    wire [127:0]  bank_row;
    wire [1023:0] bank_wdata;
    wire [127:0]  bank_wstrb;
    wire [1023:0] bank_rdata;

    wire          axi_busy;
    wire          axi_slverr;
    wire          l1_conflict;

    wire          ring_request;
    wire          ring_acknowledge;
    wire          ring_start;
    wire          ring_done;
    wire          ring_idle;
    wire          ring_write;
    wire [9:0]    ring_addr;
    wire [31:0]   ring_wdata;
    wire [1:0]    ring_status;
    wire [31:0]   ring_rdata;
    wire [1:0]    core_status;
    wire [31:0]   core_rdata;
    wire          reg_access;
    wire          reg_write;
    wire [9:0]    reg_addr;
    wire [31:0]   reg_wdata;
    wire [1:0]    reg_status;
    wire [31:0]   reg_rdata;

    // reset synchronizers
    sync_2ff u_core_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_reset_n)
    );

    sync_2ff u_ring_reset_sync (
        .clk (ring_clk),
        .d   (ring_rst_n),
        .q   (ring_reset_n)
    );

    sync_2ff u_crossing_reset_sync (
        .clk (clk),
        .d   (ring_rst_n),
        .q   (crossing_reset_n)
    );

    // The top's logic and the engines take the synchronized reset one register later, so the
    // pin slices can drop ready on the edge before their logic enters reset.
    always @(posedge clk) begin
        core_logic_reset_n <= core_reset_n;
    end

    // one register per engine, placed near its partition
    always @(posedge clk) begin
        engine_reset_n <= {4{core_reset_n}};
    end

    // issue and result pin slices
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_pin
            vpu_slice #(.WIDTH(100)) u_issue_slice (
                .clk       (clk),
                .rst_n     (core_logic_reset_n),
                .block     (~core_reset_n),
                .in_valid  (issue_valid[e]),
                .in_ready  (issue_slice_ready[e]),
                .in_data   ({issue_instr[32*e+31:32*e], issue_rs1[32*e+31:32*e], issue_rs2[32*e+31:32*e], issue_tag[4*e+3:4*e]}),
                .out_valid (engine_issue_valid[e]),
                .out_ready (engine_issue_ready[e]),
                .out_data  ({engine_issue_instr[32*e+31:32*e], engine_issue_rs1[32*e+31:32*e], engine_issue_rs2[32*e+31:32*e], engine_issue_tag[4*e+3:4*e]})
            );

            vpu_slice #(.WIDTH(37), .RESET_MASK(37'h1)) u_result_slice (
                .clk       (clk),
                .rst_n     (core_logic_reset_n),
                .block     (1'b0),
                .in_valid  (engine_result_valid[e]),
                .in_ready  (engine_result_ready[e]),
                .in_data   ({engine_result_data[32*e+31:32*e], engine_result_tag[4*e+3:4*e], engine_result_error[e]}),
                .out_valid (result_valid[e]),
                .out_ready (result_ready[e]),
                .out_data  ({result_data[32*e+31:32*e], result_tag[4*e+3:4*e], result_error[e]})
            );
        end
    endgenerate

    assign issue_ready = issue_slice_ready;

    // engines
    vpu_engine u_engine0 (
        .clk            (clk),
        .rst_n          (engine_reset_n[0]),
        .issue_valid    (engine_issue_valid[0]),
        .issue_ready    (engine_issue_ready[0]),
        .issue_instr    (engine_issue_instr[31:0]),
        .issue_rs1      (engine_issue_rs1[31:0]),
        .issue_rs2      (engine_issue_rs2[31:0]),
        .issue_tag      (engine_issue_tag[3:0]),
        .result_valid   (engine_result_valid[0]),
        .result_ready   (engine_result_ready[0]),
        .result_data    (engine_result_data[31:0]),
        .result_tag     (engine_result_tag[3:0]),
        .result_error   (engine_result_error[0]),
        .l1_req_valid   (l1_req_valid[0]),
        .l1_req_ready   (l1_req_ready[0]),
        .l1_req_write   (l1_req_write[0]),
        .l1_req_addr    (l1_req_addr[11:0]),
        .l1_req_wdata   (l1_req_wdata[63:0]),
        .l1_req_wstrb   (l1_req_wstrb[7:0]),
        .l1_write_done  (l1_write_done[0]),
        .l1_rsp_valid   (l1_rsp_valid[0]),
        .l1_rsp_data    (l1_rsp_data[63:0]),
        .status_idle    (engine_idle[0]),
        .status_dotp    (engine_dotp[0]),
        .status_illegal (engine_illegal[0]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[19:0]),
        .scan_out       (scan_out[19:0])
    );

    vpu_engine u_engine1 (
        .clk            (clk),
        .rst_n          (engine_reset_n[1]),
        .issue_valid    (engine_issue_valid[1]),
        .issue_ready    (engine_issue_ready[1]),
        .issue_instr    (engine_issue_instr[63:32]),
        .issue_rs1      (engine_issue_rs1[63:32]),
        .issue_rs2      (engine_issue_rs2[63:32]),
        .issue_tag      (engine_issue_tag[7:4]),
        .result_valid   (engine_result_valid[1]),
        .result_ready   (engine_result_ready[1]),
        .result_data    (engine_result_data[63:32]),
        .result_tag     (engine_result_tag[7:4]),
        .result_error   (engine_result_error[1]),
        .l1_req_valid   (l1_req_valid[1]),
        .l1_req_ready   (l1_req_ready[1]),
        .l1_req_write   (l1_req_write[1]),
        .l1_req_addr    (l1_req_addr[23:12]),
        .l1_req_wdata   (l1_req_wdata[127:64]),
        .l1_req_wstrb   (l1_req_wstrb[15:8]),
        .l1_write_done  (l1_write_done[1]),
        .l1_rsp_valid   (l1_rsp_valid[1]),
        .l1_rsp_data    (l1_rsp_data[127:64]),
        .status_idle    (engine_idle[1]),
        .status_dotp    (engine_dotp[1]),
        .status_illegal (engine_illegal[1]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[39:20]),
        .scan_out       (scan_out[39:20])
    );

    vpu_engine u_engine2 (
        .clk            (clk),
        .rst_n          (engine_reset_n[2]),
        .issue_valid    (engine_issue_valid[2]),
        .issue_ready    (engine_issue_ready[2]),
        .issue_instr    (engine_issue_instr[95:64]),
        .issue_rs1      (engine_issue_rs1[95:64]),
        .issue_rs2      (engine_issue_rs2[95:64]),
        .issue_tag      (engine_issue_tag[11:8]),
        .result_valid   (engine_result_valid[2]),
        .result_ready   (engine_result_ready[2]),
        .result_data    (engine_result_data[95:64]),
        .result_tag     (engine_result_tag[11:8]),
        .result_error   (engine_result_error[2]),
        .l1_req_valid   (l1_req_valid[2]),
        .l1_req_ready   (l1_req_ready[2]),
        .l1_req_write   (l1_req_write[2]),
        .l1_req_addr    (l1_req_addr[35:24]),
        .l1_req_wdata   (l1_req_wdata[191:128]),
        .l1_req_wstrb   (l1_req_wstrb[23:16]),
        .l1_write_done  (l1_write_done[2]),
        .l1_rsp_valid   (l1_rsp_valid[2]),
        .l1_rsp_data    (l1_rsp_data[191:128]),
        .status_idle    (engine_idle[2]),
        .status_dotp    (engine_dotp[2]),
        .status_illegal (engine_illegal[2]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[59:40]),
        .scan_out       (scan_out[59:40])
    );

    vpu_engine u_engine3 (
        .clk            (clk),
        .rst_n          (engine_reset_n[3]),
        .issue_valid    (engine_issue_valid[3]),
        .issue_ready    (engine_issue_ready[3]),
        .issue_instr    (engine_issue_instr[127:96]),
        .issue_rs1      (engine_issue_rs1[127:96]),
        .issue_rs2      (engine_issue_rs2[127:96]),
        .issue_tag      (engine_issue_tag[15:12]),
        .result_valid   (engine_result_valid[3]),
        .result_ready   (engine_result_ready[3]),
        .result_data    (engine_result_data[127:96]),
        .result_tag     (engine_result_tag[15:12]),
        .result_error   (engine_result_error[3]),
        .l1_req_valid   (l1_req_valid[3]),
        .l1_req_ready   (l1_req_ready[3]),
        .l1_req_write   (l1_req_write[3]),
        .l1_req_addr    (l1_req_addr[47:36]),
        .l1_req_wdata   (l1_req_wdata[255:192]),
        .l1_req_wstrb   (l1_req_wstrb[31:24]),
        .l1_write_done  (l1_write_done[3]),
        .l1_rsp_valid   (l1_rsp_valid[3]),
        .l1_rsp_data    (l1_rsp_data[255:192]),
        .status_idle    (engine_idle[3]),
        .status_dotp    (engine_dotp[3]),
        .status_illegal (engine_illegal[3]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[79:60]),
        .scan_out       (scan_out[79:60])
    );

    // L1 scratchpad
    vpu_l1_crossbar u_crossbar (
        .clk            (clk),
        .rst_n          (core_logic_reset_n),
        .test_mode      (test_mode),
        .conflict       (l1_conflict),
        .req_valid      (l1_req_valid),
        .req_ready      (l1_req_ready),
        .req_write      (l1_req_write),
        .req_addr       (l1_req_addr),
        .req_wdata      (l1_req_wdata),
        .req_wstrb      (l1_req_wstrb),
        .rsp_valid      (l1_rsp_valid),
        .rsp_data       (l1_rsp_data),
        .write_done     (l1_write_done),
        .bank_access    (bank_access),
        .bank_write     (bank_write),
        .bank_merge     (bank_merge),
        .bank_row       (bank_row),
        .bank_wdata     (bank_wdata),
        .bank_wstrb     (bank_wstrb),
        .bank_rdata     (bank_rdata)
    );

    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : g_l1
            vpu_l1_bank u_bank (
                .clk          (clk),
                .rst_n        (core_logic_reset_n),
                .test_mode    (test_mode),
                .access       (bank_access[b]),
                .write        (bank_write[b]),
                .merge        (bank_merge[b]),
                .row          (bank_row[8*b+7:8*b]),
                .write_data   (bank_wdata[64*b+63:64*b]),
                .write_strobe (bank_wstrb[8*b+7:8*b]),
                .read_data    (bank_rdata[64*b+63:64*b])
            );
        end
    endgenerate

    // AXI4 subordinate, requester 4 of the crossbar
    vpu_axi_port u_axi_port (
        .clk           (clk),
        .rst_n         (core_logic_reset_n),
        .ready_block   (~core_reset_n),
        .test_mode     (test_mode),
        .axi_awid      (axi_awid),
        .axi_awaddr    (axi_awaddr),
        .axi_awlen     (axi_awlen),
        .axi_awsize    (axi_awsize),
        .axi_awburst   (axi_awburst),
        .axi_awvalid   (axi_awvalid),
        .axi_awready   (axi_awready),
        .axi_wdata     (axi_wdata),
        .axi_wstrb     (axi_wstrb),
        .axi_wlast     (axi_wlast),
        .axi_wvalid    (axi_wvalid),
        .axi_wready    (axi_wready),
        .axi_bid       (axi_bid),
        .axi_bresp     (axi_bresp),
        .axi_bvalid    (axi_bvalid),
        .axi_bready    (axi_bready),
        .axi_arid      (axi_arid),
        .axi_araddr    (axi_araddr),
        .axi_arlen     (axi_arlen),
        .axi_arsize    (axi_arsize),
        .axi_arburst   (axi_arburst),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_rid       (axi_rid),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp),
        .axi_rlast     (axi_rlast),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (axi_rready),
        .l1_req_valid  (l1_req_valid[4]),
        .l1_req_ready  (l1_req_ready[4]),
        .l1_req_write  (l1_req_write[4]),
        .l1_req_addr   (l1_req_addr[59:48]),
        .l1_req_wdata  (l1_req_wdata[319:256]),
        .l1_req_wstrb  (l1_req_wstrb[39:32]),
        .l1_rsp_valid  (l1_rsp_valid[4]),
        .l1_rsp_data   (l1_rsp_data[319:256]),
        .l1_write_done (l1_write_done[4]),
        .busy          (axi_busy),
        .slverr        (axi_slverr)
    );

    // register ring
    vpu_ring_node u_ring_node (
        .clk             (ring_clk),
        .rst_n           (ring_reset_n),
        .cluster_id      (cluster_id),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .access_start    (ring_start),
        .access_write    (ring_write),
        .access_addr     (ring_addr),
        .access_wdata    (ring_wdata),
        .access_done     (ring_done),
        .access_idle     (ring_idle),
        .response_status (ring_status),
        .response_data   (ring_rdata)
    );

    vpu_ring_crossing_ring u_crossing_ring (
        .clk             (ring_clk),
        .rst_n           (ring_reset_n),
        .start           (ring_start),
        .request         (ring_request),
        .acknowledge     (ring_acknowledge),
        .core_status     (core_status),
        .core_data       (core_rdata),
        .response_status (ring_status),
        .response_data   (ring_rdata),
        .done            (ring_done),
        .idle            (ring_idle)
    );

    // the core side follows the ring reset, so an access in flight survives a core reset
    vpu_ring_crossing_core u_crossing_core (
        .clk             (clk),
        .rst_n           (crossing_reset_n),
        .request         (ring_request),
        .ring_write      (ring_write),
        .ring_addr       (ring_addr),
        .ring_wdata      (ring_wdata),
        .acknowledge     (ring_acknowledge),
        .response_status (core_status),
        .response_data   (core_rdata),
        .access          (reg_access),
        .access_write    (reg_write),
        .access_addr     (reg_addr),
        .access_wdata    (reg_wdata),
        .read_status     (reg_status),
        .read_data       (reg_rdata)
    );

    vpu_ring_regs u_ring_regs (
        .clk            (clk),
        .rst_n          (core_logic_reset_n),
        .test_mode      (test_mode),
        .cluster_id     (cluster_id),
        .engine_idle    (engine_idle),
        .engine_dotp    (engine_dotp),
        .engine_illegal (engine_illegal),
        .axi_busy       (axi_busy),
        .axi_slverr     (axi_slverr),
        .l1_conflict    (l1_conflict),
        .access         (reg_access),
        .access_write   (reg_write),
        .access_addr    (reg_addr),
        .access_wdata   (reg_wdata),
        .read_status    (reg_status),
        .read_data      (reg_rdata)
    );

    // the top's own chains are stitched in the layout
    assign scan_out[93:80] = 14'd0;

endmodule
