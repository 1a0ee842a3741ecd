Ring registers
==============

The cluster is one node of the chip's 32-bit register ring, which runs on ``ring_clk``. The
node forwards the ring's traffic, takes the requests addressed to its ``cluster_id`` and
answers each with one response. The registers behind it are in the ``clk`` domain and are
reached through a request and acknowledge handshake across the two clocks. The ring has no
back-pressure, and the ring master sends one request at a time and waits for its response,
so at most one packet is on the ring, and every packet is followed by a cycle without a word.

Packet format
-------------

A packet is two ring words on consecutive ``ring_clk`` cycles, a header and a data word,
each marked by ``ring_in_valid`` (or ``ring_out_valid``). The node counts a valid word as a
header unless the word before it, in the previous cycle, was a header.

===== ====== ========== ===================================================================
Word  Bits   Field      Contents
===== ====== ========== ===================================================================
0     31     kind       0 request, 1 response
0     30     write      1 for a write access, returned unchanged in the response
0     29:24  cluster    destination of a request, source of a response (the node's
                        ``cluster_id``)
0     23:16  tag        chosen by the master, returned unchanged
0     15:14  status     0 in a request, ignored by the node. In a response: 00 OK,
                        01 ADDRESS_ERROR, 10 CORE_RESET. 11 is never sent.
0     13:12  reserved   sent as 0, returned unchanged in the response
0     11:0   address    byte address of the register, returned unchanged. Bits 1:0 are
                        ignored when the register is selected.
1     31:0   data       write data of a write request, read data of a read response,
                        0 in a write response and in any response with a status other
                        than OK
===== ====== ========== ===================================================================

The data word of a read request carries nothing and should be 0. The data word must follow
its header in the next cycle. If that cycle has no valid word, the request's data is taken
as 0.

Forwarding
----------

Every word that is not part of a request for this cluster leaves on ``ring_out`` unchanged,
one ``ring_clk`` cycle after it arrived. This includes every response, whatever its cluster
field, and requests for this cluster that arrive while the node is busy.

A request whose cluster field equals ``cluster_id`` is taken off the ring when the node is
idle, so its two cycles leave empty on ``ring_out``. The node then stays busy until its
response has left and the handshake with the register block has closed. A second request
for this cluster that arrives in that time is forwarded unchanged, so the master sees it
come back as a request and can send it again.

The response is the request's header with kind 1 and the status filled in, followed by the
data word. Its header leaves in the first cycle in which no word arrives and none is held,
so that no forwarded packet is split. While the response's two words leave, a word that
arrives is held in one register and leaves one cycle later than it would have, and so does
every word behind it until a cycle without an arriving word. Forwarded words are never
reordered or lost.

With ``clk`` at its functional frequency and no word arriving or held, the response header
leaves seven ``ring_clk`` cycles after the request's header arrived, where a forwarded word
would have left after one. Forwarded traffic and a slower ``clk`` delay it. The node takes a
new request whose header arrives two or more cycles after its last response header left,
which in a quiet ring at the functional ``clk`` is nine cycles after the last request it
took. A slower ``clk`` adds to this.

Register map
------------

The address is the byte address in the header. Registers are 32 bits wide and lie on word
addresses, so the address's bits 1:0 do not select a register (0x013 reads SCRATCH).

======= ================== ====== ============= ==========================================
Address Name               Access Reset value   Contents
======= ================== ====== ============= ==========================================
0x000   ID                 RO     0x4C56_0001   design code and revision
0x004   CLUSTER            RO     0x0000_24nn   this cluster's address and size
                                                (``nn`` is ``cluster_id``)
0x008   STATUS             RO     0x0000_0010   idle state of the engines and AXI port
0x00C   ERROR              RW1C   0x0000_0000   sticky error flags
0x010   SCRATCH            RW     0x0000_0000   32 bits for software
0x014   COUNTER_CONTROL    RW     0x0000_0000   performance counter control
0x020   ENGINE0_BUSY       RO     0x0000_0000   engine 0 busy cycles
0x024   ENGINE0_DOTP       RO     0x0000_0000   engine 0 accumulate cycles
0x028   ENGINE1_BUSY       RO     0x0000_0000   engine 1 busy cycles
0x02C   ENGINE1_DOTP       RO     0x0000_0000   engine 1 accumulate cycles
0x030   ENGINE2_BUSY       RO     0x0000_0000   engine 2 busy cycles
0x034   ENGINE2_DOTP       RO     0x0000_0000   engine 2 accumulate cycles
0x038   ENGINE3_BUSY       RO     0x0000_0000   engine 3 busy cycles
0x03C   ENGINE3_DOTP       RO     0x0000_0000   engine 3 accumulate cycles
0x040   L1_CONFLICTS       RO     0x0000_0000   L1 bank conflict cycles
======= ================== ====== ============= ==========================================

Every other address from 0x000 to 0xFFF is unmapped (0x018, 0x01C and 0x044 to 0xFFC). The
reset value is the value after a core reset. Every bit not listed below reads 0, and a
write to it has no effect.

