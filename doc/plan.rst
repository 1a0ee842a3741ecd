Legnano-VPU specification
=========================

Legnano-VPU is one cluster of the inference accelerator's vector array. It contains four
identical vector engines (``vpu_engine``, instances ``u_engine0`` to ``u_engine3``) that
execute a subset of the RISC-V vector extension (RVV 1.0) together with the VMXDOTP
block-scaled dot-product instructions, a 32 KiB L1 scratchpad shared by the engines, the
crossbar to it, a 128-bit AXI4 subordinate port for the cluster DMA and the cluster's node on
the chip's 32-bit register ring. The cluster (``vpu_cluster``) is implemented on ASAP7 at
900 MHz (SS, 0.63 V, 100 C). The engine is hardened once as a partition and placed four
times. The ports are given in the interface document (``interface.rst``) and the ring
registers in ``ring_registers.rst``.

The instruction semantics follow the RISC-V Vector Extension, version 1.0, and the MX
formats follow the OCP Microscaling Formats (MX) Specification, version 1.0. The
instruction extension follows "VMXDOTP: A RISC-V Vector ISA Extension for Efficient
Microscaling (MX) Format Acceleration", sections IV and V, with FLEN = 32 (table I).

Clocks, resets and modes
------------------------

========= ========= ============ ============ ====================================
Clock     Port      func period  shift period Contents
========= ========= ============ ============ ====================================
clk       clk       1.111 ns     10 ns        engines, L1, crossbar, AXI port,
                                              register block, core side of the
                                              ring crossing
ring_clk  ring_clk  10 ns        10 ns        ring node, ring side of the crossing
========= ========= ============ ============ ====================================

The two clocks are asynchronous. The modes are ``func`` and ``shift``. In ``shift``,
``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.

Every flip-flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. Each reset input passes a two-flop synchronizer in its own domain at the
top. The engines take the synchronized core reset through one more register stage, as timed
data. Every clock gate is forced open while its domain's reset is asserted, so gated
registers see the reset.

``rst_n`` must be held low for at least 8 cycles of a running ``clk``, and ``ring_rst_n``
for at least 8 cycles of a running ``ring_clk``. After a core reset each engine clears its
register file with a write sweep over the 64 rows of both banks, and holds ``issue_ready``
at 0 until the sweep is done, about 70 cycles after ``rst_n`` rises.

Core reset alone
  The engines, L1 control, crossbar, AXI port and register block are reset. The control core
  and the NoC interface share the core clock and reset, so transfers in flight on the issue,
  result and AXI ports are abandoned on both sides. The top's logic takes the synchronized
  reset through one more register stage, and so do the engines. Every ready output at the
  cluster pins comes from a pin-slice flip-flop that is cleared on the edge after the
  synchronized reset asserts, one cycle before the logic behind it is reset, and stays 0 until
  that logic has left reset. No transfer is therefore accepted on the edge where that logic
  enters reset. The first synchronizer stage drives only the second, so when it goes
  metastable the readies and the logic still see one resolved value, the readies a cycle
  ahead of the logic, in whichever cycle it resolves.

  ===== ==================================================================================
  Edge  Core reset assertion, counting the first ``clk`` edge that samples ``rst_n`` low as 1
  ===== ==================================================================================
  1     first synchronizer stage captures the reset
  2     synchronizer output asserts
  3     pin-slice readies fall to 0; the top's reset register and the engines' reset
        registers capture the reset; a transfer on this edge is still accepted and then
        abandoned
  4     the top's logic is reset; readies are 0 on this edge and on every edge while the
        reset lasts; each engine's reset stage captures the reset; ``result_valid``,
        ``axi_bvalid`` and ``axi_rvalid`` are 0 from this edge until a transfer accepted
        after the release is answered
  5     the engines' logic is reset
  ===== ==================================================================================

  The release follows the same sequence, so the top's logic leaves reset on the fourth edge
  that samples ``rst_n`` high. The AXI port is ready from the next edge and each engine once
  its register file is cleared. The L1
  contents are not cleared. The ring node keeps forwarding ring traffic, and the register
  block answers every ring access for this cluster with status ``CORE_RESET`` until the core
  domain has left reset. The core side of the ring crossing is reset by the ring reset
  (synchronized into ``clk``), not by the core reset.

