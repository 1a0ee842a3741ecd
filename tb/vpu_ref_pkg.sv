package vpu_ref_pkg;

  logic [7:0] l1 [0:32767];

  localparam logic [31:0] FP32_NAN = 32'h7fc0_0000;
  localparam logic [31:0] BF16_NAN = 32'h0000_7fc0;
  localparam logic [31:0] FP32_POS_INF = 32'h7f80_0000;
  localparam logic [31:0] FP32_NEG_INF = 32'hff80_0000;
  localparam logic [31:0] BF16_POS_INF = 32'h0000_7f80;
  localparam logic [31:0] BF16_NEG_INF = 32'h0000_ff80;
  localparam logic [31:0] VTYPE_VILL = 32'h8000_0000;

  localparam logic [6:0] OPCODE_OP_V = 7'b1010111;
  localparam logic [6:0] OPCODE_LOAD_FP = 7'b0000111;
  localparam logic [6:0] OPCODE_STORE_FP = 7'b0100111;
  localparam logic [6:0] OPCODE_SYSTEM = 7'b1110011;
  localparam logic [6:0] OPCODE_CUSTOM_1 = 7'b0101011;

  localparam logic [11:0] CSR_VMXFMT = 12'h800;
  localparam logic [11:0] CSR_VL = 12'hc20;
  localparam logic [11:0] CSR_VTYPE = 12'hc21;
  localparam logic [11:0] CSR_VLENB = 12'hc22;

  // the exact sum needs at most 438 bits, for a 66-bit dot product whose lsb
  // lies 371 binades above the lowest accumulator lsb, or for an accumulator
  // 390 binades above the lowest dot-product lsb
  localparam int SUM_WIDTH = 512;
  typedef logic [SUM_WIDTH-1:0] wide_t;

  // element decode, value = mant * 2^exponent
  typedef struct packed {
    logic sign;
    logic is_nan;
    logic is_inf;
    logic [7:0] mant;
    logic signed [7:0] exponent;
  } element_t;

  function automatic element_t decode_element(input logic [1:0] format, input logic [7:0] code);
    element_t element;
    element = '0;
    element.sign = (format == 2'd2) ? code[3] : code[7];
    case (format)
      2'd0: begin
        element.is_nan = (code[6:0] == 7'h7f);
        if (code[6:3] == 4'd0) begin
          element.mant = {5'd0, code[2:0]};
          element.exponent = -8'sd9;
        end else begin
          element.mant = 8'({1'b1, code[2:0]});
          element.exponent = 8'(int'(code[6:3]) - 10);
        end
      end
      2'd1: begin
        if (code[6:2] == 5'd31) begin
          element.is_inf = (code[1:0] == 2'd0);
          element.is_nan = (code[1:0] != 2'd0);
        end else if (code[6:2] == 5'd0) begin
          element.mant = {6'd0, code[1:0]};
          element.exponent = -8'sd16;
        end else begin
          element.mant = 8'({1'b1, code[1:0]});
          element.exponent = 8'(int'(code[6:2]) - 17);
        end
      end
      default: begin
        if (code[2:1] == 2'd0) begin
          element.mant = {7'd0, code[0]};
          element.exponent = -8'sd1;
        end else begin
          element.mant = 8'({1'b1, code[0]});
          element.exponent = 8'(int'(code[2:1]) - 2);
        end
      end
    endcase
    return element;
  endfunction

  function automatic logic [31:0] mx_dot_acc(input logic [1:0] format, input logic bf16,
                                             input logic [31:0] a, input logic [31:0] b,
                                             input logic [7:0] scale_a, input logic [7:0] scale_b,
                                             input logic [31:0] acc);
    logic [31:0] acc_bits;
    bit any_nan;
    bit pos_inf;
    bit neg_inf;
    logic signed [79:0] dot;
    int count;
    bit acc_sign;
    bit dot_sign;
    bit sum_sign;
    bit has_acc;
    bit has_dot;
    logic [79:0] dot_mag;
    wide_t acc_mag;
    wide_t dot_wide;
    wide_t sum;
    wide_t kept;
    int acc_lsb;
    int dot_lsb;
    int low;
    int msb;
    int precision;
    int exponent;
    int shift;
    bit round_bit;
    bit sticky;

    acc_bits = bf16 ? {acc[15:0], 16'h0000} : acc;
    any_nan = (format == 2'd3) || (scale_a == 8'hff) || (scale_b == 8'hff);
    pos_inf = 0;
    neg_inf = 0;
    dot = 0;
    count = (format == 2'd2) ? 8 : 4;

    // products
    for (int j = 0; j < count; j++) begin
      element_t x;
      element_t y;
      logic signed [79:0] term;
      x = decode_element(format, (format == 2'd2) ? {4'd0, a[4*j +: 4]} : a[8*j +: 8]);
      y = decode_element(format, (format == 2'd2) ? {4'd0, b[4*j +: 4]} : b[8*j +: 8]);
      if (x.is_nan || y.is_nan) begin
        any_nan = 1;
      end else if (x.is_inf || y.is_inf) begin
        if ((!x.is_inf && x.mant == 0) || (!y.is_inf && y.mant == 0)) any_nan = 1;
        else if (x.sign ^ y.sign) neg_inf = 1;
        else pos_inf = 1;
      end else begin
        // the smallest product exponent is -32, so 2^-32 is the dot product's unit
        term = signed'(80'(x.mant) * 80'(y.mant)) <<< (int'(x.exponent) + int'(y.exponent) + 32);
        dot = (x.sign ^ y.sign) ? dot - term : dot + term;
      end
    end

    // special values
    if (acc_bits[30:23] == 8'hff) begin
      if (acc_bits[22:0] != 0) any_nan = 1;
      else if (acc_bits[31]) neg_inf = 1;
      else pos_inf = 1;
    end
    if (any_nan || (pos_inf && neg_inf)) return bf16 ? BF16_NAN : FP32_NAN;
    if (pos_inf) return bf16 ? BF16_POS_INF : FP32_POS_INF;
    if (neg_inf) return bf16 ? BF16_NEG_INF : FP32_NEG_INF;

    // exact sum, subnormal accumulators read as zero
    acc_sign = acc_bits[31];
    has_acc = (acc_bits[30:23] != 8'd0);
    acc_lsb = int'(acc_bits[30:23]) - 150;
    acc_mag = wide_t'({1'b1, acc_bits[22:0]});
    dot_sign = dot[79];
    dot_mag = dot_sign ? 80'(-dot) : 80'(dot);
    has_dot = (dot_mag != 0);
    dot_lsb = int'(scale_a) + int'(scale_b) - 254 - 32;
    dot_wide = wide_t'(dot_mag);
    if (!has_acc && !has_dot) return 32'h0000_0000;
    if (!has_dot) low = acc_lsb;
    else if (!has_acc) low = dot_lsb;
    else low = (acc_lsb < dot_lsb) ? acc_lsb : dot_lsb;
    if (!has_acc) acc_mag = 0;
    else acc_mag = acc_mag << (acc_lsb - low);
    if (has_dot) dot_wide = dot_wide << (dot_lsb - low);
    if (acc_sign == dot_sign || !has_dot || !has_acc) begin
      sum = acc_mag + dot_wide;
      sum_sign = has_acc ? acc_sign : dot_sign;
    end else if (acc_mag >= dot_wide) begin
      sum = acc_mag - dot_wide;
      sum_sign = acc_sign;
    end else begin
      sum = dot_wide - acc_mag;
      sum_sign = dot_sign;
    end
    if (sum == 0) return 32'h0000_0000;

    // round to nearest even
    msb = 0;
    for (int k = 0; k < SUM_WIDTH; k++) begin
      if (sum[k]) msb = k;
    end
    precision = bf16 ? 8 : 24;
    exponent = msb + low;
    if (msb >= precision) begin
      shift = msb - (precision - 1);
      kept = sum >> shift;
      round_bit = sum[shift - 1];
      sticky = ((sum & ((wide_t'(1) << (shift - 1)) - 1)) != 0);
      if (round_bit && (sticky || kept[0])) kept = kept + 1;
      if (kept[precision]) begin
        kept = kept >> 1;
        exponent = exponent + 1;
      end
    end else begin
      kept = sum << (precision - 1 - msb);
    end

    // overflow and flush to zero after rounding
    if (exponent >= 128) begin
      if (bf16) return sum_sign ? BF16_NEG_INF : BF16_POS_INF;
      return sum_sign ? FP32_NEG_INF : FP32_POS_INF;
    end
    if (exponent < -126) return bf16 ? {16'h0000, sum_sign, 15'h0000} : {sum_sign, 31'h0};
    if (bf16) return {16'h0000, sum_sign, 8'(exponent + 127), kept[6:0]};
    return {sum_sign, 8'(exponent + 127), kept[22:0]};
  endfunction

  function automatic real fp32_to_real(input logic [31:0] bits);
    logic [10:0] field;
    logic [51:0] fraction;
    int msb;
    if (bits[30:23] == 8'hff && bits[22:0] != 0) return $bitstoreal(64'h7ff8_0000_0000_0000);
    if (bits[30:23] == 8'hff) return $bitstoreal({bits[31], 63'h7ff0_0000_0000_0000});
    if (bits[30:0] == 0) return $bitstoreal({bits[31], 63'h0});
    if (bits[30:23] != 0) begin
      field = 11'(int'(bits[30:23]) - 127 + 1023);
      fraction = {bits[22:0], 29'h0};
    end else begin
      msb = 0;
      for (int k = 0; k < 23; k++) begin
        if (bits[k]) msb = k;
      end
      field = 11'(msb - 149 + 1023);
      fraction = {bits[22:0], 29'h0} << (23 - msb);
    end
    return $bitstoreal({bits[31], field, fraction});
  endfunction

  function automatic real bf16_to_real(input logic [15:0] bits);
    return fp32_to_real({bits, 16'h0000});
  endfunction

  // the argument goes through real because one simulator keeps a shortreal
  // as a double, and its $shortrealtobits then returns 64 bits
  /* verilator lint_off SHORTREAL */
  function automatic logic [7:0] fp32_to_e4m3(shortreal x);
    real value;
    logic [63:0] bits;
    bit sign;
    int field;
    logic [63:0] mant;
    int quantum;
    int shift;
    logic [63:0] rounded;
    logic [63:0] rest;
    logic [63:0] half;

    value = x;
    bits = $realtobits(value);
    sign = bits[63];
    field = int'(bits[62:52]);
    if (field == 2047 && bits[51:0] != 0) return 8'h7f;
    if (field == 2047) return {sign, 7'h7e};
    if (field == 0) return {sign, 7'h00};
    mant = {12'd1, bits[51:0]};

    // value = mant * 2^(field-1075), quantum 2^-9 below the normal range
    quantum = (field - 1023 < -6) ? -9 : field - 1023 - 3;
    shift = quantum - (field - 1075);
    if (shift > 60) return {sign, 7'h00};
    rounded = mant >> shift;
    rest = mant & ((64'd1 << shift) - 1);
    half = 64'd1 << (shift - 1);
    if (rest > half || (rest == half && rounded[0])) rounded = rounded + 1;
    if (rounded == 0) return {sign, 7'h00};
    if (rounded == 16) begin
      rounded = 8;
      quantum = quantum + 1;
    end

    // saturate at 448
    if (rounded < 8) return {sign, 4'd0, rounded[2:0]};
    if (quantum + 3 > 8 || (quantum + 3 == 8 && rounded[2:0] == 3'd7)) return {sign, 7'h7e};
    return {sign, 4'(quantum + 3 + 7), rounded[2:0]};
  endfunction
  /* verilator lint_on SHORTREAL */

  // encoders
  function automatic logic [2:0] sew_field(int sew);
    case (sew)
      8: return 3'b000;
      16: return 3'b001;
      32: return 3'b010;
      64: return 3'b011;
      default: return 3'b111;
    endcase
  endfunction

  function automatic logic [31:0] enc_vsetvli(int rd, int rs1, int sew);
    return {1'b0, 5'b00000, sew_field(sew), 3'b000, 5'(rs1), 3'b111, 5'(rd), OPCODE_OP_V};
  endfunction

  function automatic logic [31:0] enc_vsetivli(int rd, int uimm, int sew);
    return {2'b11, 4'b0000, sew_field(sew), 3'b000, 5'(uimm), 3'b111, 5'(rd), OPCODE_OP_V};
  endfunction

  function automatic logic [31:0] enc_vsetvl(int rd, int rs1, int rs2);
    return {7'b1000000, 5'(rs2), 5'(rs1), 3'b111, 5'(rd), OPCODE_OP_V};
  endfunction

  function automatic logic [31:0] enc_load(int vd, int eew, bit strided);
    logic [2:0] width;
    width = (eew == 16) ? 3'b101 : 3'b110;
    return {3'b000, 1'b0, strided ? 2'b10 : 2'b00, 1'b1, strided ? 5'd2 : 5'd0, 5'd1, width,
            5'(vd), OPCODE_LOAD_FP};
  endfunction

  function automatic logic [31:0] enc_store(int vs3, int eew, bit strided);
    logic [2:0] width;
    width = (eew == 16) ? 3'b101 : 3'b110;
    return {3'b000, 1'b0, strided ? 2'b10 : 2'b00, 1'b1, strided ? 5'd2 : 5'd0, 5'd1, width,
            5'(vs3), OPCODE_STORE_FP};
  endfunction

  function automatic logic [31:0] enc_slide(int kind, int vd, int vs2, bit immediate, int uimm);
    logic [5:0] funct6;
    logic [2:0] funct3;
    logic [4:0] operand;
    funct6 = (kind == 0 || kind == 2) ? 6'b001110 : 6'b001111;
    if (kind >= 2) funct3 = 3'b110;
    else funct3 = immediate ? 3'b011 : 3'b100;
    operand = (kind < 2 && immediate) ? 5'(uimm) : 5'd1;
    return {funct6, 1'b1, 5'(vs2), operand, funct3, 5'(vd), OPCODE_OP_V};
  endfunction

  function automatic logic [31:0] enc_vmv_v_x(int vd);
    return {6'b010111, 1'b1, 5'd0, 5'd1, 3'b100, 5'(vd), OPCODE_OP_V};
  endfunction

  function automatic logic [31:0] enc_vmv_s_x(int vd);
    return {6'b010000, 1'b1, 5'd0, 5'd1, 3'b110, 5'(vd), OPCODE_OP_V};
  endfunction

  function automatic logic [31:0] enc_vmv_x_s(int rd, int vs2);
    return {6'b010000, 1'b1, 5'(vs2), 5'd0, 3'b010, 5'(rd), OPCODE_OP_V};
  endfunction

  function automatic logic [31:0] enc_csr(int funct3, int rd, int rs1_or_uimm, int csr);
    return {12'(csr), 5'(rs1_or_uimm), 3'(funct3), 5'(rd), OPCODE_SYSTEM};
  endfunction

  function automatic logic [31:0] enc_vmxdotp(int funct3, bit zero, int vd, int vs1, int vs2, int vss);
    return {1'b0, zero, 5'(vss), 5'(vs2), 5'(vs1), 3'(funct3), 5'(vd), OPCODE_CUSTOM_1};
  endfunction

  class engine_model;
    logic [255:0] vreg [32];
    logic [31:0] vl;
    logic [31:0] vtype;
    logic [1:0] vmxfmt;
    int store_bytes [$];

    function new();
      reset();
    endfunction

    function void reset();
      vl = 0;
      vtype = VTYPE_VILL;
      vmxfmt = 0;
      foreach (vreg[r]) vreg[r] = '0;
    endfunction

    function int sew();
      return (vtype[5:3] == 3'b001) ? 16 : 32;
    endfunction

    function int vlmax();
      return 256 / sew();
    endfunction

    // element i of a register group of width bits, starting at register base
    function logic [31:0] read_element(int base, int width, int i);
      int per_register;
      per_register = 256 / width;
      if (width == 16) return {16'h0000, vreg[base + i / per_register][16 * (i % per_register) +: 16]};
      return vreg[base + i / per_register][32 * (i % per_register) +: 32];
    endfunction

    function void write_element(int base, int width, int i, logic [31:0] value);
      int per_register;
      per_register = 256 / width;
      if (width == 16) vreg[base + i / per_register][16 * (i % per_register) +: 16] = value[15:0];
      else vreg[base + i / per_register][32 * (i % per_register) +: 32] = value;
    endfunction

    function bit vtype_supported(logic [31:0] value);
      return (value[31:8] == 0) && (value[2:0] == 3'b000) &&
             (value[5:3] == 3'b001 || value[5:3] == 3'b010);
    endfunction

    function bit exec_vset(logic [31:0] instr, logic [31:0] rs1, logic [31:0] rs2,
                           output logic [31:0] result);
      logic [31:0] new_vtype;
      logic [31:0] avl;
      logic [31:0] new_vlmax;
      bit immediate;
      result = 0;
      immediate = 0;
      if (instr[31] == 1'b0) begin
        new_vtype = {21'd0, instr[30:20]};
      end else if (instr[31:30] == 2'b11) begin
        new_vtype = {22'd0, instr[29:20]};
        immediate = 1;
      end else if (instr[31:25] == 7'b1000000) begin
        new_vtype = rs2;
      end else begin
        return 0;
      end

      if (!vtype_supported(new_vtype)) begin
        vtype = VTYPE_VILL;
        vl = 0;
        return 1;
      end

      new_vlmax = (new_vtype[5:3] == 3'b001) ? 16 : 8;
      if (immediate) avl = {27'd0, instr[19:15]};
      else if (instr[19:15] != 0) avl = rs1;
      else if (instr[11:7] != 0) avl = 32'hffff_ffff;
      else avl = vl;
      vtype = new_vtype;
      vl = (avl < new_vlmax) ? avl : new_vlmax;
      result = vl;
      return 1;
    endfunction

    function bit exec_op_v(logic [31:0] instr, logic [31:0] rs1, output bit has_result,
                           output logic [31:0] result);
      logic [5:0] funct6;
      logic [2:0] funct3;
      int vs2;
      int vd;
      int width;
      int count;
      logic [31:0] offset;
      logic [31:0] source [16];
      has_result = 0;
      result = 0;
      funct6 = instr[31:26];
      funct3 = instr[14:12];
      vs2 = int'(instr[24:20]);
      vd = int'(instr[11:7]);
      if (instr[25] == 1'b0 || vtype[31]) return 0;
      width = sew();
      count = vlmax();
      for (int i = 0; i < count; i++) source[i] = read_element(vs2, width, i);
      offset = (funct3 == 3'b011) ? {27'd0, instr[19:15]} : rs1;

      case ({funct6, funct3})
        {6'b001110, 3'b100}, {6'b001110, 3'b011}: begin
          if (vd == vs2) return 0;
          for (int i = 0; i < count; i++) begin
            if (i < vl && 32'(i) >= offset) write_element(vd, width, i, source[i - int'(offset)]);
          end
        end
        {6'b001111, 3'b100}, {6'b001111, 3'b011}: begin
          for (int i = 0; i < count; i++) begin
            if (i < vl) begin
              if (33'(i) + 33'(offset) < 33'(count)) write_element(vd, width, i, source[i + int'(offset)]);
              else write_element(vd, width, i, 0);
            end
          end
        end
        {6'b001110, 3'b110}: begin
          if (vd == vs2) return 0;
          for (int i = 0; i < count; i++) begin
            if (i == 0 && vl != 0) write_element(vd, width, i, rs1);
            else if (i > 0 && i < vl) write_element(vd, width, i, source[i - 1]);
          end
        end
        {6'b001111, 3'b110}: begin
          for (int i = 0; i < count; i++) begin
            if (i + 1 < vl) write_element(vd, width, i, source[i + 1]);
            else if (i + 1 == vl) write_element(vd, width, i, rs1);
          end
        end
        {6'b010111, 3'b100}: begin
          if (vs2 != 0) return 0;
          for (int i = 0; i < count; i++) begin
            if (i < vl) write_element(vd, width, i, rs1);
          end
        end
        {6'b010000, 3'b110}: begin
          if (vs2 != 0) return 0;
          if (vl != 0) write_element(vd, width, 0, rs1);
        end
        {6'b010000, 3'b010}: begin
          if (instr[19:15] != 0) return 0;
          has_result = 1;
          result = (width == 16) ? {{16{source[0][15]}}, source[0][15:0]} : source[0];
        end
        default: return 0;
      endcase
      return 1;
    endfunction

    function bit exec_memory(logic [31:0] instr, logic [31:0] rs1, logic [31:0] rs2, bit store);
      int eew;
      int reg_base;
      logic [31:0] stride;
      logic [31:0] address;
      logic [14:0] byte_address;
      logic [31:0] value;
      if (instr[14:12] != 3'b101 && instr[14:12] != 3'b110) return 0;
      if (instr[31:29] != 0 || instr[28] || !instr[25]) return 0;
      if (instr[27:26] == 2'b00) begin
        if (instr[24:20] != 0) return 0;
      end else if (instr[27:26] != 2'b10) begin
        return 0;
      end
      if (vtype[31]) return 0;
      eew = (instr[14:12] == 3'b101) ? 16 : 32;
      reg_base = int'(instr[11:7]);
      if (eew > sew() && reg_base % 2 != 0) return 0;
      stride = (instr[27:26] == 2'b10) ? rs2 : 32'(eew / 8);

      // element addresses wrap inside the l1 and ignore the low bits
      for (int i = 0; i < 16; i++) begin
        if (i < vl) begin
          address = rs1 + 32'(i) * stride;
          byte_address = address[14:0];
          if (eew == 16) byte_address[0] = 1'b0;
          else byte_address[1:0] = 2'b00;
          if (store) begin
            value = read_element(reg_base, eew, i);
            for (int b = 0; b < eew / 8; b++) store_bytes.push_back(int'(byte_address) + b);
            l1[byte_address] = value[7:0];
            l1[byte_address + 15'd1] = value[15:8];
            if (eew == 32) begin
              l1[byte_address + 15'd2] = value[23:16];
              l1[byte_address + 15'd3] = value[31:24];
            end
          end else begin
            value = {16'h0000, l1[byte_address + 15'd1], l1[byte_address]};
            if (eew == 32) value[31:16] = {l1[byte_address + 15'd3], l1[byte_address + 15'd2]};
            write_element(reg_base, eew, i, value);
          end
        end
      end
      return 1;
    endfunction

    function bit exec_csr(logic [31:0] instr, logic [31:0] rs1, output logic [31:0] result);
      logic [2:0] funct3;
      logic [4:0] field;
      logic [31:0] operand;
      logic [31:0] old;
      logic [31:0] updated;
      bit writes;
      bit writable;
      result = 0;
      funct3 = instr[14:12];
      field = instr[19:15];
      if (funct3[1:0] == 2'b00) return 0;
      operand = funct3[2] ? {27'd0, field} : rs1;
      writes = (funct3[1:0] == 2'b01) || (field != 0);
      writable = 0;
      case (instr[31:20])
        CSR_VMXFMT: begin
          old = {30'd0, vmxfmt};
          writable = 1;
        end
        CSR_VL: old = vl;
        CSR_VTYPE: old = vtype;
        CSR_VLENB: old = 32;
        default: return 0;
      endcase
      if (writes && !writable) return 0;

      if (writes) begin
        case (funct3[1:0])
          2'b01: updated = operand;
          2'b10: updated = old | operand;
          default: updated = old & ~operand;
        endcase
        vmxfmt = updated[1:0];
      end
      result = old;
      return 1;
    endfunction

    function bit exec_vmxdotp(logic [31:0] instr, logic [31:0] rs1, logic [31:0] rs2);
      bit zero;
      int vss;
      int vs2;
      int vs1;
      int vd;
      bit widening;
      bit scalar;
      int width;
      logic [31:0] results [16];
      if (instr[31] || instr[14] || vtype[31] || vmxfmt == 2'd3) return 0;
      zero = instr[30];
      vss = int'(instr[29:25]);
      vs2 = int'(instr[24:20]);
      vs1 = int'(instr[19:15]);
      vd = int'(instr[11:7]);
      widening = instr[13];
      scalar = instr[12];
      width = sew();
      if (widening != (width == 16)) return 0;
      if (!scalar && vss % 2 != 0) return 0;
      if (widening && vs2 % 2 != 0) return 0;
      if (widening && !scalar && vs1 % 2 != 0) return 0;
      // a narrowing destination may overlap a source pair only in its lowest register
      if (widening && vd == vs2 + 1) return 0;
      if (widening && !scalar && vd == vs1 + 1) return 0;

      // every source is read before vd is written
      for (int i = 0; i < 16; i++) begin
        logic [31:0] word_a;
        logic [31:0] word_b;
        logic [7:0] scale_a;
        logic [7:0] scale_b;
        logic [31:0] acc;
        results[i] = 0;
        if (i < vl) begin
          word_a = scalar ? rs1 : read_element(vs1, 32, i);
          scale_a = scalar ? rs2[7:0] : vreg[vss][8 * i +: 8];
          word_b = read_element(vs2, 32, i);
          scale_b = scalar ? vreg[vss][8 * i +: 8] : vreg[vss + 1][8 * i +: 8];
          acc = zero ? 32'd0 : read_element(vd, width, i);
          results[i] = mx_dot_acc(vmxfmt, widening, word_a, word_b, scale_a, scale_b, acc);
        end
      end
      for (int i = 0; i < 16; i++) begin
        if (i < vl) write_element(vd, width, i, results[i]);
      end
      return 1;
    endfunction

    function void step(input logic [31:0] instr, input logic [31:0] rs1, input logic [31:0] rs2,
                       output bit has_result, output logic [31:0] result, output bit error);
      bit legal;
      has_result = 0;
      result = 0;
      store_bytes.delete();
      case (instr[6:0])
        OPCODE_OP_V: begin
          if (instr[14:12] == 3'b111) begin
            legal = exec_vset(instr, rs1, rs2, result);
            has_result = 1;
          end else begin
            legal = exec_op_v(instr, rs1, has_result, result);
          end
        end
        OPCODE_LOAD_FP: legal = exec_memory(instr, rs1, rs2, 0);
        OPCODE_STORE_FP: legal = exec_memory(instr, rs1, rs2, 1);
        OPCODE_SYSTEM: begin
          legal = exec_csr(instr, rs1, result);
          has_result = 1;
        end
        OPCODE_CUSTOM_1: legal = exec_vmxdotp(instr, rs1, rs2);
        default: legal = 0;
      endcase
      error = !legal;
      if (error) begin
        has_result = 1;
        result = 0;
      end
    endfunction
  endclass

endpackage
