module vpu_ring_node (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [5:0]  cluster_id,
    input  wire        ring_in_valid,
    input  wire [31:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [31:0] ring_out_data,
    output wire        access_start,
    output wire        access_write,
    output wire [9:0]  access_addr,
    output wire [31:0] access_wdata,
    input  wire        access_done,
    input  wire        access_idle,
    input  wire [1:0]  response_status,
    input  wire [31:0] response_data
);

    localparam IDLE   = 3'd0;
    localparam DATA   = 3'd1;
    localparam START  = 3'd2;
    localparam WAIT   = 3'd3;
    localparam HEADER = 3'd4;
    localparam SEND   = 3'd5;
    localparam CLOSE  = 3'd6;

    reg  [2:0]  state;
    reg         header_seen;
    reg         request_write;
    reg  [7:0]  request_tag;
    reg  [1:0]  request_reserved;
    reg  [11:0] request_addr;
    reg  [31:0] request_data;
    reg         hold_valid;
    reg  [31:0] hold_data;

    wire        is_header;
    wire        take_header;
    wire        take_data;
    wire        forward;
    wire [31:0] response_header;

    assign is_header   = ring_in_valid & ~header_seen;
    assign take_header = is_header & ~ring_in_data[31] & (ring_in_data[29:24] == cluster_id) & (state == IDLE);
    assign take_data   = (state == DATA);
    assign forward     = ring_in_valid & ~take_header & ~take_data;

    // a word seen in the last cycle of a ring reset may be a header, so the word after it is taken as its data
    always @(posedge clk) begin
        if (!rst_n)
            header_seen <= ring_in_valid;
        else
            header_seen <= is_header;
    end

    // request capture and access sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:    if (take_header) state <= DATA;
                DATA:    state <= START;
                START:   state <= WAIT;
                WAIT:    if (access_done) state <= HEADER;
                HEADER:  if (!hold_valid && !forward) state <= SEND;
                SEND:    state <= CLOSE;
                CLOSE:   if (access_idle) state <= IDLE;
                default: state <= IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (take_header) begin
            request_write    <= ring_in_data[30];
            request_tag      <= ring_in_data[23:16];
            request_reserved <= ring_in_data[13:12];
            request_addr     <= ring_in_data[11:0];
        end
        if (take_data)
            request_data <= ring_in_valid ? ring_in_data : 32'd0;
    end

    assign access_start = (state == START);
    assign access_write = request_write;
    assign access_addr  = request_addr[11:2];
    assign access_wdata = request_data;

    assign response_header = {1'b1, request_write, cluster_id, request_tag, response_status, request_reserved, request_addr};

    // output slot: held word first, then the response data word, then forwarded traffic, then the response header
    always @(posedge clk) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
            hold_valid     <= 1'b0;
        end else begin
            ring_out_valid <= hold_valid | (state == SEND) | forward | (state == HEADER);
            hold_valid     <= (hold_valid | (state == SEND)) & forward;
        end
    end

    always @(posedge clk) begin
        if (hold_valid)
            ring_out_data <= hold_data;
        else if (state == SEND)
            ring_out_data <= response_data;
        else if (forward)
            ring_out_data <= ring_in_data;
        else
            ring_out_data <= response_header;
        if (forward)
            hold_data <= ring_in_data;
    end

endmodule