Ring reset alone
  The ring node and both sides of the ring crossing are reset. A ring access in flight is
  abandoned. The engines, L1 and AXI traffic keep running. The register block's registers
  (scratch, error flags, counters) are in the core domain and keep their values.

Engine
------

An engine has an instruction front end, a controller, a register file, an arithmetic unit
with ``LANES`` MX dot-product lanes, a load-store unit and a slide unit. ``LANES`` is a
parameter of ``vpu_engine`` (2 to 4, planned 4), set by its default.

================== ===========================================================================
Unit               Function
================== ===========================================================================
front end          two-entry skid buffer with registered ``issue_ready``, an input register
                   that also predecodes, and a four-entry instruction queue
controller         ``vl``, ``vtype`` and the ``vmxfmt`` CSR, a per-register scoreboard,
                   in-order dispatch to three units that run concurrently, scalar results
                   in issue order and each after the earlier stores are in the banks
register file      32 registers of 256 bits in two banks, each bank three copies of
                   ``fakeregfile_64x64``
arithmetic unit    ``LANES`` MX lanes, the scale buffer, operand and result pipeline
load-store unit    unit-stride and strided loads and stores over one 64-bit L1 port
slide unit         slides, ``vmv.v.x``, ``vmv.s.x`` and ``vmv.x.s``
================== ===========================================================================

Architectural state
~~~~~~~~~~~~~~~~~~~

VLEN is 256 bits. ``vstart`` is always 0, masking is not supported and LMUL is 1, so
VLMAX is 8 at SEW = 32 and 16 at SEW = 16. Elements are numbered from the least significant
end: element ``i`` of SEW bits lies in bits ``SEW*i + SEW-1`` to ``SEW*i`` of the register.
Elements from ``vl`` upwards are left unchanged by every instruction (tail undisturbed),
whatever ``vta`` says. After reset ``vl`` = 0, ``vtype`` has ``vill`` set, ``vmxfmt`` = 0 and
every register is 0.

========== ======= ====== ==============================================================
CSR        Address Access Contents
========== ======= ====== ==============================================================
vmxfmt     0x800   RW     bits 1:0 select the MX element format: 0 E4M3, 1 E5M2, 2 E2M1,
                          3 reserved; other bits read 0
vl         0xC20   RO     vector length
vtype      0xC21   RO     vector type, ``vill`` in bit 31
vlenb      0xC22   RO     32
========== ======= ====== ==============================================================

Supported instructions
~~~~~~~~~~~~~~~~~~~~~~

The scalar operands of an instruction (the values of ``rs1`` and ``rs2`` in the RVV text)
arrive on ``issue_rs1`` and ``issue_rs2``. The register fields ``rs1`` and ``rs2`` are not
read, except that ``vsetvli`` and ``vsetvl`` test whether their ``rs1`` and ``rd`` fields
are 0, and ``csrrs`` and ``csrrc`` write nothing when their ``rs1`` field is 0. Immediate
operands come from the instruction. An instruction reads all its sources as they were
before it writes its destination, so ``vd`` may overlap a source wherever the rules below
do not forbid it.

================================== ============================================================
Instruction                        Encoding and operation
================================== ============================================================
vsetvli rd, rs1, vtypei            OP-V (1010111), funct3 111, bit 31 = 0, vtypei in bits 30:20
vsetivli rd, uimm, vtypei          OP-V, funct3 111, bits 31:30 = 11, uimm in bits 19:15,
                                   vtypei in bits 29:20
