# Timing ECO on the routed database, from extracted parasitics

source flow/settings.tcl
source flow/libraries.tcl
read_db $flow_build/route.odb
set ::clock_tree_built 1
source flow/constraints.tcl
source flow/reports.tcl

set block [ord::get_db_block]
# The same layers as the route stage, for the new nets' guides
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $route_layer_adjustment

# Extracted timing at both corners
# The route stage's SPEF is read rather than extracted here, since extraction
# rewrites every wire of the session's database and the detailed router then
# took all of them for unrouted.
foreach corner {slow fast} {
    read_spef -corner $corner $flow_build/route.spef
}
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_violations [sta::max_slew_violation_count]

# The ECO adds no clock buffer and moves no clock pin, so a register or SRAM
# clock pin over the limit at SS stops it. The tree stage holds the tree to the
# limit.
set slow_clock_pins [slow_clock_pins $clock_slew_limit]
if {[llength $slow_clock_pins]} {
    foreach pin [lrange $slow_clock_pins 0 9] {
        puts [format "eco: clock pin %s at %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
    }
    error "eco: [llength $slow_clock_pins] clock pins over $clock_slew_limit ps at SS"
}
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew violations" \
    $setup_worst $hold_worst $slew_violations]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    > $flow_build/reports/eco_start.hold_paths.rpt

# Vt recovery
# Setup repair on estimates leaves SLVT cells on paths that have slack to spare
# once extracted (in run 16, 5,158 of 5,324 had over 60 ps at SS), and SLVT
# leaks several times what LVT does. The two flavours share their layout but
# the implant, so a swap needs no new routing. Cells with more than
# vt_recovery_slack on every output go back to LVT. Swapped cells on a path
# that then falls below the floor, or that load one of its nets, return to
# SLVT. A path already below the floor holds no candidate, so it keeps its
# cells, and the stage stops only if the worst slack ends lower than it began.
proc leakage_mw {} {
    tee -quiet -variable text {report_power -corner slow}
    foreach line [split $text \n] {
        if {[regexp {^Total\s+\S+\s+\S+\s+(\S+)} $line -> leakage]} { return [expr {$leakage * 1e3}] }
    }
    error "eco: no total in report_power"
}
set leakage_before [leakage_mw]
set slvt_before 0
set swapped {}
foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {![string match *_SL $cell] || [string match FILLER* $cell] || [string match TAPCELL* $cell]} continue
    if {[string match spare_* [get_full_name $inst]]} continue
    incr slvt_before
    set outputs [get_pins -of_objects $inst -filter "direction==output"]
    if {![llength $outputs]} continue
    set keep 0
    foreach pin $outputs {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack < $vt_recovery_slack
            || [get_property $pin slew_max] > $vt_recovery_slew} { set keep 1 }
    }
    if {$keep} continue
    replace_cell $inst [string range $cell 0 end-2]L
    dict set swapped [get_full_name $inst] $cell
}
# After thousands of swaps the incremental timing update left stale endpoint
# slacks (a worst of -834.6 ps where a full update gave +16.1 ps on run 16's
# database), so timing is updated in full after each round.
sta::find_timing_cmd 1

proc return_to_slvt {name} {
    upvar swapped swapped
    if {![dict exists $swapped $name]} { return 0 }
    replace_cell [get_cells $name] [dict get $swapped $name]
    dict unset swapped $name
    return 1
}
for {set round 1} {1} {incr round} {
    set returned 0
    foreach path [find_timing_paths -path_delay max -slack_max $vt_recovery_floor -group_path_count 10000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            incr returned [return_to_slvt [get_full_name [$pin instance]]]
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"] {
                incr returned [return_to_slvt [get_full_name [$load instance]]]
            }
        }
    }
    sta::find_timing_cmd 1
    puts "eco: Vt recovery round $round, $returned cells back to SLVT"
    if {!$returned} break
    if {$round == 8} { error "eco: Vt recovery still returning cells after $round rounds" }
}
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_after [sta::max_slew_violation_count]
set setup_bound [expr {min($setup_worst, $vt_recovery_floor)}]
if {$setup_after < $setup_bound - 0.01 || $slew_after > $slew_violations} {
    error [format "eco: Vt recovery left setup at %.2f ps against %.2f, %d slew violations" \
        $setup_after $setup_bound $slew_after]
}
puts [format "eco: Vt recovery, %d of %d SLVT cells to LVT, leakage at SS %.3f to %.3f mW, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
    [dict size $swapped] $slvt_before $leakage_before [leakage_mw] $setup_worst $setup_after $hold_worst $hold_after]
set setup_worst $setup_after
set hold_worst $hold_after

# Clock gates with a far buffer
# The tree stage's leaf split can leave a gate driving a second buffer far away.
# In run 25 the sample input gate, an ICGx1, drove one 50 um off, and its port
# registers were clocked 48.9 ps after the mean of the port registers at SS,
# over the 40.7 ps that sign-off allows. A gate whose gated net reaches more than
# 20 um is sized to ICGx2, which took those registers 39 ps earlier.
set far_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    lassign [$inst getLocation] x y
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        if {abs($sink_x - $x) + abs($sink_y - $y) > 20 * [$block getDbUnitsPerMicron]} {
            lappend far_gates [$inst getName]
            break
        }
    }
}

