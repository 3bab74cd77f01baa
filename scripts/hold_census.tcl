# Census of the hold buffers in a final database

if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set"
}
source flow/settings.tcl
set lib_dir $platform_dir/lib/NLDM
set modes {func shift}

# One mode at one corner, in a session of its own
# The port delays refer to a register that at_mean_arrival picks near the mean
# clock arrival. Sign-off picks it for each mode and corner alone, and a session
# that holds three corners or both modes picked other registers and moved port
# paths by up to 40 ps, so the census below starts one session for each pair.
if {[info exists ::env(CENSUS_SESSION)]} {
    lassign $::env(CENSUS_SESSION) mode corner
    source $platform_dir/liberty_suppressions.tcl
    define_corners $corner
    foreach file $::env(CENSUS_LIBERTY) {
        read_liberty -corner $corner $file
    }
    read_db $::env(CENSUS_ODB)
    read_spef -corner $corner [file join $::env(CENSUS_SPEF_DIR) $corner.spef]
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    sta::find_requireds

    # Worst hold slack and earliest arrival of each transition (ps, empty for none)
    proc pin_timing {name {clock_only 0}} {
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} {
            error "$name is not in the timing graph"
        }
        set found {}
        foreach transition {rise fall} {
            set slack ""
            set arrival ""
            foreach vertex [$pin vertices] {
                set paths [$vertex path_iterator $transition min]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {$clock_only && ![string match "*(clock prop)*" [$path tag]]} continue
                    set time [expr {[$path arrival] * 1e12}]
                    if {$arrival eq "" || $time < $arrival} { set arrival $time }
                    # A path without a check has a slack of 1e30.
                    set path_slack [$path slack]
                    if {abs($path_slack) >= 1e20} continue
                    set time [expr {$path_slack * 1e12}]
                    if {$slack eq "" || $time < $slack} { set slack $time }
                }
                $paths finish
            }
            lappend found $slack $arrival
        }
        return $found
    }

    set pins [open $::env(CENSUS_PINS)]
    set table [open $::env(CENSUS_TABLE) w]
    puts $table "worst\t[format %.3f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
    set heads {}
    while {[gets $pins line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "clock"} {
            lassign [pin_timing [lindex $fields 1]/CLK 1] slack arrival
            puts $table "clock\t[lindex $fields 1]\t$arrival"
            continue
        }
        lassign $fields - end head
        if {![dict exists $heads $head]} {
            dict set heads $head [pin_timing $head]
        }
        lassign [pin_timing $end] slack_rise end_rise slack_fall end_fall
        lassign [dict get $heads $head] head_slack_rise head_rise head_slack_fall head_fall
        set delays {}
        foreach end_time [list $end_rise $end_fall] head_time [list $head_rise $head_fall] {
            lappend delays [expr {$end_time ne "" && $head_time ne "" ? $end_time - $head_time : ""}]
        }
        puts $table [join [list end $end $slack_rise $slack_fall {*}$delays] \t]
    }
    close $pins
    puts $table done
    close $table
    exit
}

set started [clock seconds]