vsetvl rd, rs1, rs2                OP-V, funct3 111, bits 31:25 = 1000000, vtype from rs2
vle16.v / vle32.v vd, (rs1)        LOAD-FP (0000111), width 101 / 110, mop 00, lumop 00000
vlse16.v / vlse32.v vd, (rs1),rs2  LOAD-FP, width 101 / 110, mop 10
vse16.v / vse32.v vs3, (rs1)       STORE-FP (0100111), width 101 / 110, mop 00, sumop 00000
vsse16.v / vsse32.v vs3,(rs1),rs2  STORE-FP, width 101 / 110, mop 10
vslideup.vx / .vi                  OP-V, funct6 001110, funct3 100 (OPIVX) / 011 (OPIVI)
vslidedown.vx / .vi                OP-V, funct6 001111, funct3 100 / 011
vslide1up.vx                       OP-V, funct6 001110, funct3 110 (OPMVX)
vslide1down.vx                     OP-V, funct6 001111, funct3 110 (OPMVX)
vmv.v.x vd, rs1                    OP-V, funct6 010111, funct3 100, vs2 = 0
vmv.s.x vd, rs1                    OP-V, funct6 010000, funct3 110, vs2 = 0
vmv.x.s rd, vs2                    OP-V, funct6 010000, funct3 010 (OPMVV), vs1 = 0
csrrw, csrrs, csrrc                SYSTEM (1110011), funct3 001, 010, 011, CSR in bits 31:20
csrrwi, csrrsi, csrrci             SYSTEM, funct3 101, 110, 111, uimm in bits 19:15
vmxdotp.vv / .vf / .ww / .wf       custom-1 (0101011), see below
================================== ============================================================

Every RVV vector instruction must have ``vm`` (bit 25) = 1, ``nf`` = 0 and ``mew`` = 0.
The rule does not cover ``vmxdotp``, whose bit 25 belongs to ``vss``. Any other
encoding is illegal. An illegal instruction has no effect and returns a result with
``result_error`` = 1 and data 0. It is also illegal to issue a vector instruction other than
``vsetvl*`` while ``vill`` is set, to write a read-only CSR (``csrrw*`` to it, or ``csrrs*``
and ``csrrc*`` with a nonzero ``rs1`` field or immediate), to name an unknown CSR, to name
an odd register for a register group of two, to name an odd ``vss`` for ``.vv`` or ``.ww``,
to overlap ``vd`` and ``vs2`` in a slide up, to let the ``vd`` of ``vmxdotp.ww`` or ``.wf``
overlap the upper register of a source pair (the rule of RVV 1.0 for narrowing instructions,
section 5.2), or to issue ``vmxdotp`` while ``vmxfmt`` = 3.

vsetvl
  The supported ``vtype`` values have ``vsew`` 001 (SEW = 16) or 010 (SEW = 32),
  ``vlmul`` 000 and any ``vta`` and ``vma``, with every other bit 0. Any other value sets
  ``vtype`` to 0x8000_0000 (``vill``) and ``vl`` to 0. Otherwise the AVL is ``uimm`` for
  ``vsetivli`` and the ``rs1`` operand for the others, except that ``rs1`` field = 0 with
  ``rd`` field /= 0 requests VLMAX, and ``rs1`` field = 0 with ``rd`` field = 0 keeps ``vl``
  (clipped to the new VLMAX). ``vl`` = min(AVL, VLMAX). The result is the new ``vl``.

Loads and stores
  Element ``i`` (``i`` < ``vl``) of EEW bits is at byte address ``base + i*EEW/8`` for unit
  stride and ``base + i*stride`` for strided accesses, where ``base`` is ``rs1`` and
  ``stride`` is ``rs2`` as a signed number. Address bits below the element size are ignored,
  and so are bits 31 to 15, so addresses wrap inside the 32 KiB L1. The effective LMUL is
  EEW/SEW: 1/2 and 1 use one register (a half register at 1/2, elements in the low half),
  2 uses the even-numbered register pair ``vd``, ``vd+1``. An engine never splits or
  reorders its own accesses, and a unit-stride access takes one L1 access per 64-bit word.