# With nothing to mend, the routed database goes on as it is.
if {$setup_worst >= $setup_margin && $hold_worst >= $hold_aim && $slew_violations == 0 && ![llength $far_gates]} {
    puts "eco: no violation, the routed database is final with its Vt swaps; 0 nets routed again"
    check_spares eco
    write_db $flow_build/final.odb
    write_def $flow_build/final.def
    file copy -force $flow_build/route.spef $flow_build/eco.spef
    exit
}

# Cells and connections before the edits
set before_cells {}
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set before_nets [$net getName] [net_pins $net] }
}

# Edits
remove_fillers
global_route -start_incremental

foreach name $far_gates {
    set gate [get_cells -quiet $name]
    if {[llength $gate] != 1} { error "eco: clock gate $name not found in the timer" }
    replace_cell $gate ICGx2_ASAP7_75t_L
    puts "eco: clock gate $name sized to ICGx2, its gated net reaches over 20 um"
}

# Long SRAM write data nets reached 0.37 ns of slew at SS once extracted, over
# the 0.32 ns limit, so slew is repaired with a margin first.
repair_design -slew_margin $eco_slew_margin
if {$setup_worst < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
repair_hold $eco_hold_margin

# Only new and resized cells move in legalization.
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }

# Nets whose pins changed or moved lose their wires and are routed again.
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        dict set changed_cells $name 1
    }
}
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set changed [expr {![dict exists $before_nets [$net getName]] || [dict get $before_nets [$net getName]] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} { set changed 1 }
    }
    if {$changed} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend unrouted [$net getName]
    }
}
# Nets on the cells beside a pin on which the router stops (below). In the
# first ECO of run 11 these nets kept their wires, and the router stopped on
# four such pins; cells are binned by 5 um squares to find them.
set bin_size [expr {5 * [$block getDbUnitsPerMicron]}]
set bins {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend bins [expr {[$box xMin] / $bin_size}],[expr {[$box yMin] / $bin_size}] $inst
}
proc unroute_near {inst distance} {
    upvar unrouted unrouted
    global bins bin_size
    set reach [expr {round($distance * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    set count 0
    for {set bx [expr {$x0 / $bin_size - 1}]} {$bx <= $x1 / $bin_size} {incr bx} {
        for {set by [expr {$y0 / $bin_size - 1}]} {$by <= $y1 / $bin_size} {incr by} {
            if {![dict exists $bins $bx,$by]} continue
            foreach other [dict get $bins $bx,$by] {
                if {[[$other getMaster] isBlock]} continue
                set other_box [$other getBBox]
                if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
                    odb::dbWire_destroy [$net getWire]
                    lappend unrouted [$net getName]
                    incr count
                }
            }
        }
    }
    return $count
}
puts "eco: [dict size $changed_cells] cells new, resized or moved; [llength $unrouted] nets to route"
global_route -end_incremental -congestion_report_file $flow_build/reports/eco_congestion.rpt

# The clock tree's root nets carry a double-spacing rule for the router. The
# database keeps their pin vias as tapered, on the default rule (TAPER in the
# DEF), but the router reading the routed database back judged those vias by
# the double spacing against the rails: about 700 markers on M1 and M2 in runs
# 10 and 11, where the route stage that drew them left none. They cost three
# passes over the whole block, and a route of every net could not clear them
# (run 11). The ECO unroutes no clock net, sign-off's deck knows no such
# rule, and the wires that the router leaves in place keep their spacing.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "eco: spacing rule taken off $ndr_nets clock nets"

# Detailed route of the unrouted nets
# The router can stop on a pin of a net that kept its wires, finding it
# without an access point (DRT-1231). Run 11 stopped on four such pins, each
# about 25 minutes in, with the markers above still open; run 12 did not stop.
# On a stop, that pin's net and the nets on the cells within 1 um of it lose
# their wires, and the route runs again.
set route_attempts 5
for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
        tee -variable route_output [list detailed_route \
            -output_drc $flow_build/reports/eco_drc.rpt \
            -droute_end_iter $route_iterations \
            -verbose 1]
    } message]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_output]
    if {$message ne "DRT-1231" || ![llength $pins] || $attempt >= $route_attempts} {
        error "eco: detailed route failed on attempt $attempt: $message"
    }
    set pin [lindex $pins 1]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance for the pin $pin" }
    set count 0
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend unrouted [$net getName]
        incr count
    }
    incr count [unroute_near $inst 1.0]
    if {!$count} { error "eco: $pin has no access point, and no routed net is left beside it" }
    puts "eco: $pin has no access point, attempt $attempt; $count nets on it and within 1 um lose their wires"
}
puts "eco: detailed route ended on attempt $attempt"
check_antennas

filler_placement $filler_cells
check_placement -verbose
global_connect

set markers [drc_markers $flow_build/reports/eco_drc.rpt]
puts "eco: $markers DRC markers left by the router, [llength [lsort -unique $unrouted]] nets routed"
if {$markers} { error "eco: the router left $markers markers" }

check_spares eco
write_db $flow_build/final.odb
write_def $flow_build/final.def

extracted_reports eco