ID (0x000)
  ===== ============ ======================================================
  Bits  Field        Contents
  ===== ============ ======================================================
  31:16 design       0x4C56
  15:0  revision     1
  ===== ============ ======================================================

CLUSTER (0x004)
  ===== ============ ======================================================
  Bits  Field        Contents
  ===== ============ ======================================================
  5:0   cluster_id   the ``cluster_id`` pins
  11:8  engines      4
  15:12 lanes        the engine's ``LANES``, 2 in this release
  ===== ============ ======================================================

STATUS (0x008)
  ===== ============ ======================================================
  Bits  Field        Contents
  ===== ============ ======================================================
  3:0   engine_idle  bit ``e`` is 1 while engine ``e`` has nothing queued or
                     in flight
  4     axi_idle     1 while the AXI port has no burst, beat or response in
                     progress
  5     all_idle     1 while bits 4:0 are all 1
  ===== ============ ======================================================

  The flags are sampled one ``clk`` cycle after the engines and the port report them. While
  an engine clears its register file after a core reset its bit reads 0, so STATUS reads
  0x0000_0010 until the engines are done, about 70 cycles after the reset ends, and
  0x0000_003F once they are idle. A result that an engine has not yet delivered at its own
  port counts as in flight. The cluster's issue and result pin slices are not counted.

ERROR (0x00C)
  ===== ============ ======================================================
  Bits  Field        Contents
  ===== ============ ======================================================
  3:0   illegal      bit ``e`` is set when engine ``e`` dispatches an
                     illegal instruction
  4     axi_slverr   set when the AXI port sends a read beat or a write
                     response with SLVERR
  ===== ============ ======================================================

  A flag stays set until a write with a 1 in its bit clears it. Writing 0 has no effect. A
  flag whose event occurs in the cycle of the clearing write stays set.

SCRATCH (0x010)
  All 32 bits are read and written by software and have no other effect.

COUNTER_CONTROL (0x014)
  ===== ============ ======================================================
  Bits  Field        Contents
  ===== ============ ======================================================
  0     run          1: the counters count. Every write to the register sets
                     this bit from the written bit 0.
  1     clear        writing 1 sets every counter to 0 in the cycle of the
                     write. Reads 0.
  ===== ============ ======================================================

  Writing 0x3 clears the counters and starts them, 0x2 clears and stops them, and 0x0 stops
  them with their values kept.

ENGINE0_BUSY to ENGINE3_DOTP (0x020 to 0x03C)
  Engine ``e`` has its BUSY counter at 0x020 + 8e and its DOTP counter at 0x024 + 8e. While
  ``run`` is 1, BUSY counts the ``clk`` cycles in which engine ``e`` was not idle (STATUS bit
  ``e`` at 0), and DOTP counts the cycles in which a beat of its accumulator elements
  entered the accumulate loop.

L1_CONFLICTS (0x040)
  While ``run`` is 1, counts the ``clk`` cycles in which at least one requester's L1
  request waited without a grant because its bank was serving another requester.

The counters are 32 bits wide and wrap. They count one cycle behind the events, because the
events are sampled first.

Access rules
------------

A read returns the register's value with status OK. A write to a read-write register
takes effect and returns status OK with data 0. A write to a read-only register has no
effect and returns status OK. An access to an unmapped address returns ADDRESS_ERROR with
data 0, and a write to it has no effect.

While the core domain is in reset, the register block answers every access with
CORE_RESET and data 0 and performs no write. The core side of the ring crossing is reset by
the ring reset alone, so an access in flight when a core reset begins or ends still
completes exactly once, with CORE_RESET or with its normal outcome.

Resets
------

Every register is in the ``clk`` domain and is reset by the core reset, so a core reset
clears ERROR, SCRATCH, COUNTER_CONTROL and the counters. A ring reset alone changes none of
them.

A ring reset resets the node and both sides of the crossing. An access in flight is
abandoned and gets no response. It may have been performed, so a resent write can take
effect twice, and a resent W1C of ERROR or counter clear can also clear what occurred in
between. While the node is in reset it sends nothing, and every word that arrives is lost.
The node leaves reset two ``ring_clk`` edges after ``ring_rst_n`` rises. A word that arrived
in the last cycle of the reset is counted as a header, whatever came before it, and the
word after it is taken as its data word and forwarded unchanged.

Driver sequence
---------------

1. Send the header and the data word in consecutive cycles, with a tag that identifies the
   access.
2. Wait for a response whose cluster field and tag match. If the request itself comes back
   unchanged, the node was busy, and the request is sent again.
3. Check the status. CORE_RESET means that the access was not performed, and it can be
   repeated once the core domain has left reset.
4. After a ring reset of this cluster, an access that has no response must be sent again.
   An access in flight is abandoned and gets no response. It may have been performed, so a
   resent write can take effect twice, and a resent W1C of ERROR or counter clear can also
   clear what occurred in between.