Slides and moves
  At SEW bits with OFFSET the ``rs1`` operand (or the 5-bit unsigned immediate):
  ``vslideup`` sets ``vd[i] = vs2[i-OFFSET]`` for OFFSET <= ``i`` < ``vl`` and leaves
  elements below OFFSET unchanged; ``vslidedown`` sets ``vd[i] = vs2[i+OFFSET]``, or 0 where
  ``i+OFFSET`` >= VLMAX, for ``i`` < ``vl``; ``vslide1up`` sets ``vd[0]`` to the low SEW bits
  of ``rs1`` and ``vd[i] = vs2[i-1]`` for 0 < ``i`` < ``vl``; ``vslide1down`` sets
  ``vd[i] = vs2[i+1]`` for ``i`` < ``vl``-1 and ``vd[vl-1]`` to ``rs1``. ``vmv.v.x`` sets
  every element below ``vl`` to ``rs1``, ``vmv.s.x`` sets element 0 if ``vl`` > 0, and
  ``vmv.x.s`` returns element 0 of ``vs2`` sign-extended to 32 bits, whatever ``vl`` is.

CSR instructions
  The result is the CSR's old value. ``csrrw`` writes ``rs1``, ``csrrs`` sets and ``csrrc``
  clears the bits given by ``rs1``, and the immediate forms use the 5-bit ``uimm`` instead.

VMXDOTP
~~~~~~~

==== ======= ===== ======= ======= ===== ================================================
Bits 31      30    29:25   24:20   19:15 14:12 / 11:7 / 6:0
==== ======= ===== ======= ======= ===== ================================================
     0       z     vss     vs2     vs1   funct3 / vd / 0101011
==== ======= ===== ======= ======= ===== ================================================

========== ====== ===== ============ ============================================
funct3     Name   SEW   Accumulator  Operands
========== ====== ===== ============ ============================================
000        .vv    32    FP32         vs1 and vs2 elements, scales vs3 = vss and
                                     vs4 = vss+1 (vss even)
001        .vf    32    FP32         rs1 element word, rs2 bits 7:0 its scale,
                                     vs2 elements, scales vs4 = vss
010        .ww    16    BF16         vs1 and vs2 register pairs (even), scales
                                     vs3 = vss and vs4 = vss+1 (vss even)
011        .wf    16    BF16         rs1 element word and rs2 scale, vs2 register
                                     pair (even), scales vs4 = vss
========== ====== ===== ============ ============================================

Bit ``z`` = 1 selects the zero-accumulator form, in which the accumulator input is +0
instead of ``vd``, so that a tile needs no initialization pass. Other funct3 values, bit 31
= 1, and ``.vv``/``.vf`` under SEW = 16 or ``.ww``/``.wf`` under SEW = 32 are illegal.

The hardware block is one 32-bit element word: four FP8 elements (bits 8j+7 to 8j for
element ``j``) or eight FP4 elements (bits 4j+3 to 4j). Element word ``i`` of a source is its
32-bit element ``i`` (for ``.ww`` and ``.wf``, element ``i`` of the 512-bit register pair).
The scale of word ``i`` is byte ``i`` (bits 8i+7 to 8i) of its scale register. For every
``i`` < ``vl``:

``vd[i] = round(acc + 2^(Xa + Xb - 254) * sum_j a[i][j] * b[i][j])``

where ``acc`` is ``vd[i]`` (or +0), ``a`` and ``Xa`` come from ``vs1`` and ``vs3`` (or
``rs1`` and ``rs2[7:0]`` for every ``i``), and ``b`` and ``Xb`` from ``vs2`` and ``vs4``.
Software block sizes are multiples of the hardware block: a block of 32 FP8 elements is
eight consecutive ``vmxdotp`` steps that reuse one scale register.

Numerics
~~~~~~~~

============ ====== ======================================================================
Format       Bias   Encodings
============ ====== ======================================================================
E4M3         7      exponent 0 is subnormal (m * 2^-9), S.1111.111 is NaN, no infinity,
                    largest 448
E5M2         15     exponent 0 is subnormal (m * 2^-16), exponent 31 with m = 0 is
                    infinity, with m /= 0 NaN
