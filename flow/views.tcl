# Abstract and netlist of the final database

source flow/settings.tcl
read_db $::env(VIEW_DB)
file mkdir $views_build

# Abstract
# write_abstract_lef covers each occupied layer with one die-sized obstruction, pins
# included, and a router at the top then finds no access to them. We rebuild each
# layer's obstruction as the die less every pin shape on it, bloated by one pitch.
# On M7 the obstruction covers only the block's own tracks, two of every three, and
# stops 48 nm short of each reserved track's centre, so the top can route on every
# reserved track over the block.
set raw_lef $flow_build/abstract_unsplit.lef
write_abstract_lef -bloat_occupied_layers $raw_lef
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# Rectangles that cover the box less the holes, in vertical slabs
proc free_rectangles {x_low y_low x_high y_high holes} {
    set edges [list $x_low $x_high]
    foreach hole $holes { lappend edges [lindex $hole 0] [lindex $hole 2] }
    set edges [lsort -integer -unique $edges]
    set rectangles {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole hole_left hole_bottom hole_right hole_top
            if {$hole_left < $right && $hole_right > $left} { lappend spans [list $hole_bottom $hole_top] }
        }
        set bottom $y_low
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span span_bottom span_top
            if {$span_bottom > $bottom} { lappend rectangles [list $left $bottom $right $span_bottom] }
            set bottom [expr {max($bottom, $span_top)}]
        }
        if {$bottom < $y_high} { lappend rectangles [list $left $bottom $right $y_high] }
    }
    return $rectangles
}

set pin_holes [dict create]
foreach terminal [$block getBTerms] {
    foreach pin [$terminal getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set bloat [$layer getPitch]
            dict lappend pin_holes [$layer getName] [list \
                [expr {max([$die xMin], [$box xMin] - $bloat)}] [expr {max([$die yMin], [$box yMin] - $bloat)}] \
                [expr {min([$die xMax], [$box xMax] + $bloat)}] [expr {min([$die yMax], [$box yMax] + $bloat)}]]
        }
    }
}

set reserve_pitch [expr {$m7_reserve_every * $m7_track_pitch}]
set stripes {}
for {set centre $m7_track_offset} {$centre < $width} {set centre [expr {$centre + $reserve_pitch}]} {
    set left [expr {$centre + $m7_reserve_clearance}]
    set right [expr {min($width, $centre + $reserve_pitch - $m7_reserve_clearance)}]
    if {$right > $left} { lappend stripes [format "     RECT  %.3f 0 %.3f %.3f ;" $left $right $height] }
}

set source [open $raw_lef]
set lines [split [read $source] \n]
close $source
set output {}
set in_obstruction 0
set replaced 0
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string trim $line] eq "OBS"} { set in_obstruction 1 }
    if {$in_obstruction && [string trim $line] eq "END"} { set in_obstruction 0 }
    if {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer_name]} {
        if {$layer_name eq "M7"} {
            lappend output $line {*}$stripes
            incr replaced
        } elseif {[dict exists $pin_holes $layer_name]} {
            lappend output $line
            foreach rectangle [free_rectangles [$die xMin] [$die yMin] [$die xMax] [$die yMax] [dict get $pin_holes $layer_name]] {
                lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rectangle {expr {double($value) / $dbu}}]]
            }
        } else {
            lappend output $line
            continue
        }
        while {[string match "*RECT*" [lindex $lines [expr {$index + 1}]]]} { incr index }
        continue
    }
    lappend output $line
}
if {$replaced != 1} { error "the abstract has $replaced M7 obstructions, expected one" }
set channel [open $views_build/$design_name.lef w]
puts -nonewline $channel [join $output \n]
close $channel
puts "abstract: M7 obstruction in [llength $stripes] stripes between the reserved tracks"
puts "abstract: pins cut out of the obstructions on [join [lsort [dict keys $pin_holes]] {, }]"

# One instance of the abstract at the origin, for the reserved track check
set channel [open $flow_build/abstract_placed.def w]
puts $channel "VERSION 5.8 ;
DIVIDERCHAR \"/\" ;
BUSBITCHARS \"\[\]\" ;
DESIGN abstract_placed ;
UNITS DISTANCE MICRONS $dbu ;
DIEAREA ( 0 0 ) ( [$die dx] [$die dy] ) ;
COMPONENTS 1 ;
 - slice $design_name + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN"
close $channel

# Netlist without taps and fillers
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views_build/$design_name.v
