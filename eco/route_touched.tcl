# Routing of the touched nets alone, in a scratch session from the patched DEF

source flow/settings.tcl
set patched_def $::env(ECO_PATCHED_DEF)
set touched_file $::env(ECO_TOUCHED)
set routed_def $::env(ECO_ROUTED_DEF)

# A pass whose keepouts hold only patches routes exactly as the pass before it, so
# the earlier route is taken again when its obstructions match.
set obstruction_lines {}
if {[info exists ::env(ECO_KEEPOUTS)] && [file exists $::env(ECO_KEEPOUTS)]} {
    set channel [open $::env(ECO_KEEPOUTS)]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 5} { lappend obstruction_lines $line }
    }
    close $channel
}
set route_stamp $routed_def.keepouts
if {[file exists $routed_def] && [file exists $route_stamp]
    && [file mtime $routed_def] > [file mtime $patched_def]} {
    set channel [open $route_stamp]
    set previous [read -nonewline $channel]
    close $channel
    if {$previous eq [join $obstruction_lines \n]} {
        puts "route_touched: [llength $obstruction_lines] keepouts as in the previous pass, its route taken again"
        exit
    }
}
file delete $route_stamp

foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $patched_def
set block [ord::get_db_block]

set touched {}
set channel [open $touched_file]
foreach name [split [read $channel] \n] {
    if {$name eq ""} continue
    if {[$block findNet $name] eq "NULL"} { error "route_touched: no net $name in $patched_def" }
    dict set touched $name 1
}
close $channel
if {![dict size $touched]} { error "route_touched: no touched nets in $touched_file" }