E2M1         1      exponent 0 is subnormal (m * 0.5), no infinity or NaN, largest 6
E8M0         127    2^(X-127), X = 0xFF is NaN
FP32, BF16   127    IEEE 754 binary32, and its upper 16 bits
============ ====== ======================================================================

The result is computed as if exactly and then rounded once:

1. If any element, either scale or the accumulator is NaN, the result is the canonical NaN
   (0x7FC0_0000 for FP32, 0x7FC0 for BF16). A NaN scale gives NaN even where every element
   is zero.
2. A product of an infinity and a zero is NaN. If the products and the accumulator hold
   both +infinity and -infinity, the result is NaN. Otherwise, if any of them is infinite,
   the result is that infinity.
3. Subnormal accumulator inputs are read as zero of the same sign.
4. Otherwise the exact sum ``X = acc + 2^(Xa+Xb-254) * sum_j a_j * b_j`` is formed. If
   ``X`` = 0 the result is +0. Otherwise ``X`` is rounded to nearest, ties to even, to 24
   significant bits (FP32) or 8 (BF16) with an unbounded exponent. A rounded magnitude of
   2^128 or more gives infinity of the sign of ``X``, and one below 2^-126 gives zero of the
   sign of ``X`` (flush to zero after rounding).

Register file
~~~~~~~~~~~~~

Each register is four 64-bit words. Word ``w`` of register ``r`` lies in bank ``w mod 2``,
row ``2r + (w div 2)``. Each bank is three copies of ``fakeregfile_64x64`` that are always
written together, so the file has three 128-bit read ports (port ``c`` reads copy ``c`` of
both banks at one row, which is half a register) and one 64-bit write per bank per cycle,
with a bit mask.

========= ========================================================================
Read port Users
========= ========================================================================
0         arithmetic unit: accumulator (vd)
1         arithmetic unit: vs2
2         shared: arithmetic unit (vs1, scale batches), store data, slide source and
          ``vmv.x.s``; the arithmetic unit has priority
========= ========================================================================

Block scales are fetched in batches into a scale buffer in the arithmetic unit, which
keeps up to two scale registers and tags them with the register number. Because ``vl`` is
at most 16, only bytes 0 to 15 of a scale register are ever used, so a batch is the low half
of the register and takes one port-2 read. An entry is dropped when its register is written
by the load-store or slide unit, and when the arithmetic unit's instruction that writes it
has issued its last beat, so an instruction whose ``vd`` is its own scale register keeps its
scales to the end. A ``vmxdotp`` whose scale register is already in the buffer needs no port-2 read.
A scale register named by the instruction at the head of the queue is read on port 2 as
soon as it has no pending write, before the instruction is dispatched and ahead of its
operand reads. While a beat reads its scales, only the entries that it reads are held, so a
fetch may replace the other entry in that cycle.

Arithmetic unit and lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

The arithmetic unit processes ``LANES`` accumulator elements per cycle (a beat). At SEW = 32
with four lanes a ``vmxdotp`` takes two beats (elements 0 to 3, then 4 to 7), and at SEW = 16
four beats. A ``vmxdotp`` takes ceil(``vl``/``LANES``) beats, and none when ``vl`` = 0. A beat
reads half a register of ``vd`` on port 0 and of ``vs2`` on port 1.

Each register row holds four operand words, and four FP32 or eight BF16 accumulators, two
words or four accumulators in each bank. Where ``LANES`` does not divide four, as with three
lanes, a beat can run past the end of a row (elements 3 to 5 at SEW = 32). Its elements in the
next row then lie in bank 0, and those in its first row in bank 1, so the arithmetic unit
gives each bank a row of its own on ports 0, 1 and 2 and for its write, and the accumulator
spacing compares both rows of a beat. At SEW = 32 with ``vl`` = 8, three lanes take three
beats (elements 0 to 2, 3 to 5, then 6 and 7), so at most 8 of 9 lane slots carry a product.

