# Flat timing of one slice alone or of the row of eight, on one corner (sta)

set views $::env(TOP_VIEWS)
set corner_name $::env(TOP_CORNER)
set scope $::env(TOP_SCOPE)
set output $::env(TOP_BUILD)
file mkdir $output

set failed 0
proc fail {message} {
    puts "top_flat: $message"
    incr ::failed
}

set netlist $views/valleybrook.v
set spef $views/valleybrook_$corner_name.spef
set alone_table $output/alone_$corner_name.tsv
set inputs [list $netlist $spef]
if {$scope eq "row"} {
    lappend inputs $alone_table
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "top_flat: $file is missing"
        puts "top_flat: FAIL"
        exit 1
    }
}

# Liberty of this corner alone
# With both corners loaded the FF arcs would take the SS clock-to-output delays.
# The kit's suppression list calls OpenROAD's suppress_message, which sta names suppress_msg.
proc suppress_message {tool id} {
    suppress_msg $id
}
source flow/settings.tcl
set library_corners [dict get {ss {slow SS} ff {fast FF}} $corner_name]
source flow/libraries.tcl

# Functional mode of the slices
# Each slice gets separate clocks (clk_K, axil_clk_K) on separate row ports, so that
# its clock enters through one driving cell as in the block's sign-off (a shared
# port would drive eight clock nets from one cell) and a source latency can move it
# against its neighbours. The clocks share period and edges and stand in no clock
# group, so paths between slices are timed as synchronous. Other slice pins get no
# port and no input or output delay, which leaves their paths to the block's
# sign-off.
proc constrain {clock_ports} {
    foreach {index clk axil_clk} $clock_ports {
        create_clock -name clk_$index -period 813.8 [get_ports $clk]
        create_clock -name axil_clk_$index -period 1627.6 [get_ports $axil_clk]
        set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports [list $clk $axil_clk]]
    }
    set_clock_uncertainty -setup 25 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
    set_propagated_clock [all_clocks]

    # Pin skew between clk and axil_clk of each slice
    # As in the block's constraints, the crossings carry the 15 ps on top of the
    # general uncertainty, which an inter-clock uncertainty replaces.
    set pin_skew 15
    foreach {index clk axil_clk} $clock_ports {
        foreach {from to} [list clk_$index axil_clk_$index axil_clk_$index clk_$index] {
            set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {25 + $pin_skew}]
            set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {8 + $pin_skew}]
        }
    }

    # Scan shift and test bypasses are off in functional mode.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]

    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
    # The SRAM has only a typical view, so it gets twice the derate.
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}

# Parasitic annotation
# A driver may lack parasitics only where it drives no pin: the clock tree's dummy
# loads (clkload*) and the unused address bits of the AXI4-Lite port.
proc check_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set section ""
    set unloaded 0
    set missing 0
    set partial 0
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
            set section unannotated
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
            set section partial
        } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
            incr partial
            puts "top_flat: $::scope driver $name is partly annotated"
        } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line]} {
            continue
        } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
            # A top port's net carries the port's name.
            set pin [get_pins -quiet $name]
            set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
            set loads 0
            if {$net ne "" && $net ne "NULL"} {
                foreach other [get_pins -quiet -of_objects $net] {
                    incr loads [expr {[$other is_leaf] && [$other is_load]}]
                }
            }
            if {$loads} {
                incr missing
                puts "top_flat: $::scope driver $name is not annotated"
            } else {
                incr unloaded
            }
        } elseif {[string trim $line] ne ""} {
            fail "$::scope annotation report line not understood: $line"
        }
    }
    if {$section ne "partial"} {
        fail "$::scope annotation report incomplete"
    }
    puts "top_flat: $::scope parasitics, $missing drivers unannotated, $partial partly annotated, $unloaded without loads"
    if {$missing || $partial} {
        fail "$::scope SPEF does not annotate every net"
    }
}

