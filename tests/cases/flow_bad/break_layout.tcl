source flow/common.tcl
read_db build/engine/4_place.odb
set block [ord::get_db_block]

# first register macro moved onto the second and left unfixed
set macros [lsort [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getName
}]]
if {[llength $macros] < 2} {
    error "the placed engine has [llength $macros] macros, the case needs two"
}
set moved [$block findInst [lindex $macros 0]]
set target [$block findInst [lindex $macros 1]]
$moved setPlacementStatus PLACED
$moved setLocation {*}[$target getLocation]

# one standard cell taken off its supply
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        puts "supply removed from [$inst getName]"
        break
    }
}

write_db $build/4_place.odb