=========== ========================================================================
Lane stage  Work
=========== ========================================================================
M           element decode, products, scale exponent sum
T           alignment and adder tree of the products
A1 to A3    the accumulate loop: align accumulator and dot product, add, normalize,
            round to FP32 or BF16
=========== ========================================================================

The accumulate loop is three cycles long. Its output is registered and fed back to the A1
input, so a ``vmxdotp`` that accumulates into the ``vd`` of the previous one takes each
accumulator element from the loop, without a register-file round trip, three cycles after
the element's previous pass through A1. The arithmetic unit inserts the empty beats needed
to meet that spacing.

Issue to write-back latency
  The budget from the issue transfer at the cluster pin to the first accumulator write into
  the register macros is at most 12 cycles. The plan is 11: top slice 1, engine input
  register and predecode 1, decode and dispatch 1, register read 2, lane (M, T) 2,
  accumulate 3, write 1. It holds for ``vmxdotp.vf`` (11 cycles) and for ``vmxdotp.vv``
  whose scale registers have just been loaded (12 cycles, because its second scale read on
  port 2 holds the first beat for one cycle).

Dependent reads
  A register written by the arithmetic unit releases its readers two cycles after the edge
  that writes the macros, and one written by the load-store or slide unit three cycles after
  it. A ``vmv.x.s`` dispatched at edge D reads port 2 at D+2 and offers its result at the
  engine port from D+5. At the cluster pins a ``vmv.x.s`` issued right behind a
  ``vmxdotp`` therefore returns its result 9 cycles after the ``vmxdotp``'s first
  accumulator write, and a lone ``vmv.x.s`` returns it 10 cycles after its issue transfer.

Load-store unit
~~~~~~~~~~~~~~~

The load-store unit executes one instruction at a time. It issues one L1 request per cycle
at most: a unit-stride access takes one request per 64-bit word, a strided access one
request per element. Loaded elements are collected into 64-bit register words and written
with a bit mask. Store data is read on port 2, a half register at a time. The budget from
an L1 load request to the register write, without a bank conflict, is at most 10 cycles
(plan: address 1, request register 1, crossbar and bank 1, response 1, engine register 1,
write 1).

Scoreboard and write slots
~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller dispatches in order, one instruction per cycle at most, to the unit that
executes it. Each unit reports the registers that its accepted instructions have still to
write and to read. An instruction is held at dispatch while one of its source registers has
a pending write in any unit, or its destination has a pending read or write in another
unit. Within one unit, instructions execute in order. The one exception is a ``vmxdotp``
whose accumulator is the destination of the ``vmxdotp`` ahead of it: it is dispatched at
once and takes the accumulator from the loop, spaced exactly three beats after its
predecessor, or six beats or more, when the value has been written back.

The register file has one write per bank per cycle. The arithmetic unit's writes follow
from its dispatch with a fixed delay and always take their bank. Load and slide data waits
in the unit until a cycle in which its bank is free. Each unit with data waiting requests a
write slot, and the arithmetic unit then leaves one beat empty for each pair of words
waiting, so that the gap reaches write-back with the data. Data that misses its slot after
a bank conflict requests again. Giving the arithmetic unit fixed priority without slots
would starve the loads.

L1 scratchpad and crossbar
--------------------------

The L1 is 16 banks of ``fakeram_256x64`` (256 words of 64 bits). For byte address ``A``
(bits 14 to 0), the bank is ``A[6:3] XOR A[10:7]`` and the row is ``A[14:7]``, so strides of
128 and 256 bytes spread over the banks, and the two 64-bit halves of a 16-byte AXI beat lie
in an even and odd bank pair.

The crossbar joins five requesters (the four engines and the AXI port) to the banks. Each
requester has a two-entry input slice. Each bank has a round-robin arbiter and grants one
request per cycle. A read returns its data on the requester's response path with a fixed
latency after the grant, so responses come back in request order. The macros have no write
mask, so a write of less than 64 bits is merged inside the bank port: the bank is read in the
grant cycle and written with the merged word in the next, and the arbiter grants nothing
else to that bank in between.

