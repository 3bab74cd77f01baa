# Clock tree, then setup and hold repair on the built tree

source flow/settings.tcl
source flow/libraries.tcl
read_db $flow_build/place.odb
source flow/constraints.tcl
source flow/reports.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# The platform takes clock wires at 51 ohm/um, but the tree runs on M5 and above at 19.
set_wire_rc -clock -layer $clock_wire_layer

# Clock gates beside their registers
# Each gate moves to the median of its registers, so its gated net stays short.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    $inst setLocation [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]] \
        [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    incr moved
}
puts "clock gates moved beside their registers: $moved"
detailed_placement

# Memory clocks aside
# The tree builder would give the six SRAMs a macro tree of their own and clock
# them far from their registers. Their pins come off the clock here and go back
# on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set iterm [$inst findITerm $sram_clock_pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
        error "[$inst getName] is not clocked straight from the clk port"
    }
    $iterm disconnect
    lappend srams $inst
}

# Tree
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_enable \
    -repair_clock_nets
set_propagated_clock [all_clocks]

# Leaf buffers beside their registers
# The tree builder left two leaf buffers of the NCO bank's snap gate by the root,
# 33 and 38 um west of their registers. Placement estimates read 42 ps at SS there,
# and the routed leaves 54 and 66 ps (run 25). A leaf buffer farther than 20 um
# from the centre of its registers moves there, with the dummy loads of its net.
set clock_leaf_reach 20
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers {}
    set loads {}
    set other 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            lappend registers $inst
        } elseif {[string match clkload* [$inst getName]]} {
            lappend loads $inst
        } elseif {[$iterm isInputSignal]} {
            incr other
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {![llength $registers] || $other} continue
    set sum_x 0
    set sum_y 0
    foreach inst $registers {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $registers]}]
    set centre_y [expr {$sum_y / [llength $registers]}]
    lassign [$driver getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    if {abs($x - $centre_x) + abs($y - $centre_y) <= $clock_leaf_reach * $dbu} continue
    foreach inst [list $driver {*}$loads] { $inst setLocation $centre_x $centre_y }
    incr moved
}
puts "leaf buffers moved to their registers: $moved"
detailed_placement
estimate_parasitics -placement

# Leaves over the slew aim
# The tree builder sizes the leaves of a small gated net by buffer load alone.
# In run 15 one leaf behind the sample input gate drove ten registers spread
# over 80 um, since the sample antenna registers sit by the west edge pins and
# the rest by the lanes, and its far pins read 73 ps at SS. Such a leaf is cut
# in two by location, and a second driver of the same size, fed from the same
# net, drives the far half from its centre.
proc split_leaf {net} {
    set block [ord::get_db_block]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
        error "clock leaf [$net getName] cannot be split"
    }

    # Two groups around the sinks farthest apart
    set seeds [list [lindex $sinks 0]]
    for {set round 0} {$round < 2} {incr round} {
        lassign [lindex $seeds end] - from_x from_y
        set far ""
        foreach sink $sinks {
            lassign $sink - x y
            set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
            if {$far eq "" || $distance > [lindex $far 1]} { set far [list $sink $distance] }
        }
        lappend seeds [lindex $far 0]
    }
    set centres [lmap seed [lrange $seeds 1 2] {lrange $seed 1 2}]
    for {set round 0} {$round < 8} {incr round} {
        set groups {{} {}}
        foreach sink $sinks {
            lassign $sink - x y
            set distances [lmap centre $centres {expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}}]
            set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
            lset groups $side [concat [lindex $groups $side] [list $sink]]
        }
        set centres [lmap group $groups {
            set sum_x 0
            set sum_y 0
            foreach sink $group { incr sum_x [lindex $sink 1]; incr sum_y [lindex $sink 2] }
            list [expr {$sum_x / max(1, [llength $group])}] [expr {$sum_y / max(1, [llength $group])}]
        }]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
        error "clock leaf [$net getName] has its sinks in one place"
    }

    set index [llength [$block getInsts]]
    set clone [odb::dbInst_create $block [$driver getMaster] clock_split_$index]
    set clone_net [odb::dbNet_create $block clock_split_net_$index]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$driver findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach sink [lindex $groups 1] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $clone_net
    }
    $driver setLocation {*}[lindex $centres 0]
    $clone setLocation {*}[lindex $centres 1]
    $clone setPlacementStatus PLACED
    puts "clock leaf [$net getName]: [llength [lindex $groups 1]] of [llength $sinks] sinks to [$clone getName]"
}

# The net that feeds a leaf's buffer, where that net has a buffer of its own
proc upper_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} { return $net }
        set upper [[$driver findITerm A] getNet]
        if {$upper eq "NULL"} { return $net }
        foreach upper_iterm [$upper getITerms] {
            if {[$upper_iterm isOutputSignal] && [string match BUF* [[[$upper_iterm getInst] getMaster] getName]]} {
                return $upper
            }
        }
    }
    return $net
}

proc leaf_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} { return 0 }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

