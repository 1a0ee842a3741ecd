module vpu_frontend (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [31:0]  in_instr,
    input  wire [31:0]  in_rs1,
    input  wire [31:0]  in_rs2,
    input  wire [3:0]   in_tag,

    input  wire         pop,
    output wire         head_valid,
    output wire [31:0]  head_instr,
    output wire [31:0]  head_rs1,
    output wire [14:0]  head_rs2,
    output wire [3:0]   head_tag,
    output wire [3:0]   head_unit,
    output wire         head_illegal,
    output wire         head_vector,
    output wire         head_wide,
    output wire         head_narrow,
    output wire         head_dotp,
    output wire         head_pair,
    output wire         head_pair_odd,
    output wire         head_result,
    output wire [31:0]  head_read_mask,
    output wire [31:0]  head_write_mask,
    output wire         head_vtype_ok,
    output wire [7:0]   head_vtype,
    output wire [4:0]   head_avl,
    output wire [1:0]   head_avl_mode,
    output wire [1:0]   head_csr_select,
    output wire [1:0]   head_csr_op,
    output wire         head_csr_modify,
    output wire [1:0]   head_csr_value,
    output wire         nonempty
);

    localparam DEPTH = 4;

    // instruction fields
    wire [6:0] opcode = in_instr[6:0];
    wire [2:0] funct3 = in_instr[14:12];
    wire [5:0] funct6 = in_instr[31:26];
    wire       vm = in_instr[25];
    wire [4:0] field_vd = in_instr[11:7];
    wire [4:0] field_vs1 = in_instr[19:15];
    wire [4:0] field_vs2 = in_instr[24:20];
    wire [4:0] field_vss = in_instr[29:25];

    wire [31:0] onehot_vd = 32'd1 << field_vd;
    wire [31:0] onehot_vs1 = 32'd1 << field_vs1;
    wire [31:0] onehot_vs2 = 32'd1 << field_vs2;
    wire [31:0] onehot_vss = 32'd1 << field_vss;

    // configuration
    wire is_opv = (opcode == 7'b1010111);
    wire is_vset = is_opv & (funct3 == 3'b111);
    wire is_vsetvli = is_vset & ~in_instr[31];
    wire is_vsetivli = is_vset & (in_instr[31:30] == 2'b11);
    wire is_vsetvl = is_vset & (in_instr[31:25] == 7'b1000000);
    wire vset_ok = is_vsetvli | is_vsetivli | is_vsetvl;

    wire [7:0] vtype_low = is_vsetvl ? in_rs2[7:0] : in_instr[27:20];
    wire vtype_high_zero = is_vsetvl ? (in_rs2[31:8] == 24'd0) :
                           is_vsetivli ? (in_instr[29:28] == 2'd0) : (in_instr[30:28] == 3'd0);
    wire vtype_sew_ok = (vtype_low[5:3] == 3'b001) | (vtype_low[5:3] == 3'b010);
    wire vtype_ok = vtype_high_zero & vtype_sew_ok & (vtype_low[2:0] == 3'b000);

    wire [31:0] avl_value = is_vsetivli ? {27'd0, field_vs1} : in_rs1;
    wire [4:0] avl_clipped = (avl_value > 32'd16) ? 5'd16 : avl_value[4:0];
    wire [1:0] avl_mode = (is_vsetivli | (field_vs1 != 5'd0)) ? 2'd0 :
                          (field_vd != 5'd0) ? 2'd1 : 2'd2;

    // slides and moves
    wire opivx = (funct3 == 3'b100);
    wire opivi = (funct3 == 3'b011);
    wire opmvx = (funct3 == 3'b110);
    wire opmvv = (funct3 == 3'b010);
    wire slide_up = (funct6 == 6'b001110) & (opivx | opivi);
    wire slide1_up = (funct6 == 6'b001110) & opmvx;
    wire slide_down = (funct6 == 6'b001111) & (opivx | opivi);
    wire slide1_down = (funct6 == 6'b001111) & opmvx;
    wire move_vx = (funct6 == 6'b010111) & opivx & (field_vs2 == 5'd0);
    wire move_sx = (funct6 == 6'b010000) & opmvx & (field_vs2 == 5'd0);
    wire move_xs = (funct6 == 6'b010000) & opmvv & (field_vs1 == 5'd0);
    wire slide_overlap = (slide_up | slide1_up) & (field_vd == field_vs2);
    wire slide_ok = is_opv & ~is_vset & vm & ~slide_overlap &
                    (slide_up | slide1_up | slide_down | slide1_down | move_vx | move_sx | move_xs);
    wire slide_reads = slide_up | slide1_up | slide_down | slide1_down | move_xs;

    // loads and stores
    wire is_load = (opcode == 7'b0000111);
    wire is_store = (opcode == 7'b0100111);
    wire width_ok = (funct3 == 3'b101) | (funct3 == 3'b110);
    wire unit_stride = (in_instr[27:26] == 2'b00) & (field_vs2 == 5'd0);
    wire strided = (in_instr[27:26] == 2'b10);
    wire memory_ok = (is_load | is_store) & width_ok & (unit_stride | strided) &
                     ~in_instr[28] & (in_instr[31:29] == 3'd0) & vm;

    // vmxdotp
    wire is_dotp = (opcode == 7'b0101011);
    wire dotp_wide = funct3[1];
    wire dotp_scalar = funct3[0];
    wire dotp_odd = (~dotp_scalar & field_vss[0]) |
                    (dotp_wide & ~dotp_scalar & field_vs1[0]) |
                    (dotp_wide & field_vs2[0]);
    // a narrowing destination may overlap only the lowest register of a source pair
    wire dotp_overlap = dotp_wide & ((field_vd == (field_vs2 | 5'd1)) |
                                     (~dotp_scalar & (field_vd == (field_vs1 | 5'd1))));
    wire dotp_ok = is_dotp & ~in_instr[31] & ~funct3[2] & ~dotp_odd & ~dotp_overlap;
    wire [31:0] dotp_vs1_mask = dotp_scalar ? 32'd0 : dotp_wide ? (onehot_vs1 | (onehot_vs1 << 1)) : onehot_vs1;
    wire [31:0] dotp_vs2_mask = dotp_wide ? (onehot_vs2 | (onehot_vs2 << 1)) : onehot_vs2;
    wire [31:0] dotp_vss_mask = dotp_scalar ? onehot_vss : (onehot_vss | (onehot_vss << 1));

    // csr access
    wire is_system = (opcode == 7'b1110011);
    wire [11:0] csr_address = in_instr[31:20];
    wire csr_known = (csr_address == 12'h800) | (csr_address == 12'hC20) |
                     (csr_address == 12'hC21) | (csr_address == 12'hC22);
    wire [1:0] csr_select = (csr_address == 12'h800) ? 2'd0 :
                            (csr_address == 12'hC20) ? 2'd1 :
                            (csr_address == 12'hC21) ? 2'd2 : 2'd3;
    wire csr_modify = (funct3[1:0] == 2'b01) | (field_vs1 != 5'd0);
    wire csr_ok = is_system & (funct3[1:0] != 2'b00) & csr_known & ~(csr_modify & (csr_select != 2'd0));
    wire [1:0] csr_value = funct3[2] ? field_vs1[1:0] : in_rs1[1:0];

    // predecoded entry
    wire [3:0] unit;
    assign unit[0] = vset_ok | csr_ok;
    assign unit[1] = dotp_ok;
    assign unit[2] = memory_ok;
    assign unit[3] = slide_ok;

    wire [31:0] read_mask = dotp_ok ? (dotp_vs1_mask | dotp_vs2_mask | dotp_vss_mask) :
                            (memory_ok & is_store) ? onehot_vd :
                            (slide_ok & slide_reads) ? onehot_vs2 : 32'd0;
    wire [31:0] write_mask = (dotp_ok | (memory_ok & is_load) | (slide_ok & ~move_xs)) ? onehot_vd : 32'd0;

    localparam WIDTH = 32 + 32 + 15 + 4 + 4 + 8 + 32 + 32 + 1 + 8 + 5 + 2 + 2 + 2 + 1 + 2;

    wire [WIDTH-1:0] entry_in = {
        in_instr,
        in_rs1,
        in_rs2[14:0],
        in_tag,
        unit,
        ~(vset_ok | csr_ok | dotp_ok | memory_ok | slide_ok),
        slide_ok | memory_ok | dotp_ok,
        dotp_ok & dotp_wide,
        dotp_ok & ~dotp_wide,
        dotp_ok,
        memory_ok & (funct3 == 3'b110),
        field_vd[0],
        vset_ok | csr_ok | (slide_ok & move_xs),
        read_mask,
        write_mask,
        vtype_ok,
        vtype_low,
        avl_clipped,
        avl_mode,
        csr_select,
        funct3[1:0],
        csr_modify,
        csr_value
    };

    // queue with the head in entry 0
    reg [WIDTH-1:0] entry [0:DEPTH-1];
    reg [2:0] count;

    assign in_ready = (count != DEPTH);
    wire push = in_valid & in_ready;
    wire [2:0] push_index = pop ? count - 3'd1 : count;

    genvar k;

    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
            localparam [2:0] INDEX = k;
            always @(posedge clk) begin
                if (push && (push_index == INDEX))
                    entry[k] <= entry_in;
                else if (pop && (k < DEPTH - 1))
                    entry[k] <= entry[(k + 1) % DEPTH];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            count <= 3'd0;
        else
            count <= count + {2'd0, push} - {2'd0, pop};
    end

    assign head_valid = (count != 3'd0);
    assign nonempty = head_valid;

    assign {
        head_instr,
        head_rs1,
        head_rs2,
        head_tag,
        head_unit,
        head_illegal,
        head_vector,
        head_wide,
        head_narrow,
        head_dotp,
        head_pair,
        head_pair_odd,
        head_result,
        head_read_mask,
        head_write_mask,
        head_vtype_ok,
        head_vtype,
        head_avl,
        head_avl_mode,
        head_csr_select,
        head_csr_op,
        head_csr_modify,
        head_csr_value
    } = entry[0];

endmodule
