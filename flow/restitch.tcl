# Scan chains again once the clock tree is built, sourced by the clock tree stage

# The stitch after global placement orders each band by place alone, so
# neighbours in a chain hang on different leaves and gates, and shift at FF then
# asks for strings of hold buffers. Here each chain takes whole leaves, and
# within it a leaf's flops follow one another. Between leaves a chain steps to a
# leaf clocked no later than the last one where a near one exists.

set block [ord::get_db_block]
set scan_masters [lsort -unique [dict values $scan_master_map]]
set dbu [$block getDbUnitsPerMicron]

# Flops by clock and leaf
set leaves {}
set flop_count 0
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock_pin [$inst findITerm CLK]
    lassign [clock_source $clock_pin] port gate
    if {$port ni {clk axil_clk}} {
        error "scan flop [$inst getName] is clocked from '$port', neither clk nor axil_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend leaves [list $port [[$clock_pin getNet] getName]] \
        [list $inst $x $y [get_property $pin arrival_max_rise]]
    incr flop_count
}

# Head net and tail pin of each chain
# The head is the first net from scan_in that reaches a scan input. The tail is
# the input of the buffer nearest the chain along the path back from scan_out.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

proc is_buffer {inst} { return [string match BUF* [[$inst getMaster] getName]] }

set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        set reaches_scan_input 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} { set reaches_scan_input 1 }
            if {[is_buffer [$iterm getInst]]} { set next [[[$iterm getInst] findITerm Y] getNet] }
        }
        if {$reaches_scan_input || $next eq ""} break
        set net $next
    }
    if {!$reaches_scan_input} { error "scan_in\[$chain\] reaches no scan input" }
    dict set heads $chain $net

    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set tail ""
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]] || [load_count $net] != 1} break
        set tail [[$driver getInst] findITerm A]
        set net [$tail getNet]
    }
    if {$tail eq "" || [driver_of $net] eq ""} {
        error "scan_out\[$chain\] is not driven through a buffer of its own"
    }
    dict set tails $chain $tail
}

# Leaves to chains
# Each domain's leaves go to its chains from west to east by their centre, so
# every chain takes whole leaves and about the same number of flops.
set axil_count [llength $scan_axil_chains]
set clk_indices {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {$chain ni $scan_axil_chains} { lappend clk_indices $chain }
}
set chain_leaves {}
foreach {domain indices} [list clk $clk_indices axil_clk $scan_axil_chains] {
    set domain_leaves {}
    set total 0
    dict for {key members} $leaves {
        if {[lindex $key 0] ne $domain} continue
        set sum_x 0.0
        set sum_y 0.0
        set sum_arrival 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
            set sum_arrival [expr {$sum_arrival + [lindex $member 3]}]
        }
        set size [llength $members]
        lappend domain_leaves [list $members [expr {$sum_x / $size}] [expr {$sum_y / $size}] \
            [expr {$sum_arrival / $size}]]
        incr total $size
    }
    set count [llength $indices]
    set placed 0
    foreach leaf [lsort -real -index 1 $domain_leaves] {
        set size [llength [lindex $leaf 0]]
        set slot [expr {min($count - 1, int(($placed + $size / 2.0) * $count / $total))}]
        dict lappend chain_leaves [lindex $indices $slot] $leaf
        incr placed $size
    }
}

# Leaf order within a chain
# The leaves climb the west half of the chain's span and come back down the
# east half. From each leaf the chain moves to one of the next few leaves in
# that order, the one nearest once every ps that its clock comes later than the
# last leaf's, beyond the tolerance, counts as the skew weight in um.
set lookahead 4
set skew_tolerance 10.0
set skew_weight 2.0
proc distance {x1 y1 x2 y2} { return [expr {abs($x1 - $x2) + abs($y1 - $y2)}] }

set plan {}
dict for {chain chain_leaf_list} $chain_leaves {
    set xs [lsort -real [lmap leaf $chain_leaf_list { lindex $leaf 1 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach leaf $chain_leaf_list {
        if {[lindex $leaf 1] < $middle} { lappend up $leaf } else { lappend down $leaf }
    }
    set pending [concat [lsort -real -index 2 $up] [lsort -real -decreasing -index 2 $down]]

    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set last_arrival ""
    set order {}
    while {[llength $pending]} {
        set best ""
        for {set index 0} {$index < min($lookahead, [llength $pending])} {incr index} {
            lassign [lindex $pending $index] members centre_x centre_y arrival
            set cost [expr {[distance $x $y $centre_x $centre_y] / double($dbu)}]
            if {$last_arrival ne ""} {
                set cost [expr {$cost + $skew_weight * max(0.0, $arrival - $last_arrival - $skew_tolerance)}]
            }
            if {$best eq "" || $cost < [lindex $best 1]} { set best [list $index $cost] }
        }
        set leaf [lindex $pending [lindex $best 0]]
        set pending [lreplace $pending [lindex $best 0] [lindex $best 0]]

        # Flops of the leaf, each to the nearest one left
        set members [lindex $leaf 0]
        while {[llength $members]} {
            set nearest ""
            for {set index 0} {$index < [llength $members]} {incr index} {
                lassign [lindex $members $index] inst flop_x flop_y
                set span [distance $x $y $flop_x $flop_y]
                if {$nearest eq "" || $span < [lindex $nearest 1]} { set nearest [list $index $span] }
            }
            set member [lindex $members [lindex $nearest 0]]
            set members [lreplace $members [lindex $nearest 0] [lindex $nearest 0]]
            lappend order [lindex $member 0]
            lassign $member inst x y
        }
        set last_arrival [lindex $leaf 3]
    }
    if {[llength $order] > $scan_chain_max} {
        error "chain $chain takes [llength $order] flops, over $scan_chain_max"
    }
    dict set plan $chain $order
}

# Rewire
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { [$inst findITerm SI] disconnect }
}
set stitched 0
dict for {chain order} $plan {
    set previous [dict get $heads $chain]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        incr stitched
    }
    set tail [dict get $tails $chain]
    $tail disconnect
    $tail connect $previous
    puts [format "scan chain %2d: %4d flops again, on %s" $chain [llength $order] \
        [expr {$chain in $scan_axil_chains ? "axil_clk" : "clk"}]]
}
if {$stitched != $flop_count} { error "$stitched of $flop_count scan flops stitched again" }

# Buffers left driving nothing, spares aside
set removed 0
for {set pass 0} {$pass < 8} {incr pass} {
    set found 0
    foreach inst [$block getInsts] {
        if {![is_buffer $inst] || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
        if {[[$inst findITerm A] getNet] eq "NULL"} continue
        if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} continue
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        odb::dbInst_destroy $inst
        incr found
    }
    incr removed $found
    if {!$found} break
}
puts "scan stitch after the tree: $stitched flops in [dict size $plan] chains, $removed idle buffers removed"
