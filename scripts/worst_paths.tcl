# The 20 worst setup paths on clk of a routed database at SS in functional mode, from a given SPEF
#   PATHS_ODB=... PATHS_SPEF=... PATHS_OUT=... openroad -exit scripts/worst_paths.tcl

source flow/settings.tcl
set library_corners {slow SS}
source flow/libraries.tcl
read_db $::env(PATHS_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {![file exists $::env(PATHS_SPEF)]} { error "worst_paths: no SPEF $::env(PATHS_SPEF)" }
read_spef $::env(PATHS_SPEF)

puts [format "worst_paths: setup %.2f ps, hold %.2f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {input_pins slew cap fanout} -digits 1 > $::env(PATHS_OUT)
