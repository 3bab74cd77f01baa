# Clock pin slew of a stage's database at one corner, registers and SRAMs

source flow/settings.tcl
set stage $::env(CLOCK_SLEW_STAGE)
set corner $::env(CLOCK_SLEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set library_corners [list $corner $process]
source flow/libraries.tcl

# A metal-only ECO points the check at its own database, parasitics and reports.
set database [expr {[info exists ::env(CLOCK_SLEW_ODB)] ? $::env(CLOCK_SLEW_ODB)
    : "$flow_build/[dict get {cts cts route route eco final} $stage].odb"}]
set parasitics [expr {[info exists ::env(CLOCK_SLEW_SPEF)] ? $::env(CLOCK_SLEW_SPEF) : "$flow_build/$stage.spef"}]
set reports [expr {[info exists ::env(CLOCK_SLEW_REPORTS)] ? $::env(CLOCK_SLEW_REPORTS) : "$flow_build/reports"}]
read_db $database
set ::clock_tree_built 1
source flow/constraints.tcl

# The tree stage has placement estimates only, on the clock wire layer.
if {$stage eq "cts"} {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}

set counts {register 0 SRAM 0}
set worst {register {0 none} SRAM {0 none}}
set over {}
foreach pin [sta::all_registers -clock_pins] {
    set kind [expr {[get_property [$pin instance] is_memory] ? "SRAM" : "register"}]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { error "no slew on [get_full_name $pin]" }
    dict incr counts $kind
    if {$slew > [lindex [dict get $worst $kind] 0]} { dict set worst $kind [list $slew [get_full_name $pin]] }
    if {$slew > $clock_slew_limit} { lappend over [format "%.1f ps %s" $slew [get_full_name $pin]] }
}
if {![dict get $counts register]} { error "no register clock pins" }
if {[dict get $counts SRAM] != 6} { error "[dict get $counts SRAM] SRAM clock pins, not 6" }

set report [open $reports/$stage.clock_slew_$process.rpt w]
foreach kind {register SRAM} {
    puts $report [format "%s %s: %d %s clock pins, worst %.1f ps at %s" \
        $stage $process [dict get $counts $kind] $kind {*}[dict get $worst $kind]]
}
puts $report [format "%s %s: %d clock pins over %.0f ps" $stage $process [llength $over] $clock_slew_limit]
foreach line [lrange $over 0 19] { puts $report "  over: $line" }
close $report
puts [exec cat $reports/$stage.clock_slew_$process.rpt]
if {[llength $over]} { exit 1 }
