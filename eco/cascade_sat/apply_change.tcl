# Cascade saturation status: spares and rewired pins as the change file lists them

set change_file [file join [file dirname [info script]] change.txt]
set channel [open $change_file]
set lines [split [read $channel] \n]
close $channel

proc find_or_create_net {name} {
    global block
    set net [$block findNet $name]
    if {$net ne "NULL"} { return $net }
    if {![string match cascade_sat_* $name]} { error "apply_change: no net $name in the base" }
    return [odb::dbNet_create $block $name]
}

# A spare and its tie net are dont_touch from their creation, and the database
# refuses to reconnect either, so both are freed for the edit and held again after.
proc move_pin {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "apply_change: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    set net [find_or_create_net $name]
    if {$old ne "NULL" && [$old getName] eq $name} { return 0 }
    set held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    if {$held} { $old setDoNotTouch 0 }
    if {$old ne "NULL"} { $iterm disconnect }
    if {$held} { $old setDoNotTouch 1 }
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
    return 1
}

set used 0
set moved 0
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [regexp -inline -all {\S+} $line]

    # Base register pins
    if {[lindex $fields 0] eq "rewire"} {
        set inst [$block findInst [lindex $fields 1]]
        if {$inst eq "NULL"} { error "apply_change: no instance [lindex $fields 1]" }
        foreach assignment [lrange $fields 2 end] {
            lassign [split $assignment =] pin name
            incr moved [move_pin $inst $pin $name]
        }
        continue
    }

    # Spares
    lassign $fields name master role
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} { error "apply_change: no spare $name" }
    if {[[$inst getMaster] getName] ne $master} {
        error "apply_change: $name is [[$inst getMaster] getName], the change file says $master"
    }
    $inst setDoNotTouch 0
    foreach assignment [lrange $fields 3 end] {
        lassign [split $assignment =] pin net
        incr moved [move_pin $inst $pin $net]
    }
    $inst setDoNotTouch 1
    incr used
}
puts "apply_change: $used spares used, $moved pins moved"

# Every new net has one driver and a load.
foreach net [$block getNets] {
    if {![string match cascade_sat_* [$net getName]]} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || $loads < 1} {
        error "apply_change: net [$net getName] has $drivers drivers and $loads loads"
    }
}
