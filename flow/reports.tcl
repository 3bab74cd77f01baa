# Stage reports: area, cell mix, slack by clock and the worst paths

proc worst_slack {group delay {scene ""}} {
    set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set paths [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1 {*}$scenes]
    if {![llength $paths]} { return "none" }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# Registers that drive an SRAM's inputs, found back through the logic in front of them
proc feeding_registers {sram} {
    global sram_clock_pin
    set frontier {}
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $sram_clock_pin} continue
        if {[$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
    }
    set seen {}
    set registers {}
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                    dict set registers [$inst getName] $inst
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                }
            }
        }
        set frontier $next
    }
    return [dict values $registers]
}

proc earliest_clock_arrival {registers property} {
    set arrivals {}
    foreach inst $registers { lappend arrivals [get_property [get_pins [$inst getName]/CLK] $property] }
    return [tcl::mathfunc::min {*}$arrivals]
}

# Mean late clock arrival at SS over the registers of a clock
proc mean_clock_arrival {clock} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
        if {[get_property [$pin instance] is_memory] || [string match ICG* [get_property [$pin instance] ref_name]]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Each SRAM's clock against the earliest flop that feeds it, late at SS and
# early at FF, and the hold buffers in the design
proc sram_clock_report {channel} {
    global sram_master sram_clock_pin
    set hold_buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} { incr hold_buffers }
    }
    puts $channel "hold_buffers: $hold_buffers"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        set registers [feeding_registers $inst]
        set pin [get_pins [$inst getName]/$sram_clock_pin]
        puts $channel [format "sram_clock %s: %d feeding flops, SS late %.1f ps against %.1f, FF early %.1f ps against %.1f" \
            [$inst getName] [llength $registers] \
            [get_property $pin arrival_max_rise] [earliest_clock_arrival $registers arrival_max_rise] \
            [get_property $pin arrival_min_rise] [earliest_clock_arrival $registers arrival_min_rise]]
    }
}

proc stage_reports {stage} {
    global flow_build
    set block [ord::get_db_block]
    set report [open $flow_build/reports/$stage.rpt w]

    # Area and cell mix
    set cells 0
    set slvt 0
    set flops 0
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match *_SL [$master getName]]} { incr slvt }
        if {[regexp {^(SDF|DFF)} [$master getName]]} { incr flops }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts $report "stage: $stage"
    puts $report "cells: $cells"
    puts $report "flops: $flops"
    puts $report [format "cell_area_um2: %.1f" $area]
    puts $report [format "core_area_um2: %.1f" $core_area]
    puts $report [format "slvt_share_pct: %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]

    # Slack with scan_en and test_mode free, as the flow times it
    foreach clock {clk axil_clk} {
        foreach corner {slow fast} {
            puts $report "setup_slack_${clock}_${corner}_ps: [worst_slack $clock max $corner]"
            puts $report "hold_slack_${clock}_${corner}_ps: [worst_slack $clock min $corner]"
        }
    }
    puts $report "hold_slack_asynchronous_ps: [worst_slack asynchronous min]"
    puts $report [format "setup_tns_ps: %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

    # Slack in functional mode
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    foreach clock {clk axil_clk} {
        puts $report "func_setup_slack_${clock}_ps: [worst_slack $clock max]"
    }
    puts $report [format "func_setup_tns_ps: %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    unset_case_analysis [get_ports {scan_en test_mode}]
    sram_clock_report $report
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    close $report

    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
        -digits 1 > $flow_build/reports/$stage.paths.rpt
    unset_case_analysis [get_ports {scan_en test_mode}]
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
        -digits 1 > $flow_build/reports/$stage.hold_paths.rpt
    check_setup -verbose > $flow_build/reports/$stage.check_setup.rpt
    report_design_area
    puts [exec cat $flow_build/reports/$stage.rpt]
}

# Clock arrivals: the spread of each clock's registers and the worst port register
# against the mean, as late arrival at SS and early arrival at FF
proc clock_reports {stage} {
    global flow_build
    set report [open $flow_build/reports/$stage.clocks.rpt w]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set port_registers {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        dict set port_registers [get_full_name [[get_property $path endpoint] instance]] 1
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[$start is_top_level_port]} continue
        dict set port_registers [get_full_name [$start instance]] 1
    }
    foreach clock {clk axil_clk} {
        foreach {side property} {late arrival_max_rise early arrival_min_rise} {
            set arrivals {}
            set ports {}
            foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
                set instance [get_full_name [$pin instance]]
                if {[get_property [$pin instance] is_memory] || [string match ICG* [get_property [$pin instance] ref_name]]} continue
                set arrival [get_property $pin $property]
                lappend arrivals $arrival
                if {[dict exists $port_registers $instance]} { lappend ports [list $arrival $instance] }
            }
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set worst {0 none}
            foreach port $ports {
                if {abs([lindex $port 0] - $mean) > abs([lindex $worst 0])} {
                    set worst [list [expr {[lindex $port 0] - $mean}] [lindex $port 1]]
                }
            }
            puts $report [format "%s %s: %d registers, mean %.1f ps, from %.1f to %.1f; %d port registers, worst %+.1f ps at %s" \
                $clock $side [llength $arrivals] $mean [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] \
                [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] [llength $ports] {*}$worst]
        }
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    close $report
    puts [exec cat $flow_build/reports/$stage.clocks.rpt]
}

# Timing of a routed database from extracted parasitics, one SPEF read for each corner
proc extracted_reports {stage} {
    global flow_build platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $flow_build/$stage.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_build/$stage.spef
    }
    stage_reports $stage
    clock_reports $stage
}

