Mutants at the top level
========================

The sign-off's mutant check (``signoff run signoff/vpu_cluster.toml --only mutants``) first
could not draw: with no mutant on, six runs failed on the RTL as the check reads it. The
slide and arithmetic units assigned a part-select with a variable offset on the left of an
assignment, which that reading turns into a shift whose start is negative, and its
simulation took the negative start as 0. Both units now decode each position against a
constant (commit 19a7260), and every run passes in both readings.

================================== ========== ===========
Draw                               Before     After tests
================================== ========== ===========
all modules (26 of 30 needed)      25 of 30   26 of 30
control logic (14 of 20 needed)    14 of 20   14 of 20
================================== ========== ===========

The new tests are narrow AXI write bursts at every size and start offset read back byte by
byte, 16-bit unit-stride loads and stores at every even byte offset within a word, and
``vmxdotp`` sequences that hit and miss the scale buffer. The narrow-beat test caught the
byte-lane mutant of the AXI port::

    axi: read 00006031 beat 1 address 00006032: byte 2 is 50, expected 39

Survivors and what is known of them:

- ``vpu_loadstore.v`` unit-stride first byte, constant bit 1: the changed condition needs a
  16-bit access at byte offset 6 whose last word is never read, so no legal access shows it.
- ``vpu_controller.v`` read mask bit 26: only a 32-bit store of an odd register at SEW 16
  reaches it, and that store is illegal.
- ``vpu_mx_align.v`` zero-mantissa test stuck at 1: it marks a NaN accumulator infinite as
  well, which the NaN rule already overrides.
- ``vpu_arith.v`` scale-ready term and free-head bit, ``vpu_loadstore.v`` slots-out term:
  not caught by the new sequences; they need a directed case found from a waveform.
- ``vpu_ring_regs.v`` counter bit 30: a 32-bit counter that no short run fills.
- ``clock_gate.v`` enable stuck at 1 (twice) and ``vpu_l1_bank.v`` gate enable in reset:
  they change power only.

After the store fence
---------------------

The top's draw on the frozen RTL (run folder ci-cluster-check, commit 0f30e64 with the
probe bench and the store-fence case) is unchanged: 26 of 30 over all modules and 14 of 20
in control logic, with the same ten survivors as above. The engine's own draw in its
sign-off run (4ddcd34) reached 27 of 30 (90%) and 16 of 20 (80%).
