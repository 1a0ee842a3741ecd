source flow/common.tcl
load_stage 1_floorplan
apply_yield_rules

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, M5 and M6 straps around the engines and banks
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The mesh pitch holds the drop from the M9 straps down to the M6 straps and the engines'
# M6 pins under 1% of the supply, half of the top's 2% share: at about 3 A/mm2, a 24 um
# pitch gives some 4.4 mV on the M7 groups, 1.3 mV on the 1.6 um M8 straps and 1 mV in
# the M7 to M8 cuts.
set mesh_pitch 24.0
set mesh_width 1.6
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 6.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 6.0
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The banks' M4 supply pins run across them: M5 straps take them up to the M6 straps.
define_pdn_grid -name l1_bank -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid l1_bank -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid l1_bank -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.5
add_pdn_connect -grid l1_bank -layers {M4 M5}
add_pdn_connect -grid l1_bank -layers {M5 M6}

# The grid is left untrimmed: the M7 groups that join the mesh to M6 come later, and the
# generator would otherwise cut each net's M8 straps back to its last M9 strap, leaving
# the port strip's VDD fed through M6 alone.
pdngen -skip_trim

# M7 supply groups join the top's M6 straps and the engines' M6 supply pins below and the
# mesh above. The M9 straps are the top's supply pins.
draw_supply_groups M7 5.12 {M6 VIA67 0.078 M8 VIA78 0.078} 0

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