# Inputs
foreach name {CENSUS_ODB CENSUS_SPEF_DIR CENSUS_POWER CENSUS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set odb_file $::env(CENSUS_ODB)
set spef_dir $::env(CENSUS_SPEF_DIR)
set power_file $::env(CENSUS_POWER)
set report_file $::env(CENSUS_OUT)
set inputs [list $odb_file $power_file constraints/func.sdc constraints/shift.sdc $lib_dir/$sram_master.lib]
foreach corner {SS TT FF} {
    lappend inputs [file join $spef_dir $corner.spef]
}
foreach file $inputs {
    if {![file isfile $file] || ![file readable $file]} {
        error "missing input: $file"
    }
}
set work [file rootname $report_file].work
file mkdir $work [file join $work liberty]

# Liberty by corner, named as in flow/libraries.tcl
# The SRAM has one typical view, read at every corner like the flow does.
set corners {}
set liberty {}
set typical_note "all 10 cell files present"
foreach corner {SS TT FF} {
    set files {}
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            set version [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    set absent {}
    foreach file $files {
        if {![file isfile $file]} { lappend absent [file tail $file] }
    }
    if {[llength $absent] && $corner ne "TT"} {
        error "missing Liberty for $corner: [join $absent {, }]"
    }
    if {[llength $absent]} {
        set typical_note "TT not timed, missing [join $absent {, }]"
        continue
    }
    lappend corners $corner
    dict set liberty $corner [concat $files [list $lib_dir/$sram_master.lib]]
}

# Clock gates held open in shift mode
# With SE at 1 the condition on the gate's falling arc is true, and OpenSTA then
# disables the unconditional arc that carries the rising edge, so the gated flops
# lose their clock. Each SEQ file is read from a copy without that condition,
# the same mend the sign-off timer makes.
foreach corner $corners {
    set mended_files {}
    foreach file [dict get $liberty $corner] {
        if {![string match *_SEQ_* [file tail $file]]} {
            lappend mended_files $file
            continue
        }
        set channel [open $file]
        set text [read $channel]
        close $channel
        set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$count == 0} {
            error "no clock gate arc to mend in $file"
        }
        set copy [file join $work liberty [file tail $file]]
        set channel [open $copy w]
        puts -nonewline $channel $text
        close $channel
        lappend mended_files $copy
    }
    dict set liberty $corner $mended_files
}

set spef_note "three extractions"
if {![catch {exec cmp -s [file join $spef_dir SS.spef] [file join $spef_dir TT.spef]}]
    && ![catch {exec cmp -s [file join $spef_dir SS.spef] [file join $spef_dir FF.spef]}]} {
    set spef_note "SS, TT and FF files are identical"
}

# Power table
set channel [open $power_file]
set header "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
if {[gets $channel line] < 0 || $line ne $header} {
    error "$power_file line 1: expected the header '$header'"
}
set power_rows 0
set power_names {}
foreach part {internal switching leakage total} {
    set design_power($part) 0.0
    set hold_power($part) 0.0
}
set line_number 1
while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6 || [lindex $fields 0] eq "" || [lindex $fields 1] eq ""} {
        error "$power_file line $line_number: can't parse '[string range $line 0 80]'"
    }
    lassign $fields instance cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} {
            error "$power_file line $line_number: '$value' is not a number"
        }
    }
    if {abs($internal + $switching + $leakage - $total) > 1e-5 * abs($total) + 1e-15} {
        error "$power_file line $line_number: parts do not add up to the total"
    }
    incr power_rows
    foreach part {internal switching leakage total} {
        set design_power($part) [expr {$design_power($part) + [set $part]}]
    }
    if {[string match hold* $instance]} {
        dict set power_names $instance 1
        foreach part {internal switching leakage total} {
            set hold_power($part) [expr {$hold_power($part) + [set $part]}]
        }
    }
}
close $channel
if {$power_rows == 0} {
    error "$power_file has no rows"
}

# Corner of the power table, from the script beside it
set power_corner "not stated, no power.tcl beside the table"
set power_script [file join [file dirname $power_file] power.tcl]
if {[file isfile $power_script]} {
    set channel [open $power_script]
    set text [read $channel]
    close $channel
    set lib_corners [lsort -unique [regexp -all -inline {_(?:SS|TT|FF)_nldm} $text]]
    set spef_corners [regexp -all -inline {/(?:SS|TT|FF)\.spef} $text]
    set power_corner "unclear in $power_script"
    if {[llength $lib_corners] == 1 && [llength $spef_corners] == 1} {
        set lib_corner [string range [lindex $lib_corners 0] 1 2]
        set spef_corner [string range [lindex $spef_corners 0] 1 2]
        if {$lib_corner eq $spef_corner} {
            set power_corner "$lib_corner (power.tcl reads $lib_corner Liberty and $spef_corner.spef)"
        }
    }
}

# Netlist
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_area {inst} {
    global dbu
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Input and output terminal of a cell with exactly one of each, or nothing
proc one_input {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
        if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        return [list [lindex $inputs 0] [lindex $outputs 0]]
    }
    return {}
}

