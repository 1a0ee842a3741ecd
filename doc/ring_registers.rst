Ring registers
==============

The cluster is one node of the chip's 32-bit register ring, which runs on ``ring_clk``. Each
packet is two ring words on consecutive cycles, a header and a data word, each marked by
``ring_in_valid`` or ``ring_out_valid``. The ring master sends one request at a time and
waits for its response, so a node sees at most one packet at a time in normal operation.

Packet format
-------------

===== ========= ===========================================================================
Word  Bits      Field
===== ========= ===========================================================================
0     31        kind: 0 request, 1 response
0     30        write: 1 for a write access
0     29:24     cluster: the destination of a request, the source of a response
0     23:16     tag: chosen by the master, returned unchanged
0     15:14     status of a response: 00 OK, 01 ADDRESS_ERROR, 10 CORE_RESET; 0 in a request
0     13:12     reserved, 0
0     11:0      byte address of the register (bits 1:0 are ignored)
1     31:0      write data of a write request, read data of a read response, 0 otherwise
===== ========= ===========================================================================

Forwarding
----------

A word that is not part of a request for this cluster leaves on ``ring_out`` unchanged one
``ring_clk`` cycle after it arrived. A request with the cluster field equal to
``cluster_id`` is taken off the ring, so its two slots leave empty, and the node later sends
the response: the same header with kind 1, the status and the read data.

A response waits until a cycle in which no forwarded word is leaving. While its two words
are sent, a word that arrives is held in one register and leaves one cycle later than it
would have, and so does every word behind it until a cycle without a word arrives, so a
forwarded packet is never split, reordered or lost. A request for this cluster is served
from its header until its response has left and the register block has closed the
access. A second request for this cluster that arrives in that time is forwarded
unchanged, so the master sees it come back as a request and can send it again.

A word that arrives with its header half missing (a data word with no header before it, after
a ring reset) is forwarded unchanged.

Access rules
------------

An access to an address that is not in the map below returns ``ADDRESS_ERROR`` with read
data 0, and a write to it has no effect. A write to a read-only register has no effect and
returns OK. While the core domain is in reset the register block answers every access with
``CORE_RESET`` and read data 0, and performs no write.

Register map
------------

======= ================ ====== ==================================================================
Address Name             Access Contents
======= ================ ====== ==================================================================
0x000   ID               RO     0x4C56_0001: bits 31:16 design code 0x4C56, bits 15:0 revision 1
0x004   CLUSTER          RO     bits 5:0 ``cluster_id``, bits 11:8 number of engines (4), bits
                                15:12 ``LANES``
0x008   STATUS           RO     bits 3:0 engine ``e`` idle (nothing queued or in flight), bit 4
                                AXI port idle (no burst in progress), bit 5 all engines and the
                                AXI port idle
0x00C   ERROR            RW1C   sticky flags: bits 3:0 engine ``e`` received an illegal
                                instruction, bit 4 the AXI port answered SLVERR; writing 1
                                clears a flag
0x010   SCRATCH          RW     32 bits for software, reset to 0
0x014   COUNTER_CONTROL  RW     bit 0 counters run, bit 1 writing 1 clears every counter (reads
                                0); reset to 0
0x020   ENGINE0_BUSY     RO     cycles of ``clk`` in which engine 0 was not idle, while the
                                counters run
0x024   ENGINE0_DOTP     RO     cycles of ``clk`` in which engine 0's lanes accumulated, while
                                the counters run
0x028   ENGINE1_BUSY     RO     as ENGINE0_BUSY, for engine 1
0x02C   ENGINE1_DOTP     RO
0x030   ENGINE2_BUSY     RO
0x034   ENGINE2_DOTP     RO
0x038   ENGINE3_BUSY     RO
0x03C   ENGINE3_DOTP     RO
0x040   L1_CONFLICTS     RO     cycles of ``clk`` in which at least one L1 request waited because
                                another requester was granted its bank, while the counters run
======= ================ ====== ==================================================================

The counters are 32 bits wide and wrap. Every register in the ``clk`` domain is reset by the
core reset, so a core reset clears SCRATCH, ERROR, COUNTER_CONTROL and the counters. A ring
reset alone changes none of them.
