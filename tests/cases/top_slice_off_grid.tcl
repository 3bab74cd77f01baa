# slice_3 one placement site (0.054 um) east of the 0.192 um grid
dict set slice_x 3 [expr {[dict get $slice_x 3] + round(0.054 * $dbu)}]
