package vpu_tb_pkg;

  import vpu_ref_pkg::*;

  // ring packets and register map
  localparam logic [1:0] RING_OK = 2'b00;
  localparam logic [1:0] RING_ADDRESS_ERROR = 2'b01;
  localparam logic [1:0] RING_CORE_RESET = 2'b10;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CLUSTER = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00c;
  localparam logic [11:0] REG_SCRATCH = 12'h010;
  localparam logic [11:0] REG_COUNTER_CONTROL = 12'h014;
  localparam logic [11:0] REG_L1_CONFLICTS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4c56_0001;

  function automatic logic [11:0] reg_engine_busy(int engine);
    return 12'(32'h20 + 8 * engine);
  endfunction

  function automatic logic [11:0] reg_engine_dotp(int engine);
    return 12'(32'h24 + 8 * engine);
  endfunction

  // L1 regions of the random runs: one per engine, the rest for AXI traffic
  localparam int REGION_BYTES = 6144;
  localparam int DUMP_OFFSET = 5120;
  localparam int AXI_REGION_BASE = 4 * REGION_BYTES;
  localparam int AXI_REGION_BYTES = 32768 - AXI_REGION_BASE;

  function automatic int region_base(int engine);
    return engine * REGION_BYTES;
  endfunction

  function automatic int dump_base(int engine);
    return engine * REGION_BYTES + DUMP_OFFSET;
  endfunction

  typedef struct packed {
    logic [31:0] instr;
    logic [31:0] rs1;
    logic [31:0] rs2;
  } op_t;

  // instructions handed to each engine's control core, in program order
  op_t issue_queue [4][$];

  // vtype values and raw encodings beyond the reference package's encoders
  function automatic logic [10:0] vtypei(int sew, bit tail_agnostic = 0, bit mask_agnostic = 0);
    return {3'b000, mask_agnostic, tail_agnostic, sew_field(sew), 3'b000};
  endfunction

  function automatic logic [31:0] enc_vsetvli_raw(int rd, int rs1, logic [10:0] vtype_bits);
    return {1'b0, vtype_bits, 5'(rs1), 3'b111, 5'(rd), OPCODE_OP_V};
  endfunction

  function automatic logic [31:0] enc_vsetivli_raw(int rd, int uimm, logic [9:0] vtype_bits);
    return {2'b11, vtype_bits, 5'(uimm), 3'b111, 5'(rd), OPCODE_OP_V};
  endfunction

  function automatic logic [31:0] csr_read(int csr);
    return enc_csr(2, 1, 0, csr);
  endfunction

  // xorshift source, so that a seed gives the same run on every simulator
  class tb_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function logic [31:0] word();
      logic [63:0] value;
      value = next();
      return value[47:16];
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      logic [63:0] value;
      value = next();
      return low + int'(value[47:16] % 32'(high - low + 1));
    endfunction

    function bit percent(int chance);
      return range(0, 99) < chance;
    endfunction

    // an FP8 code of moderate magnitude, never NaN
    function logic [7:0] element_byte();
      return {word() % 2 == 1, 4'(range(4, 10)), 3'(range(0, 7))};
    endfunction

    function logic [7:0] scale_byte();
      return 8'(range(117, 137));
    endfunction

    function logic [7:0] data_byte();
      case (range(0, 3))
        0, 1: return element_byte();
        2: return scale_byte();
        default: return 8'(word());
      endcase
    endfunction

    function logic [31:0] data_word();
      case (range(0, 9))
        0, 1, 2, 3: return {element_byte(), element_byte(), element_byte(), element_byte()};
        4, 5, 6: return {scale_byte(), scale_byte(), scale_byte(), scale_byte()};
        7: return 32'(range(0, 40));
        default: return word();
      endcase
    endfunction
  endclass

  // random instruction stream of one engine, within the engine's own L1 region
  class stream_gen;
    tb_random rng;
    int engine;
    int low;
    int high;
    int last_vd;
    int pool_base;

    function new(int engine_index, longint seed);
      engine = engine_index;
      rng = new(seed * 7919 + engine_index * 104729 + 1);
      low = region_base(engine_index);
      high = region_base(engine_index) + DUMP_OFFSET;
      last_vd = 0;
      pool_base = 0;
    endfunction

    function int vreg(bit even = 0);
      int r;
      if (rng.percent(60)) r = pool_base + rng.range(0, 7);
      else r = rng.range(0, 31);
      if (even && rng.percent(92)) r = r & ~1;
      return r;
    endfunction

    // a base and stride whose sixteen elements stay inside the region
    function void address(int bytes, bit strided, output logic [31:0] base, output logic [31:0] stride);
      int step;
      int first;
      int last;
      if (strided) begin
        case (rng.range(0, 6))
          0: step = 0;
          1: step = rng.range(-64, 64);
          2: step = bytes * rng.range(-4, 4);
          3: step = 128 * rng.range(-2, 2);
          4: step = 256 * rng.range(-1, 1);
          5: step = rng.range(-300, 300);
          default: step = bytes;
        endcase
      end else begin
        step = bytes;
      end
      first = (step >= 0) ? low : low - 15 * step;
      last = (step >= 0) ? high - 4 - 15 * step : high - 4;
      base = 32'(rng.range(first, last));
      stride = 32'(step);
      if (rng.percent(15)) base = base + (32'(rng.range(1, 131071)) << 15);
      if (strided && rng.percent(10)) stride = stride + (32'(rng.range(1, 7)) << 15);
    endfunction

    function op_t next(engine_model model);
      op_t op;
      int choice;
      int sew;
      logic [31:0] base;
      logic [31:0] stride;
      op.rs1 = rng.data_word();
      op.rs2 = rng.data_word();
      sew = (model.vtype[5:3] == 3'b001) ? 16 : 32;
      if (rng.percent(3)) pool_base = 8 * rng.range(0, 3);

      // leave vill soon
      if (model.vtype[31] && rng.percent(70)) choice = 0;
      else choice = rng.range(0, 99);

      if (choice < 8) begin
        op.rs1 = 32'(rng.range(0, 20));
        case (rng.range(0, 9))
          0, 1, 2: op.instr = enc_vsetivli_raw(rng.range(0, 3), rng.range(0, 31),
                                               10'(vtypei(rng.percent(50) ? 16 : 32, rng.word() % 2 == 1, rng.word() % 2 == 1)));
          3, 4, 5: op.instr = enc_vsetvli_raw(rng.range(0, 2), rng.range(0, 2),
                                              vtypei(rng.percent(50) ? 16 : 32, rng.word() % 2 == 1, rng.word() % 2 == 1));
          6, 7: begin
            op.instr = enc_vsetvl(rng.range(0, 2), rng.range(0, 2), 3);
            op.rs2 = {21'd0, vtypei(rng.percent(50) ? 16 : 32, rng.word() % 2 == 1, rng.word() % 2 == 1)};
            if (rng.percent(20)) op.rs2 = op.rs2 ^ (32'd1 << rng.range(0, 31));
          end
          default: op.instr = enc_vsetvli_raw(1, 1, 11'(rng.word()));
        endcase
      end else if (choice < 14) begin
        case (rng.range(0, 9))
          0, 1, 2: op.instr = enc_csr(rng.percent(50) ? 1 : 5, rng.range(0, 3), rng.range(0, 2), CSR_VMXFMT);
          3: op.instr = enc_csr(rng.range(2, 3), 1, rng.range(0, 3), CSR_VMXFMT);
          4: op.instr = enc_csr(rng.range(6, 7), 1, rng.range(0, 3), CSR_VMXFMT);
          5: op.instr = enc_csr(rng.range(1, 7), 1, rng.percent(70) ? 0 : rng.range(1, 31), CSR_VL);
          6: op.instr = enc_csr(rng.range(1, 7), 1, rng.percent(70) ? 0 : rng.range(1, 31), CSR_VTYPE);
          7: op.instr = enc_csr(rng.range(1, 7), 1, rng.percent(70) ? 0 : rng.range(1, 31), CSR_VLENB);
          8: op.instr = enc_csr(rng.range(0, 7), 1, rng.range(0, 3), 12'(rng.word()));
          default: op.instr = csr_read(CSR_VMXFMT);
        endcase
        if (op.instr[31:20] == CSR_VMXFMT && rng.percent(80)) op.rs1 = 32'(rng.range(0, 2));
      end else if (choice < 26) begin
        last_vd = vreg();
        case (rng.range(0, 2))
          0, 1: op.instr = enc_vmv_v_x(last_vd);
          default: op.instr = enc_vmv_s_x(last_vd);
        endcase
      end else if (choice < 33) begin
        op.instr = enc_vmv_x_s(rng.range(1, 31), vreg());
      end else if (choice < 44) begin
        int kind;
        int vd;
        int vs2;
        kind = rng.range(0, 3);
        vd = vreg();
        vs2 = vreg();
        op.instr = enc_slide(kind, vd, vs2, rng.percent(40), rng.range(0, 31));
        case (rng.range(0, 3))
          0: op.rs1 = 32'(rng.range(0, 3));
          1: op.rs1 = 32'(rng.range(0, 17));
          2: op.rs1 = rng.word();
          default: op.rs1 = rng.data_word();
        endcase
      end else if (choice < 60) begin
        int eew;
        bit strided;
        eew = rng.percent(50) ? 16 : 32;
        strided = rng.percent(50);
        address(eew / 8, strided, base, stride);
        if (base[31:15] == 0 && rng.percent(30)) base = base + 32'(rng.range(0, eew / 8 - 1));
        op.rs1 = base;
        op.rs2 = stride;
        if (choice < 52) op.instr = enc_load(vreg(eew > sew), eew, strided);
        else op.instr = enc_store(vreg(eew > sew), eew, strided);
      end else if (choice < 95) begin
        int funct3;
        funct3 = (sew == 16) ? 2 : 0;
        if (rng.percent(50)) funct3 = funct3 + 1;
        if (rng.percent(3)) funct3 = rng.range(0, 7);
        // repeat the accumulator often, so that the loop forwarding is used
        if (!rng.percent(45)) last_vd = vreg();
        op.instr = enc_vmxdotp(funct3, rng.percent(20), last_vd, vreg(1), vreg(1), vreg(1));
        if (rng.percent(2)) op.instr[31] = 1'b1;
      end else begin
        // illegal forms of otherwise legal instructions
        case (rng.range(0, 6))
          0: op.instr = enc_vmv_v_x(vreg()) & ~(32'd1 << 25);
          1: op.instr = enc_load(vreg(), 32, 0) | (32'd1 << 29);
          2: op.instr = enc_store(vreg(), 16, 1) | (32'd1 << 28);
          3: op.instr = enc_load(vreg(), 32, 0) | (32'd1 << 20);
          4: op.instr = {6'b000000, 1'b1, 5'(vreg()), 5'(vreg()), 3'b000, 5'(vreg()), OPCODE_OP_V};
          5: op.instr = enc_vmv_x_s(1, vreg()) | (32'd1 << 15);
          default: op.instr = rng.word();
        endcase
      end
      return op;
    endfunction
  endclass

  // one AXI burst as the manager sends it and the port must answer it
  class axi_burst;
    bit write;
    logic [3:0] id;
    logic [31:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [127:0] data [];
    logic [15:0] strb [];
    int beats_sent;
    int beats_seen;
    bit address_sent;
    longint done_cycle;
    time first_beat_time;

    function new(bit is_write, logic [3:0] burst_id, logic [31:0] address, int beats, int size_log2,
                 logic [1:0] burst_type);
      write = is_write;
      id = burst_id;
      addr = address;
      len = 8'(beats - 1);
      size = 3'(size_log2);
      burst = burst_type;
      data = new[beats];
      strb = new[beats];
      beats_sent = 0;
      beats_seen = 0;
      address_sent = 0;
      done_cycle = 0;
      first_beat_time = 0;
    endfunction

    function int beats();
      return int'(len) + 1;
    endfunction

    // address of beat n as the AXI rules give it
    function logic [31:0] beat_address(int n);
      logic [31:0] bytes;
      logic [31:0] aligned;
      logic [31:0] span;
      logic [31:0] boundary;
      logic [31:0] address;
      bytes = 32'd1 << size;
      aligned = (addr / bytes) * bytes;
      if (burst == 2'b00 || n == 0) return addr;
      if (burst == 2'b10) begin
        span = bytes * 32'(beats());
        boundary = (addr / span) * span;
        address = aligned + 32'(n) * bytes;
        if (address >= boundary + span) address = address - span;
        return address;
      end
      return aligned + 32'(n) * bytes;
    endfunction

    // byte lanes of beat n
    function logic [15:0] lanes(int n);
      logic [31:0] address;
      logic [31:0] bytes;
      int lower;
      int upper;
      logic [15:0] mask;
      address = beat_address(n);
      bytes = 32'd1 << size;
      lower = int'(address % 16);
      upper = int'(((address / bytes) * bytes) % 16) + int'(bytes) - 1;
      mask = 0;
      for (int i = 0; i < 16; i++) begin
        if (i >= lower && i <= upper) mask[i] = 1'b1;
      end
      return mask;
    endfunction

    function bit type_served();
      return burst == 2'b00 || burst == 2'b01;
    endfunction

    function bit beat_performed(int n);
      return type_served() && beat_address(n) < 32'h8000;
    endfunction

    function logic [1:0] write_response();
      for (int n = 0; n < beats(); n++) begin
        if (!beat_performed(n)) return 2'b10;
      end
      return 2'b00;
    endfunction

    // bytes of the performed beats
    function void written_bytes(ref int bytes [$]);
      logic [31:0] address;
      bytes.delete();
      for (int n = 0; n < beats(); n++) begin
        if (beat_performed(n)) begin
          address = beat_address(n) & ~32'hf;
          for (int lane = 0; lane < 16; lane++)
            if (strb[n][lane] && lanes(n)[lane]) bytes.push_back(int'(address) + lane);
        end
      end
    endfunction

    // first and last byte touched, for overlap tests
    function void footprint(output int first, output int last);
      logic [31:0] address;
      first = 32'h7fff_ffff;
      last = -1;
      for (int n = 0; n < beats(); n++) begin
        address = beat_address(n) & ~32'hf;
        if (address < 32'h8000) begin
          if (int'(address) < first) first = int'(address);
          if (int'(address) + 15 > last) last = int'(address) + 15;
        end
      end
    endfunction
  endclass

  // bank write order, for probes
  class l1_observer;
    int errors = 0;
    int checks = 0;
    virtual function void engine_store(int engine, int bytes [$]);
    endfunction
    virtual function void engine_result(int engine, time issued);
    endfunction
    virtual function void engine_abandon(int engine);
    endfunction
    virtual function void axi_response(int bytes [$], time since);
    endfunction
  endclass

  l1_observer observer = null;

endpackage
