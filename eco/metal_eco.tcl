# Metal-only ECO on the signed-off base: connections changed, touched nets unrouted

source flow/settings.tcl
set eco_build $::env(ECO_BUILD)
source flow/libraries.tcl
read_db $eco_build/start.odb
set ::clock_tree_built 1
source flow/constraints.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $eco_build/start.spef
}
set block [ord::get_db_block]
write_def $eco_build/start.def

# Cells and connections before the change
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set before_nets [$net getName] [net_pins $net] }
}
set before_cells {}
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

source $::env(ECO_CHANGE)

# A metal-only change keeps every cell, master and place.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} { error "metal_eco: cell $name added" }
    if {[dict get $before_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "metal_eco: cell $name changed master or place"
    }
}
if {[llength [$block getInsts]] != [dict size $before_cells]} { error "metal_eco: cells removed" }

# Touched nets are those whose pins changed, and new nets. They lose their wires.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net]} continue
    if {[$net getSigType] in {POWER GROUND}} { error "metal_eco: supply net $name changed" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend touched $name
}
if {![llength $touched]} { error "metal_eco: the change touched no net" }
foreach name $touched {
    puts "metal_eco: net $name, pins [join [net_pins [$block findNet $name]] {, }]"
}
puts "metal_eco: [llength $touched] nets touched"

set channel [open $eco_build/touched_nets.txt w]
puts $channel [join $touched \n]
close $channel
write_db $eco_build/patched.odb
write_def $eco_build/patched.def