for {set pass 1} {1} {incr pass} {
    set slow_leaves {}
    foreach pin [slow_clock_pins $clock_slew_aim register] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        # A leaf of four sinks or fewer is slow from the net above it, whose load each
        # split of the leaf only adds to, so that net is split instead, one level a
        # pass. In run 24 the lane word's gated tree left a leaf of one sink at 52 ps,
        # fed over 30 um from a buffer at the weight bank's edge.
        if {[llength [$net getITerms]] <= 5} { set net [upper_clock_net $net] }
        # A leaf down to one sink cannot be split. It stays, and the tree report
        # still stops the stage if it is over the limit.
        if {[llength [$net getITerms]] > 2} { dict set slow_leaves $net 1 }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [dict exists $slow_leaves $net]} continue
        set registers 0
        set buffered 0
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} $master]} { incr registers }
            if {[$iterm isOutputSignal] && [string match BUF* $master]} { set buffered 1 }
        }
        if {!$buffered} continue
        if {$registers && [leaf_span $net] > $clock_leaf_span} { dict set slow_leaves $net 1 }
    }
    puts "leaf split pass $pass: [dict size $slow_leaves] leaves over $clock_slew_aim ps or $clock_leaf_span um"
    if {![dict size $slow_leaves]} break
    if {$pass > 6} { error "clock leaves still over $clock_slew_aim ps after six splits" }
    foreach net [dict keys $slow_leaves] { split_leaf $net }
    estimate_parasitics -placement
}

# Walk back from a clock pin through the tree to its port, noting the first clock
# gate on the way; returns {port gate leaf_driver}.
proc clock_source {iterm} {
    set net [$iterm getNet]
    set gate ""
    set leaf ""
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [list [[lindex $bterms 0] getName] $gate $leaf] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} break
        if {$leaf eq ""} { set leaf $driver }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            if {$gate eq ""} { set gate [$driver getName] }
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    error "no clock port behind [[$iterm getInst] getName]"
}

# Registers grouped by clock and gate, each with its late clock arrival (ps) at
# the slow corner; the ungated registers of a clock form the group with gate "".
proc clock_groups {} {
    set groups {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || [[$inst getMaster] isBlock]} continue
        lassign [clock_source [$inst findITerm CLK]] port gate
        dict lappend groups [list $port $gate] [list $inst [get_property $pin arrival_max_rise]]
    }
    return $groups
}

proc group_mean {members} {
    set sum 0.0
    foreach member $members { set sum [expr {$sum + [lindex $member 1]}] }
    return [expr {$sum / [llength $members]}]
}

# Clock pins moved behind a chain of delay buffers
proc delay_clock_pins {iterms count location} {
    global clock_delay_buffer
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $clock_delay_buffer]
    for {set i 0} {$i < $count} {incr i} {
        set index [llength [$block getInsts]]
        set feed [[lindex $iterms 0] getNet]
        set buffer [odb::dbInst_create $block $master clock_delay_$index]
        set net [odb::dbNet_create $block clock_delay_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
    }
}

# Gated branches to the ungated registers' arrival
# The tree builder balances gated branches against free ones only coarsely
# (groups came out 90 ps apart), so each gate whose registers are clocked early
# gets buffers ahead of its clock pin until its registers meet the ungated ones.
for {set pass 1} {$pass <= 4} {incr pass} {
    set groups [clock_groups]
    set target [group_mean [dict get $groups {clk {}}]]
    set added 0
    dict for {key members} $groups {
        lassign $key port gate
        if {$port ne "clk" || $gate eq ""} continue
        set mean [group_mean $members]
        set count [expr {int(($target - $mean) / $clock_delay_step + 0.3)}]
        if {$count <= 0} continue
        set inst [$block findInst $gate]
        delay_clock_pins [list [$inst findITerm CLK]] $count [$inst getLocation]
        incr added $count
        puts [format "clock gate %s: %.1f ps against %.1f, %d buffers" $gate $mean $target $count]
    }
    puts "gate balance pass $pass: $added buffers"
    if {!$added} break
    estimate_parasitics -placement
}

# Memory clocks on the register tree
# Each SRAM gets two clock buffers of its own: a tap beside a sink of a tree
# net, and a driver beside the SRAM's clock pin. The SRAM asks for 50 ps of
# hold, against about 30 ps of clock to Q from the flops that feed it at FF, so
# the tap is moved up the tree a level at a time until the SRAM is clocked
# 20 ps ahead of the earliest of those flops at SS. A 40 ps lead took four
# levels, and the long branches from the trunks made those flops 25 ps later.
# Paths into the SRAMs have over 400 ps of setup to spare, and their read paths
# gain what the lead takes. With one buffer at the tap, the wire to the pin ran
# up to 40 um and the pin read 66.3 ps at TT in run 17. With one buffer at the
# pin, that wire loaded level-one trunks, and the register skew at FF rose 8 ps.
set sram_clock_lead 20
set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc nearest_sink {net x y} {
    set nearest ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match *_clock_tap [[$iterm getInst] getName]]} continue
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list [$iterm getInst] $distance] }
    }
    return [lindex $nearest 0]
}