The AXI port turns each beat into one L1 request for each 64-bit half whose strobes are not
all zero, and issues them one per cycle through its crossbar port.

Register ring
-------------

The ring node decodes packets addressed to ``cluster_id`` and forwards all other traffic
with one cycle of delay. A request for this cluster is passed to the register block in the
``clk`` domain through a four-phase request and acknowledge handshake with two-flop
synchronizers, with the request fields held stable while the request is raised and the
response held while the acknowledge is raised. The packet format and register map are given
in ``ring_registers.rst``.

Sustained workload
------------------

The workload is a 64 x 64 MXFP8 (E4M3) matrix multiply ``C = A * B`` with inner dimension
128, software block size 32 and FP32 accumulation, run on all four engines at once. Engine
``e`` computes rows ``16e`` to ``16e+15`` of C with ``vmxdotp.vf``.

The L1 holds B, its scales and C (24,832 bytes). A and its scales (8,192 + 256 bytes) do not
fit beside them, so they come from the control core as the scalar operands of each
``vmxdotp.vf``: ``rs1`` holds four consecutive elements ``A[m][4k..4k+3]`` and ``rs2[7:0]``
the scale of their software block.

============ =========== =========================================================
Array        Base        Layout
============ =========== =========================================================
B            0x0000      column-major: the word ``B[4k..4k+3][n]`` at
                         ``0x0000 + 128*n + 4*k`` (k = 0 to 31, n = 0 to 63)
B scales     0x2000      ``Bs[q][n]`` (software block q = 0 to 3) at
                         ``0x2000 + 64*q + n``
C            0x2100      row-major FP32: ``C[m][n]`` at ``0x2100 + 256*m + 4*n``
============ =========== =========================================================

An engine works on tiles of 16 rows by 8 columns, with ``vl`` = 8 and the 16 accumulators
in v0 to v15. For each of the 32 hardware blocks ``k`` it loads the block of B with
``vlse32.v`` (stride 128 bytes) into one of three rotating registers (v16 to v18), loads the
scales of each new software block with ``vle16.v`` into one of two registers (v20, v21), and
issues 16 ``vmxdotp.vf``, the first of each tile with ``z`` = 1. The loads of each block are
issued one block ahead, before the 16 ``vmxdotp.vf`` of the block before it. Three B
registers let a load overwrite a register whose last reader was dispatched 32 cycles
earlier. At the end of a tile the 16 accumulators are stored with ``vse32.v``.

Clock gating, scan and power
----------------------------

Clock gates are behind the ``clock_gate`` wrapper, with the test enable on ``test_mode``.
Each engine has a root gate at its clock entry that closes when nothing is queued or in
flight. Only the skid buffer, the idle detection and the reset stage run on the free clock.
Each lane, the load-store unit and the slide unit have their own gates. At the top each L1
bank's clock, the crossbar stages, the AXI port and the register block are gated.

Scan is full scan with ``SDFH`` flip-flops, whose QN output inverts each chain. No chain
exceeds 400 flip-flops, and chains are sized to about 360. An engine has 20 chains and the
top 14 (13 on ``clk`` and one on ``ring_clk``), each on its own ``scan_in`` and ``scan_out``
port. The top was planned with 12 chains, but its first synthesis gave 4,527 flip-flops on
``clk``, which need 13 chains to stay under 400. No chain mixes ``clk`` and
``ring_clk`` flip-flops, and no chain ends on a synchronizer's first stage.

The static IR-drop limit of 3% per rail is shared as 1% in the engine and 2% at the top. The
macros count as 1.5 mW per ``fakeregfile_64x64`` and 3 mW per ``fakeram_256x64``.

