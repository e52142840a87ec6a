# Placement with scan
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/scan.tcl

read_libraries $::env(CORNERS)
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
read_constraints $::env(SDC_FILE)
set_cell_limits
set_wire_models

# Swap in scan flops
swap_scan_flops scan_en
global_connect

# Place cells with the pins held
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set density [expr {min(0.9, $cell_area / $row_area + 0.08)}]
puts [format "placement density %.2f" $density]
global_placement -skip_io -density $density

# Stitch chains by location. Tile k's chains come first, as the RTL wires
# them from scan_in[k], and the top's core flops from the part of the spine
# beside tile k follow them to scan_out[k]. The ring flops form chain 8.
if {$level eq "rti_tile"} {
  stitch_scan_chains {0 1 2 3} [scan_flops] 4
} else {
  set core_flops {}
  set ring_flops {}
  foreach inst [scan_flops] {
    if {[clock_port $inst] eq "ring_clk"} {
      lappend ring_flops $inst
    } else {
      lappend core_flops $inst
    }
  }
  stitch_scan_chains {0 1 2 3 4 5 6 7} $core_flops 2
  stitch_scan_chains {8} $ring_flops 1
}

# Buffer every data port
# The clock ports get their trees later; the scan outputs are buffered only
# now, after stitching has tied them to their last flops.
buffer_ports -inputs -outputs
global_connect

# Place pins again, under the floorplan's edge constraints
place_level_pins

# Place cells with the pins
global_placement -density $density -timing_driven -routability_driven

# Repair slew, capacitance and fanout, then setup
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_blocks

# Check and report
check_supplies
check_constraints
estimate_parasitics -placement
report_slow_timing 3_place
report_design_area
report_vt_shares 3_place
write_db $build/3_place.odb
