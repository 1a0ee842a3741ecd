module vpu_ring_crossing_ring (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    output reg         request,
    input  wire        acknowledge,
    input  wire [1:0]  core_status,
    input  wire [31:0] core_data,
    output reg  [1:0]  response_status,
    output reg  [31:0] response_data,
    output wire        done,
    output wire        idle
);

    wire acknowledge_sync;

    sync_2ff u_ack_sync (
        .clk (clk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    assign done = request & acknowledge_sync;
    assign idle = ~request & ~acknowledge_sync;

    always @(posedge clk) begin
        if (!rst_n)
            request <= 1'b0;
        else if (start)
            request <= 1'b1;
        else if (done)
            request <= 1'b0;
    end

    // the core side holds its response while acknowledge is high
    always @(posedge clk) begin
        if (done) begin
            response_status <= core_status;
            response_data   <= core_data;
        end
    end

endmodule