# Markers left in a detailed router's report
proc drc_markers {file} {
    set count 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $channel
    return $count
}

# Register and SRAM clock pins slower than a limit, at the worst loaded corner
proc slow_clock_pins {limit {kinds {register SRAM}}} {
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set kind [expr {[get_property [$pin instance] is_memory] ? "SRAM" : "register"}]
        if {$kind ni $kinds} continue
        if {[get_property $pin slew_max] > $limit} { lappend found $pin }
    }
    return $found
}

# The clock tree: register and SRAM clock slew, insertion delay and skew by
# clock, the tree's cells and clock power at SS. Stops the stage on a clock pin
# over the slew limit.
proc clock_tree_report {stage} {
    global flow_build clock_slew_limit
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set report [open $flow_build/reports/$stage.tree.rpt w]

    # Clock pin slew
    set worst {register {0 none} SRAM {0 none}}
    foreach pin [sta::all_registers -clock_pins] {
        set kind [expr {[get_property [$pin instance] is_memory] ? "SRAM" : "register"}]
        set slew [get_property $pin slew_max]
        if {$slew > [lindex [dict get $worst $kind] 0]} { dict set worst $kind [list $slew [get_full_name $pin]] }
    }
    set slow 0
    foreach kind {register SRAM} {
        set count [llength [slow_clock_pins $clock_slew_limit $kind]]
        puts $report [format "%s clock pin slew, SS: worst %.1f ps at %s; %d pins over %.0f ps" \
            $kind {*}[dict get $worst $kind] $count $clock_slew_limit]
        incr slow $count
    }

    # Insertion delay and skew
    foreach clock {clk axil_clk} {
        foreach {side property} {"SS late" arrival_max_rise "FF early" arrival_min_rise} {
            set registers {}
            set memories {}
            foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
                if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
                if {[get_property [$pin instance] is_memory]} {
                    lappend memories [get_property $pin $property]
                } else {
                    lappend registers [get_property $pin $property]
                }
            }
            set low [tcl::mathfunc::min {*}$registers]
            set high [tcl::mathfunc::max {*}$registers]
            set line [format "insertion %s %s: %d registers %.1f to %.1f ps, skew %.1f ps" \
                $clock $side [llength $registers] $low $high [expr {$high - $low}]]
            if {[llength $memories]} {
                append line [format "; %d SRAMs %.1f to %.1f ps" [llength $memories] \
                    [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories]]
            }
            puts $report $line
        }
    }

    # Cells that drive a clock net
    set masters {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} continue
            dict incr masters [$master getName]
        }
    }
    set total 0
    set total_area 0.0
    foreach name [lsort [dict keys $masters]] {
        set master [[ord::get_db] findMaster $name]
        set count [dict get $masters $name]
        set area [expr {$count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        puts $report [format "tree cells %s: %d, %.2f um2" $name $count $area]
        incr total $count
        set total_area [expr {$total_area + $area}]
    }
    puts $report [format "tree cells: %d, %.2f um2" $total $total_area]

    # Clock power at SS
    # The flow has no activity file, so data nets toggle at the default rate. The
    # clock group counts the tree's buffers and gates, not the register clock pins.
    tee -quiet -variable power_text {report_power -corner slow}
    set clock_power ""
    foreach line [split $power_text \n] {
        if {[regexp {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
            set clock_power $total
        }
    }
    if {![string is double -strict $clock_power]} {
        close $report
        error "clock_tree_report: no clock group in report_power"
    }
    puts $report [format "clock power, SS, default activity: %.3f mW" [expr {$clock_power * 1e3}]]
    close $report
    puts [exec cat $flow_build/reports/$stage.tree.rpt]
    if {$slow} {
        error "clock_tree_report: $slow register or SRAM clock pins over $clock_slew_limit ps at SS"
    }
}