# Held nets
# The detailed router rips up and reroutes wires of other nets near the new
# ones, clock trunks too, whatever their wire type or dont_touch says. Every
# net outside the change therefore becomes a special net whose shapes are
# special wires, which the router takes as fixed metal of that net. The
# session reads the DEF, because the same edit on a database read from .odb
# crashes OpenROAD.
set held 0
set held_shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set center [$shape getViaXY]
                    odb::dbSBox_create $special_wire $via {*}$center NONE
                } else {
                    odb::dbSBox_create $special_wire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr held_shapes
            }
        }
        # The path iterator passes over patch rectangles, so they are decoded
        # here, with their offsets from the wire's raw data.
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
            } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] x y
            } elseif {$opcode == $odb::dbWireDecoder_RECT} {
                set index [$decoder getJunctionId]
                lassign [lmap k {0 1 2 3} { $wire getData [expr {$index + $k}] }] x1 y1 x2 y2
                odb::dbSBox_create $special_wire [$decoder getLayer] \
                    [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
                incr held_shapes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    foreach iterm [$net getITerms] { $iterm setSpecial }
    incr held
}
puts "route_touched: $held nets held with $held_shapes shapes, [dict size $touched] nets to route"

# Clock spacing for new wires
# The held clock nets have lost their spacing rule, so the router would keep
# only the default spacing to them. Each held clock shape on the signal layers
# therefore gets a copy grown by the clock rule's spacing less the default, and
# a new wire at default spacing from that copy keeps the clock spacing. A rule
# on the touched nets would do the same to every neighbour, which blocks pin
# access in the dense rows. The copies exist only in this session.
set tech [[ord::get_db] getTech]
set clock_rule ""
foreach rule [$block getNonDefaultRules] {
    if {[string match CTS_NDR_* [$rule getName]]} {
        set clock_rule $rule
        break
    }
}
if {$clock_rule eq ""} { error "route_touched: no CTS_NDR_* rule in $patched_def" }
set growth {}
set in_range 0
foreach layer [$tech getLayers] {
    if {[$layer getName] eq $signal_layer_bottom} { set in_range 1 }
    if {$in_range && [$layer getType] eq "ROUTING"} {
        set layer_rule [$clock_rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} { error "route_touched: [$clock_rule getName] has no rule on [$layer getName]" }
        dict set growth [$layer getName] [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
        puts "route_touched: [$layer getName] clock spacing [$layer_rule getSpacing], default [$layer getSpacing]"
    }
    if {[$layer getName] eq $signal_layer_top} break
}

# Pin landings of the touched nets
# A touched net must land on its pins where they are, and at some of them the base
# routed a clock wire at default spacing. A clock shape on M2 or M3 that comes
# within the landing reach of such a pin is held without its grown copy, or the
# router finds no room for the landing at all. The spacing check reports those
# places apart.
set landing_reach 60
set landing_layers {M2 M3}
set landings {}
dict for {name _} $touched {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [$iterm getBBox]
        lappend landings [list [expr {[$box xMin] - $landing_reach}] [expr {[$box yMin] - $landing_reach}] \
            [expr {[$box xMax] + $landing_reach}] [expr {[$box yMax] + $landing_reach}]]
    }
}
set landing_bins {}
foreach landing $landings {
    lassign $landing x1 y1 x2 y2
    for {set column [expr {$x1 / 1000}]} {$column <= $x2 / 1000} {incr column} {
        for {set row [expr {$y1 / 1000}]} {$row <= $y2 / 1000} {incr row} {
            dict lappend landing_bins $column,$row $landing
        }
    }
}
proc near_landing {x1 y1 x2 y2} {
    global landing_bins
    for {set column [expr {$x1 / 1000}]} {$column <= $x2 / 1000} {incr column} {
        for {set row [expr {$y1 / 1000}]} {$row <= $y2 / 1000} {incr row} {
            if {![dict exists $landing_bins $column,$row]} continue
            foreach landing [dict get $landing_bins $column,$row] {
                lassign $landing lx1 ly1 lx2 ly2
                if {$x1 < $lx2 && $x2 > $lx1 && $y1 < $ly2 && $y2 > $ly1} { return 1 }
            }
        }
    }
    return 0
}

set grown 0
set spared 0
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $touched [$net getName]]} continue
    incr clock_nets
    foreach special_wire [$net getSWires] {
        set boxes {}
        foreach box [$special_wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                foreach via_box [$via getBoxes] {
                    lappend boxes [list [$via_box getTechLayer] [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
                        [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
                }
            } else {
                lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach item $boxes {
            lassign $item layer x1 y1 x2 y2
            if {$layer eq "NULL" || ![dict exists $growth [$layer getName]]} continue
            set extra [dict get $growth [$layer getName]]
            if {[$layer getName] in $landing_layers && [near_landing $x1 $y1 $x2 $y2]} {
                incr spared
                continue
            }
            odb::dbSBox_create $special_wire $layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] \
                [expr {$x2 + $extra}] [expr {$y2 + $extra}] NONE
            incr grown
        }
    }
}
if {!$clock_nets} { error "route_touched: no clock net in $patched_def" }
puts "route_touched: $grown shapes of $clock_nets clock nets grown to the clock spacing, $spared left at default spacing beside a pin landing"

# Keepouts from earlier passes
# The router does not apply the convex corner rule against held shapes, so each
# held corner that a new wire came too close to in an earlier pass is blocked by a
# small obstruction here (scripts/check_corner_spacing.py writes them).
set keepouts 0
if {[info exists ::env(ECO_KEEPOUTS)] && [file exists $::env(ECO_KEEPOUTS)]} {
    set channel [open $::env(ECO_KEEPOUTS)]
    foreach line [split [read $channel] \n] {
        if {[llength $line] != 5} continue
        lassign $line name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "route_touched: keepout on unknown layer $name" }
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
        incr keepouts
    }
    close $channel
}
puts "route_touched: $keepouts corner keepouts"

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $route_layer_adjustment
global_route -verbose
detailed_route -output_drc [file rootname $routed_def].drc.rpt -droute_end_iter $route_iterations -verbose 1

set markers 0
set channel [open [file rootname $routed_def].drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $channel
puts "route_touched: $markers DRC markers left by the router"
if {$markers} { error "route_touched: the router left $markers markers" }

write_def $routed_def
set channel [open $route_stamp w]
puts -nonewline $channel [join $obstruction_lines \n]
close $channel
