# Setup and hold of the paths that end at the change's registers, at one corner
#   NEW_PATHS_ODB=... NEW_PATHS_SPEF=... NEW_PATHS_CORNER=slow|fast NEW_PATHS_OUT=... openroad -exit eco/cascade_sat/new_paths.tcl

source flow/settings.tcl
set corner $::env(NEW_PATHS_CORNER)
set library_corners [list $corner [dict get {slow SS fast FF typical TT} $corner]]
source flow/libraries.tcl
read_db $::env(NEW_PATHS_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {![file exists $::env(NEW_PATHS_SPEF)]} { error "new_paths: no SPEF $::env(NEW_PATHS_SPEF)" }
read_spef $::env(NEW_PATHS_SPEF)

# Endpoints: the status flops and the rewired read-data registers
set endpoints {}
set channel [open [file join [file dirname [info script]] change.txt]]
foreach line [split [read $channel] \n] {
    set fields [regexp -inline -all {\S+} $line]
    if {[lindex $fields 0] eq "rewire"} {
        lappend endpoints [lindex $fields 1]/D
    } elseif {[string match cascade_sat\\\[* [lindex $fields 2]]} {
        lappend endpoints [lindex $fields 0]/D
    }
}
close $channel
if {[llength $endpoints] != 16} { error "new_paths: [llength $endpoints] endpoints in the change file, 16 expected" }

set pins {}
foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    if {[llength $pin] != 1} { error "new_paths: no pin $endpoint" }
    lappend pins $pin
}
set channel [open $::env(NEW_PATHS_OUT) w]
foreach kind {max min} {
    foreach pin $pins {
        set path [lindex [find_timing_paths -to $pin -path_delay $kind] 0]
        if {$path eq ""} { error "new_paths: no $kind path to [get_full_name $pin]" }
        puts $channel [format "%s %s %.1f ps from %s" $kind [get_full_name $pin] \
            [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
}
close $channel

foreach kind {max min} {
    set worst ""
    foreach pin $pins {
        set path [lindex [find_timing_paths -to $pin -path_delay $kind] 0]
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack; set at [get_full_name $pin] }
    }
    puts [format "new_paths: %s %s worst %.1f ps at %s" $corner [dict get {max setup min hold} $kind] $worst $at]
}