# Worst slack of each pair of slices
# An endpoint belongs to the slice that holds it, and a path to the slice whose
# clock launches it (from the path's tag). slacks maps {capture launch} to the
# worst setup (max) and hold (min) and their endpoints, endpoint_count maps it to
# its number of endpoints, and inside holds each endpoint's slacks within its own
# slice.
proc collect_slacks {} {
    global slacks endpoint_count inside unconstrained timed
    sta::find_requireds
    set timed 0
    set slacks [dict create]
    set endpoint_count [dict create]
    set inside [dict create]
    set unconstrained [dict create 0 {} 1 {}]
    foreach pin [sta::endpoints] {
        set name [get_full_name $pin]
        set capture [expr {[regexp {^slice_(\d+)/} $name -> index] ? $index : 0}]
        set found [dict create]
        set arrived 0
        foreach vertex [$pin vertices] {
            foreach side {max min} {
                foreach transition {rise fall} {
                    set paths [$vertex path_iterator $transition $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        set arrived 1
                        set slack [$path slack]
                        if {abs($slack) >= 1e20} continue
                        set clock [lindex [$path tag] 3]
                        if {![regexp {^(?:axil_)?clk_(\d+)$} $clock -> launch]} {
                            fail "$name has a path launched by $clock"
                            continue
                        }
                        set key [list $launch $side]
                        set slack [expr {$slack * 1e12}]
                        if {![dict exists $found $key] || $slack < [dict get $found $key]} {
                            dict set found $key $slack
                        }
                    }
                    $paths finish
                }
            }
        }
        if {![dict size $found]} {
            dict lappend unconstrained $arrived $name
            continue
        }
        incr timed
        foreach launch [lsort -unique [lmap key [dict keys $found] {lindex $key 0}]] {
            set pair [list $capture $launch]
            dict incr endpoint_count $pair
            foreach side {max min} {
                if {![dict exists $found [list $launch $side]]} continue
                set slack [dict get $found [list $launch $side]]
                if {![dict exists $slacks $pair $side] || $slack < [lindex [dict get $slacks $pair $side] 0]} {
                    dict set slacks $pair $side [list $slack $name]
                }
                if {$launch == $capture} {
                    dict set inside [regsub {^slice_\d+/} $name {}] $capture $side $slack
                }
            }
        }
    }
}

proc slack_of {pair side} {
    global slacks
    if {![dict exists $slacks $pair $side]} {
        return ""
    }
    return [lindex [dict get $slacks $pair $side] 0]
}

proc value_or {dictionary key default} {
    return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}]
}

proc slack_text {slack} {
    return [expr {$slack eq "" ? "none" : [format "%+.1f ps" $slack]}]
}

# Unconstrained endpoints, one a line with the reason
proc write_unconstrained {file} {
    set channel [open $file w]
    foreach {arrived reason} {0 "no arrival" 1 "no check"} {
        foreach name [dict get $::unconstrained $arrived] {
            puts $channel "$reason\t$name"
        }
    }
    close $channel
}

# Worst path of a group, from its endpoint and launching slice
proc report_worst {pair side} {
    global slacks
    if {![dict exists $slacks $pair $side]} return
    set launch [lindex $pair 1]
    report_checks -path_delay $side -from [get_clocks [list clk_$launch axil_clk_$launch]] \
        -to [get_pins [lindex [dict get $slacks $pair $side] 1]] -format full_clock_expanded
}

