# slices 4 to 7 moved 600 um east, so the cascade from slice 3 crosses an open gap
for {set k 4} {$k < $slices} {incr k} {
    dict set slice_x $k [expr {[dict get $slice_x $k] + 3125 * $grid}]
}
