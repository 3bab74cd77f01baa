# Extracted timing of the ECO's database

source flow/settings.tcl
set eco_build $::env(ECO_BUILD)
source flow/libraries.tcl
read_db $eco_build/final.odb
set ::clock_tree_built 1
source flow/constraints.tcl
source flow/reports.tcl

# The stage reports write under flow_build.
set flow_build $eco_build
extracted_reports final
