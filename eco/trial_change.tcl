# Trial change: a spare buffer put into a net with setup slack, function kept

set buffer_masters {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
# Setup slack at SS and hold slack at FF (ps) that every pin of a chosen net
# must have, and the reach from the buffer to the net's driver and load (um)
set setup_floor 100.0
set hold_floor 20.0
set search_radius 30.0
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst other} {
    global dbu
    lassign [center $inst] x0 y0
    lassign [center $other] x1 y1
    return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}

# A plain data net between standard cells, with slack on every pin. Returns
# its driver and loads, or nothing.
proc plain_net {net} {
    global setup_floor hold_floor
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { return {} }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TIE|ICG)} [$master getName]]} { return {} }
        if {[[$iterm getMTerm] getName] in {SI SE CLK}} { return {} }
        if {![regexp {^[A-Za-z0-9_.]+$} [$inst getName]]} { return {} }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {![string is double -strict $setup] || ![string is double -strict $hold]
            || $setup < $setup_floor || $hold < $hold_floor} { return {} }
        if {[$iterm isOutputSignal]} {
            if {$driver ne ""} { return {} }
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] < 1 || [llength $loads] > 4} { return {} }
    return [list $driver $loads]
}

# The load nearest to the buffer, on a plain net whose driver and load lie
# within reach. Returns the net and that load, or nothing.
proc nearest_load {buffer} {
    global block search_radius
    set best {}
    set best_distance $search_radius
    set own {}
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set own [[$iterm getNet] getName] 1 }
    }
    foreach inst [$block getInsts] {
        if {$inst eq $buffer || [distance $buffer $inst] > $search_radius} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $own [$net getName]]} continue
            set plain [plain_net $net]
            if {![llength $plain]} continue
            foreach load [lindex $plain 1] {
                set reach [distance $buffer [$load getInst]]
                if {$reach < $best_distance} {
                    set best [list $net $load]
                    set best_distance $reach
                }
            }
        }
    }
    return $best
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Spare buffers: input on a tie cell of their cluster, output open
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] in $buffer_masters} {
        lappend spares [$inst getName]
    }
}
set spares [lmap name [lsort $spares] { $block findInst $name }]
puts "trial_change: [llength $spares] spare buffers"

set buffer ""
set target {}
foreach spare $spares {
    set target [nearest_load $spare]
    if {[llength $target]} {
        set buffer $spare
        break
    }
}

# Development path for a base without spares: an existing buffer on a net
# with slack is bypassed, its loads moved to its input net, and the freed
# buffer then serves as the spare.
if {![llength $spares]} {
    set buffers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $buffer_masters} { lappend buffers [$inst getName] }
    }
    foreach name [lsort $buffers] {
        set inst [$block findInst $name]
        set input [$inst findITerm A]
        set output [$inst findITerm Y]
        set input_net [plain_net [$input getNet]]
        set output_net [plain_net [$output getNet]]
        if {![llength $input_net] || ![llength $output_net]} continue
        set candidate [nearest_load $inst]
        if {![llength $candidate]} continue
        set moved [lindex $output_net 1]
        foreach load $moved {
            $load disconnect
            $load connect [$input getNet]
        }
        puts "trial_change: development path, [$inst getName] bypassed, [llength $moved] loads moved to [[$input getNet] getName]"
        $input disconnect
        set buffer $inst
        set target $candidate
        break
    }
}
if {$buffer eq ""} { error "trial_change: no buffer with a net in reach" }

# Insertion between the driver and the nearest load
lassign $target net load
set input [$buffer findITerm A]
set output [$buffer findITerm Y]
foreach pin [list [pin_name [lindex [plain_net $net] 0]] [pin_name $load]] {
    puts [format "trial_change: %s setup %.1f ps, hold %.1f ps" $pin \
        [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
}
# A spare and its tie net are dont_touch from their creation, and the database
# refuses to reconnect a dont_touch cell or net, so both are freed for the edit.
set tie_net [$input getNet]
set held [expr {$tie_net ne "NULL" && [$tie_net isDoNotTouch]}]
$buffer setDoNotTouch 0
if {$held} { $tie_net setDoNotTouch 0 }
if {$tie_net ne "NULL"} {
    puts "trial_change: [pin_name $input] taken off [$tie_net getName]"
    $input disconnect
}
if {$held} { $tie_net setDoNotTouch 1 }
set output_net [$output getNet]
if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block [$buffer getName]_out]
    $output connect $output_net
}
$input connect $net
$load disconnect
$load connect $output_net
puts [format "trial_change: %s put into %s before %s, %.1f um away" \
    [$buffer getName] [$net getName] [pin_name $load] [distance $buffer [$load getInst]]]
$buffer setDoNotTouch 1