# Driver of a net: {port NAME}, {pin ITERM} or nothing
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {}
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Hold buffers
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { lappend hold_buffers $inst }
}
if {![llength $hold_buffers]} {
    error "no instance named hold* in $odb_file"
}
set hold_masters {}
foreach inst $hold_buffers {
    set name [$inst getName]
    set terminals [one_input $inst]
    if {![llength $terminals]} {
        error "hold buffer $name ([[$inst getMaster] getName]) is not a one-input cell"
    }
    set hold_input($name) [pin_name [lindex $terminals 0]]
    set hold_output($name) [lindex $terminals 1]
    dict incr hold_masters [[$inst getMaster] getName]
}
if {[dict size $power_names] != [llength $hold_buffers]} {
    error "$power_file has [dict size $power_names] hold buffers, the database [llength $hold_buffers]"
}
foreach inst $hold_buffers {
    if {![dict exists $power_names [plain [$inst getName]]]} {
        error "hold buffer [$inst getName] has no row in $power_file"
    }
}

# Loads and class of each hold buffer, by priority
set class_names {scan_input hold_buffer inverter sram_input flop_d output_port other}
foreach class $class_names {
    set class_count($class) 0
    set class_area($class) 0.0
}
set endpoints {}
set total_area 0.0
foreach inst $hold_buffers {
    set name [$inst getName]
    set net [$hold_output($name) getNet]
    set rank 6
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            set rank [expr {min($rank, 5)}]
            dict set endpoints [$bterm getName] $name
            dict set endpoint_kind [$bterm getName] other
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [[$iterm getInst] getName]
            set master [[[$iterm getInst] getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[info exists hold_input($load)]} {
                set rank [expr {min($rank, 1)}]
                set feeder($load) $name
                continue
            }
            set kind other
            if {[string match SDF* $master] && $pin in {SI D}} {
                set kind $pin
            }
            dict set endpoint_kind $load/$pin $kind
            if {$kind eq "SI"} {
                set rank 0
            } elseif {[string match INV* $master]} {
                set rank [expr {min($rank, 2)}]
            } elseif {$master eq $sram_master} {
                set rank [expr {min($rank, 3)}]
            } elseif {[regexp {^(DFF|SDF)} $master] && $pin eq "D"} {
                set rank [expr {min($rank, 4)}]
            }
            dict set endpoints $load/$pin $name
        }
    }
    set class [lindex $class_names $rank]
    set hold_class($name) $class
    set area [cell_area $inst]
    incr class_count($class)
    set class_area($class) [expr {$class_area($class) + $area}]
    set total_area [expr {$total_area + $area}]
}
if {![dict size $endpoints]} {
    error "the hold buffers drive no pin"
}

# Strings: the hold buffers from the last one back to the head of the string
set string_of {}
set longest 0
set heads {}
dict for {end last} $endpoints {
    set chain [list $last]
    while {[info exists feeder([lindex $chain end])]} {
        lappend chain $feeder([lindex $chain end])
        if {[llength $chain] > [llength $hold_buffers]} {
            error "hold buffers in a loop at $last"
        }
    }
    dict set string_of $end $chain
    dict set heads [lindex $chain end] 1
    set longest [expr {max($longest, [llength $chain])}]
}
set served {}
dict for {end chain} $string_of {
    foreach name $chain { dict set served $name 1 }
}
set unserved [expr {[llength $hold_buffers] - [dict size $served]}]

