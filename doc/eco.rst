Functional ECOs
===============

A functional change to a level that is in production is made as an ECO on its routed
database, so that the rest of the layout and its sign-off stand. The RTL and bench of the
change are patches in ``eco/``, which make applies to a copy of the project, and the layout
change is a change list that the scripts in ``eco/`` apply to the routed database. The ECO
has a sign-off configuration of its own for each level it changes, with the locked limits,
a ``[frozen]`` table against the routed start and its own targets on cells and nets.

Since release 1.2 each level holds a base of spare cells (``doc/plan.rst``, Spare cells),
so that a change that needs new gates takes them from a nearby group and changes metal only.

Change list
-----------

``eco/engine_changes.txt`` holds one change a line, by register name. The ECO stage runs
only while that file is present, and ``make eco-engine`` stops with "no change pending"
otherwise. The one kind of change that the scripts resolve today is ``exchange``, which
swaps the new-value logic of two enable registers while each keeps its own hold term.
``eco/engine_edit.tcl`` finds the gates and nets by query on the routed database and stops
where the structure differs from the one that the change expects.

================================ ==============================================================
Script                           Does
================================ ==============================================================
``eco/engine_edit.tcl``          resolves the change list and reconnects the pins
``eco/route_held.tcl``           routes the touched nets in a session of their own, with every
                                 other net held as special wiring, and writes their wiring
                                 back, because an incremental route also rewrites
                                 neighbouring nets
``eco/engine_eco.tcl``           compares every other net's wiring and every cell with the
                                 start, checks the design rules around the rerouted nets, times
                                 both modes at both corners on extracted parasitics and
                                 repairs a miss, with the yield rules on any new cell
``eco/compare_lef.py``           holds the engine's new abstract to the routed one, so that
                                 the top can be reused as it is
``eco/tests/run.sh``             bad change lists and a moved abstract pin, each of which must
                                 be refused with its own fault (``make eco-selftest``)
================================ ==============================================================

Finish, GDS and views follow by the flow's own scripts in ``build/eco/engine``. A change
that keeps the engine's pins leaves the top's database as it is. Its GDS is merged again
with the new engine's, after ``make eco-top-unchanged`` has asserted that its final DEF is
the routed one, and its views are written again with the engine's new timing views. The top
then needs no frozen table, because nothing of its layout changes.

Taking spare cells
------------------

A change that needs gates takes them from the spare group nearest to the logic it joins.
``doc/integration.rst`` gives the spare lists and the steps. A spare gate's inputs are
disconnected from its group's tie cells and joined to the change's nets, and its output
drives the new load. The touched nets are routed with every other net held, as above. The
spare flop is already a clock-tree sink and a scan-chain member, so a change that needs a
register only reconnects its data input. The ``[frozen]`` table of such an ECO keeps
placement and base layers, because no cell moves.

Release 1.1
-----------

Release 1.1 was a functional ECO of this kind on release 1.0's layouts, at its release
commit (the README names it and the command that rebuilds it). It carried two RTL patches
and one bench patch, which release 1.2 holds in its sources:

============================== ==========================================================
Patch                          Change
============================== ==========================================================
row crossing                   Where ``LANES`` does not divide the four elements of an
                               operand row, a beat can run past the end of a row (elements
                               3 to 5 with three lanes). Each bank gets a row of its own on
                               read ports 0 to 2 and on the write port, and the accumulator
                               spacing compares both rows of a beat, counting only active
                               lanes in the next row. With two or four lanes no beat
                               crosses a row.
scale entry                    A beat in stage 1 marked as held the scale-buffer entry that
                               it does not read, which kept a scale fetch out of the other
                               entry while beats ran. The two bits of ``stage_uses`` trade
                               places.
bench                          The latency test gained 24 scale-prefetch rounds, and the
                               directed test infinite accumulators in every element of every
                               engine.
============================== ==========================================================

The row-crossing patch alone was proved equal at two lanes to the 1.0 engine netlists, so
the layout change was the scale-entry patch alone: four pins reconnected and their four
nets rerouted on the routed engine, with no cell added, removed or moved. The top's database
was reused as it was.
