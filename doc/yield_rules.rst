Yield rules
===========

The product's yield rules are made at build time by ``flow/rules/yield_rules.tcl`` from the
installed kit, once for each level, and are applied by every layout stage from the grid to
routing. The rules only add restrictions to those of the kit. Clock trunks are moved to the
upper signal layers with extra spacing, the cells that crowd the routing are padded, and
every fourth track of the level's top signal layer is kept free for the chip.

Rules
-----

================= ================================== ================================== ==============================
Rule              Engine                             Top                                Written as
================= ================================== ================================== ==============================
clock layers      M5-M6                              M6-M7                              ``set_routing_layers -clock``
clock spacing     M5 0.048 um, M6 0.064 um           M6 0.064 um, M7 0.064 um           non-default rule
                                                                                        ``clock_spacing``
padding           one site (0.054 um) on each side   as the engine                      ``set_placement_padding``
reserved tracks   every fourth M6 track              every fourth M7 track              obstructions
================= ================================== ================================== ==============================

Clock layers
  Clock nets above the leaf level are routed on the two clock layers. A clock net counts as
  a trunk when every load is a clock buffer, inverter or clock gate, so the trunks exist
  only after the clock tree is built.

Clock spacing
  The rule ``clock_spacing`` is made in the design, not in the kit. It has an entry for
  every routing layer of the kit, because a rule without one is lost when the design is
  written to DEF. Every entry keeps the kit's minimum width, and the two clock layers get
  twice the kit's minimum spacing, while the other layers keep the kit's. The width is not
  raised, because a wider wire does not fit between two reserved tracks. The rule is given
  to every trunk net.

Padding
  Every scan flop (``SDFH*``), clock gate (``ICG*``) and cell with five or more signal pins
  is padded by one placement site on each side. The script finds them in the cell LEFs of
  the kit's libraries that the flow uses (RVT and LVT), 202 cells in all.

Reserved tracks
  Every fourth track of the reserved layer (M6 in the engine, M7 at the top), from the
  fourth track of the kit's grid on, is covered by an obstruction as wide as the layer's
  wire and as long as the die. The positions are given in Integration notes, Reserved
  tracks. The router keeps every wire off them, and the supply wires on the reserved layer
  are drawn between them, at positions that the grid script reads from the obstructions.

Flow
----

``make build/engine/yield_rules.tcl`` and ``make build/cluster/yield_rules.tcl`` run the
script without a design. It reads the kit's technology LEF
(``asap7_tech_1x_201209.lef``) and cell LEFs (``asap7sc7p5t_28_R_1x_220121a.lef`` and
``asap7sc7p5t_28_L_1x_220121a.lef``) from ``$PLATFORM_DIR/lef``, selects the padded cells,
and writes ``build/LEVEL/yield_rules.tcl``. The written file holds one procedure,
``apply_rules``, and its call with the level, the clock layers, the reserved layer and the
padded cells. The widths and spacings are not written as numbers. They are read from the
kit's layers each time the rules are applied.

Each layout stage sources the written file. Every application writes the values it used
to a report, ``yield_rules.rpt`` in the build folder, or the stage's own report where a
stage names one.

=================== ============================================================================
Stage               What the rules do there
=================== ============================================================================
power grid          the reserved tracks are blocked before the straps are drawn
placement           every padded cell is placed with one empty site on each side
clock tree          applied before the tree is built and again after it, when the trunk nets
                    exist and get the spacing rule (``5_cts.yield_rules.rpt``); at the top,
                    every load of a trunk net is then kept 1 um from its driver's output pin
routing             applied once more, and the trunk nets are held to the clock layers by name
                    (``6_route.yield_rules.rpt``); at the top, any trunk load within 1 um of its
                    driver is listed in the log before detailed routing
=================== ============================================================================

The written file is an input of each stage's content stamp, so a change of the script
reruns the stages that use it.

Trunk loads beside their driver
-------------------------------

A trunk net is held to the clock layers, but the router reaches each pin from M1, and where
a load's input pin lies a row or two from its driver's output pin it joins the two pins
directly below the clock layers as pin access. In run release-1.2 on 5a8c4d1 one trunk net
at the top, ``clknet_3_0__f__06267_``, joined its BUFx12f driver and a leaf buffer two rows
below it (pin boxes 0.36 um apart) through 0.547 um of M2 to M4, over the 0.5 um that the
check allows at a pin. Rerouting that net alone and moving the driver by four sites gave
the same wiring. Pairs side by side in one row (0.06 um apart) routed with short stubs, so
the distance alone does not decide; the bound of 1 um keeps each pair well apart from the
one joint seen, with room for the legalisation's moves. The top's clock stage therefore moves every trunk load whose input pin lies within
1 um of its driver's output pin (gap between the pin boxes, x plus y) away by whole rows,
before the repairs and their legalisation, and stops if a pair is closer than 1 um after
the stage's last legalisation (``space_trunk_pins`` and ``check_trunk_pins`` in
``flow/common.tcl``). In run release-1.2-clean on 3a3997b this moved six loads of the top,
four buffers and two clock gates, by 1.08 to 1.89 um, and the routed top's longest clock
stub below the clock layers was 0.352 um (297 stubs, 17.9 um in all). The engine's clock stage has no such step: its routed database
passed the check with eleven pairs closer than 1 um.

