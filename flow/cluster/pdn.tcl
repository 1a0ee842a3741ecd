source flow/common.tcl
load_stage 1_floorplan
apply_yield_rules

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, M5 and M6 straps around the engines and banks
# The M6 straps lie a quarter pitch either side of the middle of the mid-height channel, so
# that none runs along an engine's edge. With one 0.3 um from each edge, the wires that
# climb there to M7 to cross the engines had three M6 tracks, and detailed routing was left
# with shorts against the engines at the M5 straps.
set block [ord::get_db_block]
set core_y [$block dbuToMicrons [[$block getCoreArea] yMin]]
set channel_low [$block dbuToMicrons [[[$block findInst u_engine1] getBBox] yMax]]
set channel_high [$block dbuToMicrons [[[$block findInst u_engine0] getBBox] yMin]]
set strap_pitch 5.4
set strap_offset [expr {fmod(($channel_low + $channel_high) / 2 - $strap_pitch / 4 - $core_y, $strap_pitch)}]
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch $strap_pitch -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M8 and M9 carry only supply. The chip feeds them from bumps every 48 um, so the whole
# current of the engines (about 40 mW each) spreads from those points through the mesh.
# With 1.6 um straps at a 24 um pitch sign-off read 8.8% of drop at the engines, 6.2% at
# a 12 um pitch and 4.4% with 2 um straps (the layers' widest) at 6 um, which is used.
# The first strap is VSS, so VDD lies on the bump columns at 19.08 um plus 48 um steps.
set mesh_pitch 6.0
set mesh_width 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 15.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 15.0
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The banks' M4 supply pins run across them: M5 straps take them up to M6 straps.
# The signals between the crossbar lanes cross the banks on M6 alone, so the banks' M6
# straps take the core grid's pitch and lie on its tracks, one grid for each bank row. At
# 2.16 um and off the lanes' straps they took a third of M6 over the banks, and every wire
# jogged at the bank edges, where detailed routing was left with shorts. With fewer M6
# straps the banks' VDD drop rose to 2.01%, so the M5 straps are twice as dense.
set core_strap_y [expr {$core_y + $strap_offset}]
set bank_rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set pattern ^[regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&}]$
        dict lappend bank_rows [$block dbuToMicrons [[$inst getBBox] yMin]] $pattern
    }
}
set row 0
dict for {row_y patterns} $bank_rows {
    set grid l1_row_[incr row]
    set offset [expr {fmod(fmod($core_strap_y - $row_y, $strap_pitch) + $strap_pitch, $strap_pitch)}]
    define_pdn_grid -name $grid -macro -instances $patterns -halo {1.0 1.0 1.0 1.0}
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.5
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 2.412 -pitch $strap_pitch -offset $offset
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
}

# The grid is left untrimmed: the M7 groups that join the mesh to M6 come later, and the
# generator would otherwise cut each net's M8 straps back to its last M9 strap, leaving
# the port strip's VDD fed through M6 alone.
pdngen -skip_trim

# M5 straps clear of the engines' edges
# The engines' scan and status pins are short M5 stubs on their south edges, reached only
# along their own tracks. The M5 straps ran up to those edges, on or beside six of the pins'
# tracks, and detailed routing left shorts against the engines there. Each strap end is cut
# back 1.08 um from an engine, with the vias from the rails below it.
set engine_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vpu_engine"} {
        lappend engine_boxes [$inst getBBox]
    }
}
set clearance [$block micronsToDbu 1.08]
set strap_layer [[ord::get_db_tech] findLayer M5]
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        set cuts {}
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
            set low [$box yMin]
            set high [$box yMax]
            foreach engine $engine_boxes {
                if {[$box xMax] <= [$engine xMin] || [$box xMin] >= [$engine xMax]} continue
                if {$high <= [$engine yMin] && $high > [$engine yMin] - $clearance} {
                    lappend cuts [list [$box xMin] [expr {[$engine yMin] - $clearance}] [$box xMax] $high]
                    set high [expr {[$engine yMin] - $clearance}]
                }
                if {$low >= [$engine yMax] && $low < [$engine yMax] + $clearance} {
                    lappend cuts [list [$box xMin] $low [$box xMax] [expr {[$engine yMax] + $clearance}]]
                    set low [expr {[$engine yMax] + $clearance}]
                }
            }
            if {$low != [$box yMin] || $high != [$box yMax]} {
                if {$high > $low} {
                    odb::dbSBox_create $wire $strap_layer [$box xMin] $low [$box xMax] $high STRIPE
                }
                odb::dbSBox_destroy $box
            }
        }
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach cut $cuts {
                lassign $cut x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
}

# M7 supply groups join the top's M6 straps and the engines' M6 supply pins below and the
# mesh above. The M9 straps are the top's supply pins.
# Wires of M8 from 1.805 um wide need two cuts from below, so each group wire gets two cuts
# into each 2 um mesh strap. The drop analysis draws each engine's current from the middle
# of its M6 supply pins, so a pair of groups stands over each engine column's centre line.
# With the nearest cut 1.7 um away, the current crossed about 20 ohm of minimum-width M6
# there, and the engines read 12.4 mV of drop against 6.2 mV at the worst cell of the top.
set engine_centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vpu_engine"} {
        set box [$inst getBBox]
        lappend engine_centres [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
draw_supply_groups M7 5.12 {M6 VIA67 0.078 M8 VIA78 0.078} 0 1.805 [lsort -unique -real $engine_centres]

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
