# The touched nets' new wires, copied from the scratch route into the patched database

set eco_build $::env(ECO_BUILD)
read_db $eco_build/patched.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set scratch [odb::dbDatabase_create]
foreach lef $::env(ECO_LEFS) { odb::read_lef $scratch $lef }
odb::read_def [$scratch getTech] $eco_build/routed.def
set scratch_block [[$scratch getChip] getBlock]

# A via that the router made in the scratch session
proc copy_via {source} {
    global block tech
    set via [odb::dbVia_create $block [$source getName]]
    foreach box [$source getBoxes] {
        odb::dbBox_create $via [$tech findLayer [[$box getTechLayer] getName]] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    puts "splice_routes: via [$source getName] added"
    return $via
}

# Wires are copied opcode by opcode, with layers, vias and pins found again by
# name, since the two databases number them independently. A patch
# rectangle's offsets are read from the wire's raw data, because the decoder's
# getRect returns them through references that Tcl cannot pass.
proc copy_wire {source target} {
    global block tech
    set decoder [odb::dbWireDecoder]
    $decoder begin [$source getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $target]
    set junctions {}
    while {1} {
        set opcode [$decoder next]
        switch [lindex {path junction short virtual point point_ext via tech_via rect iterm bterm rule end} $opcode] {
            path {
                $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] ROUTED
            }
            junction {
                set junction [dict get $junctions [$decoder getJunctionValue]]
                $encoder newPath $junction ROUTED
            }
            short {
                set junction [dict get $junctions [$decoder getJunctionValue]]
                $encoder newPathShort $junction [$tech findLayer [[$decoder getLayer] getName]] ROUTED
            }
            virtual {
                set junction [dict get $junctions [$decoder getJunctionValue]]
                $encoder newPathVirtualWire $junction [$tech findLayer [[$decoder getLayer] getName]] ROUTED
            }
            point {
                dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
            }
            point_ext {
                dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
            }
            via {
                set via [$block findVia [[$decoder getVia] getName]]
                if {$via eq "NULL"} { set via [copy_via [$decoder getVia]] }
                dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
            }
            tech_via {
                set via [$tech findVia [[$decoder getTechVia] getName]]
                if {$via eq "NULL"} { error "splice_routes: no via [[$decoder getTechVia] getName] in the technology" }
                dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
            }
            rect {
                set index [$decoder getJunctionId]
                set offsets {}
                for {set k 0} {$k < 4} {incr k} { lappend offsets [[$source getWire] getData [expr {$index + $k}]] }
                $encoder addRect {*}$offsets
            }
            iterm {
                set iterm [$decoder getITerm]
                $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
            }
            bterm {
                $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
            }
            end {
                break
            }
            default {
                error "splice_routes: opcode $opcode in the wire of [$source getName] is not copied"
            }
        }
    }
    $encoder end
}

set channel [open $eco_build/touched_nets.txt]
set names [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
foreach name $names {
    set source [$scratch_block findNet $name]
    set target [$block findNet $name]
    if {$source eq "NULL" || $target eq "NULL"} { error "splice_routes: net $name missing" }
    if {[$source getWire] eq "NULL"} { error "splice_routes: the scratch route left $name unrouted" }
    if {[$target getWire] ne "NULL"} { error "splice_routes: $name still has its old wire" }
    copy_wire $source $target
}
puts "splice_routes: wires of [llength $names] nets copied"

# The base carries no rule on any net, and the copy must add none.
set ruled {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { lappend ruled [$net getName] }
}
if {[llength $ruled]} { error "splice_routes: [llength $ruled] nets carry a non-default rule: [lrange $ruled 0 9]" }

# Corner patches from the previous pass's corner check
# Each lengthens a touched shape so that it runs alongside the held shape that its
# corner came too close to. A path of one point, inside the patch, carries it.
set patches 0
if {[file exists $eco_build/keepouts.txt]} {
    set channel [open $eco_build/keepouts.txt]
    foreach line [split [read $channel] \n] {
        # Net names keep their backslashes, so the line is split on blanks.
        set fields [regexp -inline -all {\S+} $line]
        if {[lindex $fields 0] ne "PATCH"} continue
        lassign $fields _ layer_name net_name x1 y1 x2 y2
        set net [$block findNet $net_name]
        set layer [$tech findLayer $layer_name]
        if {$net eq "NULL" || $layer eq "NULL" || [$net getWire] eq "NULL"} { error "splice_routes: bad patch $line" }
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
        $encoder end
        incr patches
    }
    close $channel
}
puts "splice_routes: $patches corner patches"

write_db $eco_build/final.odb
write_def $eco_build/final.def