if {$scope eq "alone"} {
    read_verilog $netlist
    link_design valleybrook
    read_spef $spef
    check_annotation
    constrain {0 clk axil_clk}
    collect_slacks
    if {[dict keys $slacks] ne {{0 0}}} {
        fail "alone has paths between [dict keys $slacks]"
    }
    set setup [slack_of {0 0} max]
    set hold [slack_of {0 0} min]
    puts [format "top_flat: %s alone, %d endpoints, setup %s, hold %s" $corner_name \
        [dict get $endpoint_count {0 0}] [slack_text $setup] [slack_text $hold]]
    puts [format "top_flat: %s alone, %d endpoints timed, unconstrained endpoints, %d without arrival, %d without a check" \
        $corner_name $timed [llength [dict get $unconstrained 0]] [llength [dict get $unconstrained 1]]]
    write_unconstrained $output/unconstrained_alone_$corner_name.txt
    report_worst {0 0} max
    report_worst {0 0} min

    # Worst crossing each way, with the pin skew in its uncertainty
    foreach {from to} {clk_0 axil_clk_0 axil_clk_0 clk_0} {
        set texts {}
        foreach side {max min} {
            set ends [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to]]
            lappend texts [slack_text [expr {[llength $ends] ? 1e12 * [[lindex $ends 0] slack] : ""}]]
        }
        puts [format "top_flat: %s alone, %s to %s, setup %s, hold %s" $corner_name $from $to {*}$texts]
        report_checks -path_delay min -from [get_clocks $from] -to [get_clocks $to] -format full_clock_expanded
    }

    set channel [open $alone_table w]
    dict for {name sides} $inside {
        set times [dict get $sides 0]
        puts $channel [join [list $name [value_or $times max ""] [value_or $times min ""]] \t]
    }
    close $channel
    if {$setup eq "" || $hold eq "" || $setup < 0 || $hold < 0} {
        fail "$corner_name alone misses timing"
    }
    puts "top_flat: [expr {$failed ? "FAIL" : "PASS"}]"
    exit [expr {$failed ? 1 : 0}]
}

# Row netlist
# Slice k drives the cascade inputs of slice k+1. Each slice takes its clk and
# axil_clk from one bit of the row's clk and axil_clk buses.
set slices 8
set buses {valid 0 beam 2 i 25 q 25}
set row_netlist $output/row_$corner_name.v
set channel [open $row_netlist w]
puts $channel "module valleybrook_row (clk, axil_clk, scan_en, test_mode);"
puts $channel "  input \[[expr {$slices - 1}]:0\] clk;"
puts $channel "  input \[[expr {$slices - 1}]:0\] axil_clk;"
puts $channel "  input scan_en;"
puts $channel "  input test_mode;"
foreach {name msb} $buses {
    set range [expr {$msb > 0 ? "\[$msb:0\] " : ""}]
    for {set k 1} {$k < $slices} {incr k} {
        puts $channel "  wire ${range}cascade_${k}_$name;"
    }
}
for {set k 0} {$k < $slices} {incr k} {
    set pins [list ".clk(clk\[$k\])" ".axil_clk(axil_clk\[$k\])" ".scan_en(scan_en)" ".test_mode(test_mode)"]
    foreach {name msb} $buses {
        if {$k > 0} {
            lappend pins ".cas_in_$name\(cascade_${k}_$name)"
        }
        if {$k < $slices - 1} {
            lappend pins ".cas_out_$name\(cascade_[expr {$k + 1}]_$name)"
        }
    }
    puts $channel "  valleybrook slice_$k ([join $pins {, }]);"
}
puts $channel "endmodule"
close $channel

