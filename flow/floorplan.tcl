# Floorplan: outline, tracks, pins, memories and the reserved M7 tracks

source flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/$sram_master.lef
source flow/libraries.tcl
read_verilog $flow_build/synth.v
link_design $design_name
source flow/constraints.tcl

set block [ord::get_db_block]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }
proc snap {value step} { return [expr {round($value / $step) * $step}] }

# Synthesized area
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $sram_master} {
        set sram_area [expr {$sram_area + $area}]
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $srams] != 6} {
    error "expected six $sram_master instances, found [llength $srams]"
}
set placed_area [expr {$cell_area + $sram_area}]

# Frozen outline
set core_bottom $core_margin_y
set core_top [expr {$die_height - $core_margin_y}]
set core_height [expr {$core_top - $core_bottom}]
set width_steps [expr {$die_width / $die_width_step}]
set row_pairs [expr {$core_height / $row_pair_height}]
if {abs($width_steps - round($width_steps)) > 1e-6 || abs($row_pairs - round($row_pairs)) > 1e-6} {
    error [format "outline %.3f x %.3f um is off the %.3f um width step or the %.2f um row pairs" \
        $die_width $die_height $die_width_step $row_pair_height]
}
set utilization [expr {$placed_area / ($die_width * $core_height)}]
puts [format "synthesized area: cells %.1f um2, memories %.1f um2, %.2f%% of the frozen core" \
    $cell_area $sram_area [expr {100 * $utilization}]]
if {abs($utilization - $start_utilization) > $utilization_tolerance} {
    error [format "the synthesized netlist fills %.2f%% of the frozen core, not %.0f%% within %.0f points; derive the outline again" \
        [expr {100 * $utilization}] [expr {100 * $start_utilization}] [expr {100 * $utilization_tolerance}]]
}
puts [format "outline: die %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_bottom $die_width $core_top]

# Tracks
source $platform_dir/openRoad/make_tracks.tcl

# Only the unreserved M7 tracks (1, 2, 4, 5, ...) are offered to the router.
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
set m7_grid [odb::dbTrackGrid_create $block $m7]
set reserve_pitch [expr {$m7_reserve_every * $m7_track_pitch}]
for {set track 1} {$track < $m7_reserve_every} {incr track} {
    set offset [expr {$m7_track_offset + $track * $m7_track_pitch}]
    set count [expr {int(($die_width - $offset) / $reserve_pitch) + 1}]
    $m7_grid addGridPatternX [dbu $offset] $count [dbu $reserve_pitch]
}
$m7_grid addGridPatternY [dbu $m7_track_offset] [expr {int(($die_height - $m7_track_offset) / $m7_track_pitch) + 1}] \
    [dbu $m7_track_pitch]

# A routing blockage one wire wide on every reserved track keeps the router off it.
set reserved 0
for {set centre $m7_track_offset} {$centre < $die_width} {set centre [expr {$centre + $reserve_pitch}]} {
    odb::dbObstruction_create $block $m7 [dbu [expr {$centre - $m7_track_pitch / 4}]] 0 \
        [dbu [expr {$centre + $m7_track_pitch / 4}]] [dbu $die_height]
    incr reserved
}
puts "reserved M7 tracks: $reserved, blocked"

# Memories
# Alignment buffers stand in pairs at the west corners with their pins facing
# east (MY), antennas 0 to 3 in the north-west. Weight banks stand on the north
# and south edges east of the lanes, pins facing west (R0). Both orientations
# keep the pins on the M4 tracks when the origin is on the 48 nm grid.
set sram_width [um [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]
set m4_pitch 0.048
set site_width 0.054
set north_y [expr {floor(($core_top - $sram_height) / $m4_pitch) * $m4_pitch}]
set south_y [expr {ceil($core_bottom / $m4_pitch) * $m4_pitch}]
set inner_x [snap [expr {$sram_width + $sram_channel}] $site_width]
set bank_x [snap [expr {$weight_bank_x_fraction * $die_width}] $site_width]

set placements {}
foreach inst $srams {
    set name [$inst getName]
    if {[string match *alignment_buffer* $name]} {
        set index [sram_index $name alignment_buffer]
        set x [expr {$index % 2 == 0 ? 0.0 : $inner_x}]
        set y [expr {$index < 2 ? $north_y : $south_y}]
        dict set placements alignment_buffer$index [list $inst $x $y MY]
    } elseif {[string match *weight_bank* $name]} {
        set index [sram_index $name weight_bank]
        set y [expr {$index == 0 ? $north_y : $south_y}]
        dict set placements weight_bank$index [list $inst $bank_x $y R0]
    } else {
        error "memory $name is neither an alignment buffer nor a weight bank"
    }
}
foreach role {alignment_buffer0 alignment_buffer1 alignment_buffer2 alignment_buffer3 weight_bank0 weight_bank1} {
    if {![dict exists $placements $role]} { error "no memory found for $role" }
    lassign [dict get $placements $role] inst x y orient
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-18s %-55s %s at (%.3f, %.3f)" $role [$inst getName] $orient \
        [um [$box xMin]] [um [$box yMin]]]
}

# Channels in front of the memory pins
# Soft blockages keep the global placer out, so that hold buffers and the
# pins' wiring find room there later.
foreach role [dict keys $placements] {
    lassign [dict get $placements $role] inst x y orient
    set box [$inst getBBox]
    if {$orient eq "MY"} {
        set x1 [$box xMax]
        set x2 [expr {[$box xMax] + [dbu $sram_channel]}]
    } else {
        set x1 [expr {[$box xMin] - [dbu $sram_channel]}]
        set x2 [$box xMin]
    }
    set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $blockage setSoft
}

# Pins
# The clocks enter at the north centre, next to each other on M5 tracks.
set m5_pitch 0.048
set m5_offset 0.012
set centre_track [expr {round(($die_width / 2 - $m5_offset) / $m5_pitch)}]
set clock_step 10
foreach port $clock_ports offset [list [expr {-$clock_step / 2}] [expr {$clock_step / 2}]] {
    set x [expr {$m5_offset + ($centre_track + $offset) * $m5_pitch}]
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x $die_height] \
        -pin_size {0.024 0.192} -force_to_die_boundary
}

# Scan ports of chain i sit side by side at the middle of the i-th sixteenth of the south edge.
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set middle [expr {($chain + 0.5) * $die_width / $scan_chain_count}]
    set track [expr {round(($middle - $m5_offset) / $m5_pitch)}]
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] step {-2 2} {
        set x [expr {$m5_offset + ($track + $step) * $m5_pitch}]
        place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x 0] \
            -pin_size {0.024 0.192} -force_to_die_boundary
    }
}

# The west pins go between the two pairs of alignment buffers, the north pins
# between the north-west pair and weight bank 0.
set west_low [expr {$south_y + $sram_height + 2 * $sram_halo}]
set west_high [expr {$north_y - 2 * $sram_halo}]
set north_low [expr {$inner_x + $sram_width + $sram_channel + $sram_halo}]
set north_high [expr {$bank_x - $sram_channel - $sram_halo}]
set_io_pin_constraint -region left:$west_low-$west_high -pin_names [get_ports $pins_west]
set_io_pin_constraint -region top:$north_low-$north_high -pin_names [get_ports $pins_north]
set_io_pin_constraint -region right:* -pin_names [get_ports $pins_east]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_en test_mode}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Report
report_design_area
write_db $flow_build/floorplan.odb