# Scan chains, traced back from every SI pin
set scan_flops {}
set follower {}
set si_holds {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set flop [$inst getName]
    lappend scan_flops $flop
    set net [[$inst findITerm SI] getNet]
    set holds 0
    set source ""
    for {set step 0} {$source eq ""} {incr step} {
        if {$net eq "NULL" || $step > 200} {
            error "SI of $flop can't be traced back to a scan flop or a scan_in port"
        }
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            if {![regexp {^scan_in\[\d+\]$} $driver]} {
                error "SI of $flop traces back to port $driver, not to a scan_in port"
            }
            set source $driver
        } elseif {$kind eq "pin"} {
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
                set source [$cell getName]
                break
            }
            set terminals [one_input $cell]
            if {![llength $terminals] || ![regexp {^(BUF|INV|HB\d)} $master]} {
                error "SI of $flop traces back to [$cell getName] ($master), neither a buffer, an inverter, a scan flop nor a scan_in port"
            }
            if {[info exists hold_input([$cell getName])]} { incr holds }
            set net [[lindex $terminals 0] getNet]
        } else {
            error "SI net of $flop has no driver"
        }
    }
    if {[dict exists $follower $source]} {
        error "$source feeds the SI pins of both [dict get $follower $source] and $flop"
    }
    dict set follower $source $flop
    dict set si_holds $flop $holds
}
if {![llength $scan_flops]} {
    error "no scan flop (SDF*) in $odb_file"
}
set scan_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend scan_ports $index }
}
set chains {}
set on_chain 0
foreach index [lsort -integer $scan_ports] {
    set source "scan_in\[$index\]"
    if {![dict exists $follower $source]} {
        error "$source drives no scan flop"
    }
    set members {}
    while {[dict exists $follower $source]} {
        set source [dict get $follower $source]
        lappend members $source
        if {[llength $members] > [llength $scan_flops]} {
            error "chain $index runs in a loop"
        }
    }
    dict set chains $index $members
    incr on_chain [llength $members]
}
if {$on_chain != [llength $scan_flops]} {
    error "[expr {[llength $scan_flops] - $on_chain}] scan flops can't be traced back to a scan_in port"
}
if {[dict size $chains] != $scan_chain_count} {
    error "[dict size $chains] chains traced, the settings give $scan_chain_count"
}

