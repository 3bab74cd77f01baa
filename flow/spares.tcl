# Spare cells for metal-only changes, sourced after global placement and before the scan stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Row sites, sampled
# Each sample is {x y free} in DBU, free when it lies outside the soft
# blockages in front of the SRAM pins. Every row is sampled at 1.08 um and
# at both ends.
set blockage_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc in_blockage {x y} {
    foreach box $::blockage_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}
set step [expr {round($spare_sample_step * $dbu)}]
set samples {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set xs {}
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} { lappend xs $x }
    lappend xs [$box xMax]
    foreach x $xs { lappend samples [list $x $y [expr {![in_blockage $x $y]}]] }
}

proc nearest_free_sample {x y} {
    set best ""
    foreach sample $::samples {
        lassign $sample sample_x sample_y free
        if {!$free} continue
        set distance [expr {double($sample_x - $x) ** 2 + double($sample_y - $y) ** 2}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $sample $distance] }
    }
    return [lrange [lindex $best 0] 0 1]
}

# Cluster centres
# A regular grid over the core. A point on an SRAM moves to the nearest free
# row site within a quarter of the reach, or is dropped, since the clusters
# added for reach below cover the channels better. Then one cluster goes at
# the median of the placed cells of each control unit.
lassign $spare_grid columns rows
set centres {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
        set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
        lassign [nearest_free_sample $x $y] free_x free_y
        if {hypot($free_x - $x, $free_y - $y) > $spare_reach * $dbu / 4} continue
        lappend centres c$column$row [list $free_x $free_y]
    }
}
foreach unit $spare_units {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string first $unit. [$inst getName]] != 0} continue
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} { error "spares: no placed cell of $unit" }
    set middle [expr {[llength $xs] / 2}]
    lappend centres [string range $unit 2 end] \
        [nearest_free_sample [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# Reach
# The distance from a site to a cluster is Euclidean, from the site to the
# centre of the cluster's cells. While sites are left beyond the reach, less a
# margin for the sampling and the legalization, a cluster is added within
# reach of the farthest one, at the site that covers the most of them
# (candidates 2.16 um apart). Rows in the channels in front of the SRAM pins
# lie more than 20 um from any other row, so these clusters may stand there.
set reach [expr {($spare_reach - $spare_reach_margin) * $dbu}]
set nearest [lrepeat [llength $samples] Inf]
proc cover {x y} {
    global samples nearest
    set index 0
    foreach sample $samples {
        set distance [expr {hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y)}]
        if {$distance < [lindex $nearest $index]} { lset nearest $index $distance }
        incr index
    }
}
foreach {name centre} $centres { cover {*}$centre }

proc uncovered {} {
    global samples nearest reach
    set found {}
    foreach sample $samples distance $nearest {
        if {$distance > $reach} { lappend found $sample }
    }
    return $found
}
for {set added 0} {1} {incr added} {
    set left [uncovered]
    if {![llength $left]} break
    set farthest [tcl::mathfunc::max {*}$nearest]
    lassign [lindex $samples [lsearch -exact -real $nearest $farthest]] far_x far_y
    set best ""
    foreach candidate $samples {
        lassign $candidate x y
        if {($x / $step) % 2 || ($y / $step) % 2 || hypot($x - $far_x, $y - $far_y) > $reach} continue
        set count 0
        foreach sample $left {
            if {hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y) <= $reach} { incr count }
        }
        if {$best eq "" || $count > [lindex $best 1]} { set best [list [list $x $y] $count] }
    }
    if {$best eq ""} { error "spares: no site within reach of [expr {$far_x / $dbu}] [expr {$far_y / $dbu}]" }
    lappend centres f$added [lindex $best 0]
    cover {*}[lindex $best 0]
}
puts [format "spares: %d clusters, %d added for reach, farthest sampled site %.1f um" \
    [expr {[llength $centres] / 2}] $added [expr {[tcl::mathfunc::max {*}$nearest] / $dbu}]]

