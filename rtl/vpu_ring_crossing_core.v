module vpu_ring_crossing_core (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        request,
    input  wire        ring_write,
    input  wire [9:0]  ring_addr,
    input  wire [31:0] ring_wdata,
    output reg         acknowledge,
    output reg  [1:0]  response_status,
    output reg  [31:0] response_data,
    output reg         access,
    output reg         access_write,
    output reg  [9:0]  access_addr,
    output reg  [31:0] access_wdata,
    input  wire [1:0]  read_status,
    input  wire [31:0] read_data
);

    wire request_sync;
    wire capture;

    sync_2ff u_req_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    // the ring side holds its fields while request is high
    assign capture = request_sync & ~acknowledge & ~access;

    always @(posedge clk) begin
        if (!rst_n) begin
            access      <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            access <= capture;
            if (access)
                acknowledge <= 1'b1;
            else if (!request_sync)
                acknowledge <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (capture) begin
            access_write <= ring_write;
            access_addr  <= ring_addr;
            access_wdata <= ring_wdata;
        end
        if (access) begin
            response_status <= read_status;
            response_data   <= read_data;
        end
    end

endmodule
