# Eight slices in a row from the hand-off views, timed on one corner

set views $::env(TOP_VIEWS)
set corner $::env(TOP_CORNER)
set output $::env(TOP_BUILD)
set lef $::env(TOP_LEF)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $output

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $lef
read_liberty $views/valleybrook_$corner.lib

# Netlist
# clk, axil_clk and the two ends of the cascade are the row's own ports. Every
# other slice port stays open, since the check is about the cascade alone.
set slices 8
set buses {valid 0 beam 2 i 25 q 25}
set channel [open $output/row.v w]
puts $channel "module valleybrook_row (clk, axil_clk,"
puts $channel "  [join [lmap {name msb} $buses {string cat cas_in_$name}] {, }],"
puts $channel "  [join [lmap {name msb} $buses {string cat cas_out_$name}] {, }]);"
puts $channel "  input clk;"
puts $channel "  input axil_clk;"
foreach {name msb} $buses {
    set range [expr {$msb > 0 ? "\[$msb:0\] " : ""}]
    puts $channel "  input ${range}cas_in_$name;"
    puts $channel "  output ${range}cas_out_$name;"
    for {set k 1} {$k < $slices} {incr k} {
        puts $channel "  wire ${range}cascade_${k}_$name;"
    }
}
for {set k 0} {$k < $slices} {incr k} {
    set pins [list ".clk(clk)" ".axil_clk(axil_clk)"]
    foreach {name msb} $buses {
        lappend pins ".cas_in_$name\([expr {$k == 0 ? "cas_in_$name" : "cascade_${k}_$name"}])"
        lappend pins ".cas_out_$name\([expr {$k == $slices - 1 ? "cas_out_$name" : "cascade_[expr {$k + 1}]_$name"}])"
    }
    puts $channel "  valleybrook slice_$k ([join $pins {, }]);"
}
puts $channel "endmodule"
close $channel
read_verilog $output/row.v
link_design valleybrook_row

# Placement
# The slices stand west to east, unmirrored, on a pitch of the block width rounded
# up to 0.192 um plus a channel for the cascade wires, whose pins do not line up.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster valleybrook]
set grid [expr {round(0.192 * $dbu)}]
set channel_width [expr {50 * $grid}]
set pitch [expr {(([$master getWidth] + $grid - 1) / $grid) * $grid + $channel_width}]
set margin_y [expr {round(10.8 * $dbu)}]
set slice_x [dict create]
for {set k 0} {$k < $slices} {incr k} {
    dict set slice_x $k [expr {$channel_width + $k * $pitch}]
}
set slice_orient [dict create]
for {set k 0} {$k < $slices} {incr k} {
    dict set slice_orient $k R0
}
if {[info exists ::env(TOP_CASE)]} {
    source $::env(TOP_CASE)
}
set last_x [tcl::mathfunc::max {*}[dict values $slice_x]]
$block setDieArea [odb::new_Rect 0 0 [expr {$last_x + [$master getWidth] + $channel_width}] \
    [expr {2 * $margin_y + [$master getHeight]}]]
for {set k 0} {$k < $slices} {incr k} {
    set instance [$block findInst slice_$k]
    $instance setOrient [dict get $slice_orient $k]
    $instance setLocation [dict get $slice_x $k] $margin_y
    $instance setPlacementStatus FIRM
    puts [format "top_check: slice_%d at x = %.3f um, %s, %.3f um past the 0.192 um grid" $k \
        [expr {double([dict get $slice_x $k]) / $dbu}] [dict get $slice_orient $k] \
        [expr {double([dict get $slice_x $k] % $grid) / $dbu}]]
}

# Ports on the die edge nearest their pins
make_tracks M4 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
place_pins -hor_layers M4 -ver_layers M5

# Constraints
# The slices' Liberty views carry their own OCV, so the top derates only its wires.
create_clock -name clk -period 813.8 [get_ports clk]
create_clock -name axil_clk -period 1627.6 [get_ports axil_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Wire estimate between the slices
# The estimate leaves out the nets of ideal clocks. Propagated only afterwards, the
# clocks then reach every slice's clock pin at once, as from a balanced top tree.
# With ideal clocks OpenSTA would take the slices' min and max clock tree paths off
# the two ends of each path instead, which reads setup and hold 58 ps better at SS.
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Clock edges at the slices
set failed 0
foreach pin [get_pins slice_*/clk] {
    set latest [get_property $pin arrival_max_rise]
    set earliest [get_property $pin arrival_min_rise]
    if {![string is double -strict $latest] || ![string is double -strict $earliest] || abs($latest) > 0.05 || abs($earliest) > 0.05} {
        puts "top_check: [get_full_name $pin] sees the clock at $earliest to $latest ps, not at 0"
        incr failed
    }
}

# Cascade between neighbours
set cascade_width [tcl::mathop::+ {*}[lmap {name msb} $buses {expr {$msb + 1}}]]
set worst_setup inf
set worst_hold inf
for {set k 1} {$k < $slices} {incr k} {
    set setup inf
    set hold inf
    set endpoints [get_pins slice_$k/cas_in_*]
    if {[llength $endpoints] != $cascade_width} {
        puts "top_check: slice_$k has [llength $endpoints] cascade inputs, not $cascade_width"
        incr failed
    }
    foreach pin $endpoints {
        set pin_setup [get_property $pin slack_max]
        set pin_hold [get_property $pin slack_min]
        if {![string is double -strict $pin_setup] || ![string is double -strict $pin_hold] || abs($pin_setup) > 1e6 || abs($pin_hold) > 1e6} {
            puts "top_check: [get_full_name $pin] is not timed (setup $pin_setup, hold $pin_hold)"
            incr failed
            continue
        }
        set setup [expr {min($setup, $pin_setup)}]
        set hold [expr {min($hold, $pin_hold)}]
    }
    puts [format "top_check: slice_%d to slice_%d, %d endpoints, setup %+.1f ps, hold %+.1f ps" \
        [expr {$k - 1}] $k [llength $endpoints] $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
}
report_checks -path_delay max -through [get_pins slice_*/cas_out_*] -to [get_pins slice_*/cas_in_*] -format full_clock_expanded
report_checks -path_delay min -through [get_pins slice_*/cas_out_*] -to [get_pins slice_*/cas_in_*] -format full_clock_expanded
write_def $output/row_$corner.def

puts [format "top_check: %s worst setup %+.1f ps, worst hold %+.1f ps" $corner $worst_setup $worst_hold]
if {$failed || $worst_setup < 0 || $worst_hold < 0} {
    puts "top_check: FAIL"
    exit 1
}
puts "top_check: PASS"
