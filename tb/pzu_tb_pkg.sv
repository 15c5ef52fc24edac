// Testbench operation model

package pzu_tb_pkg;

  // operation kinds
  localparam int NARROW = 0;
  localparam int WIDEN = 1;
  localparam int ZIP = 2;
  localparam int UNZIP_EVEN = 3;
  localparam int UNZIP_ODD = 4;

  // register map
  localparam logic [11:0] ADDR_REVISION = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FAULT = 12'h00C;
  localparam logic [11:0] ADDR_STALL_SRCA = 12'h010;
  localparam logic [11:0] ADDR_STALL_SRCB = 12'h014;
  localparam logic [11:0] ADDR_STALL_DST = 12'h018;
  localparam logic [11:0] ADDR_STALL_HALF = 12'h01C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // one operation with what the bench derives from it
  typedef struct {
    int serial;
    logic [2:0] kind;
    logic sign;
    logic [1:0] sew_src;
    logic [1:0] sew_dst;
    logic [3:0] grp_a;
    logic [3:0] grp_b;
    logic [3:0] grp_d;
    logic [4:0] vs_a;
    logic [4:0] vs_b;
    logic [4:0] vd;
    logic [12:0] cnt_a;
    logic [12:0] cnt_b;
    logic [5:0] shamt;
    logic [31:0] seed;
    bit legal;
    logic [8:0] reasons;
    int beats_a;
    int beats_b;
    int nd;
    int nd_beats;
    bit from_case;
    int case_line;
    logic [63:0] case_checksum;
  } op_t;

  // data generator word
  function automatic logic [31:0] generator_word(logic [31:0] seed, int source, int beat, int word);
    logic [31:0] x;
    x = seed * 32'h9E3779B1 + 32'(source) * 32'h85EBCA77 + 32'(beat) * 32'hC2B2AE3D
        + 32'(word) * 32'h27D4EB2F + 32'h165667B1;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  function automatic logic [511:0] generator_beat(logic [31:0] seed, int source, int beat);
    logic [511:0] data;
    for (int w = 0; w < 16; w++) begin
      data[32*w +: 32] = generator_word(seed, source, beat, w);
    end
    return data;
  endfunction

  function automatic bit widths_allowed(int kind, int s, int d);
    case (kind)
      NARROW: return d * 2 == s;
      WIDEN: return d == s * 2;
      ZIP: return d * 2 == s || d == s || d == s * 2;
      UNZIP_EVEN, UNZIP_ODD: return d == s || d == s * 2;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit ranges_meet(int low_a, int size_a, int low_b, int size_b);
    return size_a > 0 && size_b > 0 && low_a < low_b + size_b && low_b < low_a + size_a;
  endfunction

  // Derive counts and legality. Reserved kinds keep nd = na + nb and leave the width bit clear.
  function automatic void decode(ref op_t op, input logic [7:0] kind_disable);
    int s, d, na, nb, ga, gb, gd, va, vb, vdest, kind;
    logic [8:0] r;
    s = 8 << op.sew_src;
    d = 8 << op.sew_dst;
    na = op.cnt_a;
    nb = op.cnt_b;
    ga = op.grp_a;
    gb = op.grp_b;
    gd = op.grp_d;
    va = op.vs_a;
    vb = op.vs_b;
    vdest = op.vd;
    kind = op.kind;

    // destination element count
    case (kind)
      UNZIP_EVEN: op.nd = (na + nb + 1) / 2;
      UNZIP_ODD: op.nd = (na + nb) / 2;
      default: op.nd = na + nb;
    endcase
    op.beats_a = (na * s + 511) / 512;
    op.beats_b = (nb * s + 511) / 512;

    // reason bits
    r = '0;
    r[0] = na == 0 || nb == 0 || (kind == ZIP && na != nb);
    r[1] = (ga >= 1 && ga <= 8 && na * s > ga * 4096) || (gb >= 1 && gb <= 8 && nb * s > gb * 4096);
    r[2] = ga == 0 || ga > 8 || gb == 0 || gb > 8 || gd == 0 || gd > 8;
    r[3] = va + ga > 32 || vb + gb > 32 || vdest + gd > 32;
    r[4] = op.nd * d > gd * 4096;
    r[5] = ranges_meet(vdest, gd, va, ga) || ranges_meet(vdest, gd, vb, gb);
    r[6] = kind <= UNZIP_ODD && !widths_allowed(kind, s, d);
    r[7] = kind > UNZIP_ODD;
    r[8] = kind_disable[kind];
    op.reasons = r;
    op.legal = r == '0;
    op.nd_beats = op.legal ? (op.nd * d + 511) / 512 : 0;
  endfunction

  // region slots filled by one source beat
  function automatic int slots_per_beat(op_t op);
    int s, d;
    s = 8 << op.sew_src;
    d = 8 << op.sew_dst;
    case (int'(op.kind))
      ZIP: return 16 * d / s;
      UNZIP_EVEN, UNZIP_ODD: return 4 * d / s;
      default: return 8 * d / s;
    endcase
  endfunction

  // A' and B' bytes of a legal operation, as gather control counts them
  function automatic void gather_bytes(op_t op, output int nab, output int nbb);
    int d, na, nb, parity_a, parity_b, kept_a, kept_b;
    d = 8 << op.sew_dst;
    na = op.cnt_a;
    nb = op.cnt_b;
    case (int'(op.kind))
      ZIP: begin
        nab = op.nd * d / 8;
        nbb = 0;
      end
      UNZIP_EVEN, UNZIP_ODD: begin
        parity_a = int'(op.kind) == UNZIP_ODD;
        parity_b = (na + parity_a) % 2;
        kept_a = (na - parity_a + 1) / 2;
        kept_b = nb <= parity_b ? 0 : (nb - parity_b + 1) / 2;
        nab = kept_a * d / 8;
        nbb = kept_b * d / 8;
      end
      default: begin
        nab = na * d / 8;
        nbb = nb * d / 8;
      end
    endcase
  endfunction

  // region slots that destination beat j waits for
  function automatic void beat_needs(op_t op, int j, output int need_a, output int need_b);
    int nab, nbb, last_byte;
    gather_bytes(op, nab, nbb);
    last_byte = 64 * j + 63 < nab - 1 ? 64 * j + 63 : nab - 1;
    need_a = 64 * j < nab ? last_byte / 8 + 1 : 0;
    last_byte = 64 * j + 63 < nab + nbb - 1 ? 64 * j + 63 : nab + nbb - 1;
    need_b = last_byte >= nab ? (last_byte - nab) / 8 + 1 : 0;
  endfunction

  // Cycles from E0 to the first destination beat without contention. A beat 0 that waits for a
  // second beat of either source leaves one cycle later. So does a WIDEN beat 0 that needs both
  // sources at 16 lanes, because each WIDEN pass takes every lane and the two first passes are
  // written one after the other.
  function automatic int first_beat_cycles(op_t op);
    int need_a, need_b, per_beat;
    beat_needs(op, 0, need_a, need_b);
    per_beat = slots_per_beat(op);
    if (need_a > per_beat || need_b > per_beat) return 10;
    if (op.kind == 3'd1 && per_beat >= pzu_pkg::LANES && need_a > 0 && need_b > 0) return 10;
    return 9;
  endfunction

  function automatic logic [31:0] fault_word(op_t op);
    return {1'b1, 14'b0, op.reasons, op.vd, op.kind};
  endfunction

  function automatic string describe(op_t op);
    return $sformatf("op %0d kind %0d S%0d D%0d signed %0d groups %0d/%0d/%0d regs %0d/%0d/%0d counts %0d/%0d",
                     op.serial, op.kind, 8 << op.sew_src, 8 << op.sew_dst, op.sign, op.grp_a, op.grp_b,
                     op.grp_d, op.vs_a, op.vs_b, op.vd, op.cnt_a, op.cnt_b);
  endfunction

endpackage