# Cells
# Every cluster takes the same gates, one of the hold delay cells in turn and
# its flops. A quarter of the flops go on axil_clk: those of the axil_clk
# units' clusters, then those of the grid clusters nearest them, because
# axil_clk flops spread over the die made leaves of its small tree too wide to
# split below the slew aim. The other units' clusters keep theirs on clk.
set axil_xs {}
set axil_ys {}
foreach {name centre} $centres {
    if {"u_$name" ni $spare_axil_units} continue
    lappend axil_xs [lindex $centre 0]
    lappend axil_ys [lindex $centre 1]
}
set axil_x [expr {[tcl::mathop::+ {*}$axil_xs] / [llength $axil_xs]}]
set axil_y [expr {[tcl::mathop::+ {*}$axil_ys] / [llength $axil_ys]}]
set scan_enable [$block findNet scan_en]
set tie_master [$db findMaster $spare_tie_cell]
set flops {}
set cluster_index 0
set plan_cells {}
foreach {name centre} $centres {
    set cells {}
    foreach {kind master} $spare_gates { lappend cells $kind $master }
    lappend cells hold [lindex $hold_cells [expr {$cluster_index % [llength $hold_cells]}]]
    set flop_count [expr {"u_$name" in $spare_units ? $spare_unit_flops : $spare_cluster_flops}]
    if {"u_$name" in $spare_axil_units} {
        set axil_distance -1.0
    } elseif {"u_$name" in $spare_units} {
        set axil_distance Inf
    } else {
        set axil_distance [expr {hypot([lindex $centre 0] - $axil_x, [lindex $centre 1] - $axil_y)}]
    }
    for {set flop 0} {$flop < $flop_count} {incr flop} {
        lappend cells flop$flop $spare_flop_cell
        lappend flops [list spare_${name}_flop$flop $axil_distance]
    }
    lappend cells tie $spare_tie_cell
    dict set plan_cells $name $cells
    incr cluster_index
}
set axil_count [expr {round([llength $flops] / 4.0)}]
set flop_clocks {}
set index 0
foreach flop [lsort -real -index 1 $flops] {
    dict set flop_clocks [lindex $flop 0] [expr {$index < $axil_count ? "axil_clk" : "clk"}]
    incr index
}

# Creation
# Each cluster is packed into four rows around its centre, for the legalizer
# to snap, and every input is tied low by the cluster's own tie cell.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set spares {}
foreach {name centre} $centres {
    set cells [dict get $plan_cells $name]
    set tie [odb::dbInst_create $block $tie_master spare_${name}_tie]
    set low [odb::dbNet_create $block spare_${name}_low]
    [$tie findITerm L] connect $low
    set instances [list $tie]
    set width 0
    foreach {kind master_name} $cells {
        if {$kind eq "tie"} continue
        set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${name}_$kind]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            switch [$mterm getName] {
                SE { $iterm connect $scan_enable }
                CLK { $iterm connect [$block findNet [dict get $flop_clocks [$inst getName]]] }
                SI { }
                default { $iterm connect $low }
            }
        }
        lappend instances $inst
        incr width [[$inst getMaster] getWidth]
    }
    set row_width [expr {$width / $spare_cluster_rows}]
    lassign $centre centre_x centre_y
    set x0 [expr {$centre_x - $row_width / 2}]
    set x $x0
    set y [expr {$centre_y - $spare_cluster_rows * $row_height / 2}]
    foreach inst $instances {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        if {$x - $x0 >= $row_width} {
            set x $x0
            incr y $row_height
        }
    }
    lappend spares {*}$instances
}
global_connect

# Legalization
# The legalizer places the whole design, so every other cell goes back to its
# global placement afterwards. The spares stay FIRM from here on, and every
# legalizer after this works around them.
set design_cells {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    lappend design_cells [list $inst [$inst getOrient] {*}[$inst getLocation]]
}
set planned {}
foreach inst $spares { dict set planned $inst [$inst getLocation] }
detailed_placement
foreach cell $design_cells {
    lassign $cell inst orient x y
    $inst setOrient $orient
    $inst setLocation $x $y
}
set displacement 0
foreach inst $spares {
    lassign [dict get $planned $inst] x y
    lassign [$inst getLocation] new_x new_y
    set displacement [expr {max($displacement, abs($new_x - $x) + abs($new_y - $y))}]
    $inst setPlacementStatus FIRM
}
puts [format "spares: %d cells legalized, at most %.2f um from their planned place" \
    [llength $spares] [expr {double($displacement) / $dbu}]]

# Combinational spares, tie cells and tie nets are dont_touch from here on.
# The flops get it after the clock tree, whose builder must reconnect them.
foreach inst $spares {
    if {[[$inst getMaster] getName] ne $spare_flop_cell} { $inst setDoNotTouch 1 }
}
foreach {name centre} $centres { [$block findNet spare_${name}_low] setDoNotTouch 1 }

# Plan
# One line a spare: name, master, place, orientation, and its inputs with the
# net or clock port that each must stay on. Later stages hold the design to it.
set channel [open $flow_build/spares.plan w]
foreach inst $spares {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        lappend inputs [[$iterm getMTerm] getName] [$net getName]
    }
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $inputs]
}
close $channel

set kinds {}
foreach inst $spares { dict incr kinds [[$inst getMaster] getName] }
dict for {master count} $kinds { puts "spares: $count $master" }
puts "spares: [llength $spares] cells, [llength $flops] flops, [llength [lsearch -all [dict values $flop_clocks] axil_clk]] on axil_clk"
