# Tile abstract and timing view from the placed tile
# CI places the tile only, so the top it places reads these views. Clocks are
# ideal and wires estimated from placement, so they are no sign-off views.
source [file dirname [info script]]/platform.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
read_libraries $corner
read_db $build/3_place.odb
read_constraints $::env(SDC_FILE)
set_wire_models
estimate_parasitics -placement

# Write the timing model in a session for each corner, as the release views are
file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# Write the layout abstract once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