# Row parasitics
# sta keeps the parasitics of a net that crosses a slice edge on the row's net, and
# the parts from two slices' SPEF stay apart unless the row's own SPEF joins them at
# the slice pins. Each hop gets a straight wire across the 9.6 um channel at the
# platform's signal estimate (32.3 ohm and 0.173 fF a micron), and the other row
# nets a 0.001 ohm link to each slice pin. The row's SPEF must be read first, since
# a read at the top replaces a net's parasitics and a read under -path adds to them.
set row_spef $output/row_$corner_name.spef
set channel_length 9.6
set hop_resistance [expr {32.3 * $channel_length}]
set hop_end_capacitance [expr {0.173e-3 * $channel_length / 2}]
set channel [open $row_spef w]
puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"valleybrook_row\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $channel "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
set row_nets {}
for {set k 0} {$k < $slices} {incr k} {
    lappend row_nets "clk\[$k\]" [list slice_$k:clk] "axil_clk\[$k\]" [list slice_$k:axil_clk]
}
foreach port {scan_en test_mode} {
    set loads {}
    for {set k 0} {$k < $slices} {incr k} {
        lappend loads slice_$k:$port
    }
    lappend row_nets $port $loads
}
foreach {net loads} $row_nets {
    puts $channel "*D_NET $net 0\n*CONN\n*P $net I"
    foreach load $loads {
        puts $channel "*I $load I"
    }
    puts $channel "*RES"
    set index 0
    foreach load $loads {
        puts $channel "[incr index] $net $load 0.001"
    }
    puts $channel "*END\n"
}
foreach {name msb} $buses {
    for {set k 1} {$k < $slices} {incr k} {
        for {set bit 0} {$bit <= $msb} {incr bit} {
            set suffix [expr {$msb > 0 ? "\[$bit\]" : ""}]
            set driver slice_[expr {$k - 1}]:cas_out_$name$suffix
            set load slice_$k:cas_in_$name$suffix
            puts $channel "*D_NET cascade_${k}_$name$suffix [expr {2 * $hop_end_capacitance}]\n*CONN\n*I $driver O\n*I $load I"
            puts $channel "*CAP\n1 $driver $hop_end_capacitance\n2 $load $hop_end_capacitance"
            puts $channel "*RES\n1 $driver $load $hop_resistance\n*END\n"
        }
    }
}
close $channel

# Row
read_verilog $netlist
read_verilog $row_netlist
link_design valleybrook_row
read_spef $row_spef
for {set k 0} {$k < $slices} {incr k} {
    read_spef -path slice_$k $spef
}
check_annotation
set clock_ports {}
for {set k 0} {$k < $slices} {incr k} {
    lappend clock_ports $k "clk\[$k\]" "axil_clk\[$k\]"
}
constrain $clock_ports

# Slice alone, by endpoint
set alone [dict create]
set channel [open $alone_table]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name - hold
    dict set alone $name $hold
}
close $channel

# Clock latency of each slice
# The integration notes (Cascade timing) allow 50 ps either way between the clk pins
# of two neighbours. The skewed case makes every odd slice 50 ps late, so each hop
# sees +50 ps or -50 ps. axil_skew moves a slice's axil_clk against its clk in every
# case. It is 0 here, because the inter-clock uncertainty already covers the 15 ps
# that the integration notes (Clocks) allow between the two.
set skew_budget 50
set cases [dict create aligned {} skewed {}]
set axil_skew [dict create]
for {set k 0} {$k < $slices} {incr k} {
    dict set cases aligned $k 0
    dict set cases skewed $k [expr {$k % 2 ? $skew_budget : 0}]
    dict set axil_skew $k 0
}
if {[info exists ::env(TOP_CASE)]} {
    source $::env(TOP_CASE)
}
set cascade_width [tcl::mathop::+ {*}[lmap {name msb} $buses {expr {$msb + 1}}]]

