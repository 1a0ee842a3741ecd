Top: scan cut, slices fenced over their pins, first routes
==========================================================

The top placed at -122.7 ps (TNS -525.9 ps) on commit 3ef86df. Two causes were read from the
paths. Scan ports were timed at 40% of the period in the functional mode, and chains in the
north reached south-edge ports across the die (``scan_in[91]`` to
``u_axi_port.u_aw_slice.main_data[25]/SI``, -122.7 ps, of which 640 ps were buffers). The
issue and result slices were pulled toward the engines, away from their pins
(``issue_rs1[72]`` to ``g_pin[2].u_issue_slice.main_data[44]``, -33.1 ps through 14 buffers).

The functional SDC now cuts ``scan_in`` and ``scan_out`` with the equivalence at
``scan_en`` = 0 as its proof, and the shift SDC times them. Each engine's issue and result
pins got their own segment of the west edge, and each engine's slices a fence in the port
strip over those pins. One fence over the whole strip spread the slices over its full
height (-626 ps); one fence per engine brought placement to -20.9 ps, the rest being the
core reset's fan-out into slice 0, and then to +7.7 ps.

The first detailed route stopped on 2,224 bank pins without an access point: the banks had
been turned by 90 degrees to face the crossbar at mid-height, and a turned fakeram's M4 pins
can only be reached along the layer. The banks now stand unturned in four rows of four with
their pins facing the crossbar on the west, each row on a 2.16 um grid so the pins land on
M4 tracks.

=========================== ============ ============ ============ ============
Figure                      given        one fence    per-engine   unturned
                                                      fences       banks
=========================== ============ ============ ============ ============
placement WNS (ps)          -122.7       -626         -20.9        +7.7
placement TNS (ps)          -525.9       -44,214      -20.9        0
global route WNS (ps)       not run      not run      +65 (repair) +43.9 (repair)
global route overflow       not run      not run      1 edge       0
detailed route violations   not run      not run      stopped      106 to 171
=========================== ============ ============ ============ ============

The router's crosstalk repair added 9,993 buffers and global routing overflowed on 49
edges until it was turned off in the router's hook; no limit asks for crosstalk repair.
The clock tree is built without timing, because the tree builder, left to trade skew for
setup, clocked the port registers 70 ps late. Detailed routing still ends with 106 to 171
violations, in the port strip at the mouth of the mid-height channel and on M6 along the
south bank rows, so extraction refuses the layout and the top has no final database yet.
The routed-database rule check also found 32 clock-trunk wires below M6 at the top, up to
18.6 um long. Early sign-off passes at the top on the synthesized netlist and on the placed
DEF (sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3).