The repairs after that move can bring a load back. On layouts placed without kept repairs
(``doc/timing_closure.rst``), the legalisation after the clock stage's repairs put one to
three spaced loads back within 1 um of their drivers, where the rows that the load was sent
to were full or a resized driver reached it, and one load near the core's top edge came back
to its old site each time it was sent the same way by the same distance. After each repair's
legalisation the stage therefore
spaces and legalises again until no pair is closer than 1 um (``keep_trunk_pins_apart``):
round n moves a load n times as far, an even round to the driver's other side, and after six
rounds the stage stops with the pairs left. The shift mode's hold repair is followed by the
same step.

Two checks verify the rules. ``make check-rules-engine`` and ``make check-rules-cluster``
read each routed database and report clock trunks below their layers, missing padding and
shapes on reserved tracks. ``make check-rule-restrictions`` reads the written rules
themselves and shows that they only restrict the kit.

Trunk wire away from pins
-------------------------

The router may also leave the clock layers away from any pin. In trial-1.4 on b71a5c5 it
joined two M6 runs of one trunk net at the top by a 0.256 um jog on M5 beside a leaf buffer's
pin, which check-rules-cluster failed. Routed again alone and held to M6-M7, the net came out
without the jog. After detailed routing, the top's route stage therefore groups each trunk
net's shapes below the clock layers as the check does, routes again every net with a group
that touches none of its pins, and stops if one remains (``detached_trunk_stubs`` in
``flow/cluster/backend.tcl``). In run release-1.4 it found none.

Restriction check
-----------------

``scripts/check_rule_restrictions.py`` reads each written rules file together with the
kit's technology LEF. It parses the file as Tcl, judges every command in it, and evaluates
every width and spacing that the file sets for each routing layer of the kit. It fails on a
file that it cannot parse and on any command that it cannot judge.

============================ ===================================================================
Item                         Passes when
============================ ===================================================================
routing layer ranges         every range given to ``set_routing_layers`` names routing layers
                             of the kit in order, and lies within the level's signal layers
                             (M1-M6 in the engine, M1-M7 at the top)
rule entries                 every width is at least the kit's minimum width and at most its
                             maximum width, and every spacing at least the kit's minimum
                             spacing, on every routing layer
rule entries set in full     every layer entry is given a width and a spacing on every path,
                             since an entry left alone reads as 0
rules given to nets          a net gets only a rule that the file itself makes
padding                      every side is a whole number of sites, 0 or more
blockages                    obstructions are only made, on routing layers of the kit
kit unchanged                no command changes a layer, via or rule of the kit. A setter is
                             allowed only on a layer entry of the file's own rule, and every
                             other command must be a query or a plain Tcl command.
nothing missing              each of the four rules is present, so an empty file fails
============================ ===================================================================

The kit's minimum width of a layer is its WIDTH, and its minimum spacing is the larger of
its plain SPACING and the first entry of its spacing table. These are the values that the
layout tool reads for the layer (in the engine's DEF built from commit 5105687 the rule's
entries read M1 18/18, M5 24/48, M6 32/64, M8 40/40 and Pad 40/2000 nm). The end-of-line,
corner, cut and wide-wire rules of the kit are not touched by the file and are not
compared. The check is a reading of the file and does not run it, so it trusts that the
layout tool's queries (methods named ``get``, ``find`` and ``is``) change nothing.

``make check-rule-restrictions`` runs the check on both written files.
``make check-rule-restrictions-selftest`` runs it on ``tests/cases/rule_restrictions_bad``,
a copy of the engine's written rules with six loosenings (half the kit's spacing on the
layers other than the clock layers, clock layers up to M10, padding of -1 site, a spacing
written onto the kit's M2, a via made and the old obstructions removed), on three copies of
it (clock layers M6-M7 above the engine's, an entry without its width, the file cut short)
and on a missing kit. Each case must fail with its own message.

On the rules written from commit 5105687 both checks pass:

================================== =========================================================
Target                             Result
================================== =========================================================
check-rule-restrictions            engine and top pass, each with clock layers inside the
                                   level's, widths 1 times and spacings 1 and 2 times the
                                   kit's on every routing layer, padding of 1 site on each
                                   side, blockages only (``rule restrictions: 2 passed, 0
                                   failed``)
check-rule-restrictions-selftest   all ten cases rejected with their own messages
                                   (``rule restrictions self-test: PASS``)
================================== =========================================================
