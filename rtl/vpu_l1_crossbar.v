module vpu_l1_crossbar (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_mode,
    input  wire [4:0]    req_valid,
    output wire [4:0]    req_ready,
    input  wire [4:0]    req_write,
    input  wire [59:0]   req_addr,
    input  wire [319:0]  req_wdata,
    input  wire [39:0]   req_wstrb,
    output reg  [4:0]    rsp_valid,
    output reg  [319:0]  rsp_data,
    output reg  [4:0]    write_done,
    output wire          conflict,
    output wire [15:0]   bank_access,
    output wire [15:0]   bank_write,
    output wire [15:0]   bank_merge,
    output wire [127:0]  bank_row,
    output wire [1023:0] bank_wdata,
    output wire [127:0]  bank_wstrb,
    input  wire [1023:0] bank_rdata
);

    localparam REQUESTERS = 5;
    localparam BANKS      = 16;
    localparam ENTRY      = 102;

    wire          crossbar_clk;
    wire [4:0]    head_valid;
    wire [4:0]    head_partial;
    wire [4:0]    head_write;
    wire [39:0]   head_row;
    wire [19:0]   head_bank;
    wire [79:0]   head_bank_select;
    wire [39:0]   head_wstrb;
    wire [319:0]  head_wdata;
    wire [4:0]    head_ready;
    wire [79:0]   bank_grant;
    wire [79:0]   bank_release;
    wire [4:0]    granted;
    wire [4:0]    released;
    reg  [4:0]    rsp_pending;
    reg  [19:0]   rsp_bank;
    wire          activity;

    // runs while anything is queued or in flight, and until the slice readies have risen after reset
    assign activity = (|req_valid) | (|head_valid) | (|rsp_pending) | (|rsp_valid) | (|write_done) | ~(&req_ready);

    clock_gate u_gate (
        .clk         (clk),
        .enable      (activity | ~rst_n),
        .test_enable (test_mode),
        .gclk        (crossbar_clk)
    );

    // input slices, which also hold the bank decoded one-hot to keep it off the arbitration path
    genvar r;
    generate
        for (r = 0; r < REQUESTERS; r = r + 1) begin : g_input
            wire [11:0]      addr = req_addr[12*r+11:12*r];
            wire [7:0]       strobe = req_wstrb[8*r+7:8*r];
            wire [3:0]       bank = addr[3:0] ^ addr[7:4];
            wire [15:0]      bank_select = 16'd1 << bank;
            wire             partial = req_write[r] & ~(&strobe);
            wire [ENTRY-1:0] entry_in = {bank_select, partial, req_write[r], addr[11:4], bank, strobe, req_wdata[64*r+63:64*r]};
            wire [ENTRY-1:0] entry_out;

            vpu_slice #(.WIDTH(ENTRY)) u_slice (
                .clk       (crossbar_clk),
                .rst_n     (rst_n),
                .block     (1'b0),
                .in_valid  (req_valid[r]),
                .in_ready  (req_ready[r]),
                .in_data   (entry_in),
                .out_valid (head_valid[r]),
                .out_ready (head_ready[r]),
                .out_data  (entry_out)
            );

            assign head_bank_select[16*r+15:16*r] = entry_out[101:86];
            assign head_partial[r]                = entry_out[85];
            assign head_write[r]                  = entry_out[84];
            assign head_row[8*r+7:8*r]            = entry_out[83:76];
            assign head_bank[4*r+3:4*r]           = entry_out[75:72];
            assign head_wstrb[8*r+7:8*r]          = entry_out[71:64];
            assign head_wdata[64*r+63:64*r]       = entry_out[63:0];
        end
    endgenerate

    // per-bank round-robin arbitration and macro pins
    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_bank
            reg  [4:0] priority_mask;
            reg        merge_cycle;
            reg  [4:0] rmw_owner;
            reg  [4:0] grant;
            reg  [7:0] row_select;
            reg  [7:0] strobe_select;
            reg  [63:0] data_select;
            wire [4:0] request;
            wire [4:0] masked;
            wire [4:0] candidates;
            wire [4:0] select;
            integer    i;

            for (r = 0; r < REQUESTERS; r = r + 1) begin : g_request
                assign request[r] = head_valid[r] & head_bank_select[16*r+b];
            end

            assign masked     = request & priority_mask;
            assign candidates = (|masked) ? masked : request;

            always @(*) begin
                grant = 5'd0;
                for (i = REQUESTERS - 1; i >= 0; i = i - 1) begin
                    if (candidates[i] && !merge_cycle)
                        grant = 5'd1 << i;
                end
            end

            // the merge cycle holds the bank for the owner of the read
            always @(posedge crossbar_clk) begin
                if (!rst_n) begin
                    priority_mask <= 5'b11111;
                    merge_cycle   <= 1'b0;
                    rmw_owner     <= 5'd0;
                end else begin
                    if (|grant)
                        priority_mask <= {|grant[3:0], |grant[2:0], |grant[1:0], grant[0], 1'b0};
                    merge_cycle <= |(grant & head_partial);
                    if (|(grant & head_partial))
                        rmw_owner <= grant;
                end
            end

            assign select = merge_cycle ? rmw_owner : grant;

            always @(*) begin
                row_select    = 8'd0;
                strobe_select = 8'd0;
                data_select   = 64'd0;
                for (i = 0; i < REQUESTERS; i = i + 1) begin
                    row_select    = row_select | ({8{select[i]}} & head_row[8*i+:8]);
                    strobe_select = strobe_select | ({8{select[i]}} & head_wstrb[8*i+:8]);
                    data_select   = data_select | ({64{select[i]}} & head_wdata[64*i+:64]);
                end
            end

            assign bank_access[b]            = (|grant) | merge_cycle;
            assign bank_write[b]             = merge_cycle | (|(grant & head_write & ~head_partial));
            assign bank_merge[b]             = merge_cycle;
            assign bank_row[8*b+7:8*b]       = row_select;
            assign bank_wstrb[8*b+7:8*b]     = strobe_select;
            assign bank_wdata[64*b+63:64*b]  = data_select;
            assign bank_grant[5*b+4:5*b]     = grant;
            assign bank_release[5*b+4:5*b]   = {5{merge_cycle}} & rmw_owner;
        end
    endgenerate

    // a partial write leaves its slice after the merge cycle, everything else at the grant
    generate
        for (r = 0; r < REQUESTERS; r = r + 1) begin : g_head
            wire [15:0] grant_column;
            wire [15:0] release_column;
            for (b = 0; b < BANKS; b = b + 1) begin : g_column
                assign grant_column[b]   = bank_grant[5*b+r];
                assign release_column[b] = bank_release[5*b+r];
            end
            assign granted[r]    = |grant_column;
            assign released[r]   = |release_column;
            assign head_ready[r] = (granted[r] & ~head_partial[r]) | released[r];
        end
    endgenerate

    // a head that waits while its bank serves another requester
    assign conflict = |(head_valid & ~granted & ~released);

    // read responses a fixed two edges after the grant, write completions once the bank is written
    integer k;
    always @(posedge crossbar_clk) begin
        if (!rst_n) begin
            rsp_pending    <= 5'd0;
            rsp_valid      <= 5'd0;
            write_done     <= 5'd0;
        end else begin
            rsp_pending    <= granted & ~head_write;
            rsp_valid      <= rsp_pending;
            write_done     <= (granted & head_write & ~head_partial) | released;
        end
    end

    always @(posedge crossbar_clk) begin
        rsp_bank <= head_bank;
        for (k = 0; k < REQUESTERS; k = k + 1) begin
            rsp_data[64*k+:64] <= bank_rdata[64*rsp_bank[4*k+:4]+:64];
        end
    end

endmodule