# Leaf net and clock gate of every scan flop
# A flop without a gate upstream is grouped under its clock port.
proc clock_gate {net} {
    global gate_of
    set name [$net getName]
    if {[info exists gate_of($name)]} { return $gate_of($name) }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
        set gate_of($name) "ungated $driver"
    } elseif {$kind eq "pin" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate_of($name) [[$driver getInst] getName]
    } elseif {$kind eq "pin" && [llength [one_input [$driver getInst]]]} {
        set gate_of($name) [clock_gate [[lindex [one_input [$driver getInst]] 0] getNet]]
    } else {
        error "clock net $name is driven by neither a buffer, an inverter, a clock gate nor a port"
    }
    return $gate_of($name)
}
foreach flop $scan_flops {
    set net [[[$block findInst $flop] findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "CLK of $flop is not connected"
    }
    set leaf($flop) [$net getName]
    set gate($flop) [clock_gate $net]
}

# Pins for the timing sessions
set pins_file [file join $work pins.tsv]
set channel [open $pins_file w]
dict for {end chain} $string_of {
    puts $channel "end\t$end\t$hold_input([lindex $chain end])"
}
foreach flop $scan_flops {
    puts $channel "clock\t$flop"
}
close $channel

# Timing sessions, one mode at one corner each
set ::env(CENSUS_PINS) $pins_file
set openroad [info nameofexecutable]
set script [file normalize [info script]]
set session_time {}
foreach mode $modes {
    foreach corner $corners {
        set ::env(CENSUS_SESSION) [list $mode $corner]
        set ::env(CENSUS_LIBERTY) [dict get $liberty $corner]
        set ::env(CENSUS_TABLE) [file join $work ${mode}_$corner.tsv]
        set log [file join $work ${mode}_$corner.log]
        set begun [clock seconds]
        if {[catch {exec $openroad -no_init -no_splash -threads [ord::thread_count] -exit $script >& $log} message]} {
            error "$mode $corner session failed ($message), see $log"
        }
        dict set session_time "$mode $corner" [expr {[clock seconds] - $begun}]
    }
}
unset ::env(CENSUS_SESSION)

# Session tables
set worst {}
set arrival {}
foreach mode $modes {
    foreach corner $corners {
        set pair "$mode $corner"
        set file [file join $work ${mode}_$corner.tsv]
        set channel [open $file]
        set complete 0
        while {[gets $channel line] >= 0} {
            set fields [split $line \t]
            switch [lindex $fields 0] {
                worst { dict set worst $pair [lindex $fields 1] }
                end { dict set timing $pair [lindex $fields 1] [lrange $fields 2 5] }
                clock { dict set arrival $pair [lindex $fields 1] [lindex $fields 2] }
                done { set complete 1 }
                default { error "$file: can't parse '$line'" }
            }
        }
        close $channel
        if {!$complete || [dict size [dict get $timing $pair]] != [dict size $string_of]} {
            error "$file is incomplete"
        }
    }
}

# Checks that ask for each string
# Slack minus the string's delay estimates the slack without it, for each transition.
# The timer checks hold on SI and D in both modes, so a second view drops the
# check on an SI pin in func mode and on a scan flop's D pin in shift mode.
set asked {}
set asked_mux {}
foreach pair [dict keys $worst] {
    set timed($pair) 0
    set asking($pair) 0
    dict for {end values} [dict get $timing $pair] {
        lassign $values slack_rise slack_fall delay_rise delay_fall
        set estimate ""
        foreach slack [list $slack_rise $slack_fall] delay [list $delay_rise $delay_fall] {
            if {$slack eq ""} continue
            if {$delay eq ""} {
                error "$end has a hold slack in $pair but no arrival through its string"
            }
            set without [expr {$slack - $delay}]
            if {$estimate eq "" || $without < $estimate} { set estimate $without }
        }
        if {$estimate eq ""} continue
        incr timed($pair)
        if {$estimate >= 0} continue
        incr asking($pair)
        foreach name [dict get $string_of $end] {
            dict set asked $name $pair 1
        }
        set kind [dict get $endpoint_kind $end]
        if {($kind eq "SI" && [string match func* $pair]) || ($kind eq "D" && [string match shift* $pair])} continue
        foreach name [dict get $string_of $end] {
            dict set asked_mux $name $pair 1
        }
    }
    if {$timed($pair) == 0} {
        error "no endpoint has a hold check in $pair"
    }
}
foreach view {sta mux} {
    foreach group {func_only shift_only both none} {
        set group_count($view,$group) 0
        foreach class $class_names { set group_class($view,$group,$class) 0 }
    }
}
foreach pair [dict keys $worst] { set pair_buffers($pair) 0 }
foreach inst $hold_buffers {
    set name [$inst getName]
    if {[dict exists $asked $name]} {
        foreach pair [dict keys [dict get $asked $name]] { incr pair_buffers($pair) }
    }
    foreach view {sta mux} sets [list $asked $asked_mux] {
        set by_func 0
        set by_shift 0
        if {[dict exists $sets $name]} {
            foreach pair [dict keys [dict get $sets $name]] {
                if {[string match func* $pair]} { set by_func 1 } else { set by_shift 1 }
            }
        }
        set group [expr {$by_func && $by_shift ? "both" : $by_func ? "func_only" : $by_shift ? "shift_only" : "none"}]
        incr group_count($view,$group)
        incr group_class($view,$group,$hold_class($name))
    }
}

# Skew between neighbours in shift mode at FF
set skew_pair "shift FF"
if {![dict exists $arrival $skew_pair]} {
    error "no shift FF session, so no scan chain skew"
}
set histogram {}
set total_row {0 0 0 0 0 0 0.0 0.0 0}
set chain_rows {}
dict for {index members} $chains {
    set hops 0
    set same_leaf 0
    set same_gate 0
    set later 0
    set largest 0.0
    set positive_sum 0.0
    set holds [dict get $si_holds [lindex $members 0]]
    foreach launch [lrange $members 0 end-1] capture [lrange $members 1 end] {
        incr holds [dict get $si_holds $capture]
        set times {}
        foreach flop [list $launch $capture] {
            set time [dict get $arrival $skew_pair $flop]
            if {$time eq ""} {
                error "no rising clock at $flop/CLK in shift mode at FF"
            }
            lappend times $time
        }
        set skew [expr {[lindex $times 1] - [lindex $times 0]}]
        incr hops
        if {$leaf($launch) eq $leaf($capture)} { incr same_leaf }
        if {$gate($launch) eq $gate($capture)} { incr same_gate }
        if {$skew > 0} {
            incr later
            set largest [expr {max($largest, $skew)}]
            set positive_sum [expr {$positive_sum + $skew}]
        }
        dict incr histogram [expr {int(floor($skew / 10.0)) * 10}]
    }
    set mean [expr {$later ? $positive_sum / $later : 0.0}]
    lappend chain_rows [list $index [llength $members] $hops $same_leaf $same_gate $later $largest $mean $holds]
    lassign $total_row flops_sum hops_sum leaf_sum gate_sum later_sum - largest_all positive_all holds_sum
    set total_row [list [expr {$flops_sum + [llength $members]}] [expr {$hops_sum + $hops}] \
        [expr {$leaf_sum + $same_leaf}] [expr {$gate_sum + $same_gate}] [expr {$later_sum + $later}] 0 \
        [expr {max($largest_all, $largest)}] [expr {$positive_all + $positive_sum}] [expr {$holds_sum + $holds}]]
}

# Report
set report [open $report_file w]
proc line {args} {
    global report
    puts $report [join $args ""]
}

line "Hold buffer census of $design_name"
line ""
line "database: $odb_file"
line "parasitics: $spef_dir"
line "parasitics_files: $spef_note"
line "power_table: $power_file"
line "constraints: constraints/func.sdc constraints/shift.sdc"
line "liberty: $lib_dir, LVT and SLVT"
line "liberty_TT: $typical_note"
line "liberty_sram: $sram_master.lib, one typical view at every corner"
line "liberty_mend: ICG falling-arc condition removed from the SEQ files"
line "liberty_copies: [file join $work liberty]"
line "sessions: [llength [dict keys $worst]] (one mode at one corner each)"
line ""
line "hold_buffers: [llength $hold_buffers]"
dict for {master count} $hold_masters {
    line "hold_master: $master $count"
}
line [format "hold_area_um2: %.2f" $total_area]
line ""

line "1. Hold buffers by what they drive"
line ""
line "Each buffer is counted once, by the first class among its loads:"
line "scan input (SI of SDF*), hold buffer, inverter, SRAM input,"
line "flop D, output port, other."
line ""
line [format "%-12s %7s %9s" class buffers area_um2]
foreach class $class_names {
    line [format "%-12s %7d %9.2f" $class $class_count($class) $class_area($class)]
}
line [format "%-12s %7d %9.2f" total [llength $hold_buffers] $total_area]
line ""

line "2. Checks that ask for the hold buffers"
line ""
line "A string runs from its head to the first pin that is not a hold"
line "buffer. At every such endpoint the hold slack minus the string's"
line "delay (from the head's input to the endpoint, earliest arrivals, by"
line "transition) estimates the slack without the string. A negative"
line "estimate means that mode and corner ask for every buffer of the"
line "string. This is an estimate only, because removing a string also"
line "changes the load and slew at its driver."
line ""
line "strings: [dict size $heads]"
line "endpoints: [dict size $string_of]"
line "longest_string: $longest"
line "buffers_reaching_no_endpoint: $unserved"
line ""
line [format "%-9s %8s %6s %6s %7s %6s" pair worst_ps timed asking buffers time_s]
foreach pair [dict keys $worst] {
    line [format "%-9s %8.2f %6d %6d %7d %6d" $pair [dict get $worst $pair] $timed($pair) $asking($pair) \
        $pair_buffers($pair) [dict get $session_time $pair]]
}
line ""
line "The worst_ps column is the session's worst hold slack, timed counts"
line "the endpoints with a hold check, asking those with a negative"
line "estimate, and buffers the hold buffers on the asking strings."
line ""
line "The timer checks hold on SI and D in both modes, because the SDFH"
line "hold arcs on both pins keep an unconditional arc that scan_en at 0"
line "or 1 does not turn off. The sta column follows the timer. The mux"
line "column drops the check on an SI pin in func mode and on a scan"
line "flop's D pin in shift mode, as the scan mux selects. Strings that"
line "end at any other pin keep both modes in either view."
line ""
line [format "%-12s %7s %7s" asked_by sta mux]
foreach group {func_only shift_only both none} label {"func only" "shift only" both "no pair"} {
    line [format "%-12s %7d %7d" $label $group_count(sta,$group) $group_count(mux,$group)]
}
line ""
line "Buffers by class, mux view:"
line ""
line [format "%-12s %6s %6s %6s %6s" class func shift both none]
foreach class $class_names {
    line [format "%-12s %6d %6d %6d %6d" $class $group_class(mux,func_only,$class) \
        $group_class(mux,shift_only,$class) $group_class(mux,both,$class) $group_class(mux,none,$class)]
}
line ""

line "3. Scan chain skew, shift mode at FF"
line ""
line "Skew is the capture flop's earliest rising clock arrival minus the"
line "launch flop's. The columns count the hops on one leaf net (leaf),"
line "behind one clock gate or both ungated on one clock (gate), and with"
line "the capture clock later (later). The max and mean are taken over"
line "the later hops. The holds column counts the hold buffers on the"
line "chain's SI nets, the one from scan_in included. A histogram bin"
line "holds its lower bound."
line ""
line [format "%-5s %5s %5s %5s %5s %5s %7s %7s %5s" chain flops hops leaf gate later max_ps mean_ps holds]
foreach row $chain_rows {
    line [format "%-5s %5d %5d %5d %5d %5d %7.1f %7.1f %5d" {*}$row]
}
lassign $total_row flops_sum hops_sum leaf_sum gate_sum later_sum - largest_all positive_all holds_sum
line [format "%-5s %5d %5d %5d %5d %5d %7.1f %7.1f %5d" total $flops_sum $hops_sum $leaf_sum $gate_sum $later_sum \
    $largest_all [expr {$later_sum ? $positive_all / $later_sum : 0.0}] $holds_sum]
line ""
line [format "%-13s %5s" skew_ps hops]
foreach bin [lsort -integer [dict keys $histogram]] {
    line [format "%-13s %5d" "$bin to [expr {$bin + 10}]" [dict get $histogram $bin]]
}
line ""

line "4. Hold buffer power"
line ""
line "power_corner: $power_corner"
line "power_rows: $power_rows (every leaf instance, fillers included)"
line ""
line [format "%-8s %6s %9s %9s %9s %9s" "" count int_mw switch_mw leak_mw total_mw]
line [format "%-8s %6d %9.3f %9.3f %9.3f %9.3f" hold [dict size $power_names] \
    [expr {$hold_power(internal) * 1e3}] [expr {$hold_power(switching) * 1e3}] \
    [expr {$hold_power(leakage) * 1e3}] [expr {$hold_power(total) * 1e3}]]
line [format "%-8s %6d %9.3f %9.3f %9.3f %9.3f" design $power_rows \
    [expr {$design_power(internal) * 1e3}] [expr {$design_power(switching) * 1e3}] \
    [expr {$design_power(leakage) * 1e3}] [expr {$design_power(total) * 1e3}]]
set shares {}
foreach part {internal switching leakage total} {
    lappend shares [expr {$design_power($part) > 0 ? 100.0 * $hold_power($part) / $design_power($part) : 0.0}]
}
line [format "%-8s %6s %9.2f %9.2f %9.2f %9.2f" share_% "" {*}$shares]
line ""
line "Not covered"
line ""
line "The removal estimate keeps the driver's load and slew as they are"
line "and ignores the setup slack that a removal would return. The mux"
line "view follows no string through an inverter or gate to the SI or D"
line "pin behind it. Figures through the SRAMs rest on their"
line "typical-only model and are estimates. The power table is read as"
line "given, and no power was computed here."
line ""
line "run_time_s: [expr {[clock seconds] - $started}]"
close $report

set channel [open $report_file]
puts -nonewline [read $channel]
close $channel
