Interface
=========

Legnano-VPU is one cluster of four vector engines, a 32 KiB L1 scratchpad, the crossbar to
it, a 128-bit AXI4 subordinate port and a node of the 32-bit register ring. This document gives
every port of the cluster (``vpu_cluster``) and of the engine partition (``vpu_engine``), the
transfer rules on each, and the outcome wherever requests meet on one address or resource.
The instruction set, numerics and reset sequences are specified in the plan (``plan.rst``),
and the ring registers in ``ring_registers.rst``.

Conventions
-----------

All ports are active high unless the name ends in ``_n``. Every valid/ready port follows the
usual rule: a transfer takes place on a rising clock edge where both valid and ready are 1.
Once valid is 1 it stays 1, with its payload unchanged, until the transfer takes place. Ready
may depend on nothing but the receiver's own registers, and valid never waits for ready.
Packed buses over the four engines hold engine ``e`` in slice ``e`` (for example
``issue_instr[32*e+31:32*e]``).

Cluster ports
-------------

Clocks, resets and straps
~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===========================================================
Port           Dir   Width Description
============== ===== ===== ===========================================================
clk            in    1     core clock, 900 MHz (1.111 ns) in ``func``, 100 MHz in ``shift``
rst_n          in    1     core reset, active low, asynchronous to ``clk``
ring_clk       in    1     ring clock, 100 MHz, asynchronous to ``clk``
ring_rst_n     in    1     ring reset, active low, asynchronous to ``ring_clk``
cluster_id     in    6     static ring address of the cluster, stable while either reset
                           is released
============== ===== ===== ===========================================================