# In the channel in front of the pin, on whichever side the SRAM faces
proc sram_buffer_location {sram buffer pin_x pin_y} {
    set master [$buffer getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$sram getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - [$master getWidth] - $dbu}]
    } else {
        set x [expr {[$box xMax] + $dbu}]
    }
    return [list $x [expr {$pin_y - [$master getHeight] / 2}]]
}

set sram_taps {}
foreach sram $srams {
    set pin_box [[$sram findITerm $sram_clock_pin] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set registers [feeding_registers $sram]
    if {![llength $registers]} { error "no register feeds [$sram getName]" }

    # Start from the leaf of the nearest ungated register among those that feed it
    set nearest ""
    foreach inst $registers {
        lassign [clock_source [$inst findITerm CLK]] port gate leaf
        if {$port ne "clk" || $gate ne ""} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $inst $distance $leaf] }
    }
    if {$nearest eq ""} { error "no ungated clk register feeds [$sram getName]" }
    set feed [[lindex $nearest 2] findITerm A]
    set feed [$feed getNet]

    set name [string map {. _ \\ "" [ "" ] ""} [$sram getName]]
    set tap [odb::dbInst_create $block $sram_tap_master ${name}_clock_tap]
    # A net named like its driver made SPEF readers take its nodes for pins
    # of that instance (STA-1652), and drop them.
    set tap_net [odb::dbNet_create $block ${name}_clock_feed]
    set buffer [odb::dbInst_create $block $sram_buffer_master ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $tap_net setSigType CLOCK
    $net setSigType CLOCK
    [$tap findITerm A] connect $feed
    [$tap findITerm Y] connect $tap_net
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $net
    [$sram findITerm $sram_clock_pin] connect $net
    $tap setLocation {*}[[nearest_sink $feed $pin_x $pin_y] getLocation]
    $buffer setLocation {*}[sram_buffer_location $sram $buffer $pin_x $pin_y]
    $tap setPlacementStatus PLACED
    $buffer setPlacementStatus PLACED
    dict set sram_taps $sram [list $tap $registers $pin_x $pin_y]
}

for {set pass 0} {$pass <= 8} {incr pass} {
    estimate_parasitics -placement
    set moved 0
    dict for {sram tap} $sram_taps {
        lassign $tap buffer registers pin_x pin_y
        set arrival [get_property [get_pins [$sram getName]/$sram_clock_pin] arrival_max_rise]
        set earliest [earliest_clock_arrival $registers arrival_max_rise]
        set feed [[$buffer findITerm A] getNet]
        puts [format "memory clock pass %d, %s: %.1f ps, earliest feeding flop %.1f ps, from %s" \
            $pass [$sram getName] $arrival $earliest [$feed getName]]
        if {$arrival <= $earliest - $sram_clock_lead} continue

        # One level up the tree
        set driver ""
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [llength [$feed getBTerms]]} {
            error "[$sram getName] reached the clock root [$feed getName] without its lead"
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set upper [[$driver findITerm $input] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $upper
        $buffer setLocation {*}[[nearest_sink $upper $pin_x $pin_y] getLocation]
        incr moved
    }
    if {!$moved} break
    if {$pass == 8} { error "memory clocks did not reach their lead" }
}
detailed_placement

# axil_clk to the insertion delay of clk
# The crossings between the two clocks are timed as synchronous, so the whole
# axil_clk tree is delayed at its root by a chain of buffers beside the pin.
set pin_box [[lindex [[$block findBTerm axil_clk] getBPins] 0] getBBox]
set pin_location [list [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - 1000}]]
# Half the buffers that the step predicts go in at a time, and the step is
# measured again from what they gave.
set step $clock_delay_step
set lag [expr {[mean_clock_arrival clk] - [mean_clock_arrival axil_clk]}]
while {[set count [expr {int($lag / $step + 0.5)}]] > 0} {
    set count [expr {($count + 1) / 2}]
    delay_clock_pins [[[$block findBTerm axil_clk] getNet] getITerms] $count $pin_location
    estimate_parasitics -placement
    set remaining [expr {[mean_clock_arrival clk] - [mean_clock_arrival axil_clk]}]
    puts [format "axil_clk: %.1f ps behind clk, %d buffers at the root, %.1f ps left" $lag $count $remaining]
    set step [expr {max(1.0, ($lag - $remaining) / $count)}]
    set lag $remaining
}

global_connect
detailed_placement

source flow/restitch.tcl

# Spare flops are held from here on. Before the tree they stay free, because
# the tree builder must reconnect their clock pins.
set_dont_touch [get_cells spare_*_flop*]

# Port budgets now count from the built tree, so the SDC is read again.
set ::clock_tree_built 1
source flow/constraints.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
stage_reports cts_tree
clock_reports cts_tree
clock_tree_report cts_tree
check_spares cts_tree
write_db $flow_build/cts_tree.odb

# Setup repair at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_reports cts
clock_reports cts
clock_tree_report cts
check_spares cts
write_db $flow_build/cts.odb