Idle power is limited for the whole cluster, because the chip parks whole clusters. With the
clocks running and nothing issued, the standard-cell power of the top and the four engines
together, clock trees included, must be at most 15% of their standard-cell power under the
sustained workload. Idle is the 2,000-cycle window of the testbench's ``idle`` run, and the
workload is the measured window of its ``workload`` run. Both figures are taken at TT on the
routed netlists of both levels with the parasitics of each level, with the switching activity
of the RTL testbench mapped onto them by register, clock gate, macro and port names. The
register and L1 macros are left out of both figures. Each level's own ratio is recorded
beside the cluster's, and no limit applies to it.

Spare cells
-----------

Both levels carry groups of spare cells, so that a block in production can take a
metal-only ECO. They are physical cells like the taps, placed and fixed by
``flow/spares.tcl`` at the start of the placement stage, before global placement, and the
size check counts only the synthesized netlist. Each group is one row of 13 RVT cells, named
``spare_gNN_KIND_I`` (``spare_g03_nand2_0``) with the tie cells ``spare_gNN_tiehi`` and
``spare_gNN_tielo``.

========== ======================= ===== ============== =====
Kind       Cell                    Count Inputs tied to Sites
========== ======================= ===== ============== =====
nand2      ``NAND2x1_ASAP7_75t_R`` 2     TIEHI          6
nor2       ``NOR2x1_ASAP7_75t_R``  2     TIELO          6
inv        ``INVx1_ASAP7_75t_R``   2     TIEHI          3
buf        ``BUFx2_ASAP7_75t_R``   1     TIELO          5
aoi22      ``AOI22x1_ASAP7_75t_R`` 1     TIEHI          10
oai22      ``OAI22x1_ASAP7_75t_R`` 1     TIELO          10
xor2       ``XOR2x2_ASAP7_75t_R``  1     TIELO          11
flop       ``SDFHx1_ASAP7_75t_R``  1     TIELO (D)      25
tiehi      ``TIEHIx1_ASAP7_75t_R`` 1                    3
tielo      ``TIELOx1_ASAP7_75t_R`` 1                    3
========== ======================= ===== ============== =====

A group takes 97 sites (1.414 um2), and 103 with the free site that the yield rules keep on
either side of the AOI22, the OAI22 and the flop. Gate outputs are left open. The gates, the
tie cells and the two tie nets are ``dont_touch``, so that no repair or buffer removal
changes them. The flop is a scan flop like every other: ``CLK`` is on the ``clk`` net before
the tree is built, so the tree builder takes it as a sink, ``SE`` is on ``scan_en``, ``D`` is
tied low, and it is stitched into a chain by location. It is not ``dont_touch``, because the
tree builder stops on a ``dont_touch`` sink. A spare clock gate is left out, because its
clock pin would need the same treatment.

Every placed standard cell must lie within 15 um of a group centre in the engine and within
35 um at the top. A square grid of pitch ``p`` leaves at most ``p / sqrt(2)`` to the nearest
centre, so the pitch is at most 21.2 um in the engine and 49.5 um at the top. The engine's
core (87.6 x 123.4 um) takes a 5 x 6 grid (17.5 x 20.6 um, at most 13.5 um to a centre),
and the top's (345.4 x 276.5 um) a 7 x 6 grid (49.3 x 46.1 um, at most 33.8 um). A grid
point on a macro or its halo moves to the nearest free row span, or is dropped where no row
lies within reach. Because the moves leave parts of the rows out of reach, the script adds
a group at the farthest row site until every row lies within reach. In the engine the
register macros move four points and the grid covers the rest, so 30 groups are placed. At
the top four points on the engines are dropped, the others move into the channels, the
core's edges and the lanes between the L1 bank columns, and eight groups are added in those
lanes, 46 in all. At the top the reach binds and the area does not.

Spare cells may take at most 2% of the level's standard-cell area, the total area of its
placed standard cells without taps, fillers and spares. 30 groups take 42.4 um2 in the
engine and 46 groups 65.1 um2 at the top, about 1% and 1.3%. The outline is the locked one,
and utilization is judged without spares, as at RTL freeze, on the scan-swap database.
``make check-spares-engine`` and ``check-spares-cluster`` judge the groups, the tie-off, the
fixed placement, the reach and the area on the routed DEF.