Issue and result ports (west edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===========================================================
Port           Dir   Width Description
============== ===== ===== ===========================================================
issue_valid    in    4     an instruction is offered to engine ``e``
issue_ready    out   4     engine ``e`` accepts an instruction
issue_instr    in    128   32-bit instruction
issue_rs1      in    128   value of the instruction's first scalar operand
issue_rs2      in    128   value of the instruction's second scalar operand
issue_tag      in    16    4-bit tag, returned with the instruction's scalar result
result_valid   out   4     a scalar result is offered by engine ``e``
result_ready   in    4     the control core accepts the result
result_data    out   128   32-bit result value
result_tag     out   16    tag of the instruction that produced the result
result_error   out   4     1 if the instruction was illegal and had no effect
============== ===== ===== ===========================================================

Every port of this group passes through a two-entry register slice at the pin. The
slice's ready output comes from a flip-flop, and its ready input only selects whether the
slice holds, so a transfer is neither lost nor repeated under any pattern of valid and
ready.

An engine produces exactly one result for each accepted instruction that has a scalar
destination (``vsetvli``, ``vsetivli``, ``vsetvl``, ``vmv.x.s`` and the CSR instructions) and
exactly one result with ``result_error`` = 1 and data 0 for each illegal instruction. Other
instructions produce no result. Results leave each engine in issue order. The engines are
independent, so results of different engines have no defined order.

A result is also a store fence. An engine offers a result only once every store issued to it
before that instruction has been written to the L1 banks, so a control core that has taken
the result can start an AXI read of the stored data. Any instruction with a result serves
(for example ``csrr`` of ``vl``). The engine holds such an instruction at dispatch until its
earlier stores are written, so the instructions behind it wait too.

AXI4 subordinate port (north edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===========================================================
Port           Dir   Width Description
============== ===== ===== ===========================================================
axi_awid       in    4     write address channel
axi_awaddr     in    32
axi_awlen      in    8
axi_awsize     in    3
axi_awburst    in    2
axi_awvalid    in    1
axi_awready    out   1
axi_wdata      in    128   write data channel
axi_wstrb      in    16
axi_wlast      in    1     not used: the port ends a write burst by counting AWLEN + 1 beats
axi_wvalid     in    1
axi_wready     out   1
axi_bid        out   4     write response channel
axi_bresp      out   2
axi_bvalid     out   1
axi_bready     in    1
axi_arid       in    4     read address channel
axi_araddr     in    32
axi_arlen      in    8
axi_arsize     in    3
axi_arburst    in    2
axi_arvalid    in    1
axi_arready    out   1
axi_rid        out   4     read data channel
axi_rdata      out   128
axi_rresp      out   2
axi_rlast      out   1
axi_rvalid     out   1
axi_rready     in    1
============== ===== ===== ===========================================================

Each of the five channels has a two-entry register slice at the pins. The port serves one
write burst and one read burst at a time, each in the order of its address transfers, and
reads and writes proceed independently. Responses carry the ID of their burst, so the
manager may use any ID. The signals AxLOCK, AxCACHE, AxPROT, AxQOS, AxREGION and the user
signals are not present, and every access is a normal, non-exclusive one.

* Bursts of type INCR (01) and FIXED (00) are served with any length from 1 to 256 beats and
  any size up to 16 bytes. A narrow beat uses the byte lanes that its address selects, as the
  AXI4 specification requires. WRAP (10) and the reserved type (11) are answered with SLVERR
  for every beat, write data is discarded and read data is zero.
* Addresses from 0x0000_0000 to 0x0000_7FFF map to the L1. A beat whose address lies
  outside this range is not performed: its read data is zero with RRESP = SLVERR, and a write
  burst with such a beat ends with BRESP = SLVERR. All other beats are performed normally.
* A write beat is split into one L1 write for each 64-bit half that has a strobe set. A half
  whose strobes are all set is a full word write; any other half is a partial write, merged
  in the bank as described under Resource conflicts.
* BRESP is sent once every beat of the burst has been performed at its bank, so a later
  access by any requester sees the written data.
* Read beats are returned in address order, and RRESP is OKAY (00) or SLVERR (10).

Register ring (south edge, ``ring_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===========================================================
Port           Dir   Width Description
============== ===== ===== ===========================================================
ring_in_valid  in    1     a ring word arrives
ring_in_data   in    32
ring_out_valid out   1     a ring word leaves
ring_out_data  out   32
============== ===== ===== ===========================================================

The ring has no back-pressure. The packet format, the forwarding rules and the register map
are given in ``ring_registers.rst``.

Test ports (south edge)
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===========================================================
Port           Dir   Width Description
============== ===== ===== ===========================================================
scan_en        in    1     scan shift enable
test_mode      in    1     opens every clock gate through its test enable
scan_in        in    94    chain inputs: bits 0 to 79 feed the engines' chains (20 each,
                           engine ``e`` on bits 20e to 20e+19), bits 80 to 92 the top's
                           ``clk`` chains and bit 93 its ``ring_clk`` chain
scan_out       out   94    chain outputs, numbered as ``scan_in``
============== ===== ===== ===========================================================

In functional operation ``scan_en`` and ``test_mode`` are 0. The chains are stitched in the
layout, and the RTL ties ``scan_out`` to 0.

Engine partition ports
----------------------

The engine partition ``vpu_engine`` is placed four times. All its ports are on ``clk``.

============== ===== ===== ===========================================================
Port           Dir   Width Description
============== ===== ===== ===========================================================
clk            in    1     core clock
rst_n          in    1     core reset, active low, synchronous and already synchronized
                           at the top
issue_valid    in    1     instruction port, as at the cluster pins
issue_ready    out   1
issue_instr    in    32
issue_rs1      in    32
issue_rs2      in    32
issue_tag      in    4
result_valid   out   1     result port, as at the cluster pins
result_ready   in    1
result_data    out   32
result_tag     out   4
result_error   out   1
l1_req_valid   out   1     L1 request
l1_req_ready   in    1
l1_req_write   out   1     1 for a write
l1_req_addr    out   12    64-bit word address (byte address bits 14 to 3)
l1_req_wdata   out   64    write data
l1_req_wstrb   out   8     byte strobes of a write, nonzero
l1_rsp_valid   in    1     read data returns, in request order, with no back-pressure
l1_rsp_data    in    64
l1_write_done  in    1     one pulse for each accepted write, once the bank holds its data
status_idle    out   1     nothing queued or in flight
status_dotp    out   1     a beat of accumulator elements entered the accumulate loop in
                           this cycle
status_illegal out   1     one-cycle pulse for each illegal instruction
scan_en        in    1
test_mode      in    1
scan_in        in    20
scan_out       out   20
============== ===== ===== ===========================================================

Every output is driven by a flip-flop. The instruction and L1 request ports have two-entry
register slices inside the engine, and each ready input only selects whether its slice
holds. An L1 read returns its data at least two cycles after the request is accepted, and
reads return in the order in which they were accepted. Each write is answered by one pulse
of ``l1_write_done`` in the first cycle in which the bank holds the written data, in the order
in which the writes were accepted. The delay of that pulse has no bound. An engine owes at
most 15 writes their pulse, counting those in its request slice, and holds a store's next
request while 15 are owed. For ``status_idle``, a result that the engine has not yet
delivered at its own port counts as in flight, and so does a write whose pulse has not come.
The cluster's issue and result pin slices are not counted.

Resource conflicts
------------------

L1 bank
  Each of the 16 banks performs one access per cycle. Requests from the four engines and the
  AXI port that meet on one bank in one cycle are granted by a round-robin arbiter of that
  bank, which moves past a requester once that requester has been granted. A requester that
  is not granted waits, and keeps its place in its own request order.

One 64-bit word
  Full-word writes and reads of one word are performed in the order in which the bank grants
  them. A partial write holds its bank for two cycles, reading the word and writing it back
  with the new bytes merged, and no other access to that bank is granted between the two.
  Partial writes to one word from different requesters are therefore atomic, and every byte
  ends with the value of the last write to it in grant order. The order of grants between
  different requesters is free.

AXI read and write to one address
  The read and write channels are independent. A read that overlaps a write burst returns,
  for each 64-bit word, either the whole old word or the word after the write's beat, and
  never a mix within one half-beat's strobes.

Accesses of one engine
  The load-store unit issues its L1 accesses in program order, one instruction after the
  other, so a load after a store to the same address returns the stored data.

Instruction hazards inside an engine
  Instructions take effect as if executed one at a time in issue order. The register
  scoreboard holds an instruction back while it would read a register that an earlier
  instruction of another unit has still to write, or would write a register that an earlier
  instruction has still to read or write.

Ring access during a core reset
  The core side of the ring crossing is reset by the ring reset only. While the core domain is
  in reset, the register block answers every ring access itself, with status ``CORE_RESET``
  and read data zero, and performs no write. Every ring access therefore completes exactly
  once, whatever the phase of a core reset.