dict for {case latencies} $cases {
    set texts {}
    dict for {k latency} $latencies {
        set axil_latency [expr {$latency + [dict get $axil_skew $k]}]
        set_clock_latency -source $latency [get_clocks clk_$k]
        set_clock_latency -source $axil_latency [get_clocks axil_clk_$k]
        set text [format "slice_%d %+g" $k $latency]
        if {$axil_latency != $latency} {
            append text [format " (axil_clk %+g)" $axil_latency]
        }
        lappend texts $text
    }
    puts "top_flat: $corner_name $case, clock source latency [join $texts {, }] ps"
    collect_slacks

    foreach pair [dict keys $endpoint_count] {
        lassign $pair capture launch
        if {$launch != $capture && $launch != $capture - 1} {
            fail "$corner_name $case has paths from slice_$launch to slice_$capture"
        }
    }

    # Inside each slice
    set worst [dict create]
    for {set k 0} {$k < $slices} {incr k} {
        set pair [list $k $k]
        set count [value_or $endpoint_count $pair 0]
        set setup [slack_of $pair max]
        set hold [slack_of $pair min]
        puts [format "top_flat: %s %s slice_%d, %d endpoints, setup %s, hold %s" $corner_name $case $k $count \
            [slack_text $setup] [slack_text $hold]]
        if {$setup eq "" || $hold eq ""} {
            fail "$corner_name $case slice_$k is not timed"
            continue
        }
        foreach side {max min} slack [list $setup $hold] {
            if {![dict exists $worst inside $side] || $slack < [lindex [dict get $worst inside $side] 0]} {
                dict set worst inside $side [list $slack $pair]
            }
        }
    }

    # Across each hop
    for {set k 1} {$k < $slices} {incr k} {
        set pair [list $k [expr {$k - 1}]]
        set count [value_or $endpoint_count $pair 0]
        set setup [slack_of $pair max]
        set hold [slack_of $pair min]
        puts [format "top_flat: %s %s slice_%d to slice_%d, %d endpoints, setup %s, hold %s" $corner_name $case \
            [expr {$k - 1}] $k $count [slack_text $setup] [slack_text $hold]]
        if {$count != $cascade_width || $setup eq "" || $hold eq ""} {
            fail "$corner_name $case slice_[expr {$k - 1}] to slice_$k times $count of $cascade_width cascade endpoints"
            continue
        }
        foreach side {max min} slack [list $setup $hold] {
            if {![dict exists $worst hop $side] || $slack < [lindex [dict get $worst hop $side] 0]} {
                dict set worst hop $side [list $slack $pair]
            }
        }
    }

    puts [format "top_flat: %s %s, %d endpoints timed, unconstrained endpoints, %d without arrival, %d without a check" \
        $corner_name $case $timed [llength [dict get $unconstrained 0]] [llength [dict get $unconstrained 1]]]
    foreach group {inside hop} {
        if {![dict exists $worst $group]} continue
        lassign [dict get $worst $group max] setup
        lassign [dict get $worst $group min] hold
        puts [format "top_flat: %s %s worst %s, setup %s, hold %s" $corner_name $case \
            [dict get {inside "inside a slice" hop "across a hop"} $group] [slack_text $setup] [slack_text $hold]]
        if {$setup < 0 || $hold < 0} {
            fail "$corner_name $case misses timing [dict get {inside "inside a slice" hop "across a hop"} $group]"
        }
        report_worst [lindex [dict get $worst $group max] 1] max
        report_worst [lindex [dict get $worst $group min] 1] min
    }

    # Hold inside a slice, flat against alone
    if {$case eq "aligned"} {
        write_unconstrained $output/unconstrained_row_$corner_name.txt
        set matched 0
        set change ""
        dict for {name slices_of} $inside {
            if {![dict exists $alone $name] || [dict get $alone $name] eq ""} continue
            dict for {k sides} $slices_of {
                if {![dict exists $sides min]} continue
                incr matched
                set difference [expr {round(10 * ([dict get $sides min] - [dict get $alone $name])) / 10.0}]
                if {$change eq "" || $difference < [lindex $change 0]} {
                    set change [list $difference slice_$k/$name]
                }
            }
        }
        if {!$matched} {
            fail "$corner_name no endpoint of the slice alone found in the row"
        } else {
            set alone_worst [tcl::mathfunc::min {*}[lmap value [dict values $alone] {expr {$value eq "" ? 1e9 : $value}}]]
            lassign [dict get $worst inside min] flat_worst
            puts [format "top_flat: %s hold inside a slice, flat %+.1f ps, alone %+.1f ps, flat minus alone %+.1f ps" \
                $corner_name $flat_worst $alone_worst [expr {$flat_worst - $alone_worst}]]
            puts [format "top_flat: %s hold at one endpoint, largest loss flat against alone %+.1f ps at %s, %d endpoints compared" \
                $corner_name {*}$change $matched]
        }
    }
}

puts "top_flat: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
