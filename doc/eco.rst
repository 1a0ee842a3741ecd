Release 1.1 functional ECO
==========================

Release 1.1 changes two things in the engine's arithmetic unit, as a functional ECO on the
routed layouts of release 1.0. The RTL, bench and flow of release 1.0 stay as they are, so
that make builds the 1.0 databases of both levels bit for bit. Every RTL and bench change is
a patch in ``eco/``, which make applies to a copy of the project in ``build/eco/src``. The
layout change is a script on the routed 1.0 engine, and each level has a sign-off
configuration of its own that holds the result to its 1.0 start.

Changes
-------

============================== ==========================================================
Patch                          Change
============================== ==========================================================
``rtl_1_row_crossing.patch``   Where ``LANES`` does not divide the four elements of an
                               operand row, a beat can run past the end of a row (elements
                               3 to 5 with three lanes). Its elements in the next row lie in
                               bank 0, so each bank gets a row of its own on read ports 0 to
                               2 and on the write port, and the accumulator spacing compares
                               both rows of a beat, counting only active lanes in the next
                               row. ``vpu_arith.v``, ``vpu_regfile.v`` and ``vpu_engine.v``
                               change. With two or four lanes no beat crosses a row.
``rtl_2_scale_entry.patch``    A beat in stage 1 marked as held the scale-buffer entry that
                               it does not read, which kept a scale fetch out of the other
                               entry while beats ran. The two bits of ``stage_uses`` trade
                               places.
``bench_1_...patch``           The latency test gains 24 scale-prefetch rounds, each held to
                               the cycle count that the plan gives, and the probe bench
                               counts cycles in which a scale fetch could start but none
                               does. The directed test gains infinite accumulators in every
                               element of every engine, so each lane adds an infinity to a
                               finite dot product of the other sign.
============================== ==========================================================

The first patch alone leaves the engine at ``LANES`` = 2 unchanged: the equivalence tool
proves the patched RTL equal to the 1.0 engine netlist after synthesis and after routing
(with ``scan_en`` = 0), so it needs no layout change. The top's own RTL is not patched, and
its netlist synthesized from the patched copy equals the 1.0 netlist.

Layout change
-------------

Each bit of ``stage_uses`` is an enable register whose D input comes from one gate that
joins the hold term (the shared enable and the register's own QN) with the bit's new value.
The second patch is made by giving each register the other register's new-value gate while
it keeps its own QN in the hold term: the two gates exchange their QN inputs and the two
registers their D nets.

================================= ========== ==== ============== ==============
Instance                          Cell       Pin  1.0 net        1.1 net
================================= ========== ==== ============== ==============
new-value gate of bit 0           OAI22x1    A2   QN of bit 0    QN of bit 1
new-value gate of bit 1           OAI21x1    A2   QN of bit 1    QN of bit 0
``u_arith.stage_uses[0]``         SDFHx1     D    gate of bit 0  gate of bit 1
``u_arith.stage_uses[1]``         SDFHx1     D    gate of bit 1  gate of bit 0
================================= ========== ==== ============== ==============

``eco/engine_changes.txt`` states the exchange by register name, and
``eco/engine_edit.tcl`` finds the gates and nets by query on the routed database and stops
where the structure differs. No cell is added, removed or moved. The four nets lose their
wires and are routed in a session of their own (``eco/route_held.tcl``), in which every other
net is held as special wiring, because an incremental route also rewrites neighbouring
nets. Their wiring is then written back into the database, and ``eco/engine_eco.tcl``
compares every other net's wiring and every cell with the start, checks the design rules
around the rerouted nets and times both modes at both corners on extracted parasitics. A
miss would be repaired in the stage, with the yield rules on any new cell, and the nets that
the repair touched routed in a further round. Finish, GDS and views follow by the flow's own
scripts in ``build/eco/engine``.

The top is not placed or routed again. Its 1.0 database and DEF are taken as they are, its
GDS is merged again with the ECO'd engine's, and its views are written again with the
engine's new timing views. The engine's abstract must equal 1.0's, which
``eco/compare_lef.py`` checks before the top's GDS is merged.

Sign-off
--------

``signoff/vpu_engine_eco.toml`` and ``signoff/vpu_cluster_eco.toml`` include the locked
limits of their level unchanged. Their design files name the patched RTL and bench, and
``files.synth`` is the patched RTL synthesized by the flow's script.

The engine's configuration holds a ``[frozen]`` table against the 1.0 DEF, which keeps its
ports, pins, pin order, outline, clock tree, placement and base layers, with the wiring on
M7 to M9 and the V6 to V8 vias. Its own targets allow no cell added, removed, resized or
moved, and at most four nets rerouted, the four whose pins were reconnected. The engine's M1
is not held, because the rerouted nets reach their cells' pins there.

The ECO does not touch the top. Its database and DEF are release 1.0's, reused as they are,
and only the engine's GDS and views are new, so the top's configuration has no frozen table
and no goals on cells or nets. ``make eco-top-frozen`` asserts before the GDS merge that the
top's final DEF is release 1.0's byte for byte, and its self-test moves one cell by a site
and must fail. The top's levels check reads the engine's ECO sign-off by the ``report`` of
its engine macro.

The equivalence tool proves the row-crossing patch alone, but found no relation between the
registers of the ECO'd netlist and the whole patch within its budget, with the synthesis
stages of 1.0 or of the patched RTL as hints or with none. The ECO'd netlist is judged against
the patched RTL by the sign-off's equiv check (against the patched RTL's synthesized netlist)
and rtl check.

Running it
----------

``make signoff`` builds the 1.0 databases, checks both GDS files against release 1.0's
hand-off checksums (``runs/release-1.0.sha256``), builds the 1.0 hand-off views, applies the
ECO to both levels, proves the equivalences, runs both ECO sign-offs and then every own check
on the ECO'd build. The own checks read a tree of links, ``build/eco/view``, that holds the
1.0 stages of each level with the ECO's final database, DEF, GDS, parasitics and views in
their place, and the ECO's sign-off runs under the levels' names. The RTL benches run in the
patched copy of the project.

================================== ==============================================================
Target                             Does
================================== ==============================================================
``make eco-sources``               the patched copy of the project in ``build/eco/src``
``make eco-engine eco-cluster``    the ECO'd GDS of each level, ``eco-views-engine`` and
                                   ``eco-views-cluster`` their views
``make eco-equiv``                 the two proofs of the row-crossing patch
``make eco-top-frozen``            asserts that the top's final DEF is release 1.0's
``make signoff-engine-eco``        ``signoff run`` on an ECO'd level, ``signoff-cluster-eco`` too
``make handoff-eco``               the hand-off views of release 1.1 in ``build/eco/handoff``;
                                   ``eco-abstracts`` compares their LEF files with 1.0's
``make CHECK-eco``                 an own check on the ECO'd build or the patched RTL, for each
                                   check that ``make signoff`` names
``make eco-selftest``              the change list's bad cases and a moved abstract pin
================================== ==============================================================
