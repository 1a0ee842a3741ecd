module vpu_axi_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ready_block,
    input  wire         test_mode,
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
    output wire         l1_req_valid,
    input  wire         l1_req_ready,
    output wire         l1_req_write,
    output wire [11:0]  l1_req_addr,
    output wire [63:0]  l1_req_wdata,
    output wire [7:0]   l1_req_wstrb,
    input  wire         l1_rsp_valid,
    input  wire [63:0]  l1_rsp_data,
    input  wire         l1_write_done,
    output wire         busy,
    output wire         slverr
);

    localparam RESP_OKAY   = 2'b00;
    localparam RESP_SLVERR = 2'b10;

    wire port_clk;

    wire        aw_ready;
    wire        aw_valid;
    wire [48:0] aw_data;
    wire        aw_take;
    wire        w_ready;
    wire        w_valid;
    wire [143:0] w_data;
    wire        w_take;
    wire        ar_ready;
    wire        ar_valid;
    wire [48:0] ar_data;
    wire        ar_take;
    wire        b_ready;
    wire        b_valid;
    wire        b_push;
    wire [5:0]  b_data;
    wire        r_ready;
    wire        r_valid;
    wire        r_push;
    wire [134:0] r_data;

    // write burst state
    reg         write_active;
    reg         write_beats_done;
    reg  [3:0]  write_id;
    reg  [31:0] write_addr;
    reg  [7:0]  write_beats_left;
    reg  [2:0]  write_size;
    reg         write_fixed;
    reg         write_burst_error;
    reg         write_low_done;
    reg         write_error_seen;
    // L1 writes accepted and not yet answered by l1_write_done. The crossbar takes them into a
    // two-entry slice and answers each one edge after its bank write, so at most two are owed.
    reg  [2:0]  write_outstanding;

    // read burst state
    reg         read_active;
    reg  [3:0]  read_id;
    reg  [31:0] read_addr;
    reg  [7:0]  read_beats_left;
    reg  [2:0]  read_size;
    reg         read_fixed;
    reg         read_burst_error;
    reg         read_low_done;

    // read beat buffer, filled in request order
    reg  [63:0] entry_low   [0:3];
    reg  [63:0] entry_high  [0:3];
    reg  [3:0]  entry_id    [0:3];
    reg  [3:0]  entry_use_low;
    reg  [3:0]  entry_use_high;
    reg  [3:0]  entry_wait_low;
    reg  [3:0]  entry_wait_high;
    reg  [3:0]  entry_error;
    reg  [3:0]  entry_last;
    reg  [1:0]  alloc_ptr;
    reg  [1:0]  send_ptr;
    reg  [2:0]  entry_count;

    reg         prefer_read;

    // clock runs while a burst is anywhere in the port, and once after reset to raise the slice readies
    assign busy = aw_valid | w_valid | ar_valid | b_valid | r_valid | write_active | read_active | (entry_count != 3'd0) | (write_outstanding != 3'd0);

    clock_gate u_gate (
        .clk         (clk),
        .enable      (axi_awvalid | axi_wvalid | axi_arvalid | busy | ~(aw_ready & w_ready & ar_ready & b_ready & r_ready) | ~rst_n | ready_block),
        .test_enable (test_mode),
        .gclk        (port_clk)
    );

    // pin slices
    vpu_slice #(.WIDTH(49)) u_aw_slice (
        .clk       (port_clk),
        .rst_n     (rst_n),
        .block     (ready_block),
        .in_valid  (axi_awvalid),
        .in_ready  (aw_ready),
        .in_data   ({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}),
        .out_valid (aw_valid),
        .out_ready (aw_take),
        .out_data  (aw_data)
    );

    // beats are counted from AWLEN, so WLAST is not stored
    vpu_slice #(.WIDTH(144)) u_w_slice (
        .clk       (port_clk),
        .rst_n     (rst_n),
        .block     (ready_block),
        .in_valid  (axi_wvalid),
        .in_ready  (w_ready),
        .in_data   ({axi_wdata, axi_wstrb}),
        .out_valid (w_valid),
        .out_ready (w_take),
        .out_data  (w_data)
    );

    vpu_slice #(.WIDTH(49)) u_ar_slice (
        .clk       (port_clk),
        .rst_n     (rst_n),
        .block     (ready_block),
        .in_valid  (axi_arvalid),
        .in_ready  (ar_ready),
        .in_data   ({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}),
        .out_valid (ar_valid),
        .out_ready (ar_take),
        .out_data  (ar_data)
    );

    vpu_slice #(.WIDTH(6), .RESET_MASK(6'h3)) u_b_slice (
        .clk       (port_clk),
        .rst_n     (rst_n),
        .block     (1'b0),
        .in_valid  (b_push),
        .in_ready  (b_ready),
        .in_data   ({write_id, write_error_seen ? RESP_SLVERR : RESP_OKAY}),
        .out_valid (b_valid),
        .out_ready (axi_bready),
        .out_data  (b_data)
    );

    vpu_slice #(.WIDTH(135), .RESET_MASK(135'h7)) u_r_slice (
        .clk       (port_clk),
        .rst_n     (rst_n),
        .block     (1'b0),
        .in_valid  (r_push),
        .in_ready  (r_ready),
        .in_data   (r_data),
        .out_valid (r_valid),
        .out_ready (axi_rready),
        .out_data  ({axi_rid, axi_rdata, axi_rresp, axi_rlast})
    );

    // the slices drop ready one cycle before the port enters reset
    assign axi_awready = aw_ready;
    assign axi_wready  = w_ready;
    assign axi_arready = ar_ready;
    assign axi_bvalid  = b_valid;
    assign axi_rvalid  = r_valid;
    assign axi_bid     = b_data[5:2];
    assign axi_bresp   = b_data[1:0];

    // byte lanes of a beat: from its address up to the end of its size-aligned container
    function [15:0] beat_lanes;
        input [3:0] offset;
        input [2:0] size;
        reg   [3:0] last_lane;
        integer     lane;
        begin
            last_lane = offset | ((4'd1 << size) - 4'd1);
            for (lane = 0; lane < 16; lane = lane + 1)
                beat_lanes[lane] = (lane >= offset) && (lane <= last_lane);
        end
    endfunction

    function [31:0] next_beat_addr;
        input [31:0] addr;
        input [2:0]  size;
        input        fixed;
        reg   [31:0] step;
        begin
            step = 32'd1 << size;
            next_beat_addr = fixed ? addr : ((addr & ~(step - 32'd1)) + step);
        end
    endfunction

    // shared L1 port
    wire        write_request;
    wire        write_request_high;
    wire        read_request;
    wire        read_request_high;
    wire        read_selected;
    wire        write_selected;
    wire        write_accept;
    wire        read_accept;

    assign read_selected  = read_request & (~write_request | prefer_read);
    assign write_selected = write_request & ~read_selected;
    assign write_accept   = write_selected & l1_req_ready;
    assign read_accept    = read_selected & l1_req_ready;

    always @(posedge port_clk) begin
        if (!rst_n)
            prefer_read <= 1'b0;
        else if (l1_req_ready && (write_request || read_request))
            prefer_read <= ~read_selected;
    end

    // write bursts
    wire [15:0] write_lanes;
    wire [15:0] write_strobe;
    wire        write_beat_error;
    wire        write_beat_here;
    wire        write_need_low;
    wire        write_need_high;
    wire        write_beat_finish;
    wire [7:0]  write_half_strobe;

    assign write_lanes        = beat_lanes(write_addr[3:0], write_size);
    assign write_strobe       = w_data[15:0] & write_lanes;
    assign write_beat_error   = write_burst_error | (|write_addr[31:15]);
    assign write_beat_here    = write_active & ~write_beats_done & w_valid;
    assign write_need_low     = ~write_beat_error & (|write_strobe[7:0]) & ~write_low_done;
    assign write_need_high    = ~write_beat_error & (|write_strobe[15:8]);
    assign write_request      = write_beat_here & (write_need_low | write_need_high);
    assign write_request_high = ~write_need_low;
    assign write_beat_finish  = write_beat_here & (~(write_need_low | write_need_high) | (write_accept & (write_request_high | ~write_need_high)));
    assign write_half_strobe  = write_request_high ? write_strobe[15:8] : write_strobe[7:0];

    assign aw_take = aw_valid & ~write_active;
    assign w_take  = write_beat_finish;
    assign b_push  = write_active & write_beats_done & (write_outstanding == 3'd0) & b_ready;

    always @(posedge port_clk) begin
        if (!rst_n) begin
            write_active      <= 1'b0;
            write_beats_done  <= 1'b0;
            write_low_done    <= 1'b0;
            write_error_seen  <= 1'b0;
            write_outstanding <= 3'd0;
        end else begin
            if (aw_take) begin
                write_active     <= 1'b1;
                write_beats_done <= 1'b0;
                write_error_seen <= 1'b0;
            end else if (b_push) begin
                write_active <= 1'b0;
            end
            if (write_beat_finish) begin
                write_low_done <= 1'b0;
                if (write_beats_left == 8'd0)
                    write_beats_done <= 1'b1;
                if (write_beat_error)
                    write_error_seen <= 1'b1;
            end else if (write_accept) begin
                write_low_done <= 1'b1;
            end
            write_outstanding <= write_outstanding + {2'd0, write_accept} - {2'd0, l1_write_done};
        end
    end

    always @(posedge port_clk) begin
        if (aw_take) begin
            write_id          <= aw_data[48:45];
            write_addr        <= aw_data[44:13];
            write_beats_left  <= aw_data[12:5];
            write_size        <= aw_data[4:2];
            write_fixed       <= (aw_data[1:0] == 2'b00);
            write_burst_error <= aw_data[1] | (aw_data[4:2] > 3'd4);
        end else if (write_beat_finish) begin
            write_addr       <= next_beat_addr(write_addr, write_size, write_fixed);
            write_beats_left <= write_beats_left - 8'd1;
        end
    end

    // read bursts
    wire [15:0] read_lanes;
    wire        read_beat_error;
    wire        read_use_low;
    wire        read_use_high;
    wire        read_space;
    wire        read_need_low;
    wire        read_alloc;
    wire        read_beat_finish;

    assign read_lanes        = beat_lanes(read_addr[3:0], read_size);
    assign read_beat_error   = read_burst_error | (|read_addr[31:15]);
    assign read_use_low      = ~read_beat_error & (|read_lanes[7:0]);
    assign read_use_high     = ~read_beat_error & (|read_lanes[15:8]);
    assign read_space        = (entry_count != 3'd4);
    assign read_need_low     = read_use_low & ~read_low_done;
    assign read_request      = read_active & (read_low_done | read_space) & (read_need_low | read_use_high);
    assign read_request_high = ~read_need_low;
    assign read_alloc        = read_active & ~read_low_done & read_space & (~(read_use_low | read_use_high) | read_accept);
    assign read_beat_finish  = read_active & ((~read_low_done & read_space & ~(read_use_low | read_use_high)) | (read_accept & (read_request_high | ~read_use_high)));

    assign ar_take = ar_valid & ~read_active;

    always @(posedge port_clk) begin
        if (!rst_n) begin
            read_active   <= 1'b0;
            read_low_done <= 1'b0;
        end else begin
            if (ar_take)
                read_active <= 1'b1;
            else if (read_beat_finish && read_beats_left == 8'd0)
                read_active <= 1'b0;
            if (read_beat_finish)
                read_low_done <= 1'b0;
            else if (read_accept)
                read_low_done <= 1'b1;
        end
    end

    always @(posedge port_clk) begin
        if (ar_take) begin
            read_id          <= ar_data[48:45];
            read_addr        <= ar_data[44:13];
            read_beats_left  <= ar_data[12:5];
            read_size        <= ar_data[4:2];
            read_fixed       <= (ar_data[1:0] == 2'b00);
            read_burst_error <= ar_data[1] | (ar_data[4:2] > 3'd4);
        end else if (read_beat_finish) begin
            read_addr       <= next_beat_addr(read_addr, read_size, read_fixed);
            read_beats_left <= read_beats_left - 8'd1;
        end
    end

    // responses fill the oldest entry still waiting for a half
    reg  [1:0] fill_ptr;
    wire       fill_high;
    wire       head_complete;
    integer    n;

    always @(*) begin
        fill_ptr = send_ptr;
        for (n = 3; n >= 0; n = n - 1) begin
            if (entry_wait_low[send_ptr + n[1:0]] || entry_wait_high[send_ptr + n[1:0]])
                fill_ptr = send_ptr + n[1:0];
        end
    end

    assign fill_high     = ~entry_wait_low[fill_ptr];
    assign head_complete = (entry_count != 3'd0) & ~entry_wait_low[send_ptr] & ~entry_wait_high[send_ptr];
    assign r_push        = head_complete & r_ready;

    always @(posedge port_clk) begin
        if (!rst_n) begin
            entry_wait_low  <= 4'd0;
            entry_wait_high <= 4'd0;
            alloc_ptr       <= 2'd0;
            send_ptr        <= 2'd0;
            entry_count     <= 3'd0;
        end else begin
            if (read_alloc) begin
                entry_wait_low[alloc_ptr]  <= read_use_low;
                entry_wait_high[alloc_ptr] <= read_use_high;
                alloc_ptr                  <= alloc_ptr + 2'd1;
            end
            if (l1_rsp_valid && !fill_high)
                entry_wait_low[fill_ptr] <= 1'b0;
            if (l1_rsp_valid && fill_high)
                entry_wait_high[fill_ptr] <= 1'b0;
            if (r_push)
                send_ptr <= send_ptr + 2'd1;
            entry_count <= entry_count + {2'd0, read_alloc} - {2'd0, r_push};
        end
    end

    always @(posedge port_clk) begin
        if (read_alloc) begin
            entry_use_low[alloc_ptr]  <= read_use_low;
            entry_use_high[alloc_ptr] <= read_use_high;
            entry_error[alloc_ptr]    <= read_beat_error;
            entry_last[alloc_ptr]     <= (read_beats_left == 8'd0);
            entry_id[alloc_ptr]       <= read_id;
        end
        if (l1_rsp_valid && !fill_high)
            entry_low[fill_ptr] <= l1_rsp_data;
        if (l1_rsp_valid && fill_high)
            entry_high[fill_ptr] <= l1_rsp_data;
    end

    assign r_data = {entry_id[send_ptr],
                     {64{entry_use_high[send_ptr]}} & entry_high[send_ptr],
                     {64{entry_use_low[send_ptr]}} & entry_low[send_ptr],
                     entry_error[send_ptr] ? RESP_SLVERR : RESP_OKAY,
                     entry_last[send_ptr]};

    // L1 request, write side or read side
    assign l1_req_valid = write_request | read_request;
    assign l1_req_write = write_selected;
    assign l1_req_addr  = write_selected ? {write_addr[14:4], write_request_high} : {read_addr[14:4], read_request_high};
    assign l1_req_wdata = write_request_high ? w_data[143:80] : w_data[79:16];
    assign l1_req_wstrb = write_half_strobe;

    assign slverr = (r_push & entry_error[send_ptr]) | (b_push & write_error_seen);

endmodule
