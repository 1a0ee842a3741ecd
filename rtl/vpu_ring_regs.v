module vpu_ring_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire [5:0]  cluster_id,
    input  wire [3:0]  engine_idle,
    input  wire [3:0]  engine_dotp,
    input  wire [3:0]  engine_illegal,
    input  wire        axi_busy,
    input  wire        axi_slverr,
    input  wire        l1_conflict,
    input  wire        access,
    input  wire        access_write,
    input  wire [9:0]  access_addr,
    input  wire [31:0] access_wdata,
    output wire [1:0]  read_status,
    output wire [31:0] read_data
);

    localparam STATUS_OK            = 2'b00;
    localparam STATUS_ADDRESS_ERROR = 2'b01;
    localparam STATUS_CORE_RESET    = 2'b10;

    // must match the default of LANES in vpu_engine
    localparam [3:0] ENGINE_LANES = 4'd2;

    localparam [31:0] ID_VALUE      = 32'h4C56_0001;
    localparam [31:0] CLUSTER_FIXED = {16'd0, ENGINE_LANES, 4'd4, 8'd0};

    reg  [3:0]   idle_sample;
    reg  [3:0]   dotp_sample;
    reg  [3:0]   illegal_sample;
    reg          axi_idle_sample;
    reg          slverr_sample;
    reg          conflict_sample;
    reg  [31:0]  conflict_count;
    reg  [4:0]   error_flags;
    reg  [31:0]  scratch;
    reg          counters_run;
    wire [255:0] counters;
    reg  [31:0]  selected;
    reg          mapped;

    wire         counter_clk;
    wire         write_enable;
    wire         write_error;
    wire         write_scratch;
    wire         write_control;
    wire         clear_counters;

    // engine and port status, registered at the block
    always @(posedge clk) begin
        if (!rst_n) begin
            idle_sample     <= 4'hF;
            dotp_sample     <= 4'h0;
            illegal_sample  <= 4'h0;
            axi_idle_sample <= 1'b1;
            slverr_sample   <= 1'b0;
            conflict_sample <= 1'b0;
        end else begin
            idle_sample     <= engine_idle;
            dotp_sample     <= engine_dotp;
            illegal_sample  <= engine_illegal;
            axi_idle_sample <= ~axi_busy;
            slverr_sample   <= axi_slverr;
            conflict_sample <= l1_conflict;
        end
    end

    // no write is performed while the core domain is in reset
    assign write_enable   = access & access_write & rst_n;
    assign write_error    = write_enable & (access_addr == 10'h003);
    assign write_scratch  = write_enable & (access_addr == 10'h004);
    assign write_control  = write_enable & (access_addr == 10'h005);
    assign clear_counters = write_control & access_wdata[1];

    // a new event wins over a clear in the same cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            error_flags  <= 5'd0;
            scratch      <= 32'd0;
            counters_run <= 1'b0;
        end else begin
            error_flags <= (error_flags & ~({5{write_error}} & access_wdata[4:0])) | {slverr_sample, illegal_sample};
            if (write_scratch)
                scratch <= access_wdata;
            if (write_control)
                counters_run <= access_wdata[0];
        end
    end

    // performance counters, busy and dotp per engine
    clock_gate u_counter_gate (
        .clk         (clk),
        .enable      (counters_run | clear_counters | ~rst_n),
        .test_enable (test_mode),
        .gclk        (counter_clk)
    );

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_counter
            reg [31:0] busy_count;
            reg [31:0] dotp_count;

            always @(posedge counter_clk) begin
                if (!rst_n || clear_counters) begin
                    busy_count <= 32'd0;
                    dotp_count <= 32'd0;
                end else if (counters_run) begin
                    busy_count <= busy_count + {31'd0, ~idle_sample[e]};
                    dotp_count <= dotp_count + {31'd0, dotp_sample[e]};
                end
            end

            assign counters[64*e+31:64*e]    = busy_count;
            assign counters[64*e+63:64*e+32] = dotp_count;
        end
    endgenerate

    always @(posedge counter_clk) begin
        if (!rst_n || clear_counters)
            conflict_count <= 32'd0;
        else if (counters_run)
            conflict_count <= conflict_count + {31'd0, conflict_sample};
    end

    // read mux
    always @(*) begin
        mapped   = 1'b1;
        selected = 32'd0;
        case (access_addr)
            10'h000: selected = ID_VALUE;
            10'h001: selected = CLUSTER_FIXED | {26'd0, cluster_id};
            10'h002: selected = {26'd0, (&idle_sample) & axi_idle_sample, axi_idle_sample, idle_sample};
            10'h003: selected = {27'd0, error_flags};
            10'h004: selected = scratch;
            10'h005: selected = {31'd0, counters_run};
            10'h008: selected = counters[31:0];
            10'h009: selected = counters[63:32];
            10'h00A: selected = counters[95:64];
            10'h00B: selected = counters[127:96];
            10'h00C: selected = counters[159:128];
            10'h00D: selected = counters[191:160];
            10'h00E: selected = counters[223:192];
            10'h00F: selected = counters[255:224];
            10'h010: selected = conflict_count;
            default: mapped = 1'b0;
        endcase
    end

    assign read_status = !rst_n ? STATUS_CORE_RESET : (mapped ? STATUS_OK : STATUS_ADDRESS_ERROR);
    assign read_data   = (rst_n & mapped & ~access_write) ? selected : 32'd0;

endmodule
