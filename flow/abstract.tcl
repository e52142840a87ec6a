# Tile abstract and timing view
source [file dirname [info script]]/platform.tcl

set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $build/6_final.odb
set ::clock_tree_built 1
read_spef $build/6_final.spef
read_constraints $::env(SDC_FILE)

# Write the timing model. Each corner gets a session of its own, because
# with several corners loaded every view gets the slow clock-to-output.
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib

# Write the layout abstract once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
