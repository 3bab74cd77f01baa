# Detailed router's DRC on the final database, over every touched net's area

set eco_build $::env(ECO_BUILD)
set database $::env(TOUCHED_DRC_DB)
set report_file $::env(TOUCHED_DRC_REPORT)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each box reaches one micron past the net's wire, so its neighbours are
# checked against it too.
set margin [expr {1 * $dbu}]
set die [$block getDieArea]

set channel [open $eco_build/touched_nets.txt]
set names [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
if {![llength $names]} { error "touched_drc: no touched nets in $eco_build/touched_nets.txt" }

set marker_folder $::env(TOUCHED_DRC_MARKERS)
file mkdir $marker_folder
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set rows {}
set unique {}
set index 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "touched_drc: $name has no wire in $database" }
    # The wire's own bounding box comes back as a type that Tcl cannot read,
    # so it is gathered from the wire's shapes.
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set bounds {}
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![llength $bounds]} {
                set bounds [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            lassign $bounds x1 y1 x2 y2
            set bounds [list [expr {min($x1, [$shape xMin])}] [expr {min($y1, [$shape yMin])}] \
                [expr {max($x2, [$shape xMax])}] [expr {max($y2, [$shape yMax])}]]
        }
    }
    if {![llength $bounds]} { error "touched_drc: $name has an empty wire" }
    lassign $bounds x1 y1 x2 y2
    set x1 [expr {max($x1 - $margin, [$die xMin])}]
    set y1 [expr {max($y1 - $margin, [$die yMin])}]
    set x2 [expr {min($x2 + $margin, [$die xMax])}]
    set y2 [expr {min($y2 + $margin, [$die yMax])}]

    set marker_file $marker_folder/[incr index].rpt
    file delete $marker_file
    drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $marker_file
    # A missing report means the check did not run, which is never a pass.
    if {![file exists $marker_file]} { error "touched_drc: no marker report for $name" }

    # Boxes of nearby nets overlap, so a marker is counted once in the total.
    set markers 0
    set marker ""
    set report [open $marker_file]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            if {$marker ne ""} { dict set unique $marker 1 }
            set marker ""
            incr markers
        }
        append marker [string trim $line] " "
    }
    if {$marker ne ""} { dict set unique $marker 1 }
    close $report
    lappend rows [format "%-40s %10.3f %10.3f %10.3f %10.3f %8d  %s" $name \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
        [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] $markers $marker_file]
}

# A marker between a touched net and another net concerns the change. The check
# also marks end-of-line keepouts and notches within one net's own shapes, on the
# held nets of the base too, so those are counted apart. Markers among held nets
# alone lie on wires that the change left as they were.
set touched_names {}
foreach name $names { dict set touched_names $name 1 }
set own 0
set own_single 0
set held_only {}
set singles {}
dict for {marker _} $unique {
    set sources [lsort -unique [lmap {_ source} [regexp -all -inline {net:(\S+)} $marker] { set source }]]
    set mine [llength [lmap source $sources { if {[dict exists $touched_names $source]} { set source } else continue }]]
    if {!$mine} {
        lappend held_only $marker
    } elseif {[llength $sources] > 1 || [regexp {obs|inst:} $marker]} {
        incr own
        lappend owns $marker
    } else {
        incr own_single
        lappend singles $marker
    }
}

set channel [open $report_file w]
puts $channel [format "%-40s %10s %10s %10s %10s %8s  %s" net x1_um y1_um x2_um y2_um markers report]
foreach row $rows { puts $channel $row }
set held_single 0
foreach marker $held_only {
    if {[llength [regexp -all -inline {net:\S+} $marker]] == 1} { incr held_single }
}
puts $channel "touched DRC: [dict size $unique] markers in the boxes: $own between a touched net and another,\
    $own_single within one touched net, [llength $held_only] among held nets alone ($held_single within one held net)"
if {$own} { foreach marker $owns { puts $channel "  between: $marker" } }
foreach marker $singles { puts $channel "  within a touched net: $marker" }
foreach marker $held_only { puts $channel "  held only: $marker" }
if {$own} {
    puts $channel "FAIL touched DRC: $own markers between a touched net and another"
} else {
    puts $channel "PASS touched DRC: 0 markers between any of the [llength $names] touched nets and another net"
}
close $channel
puts "touched_drc: [dict size $unique] markers, $own between a touched net and another, $own_single within one touched net"
if {$own} { error "touched_drc: $own markers between a touched net and another" }
