# Scan stitch by location, sourced after global placement

set block [ord::get_db_block]
set db [ord::get_db]

# Clock domain of a flop: follow its clock pin back through clock gates to a port.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            error "clock of [$inst getName] passes $master [$driver getName]; stitch before the clock tree"
        } else {
            return ""
        }
    }
    return ""
}

set scan_masters [lsort -unique [dict values $scan_master_map]]
set domains {clk {} axil_clk {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set root [clock_root $inst]
    if {![dict exists $domains $root]} {
        error "scan flop [$inst getName] is clocked from '$root', neither clk nor axil_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst $x $y]
}

# Split a domain's flops into vertical bands of equal count from west to east.
# Each band is one chain, which climbs the west half of its band from the south
# edge and comes back down the east half, so it starts and ends near its ports.
proc band_chains {flops count} {
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set chains {}
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]
        set half [expr {[llength $members] / 2}]
        set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
        lappend chains [concat $up $down]
    }
    return $chains
}

set axil_count [llength $scan_axil_chains]
set clk_indices {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {$chain ni $scan_axil_chains} { lappend clk_indices $chain }
}
set plan {}
foreach {domain indices} [list clk $clk_indices axil_clk $scan_axil_chains] {
    set flops [dict get $domains $domain]
    if {[llength $flops] > [llength $indices] * $scan_chain_max} {
        error "[llength $flops] $domain flops exceed [llength $indices] chains of $scan_chain_max"
    }
    foreach index $indices members [band_chains $flops [llength $indices]] {
        dict set plan $index $members
    }
}

# Output net of a pin, made when the pin drives nothing yet
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
dict for {index members} $plan {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    set position 0
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN] "scan_chain${index}_$position"]
        incr position
    }

    # The scan output keeps a buffer of its own; the RTL's tie-low behind it is released.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set port_net [$scan_out getNet]
    set driver ""
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        if {$port_net ne "NULL"} {
            $scan_out disconnect
            if {[$port_net getName] eq "scan_out\[$index\]"} {
                $port_net rename "scan_out_tie$index"
            }
        }
        set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
        $scan_out connect $port_net
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        set box [[lindex [$scan_out getBPins] 0] getBBox]
        $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
        $buffer setPlacementStatus PLACED
    }
    puts [format "scan chain %2d: %4d flops on %s" $index [llength $members] \
        [expr {$index in $scan_axil_chains ? "axil_clk" : "clk"}]]
}

# Tie cells left driving nothing, spares aside
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $inst
    }
}
global_connect
