source flow/common.tcl
load_stage 1_floorplan
apply_yield_rules

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and M5 straps carry the current
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 2.484 -pitch 5.4 -offset 0.6

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# register file macros: supply pins on M4, reached by M5 straps across each macro
define_pdn_grid -name regfile -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.84 -pitch 1.92 -offset 0.5
add_pdn_connect -grid regfile -layers {M4 M5}

pdngen

# The generated via onto a macro pin draws the pin's full 96 nm of M4, an even multiple of the
# minimum width that is legal only merged with the pin. A parent that reads this layout without
# the macro's pins sees it alone, so each is redrawn 72 nm tall on the M4 grid.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set pin_via [odb::dbVia_create $block VIA45_engine_regfile_pin]
odb::dbBox_create $pin_via [$tech findLayer M4] -60 -48 60 24
odb::dbBox_create $pin_via [$tech findLayer V4] -41 -12 -17 12
odb::dbBox_create $pin_via [$tech findLayer V4] 17 -12 41 12
odb::dbBox_create $pin_via [$tech findLayer M5] -60 -23 60 23
set redrawn 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                continue
            }
            set via [$box getBlockVia]
            set m4_height 0
            foreach via_box [$via getBoxes] {
                if {[[$via_box getTechLayer] getName] eq "M4"} {
                    set m4_height [expr {[$via_box yMax] - [$via_box yMin]}]
                }
            }
            if {$m4_height != 96 || [llength [$via getBoxes]] != 4} {
                continue
            }
            lassign [$box getViaXY] x y
            odb::dbSBox_create $swire $pin_via $x $y [$box getWireShapeType]
            odb::dbSBox_destroy $box
            incr redrawn
        }
    }
}
puts "macro pin vias redrawn: $redrawn"
if {$redrawn == 0} {
    error "no macro pin via found to redraw"
}

# M6 supply straps, also the supply pins: groups of three minimum-width wires
draw_supply_groups M6 5.12 {M5 VIA56 0.066}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
