# Global and detailed routing
source [file dirname [info script]]/platform.tcl

read_libraries $::env(CORNERS)
read_db $build/4_cts.odb
set_wire_models

# Read the constraints against the built tree
# The router takes its clock nets from them, and the port budgets count from
# the flops' mean clock arrival, which needs parasitics first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC_FILE)

set summary [open $build/reports/5_route.txt w]
proc note {text} {
  global summary
  puts $text
  puts $summary $text
}

# Route signals from M2 and clocks from M4, up to M6 in the tile and M7 at the top
# M1 holds the cells' pins and rails and is left to pin access.
set top_layer [dict get {rti_tile M6 kickapoo_rti M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Route globally and report the overflow
# Congestion is allowed here so that the overflow can be read and reported
# before the run stops.
proc route_globally {when} {
  global build
  utl::teeStringBegin
  global_route -verbose -allow_congestion -congestion_report_file $build/reports/5_route_congestion.rpt
  set log [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $log -> horizontal vertical overflow]} {
    utl::error FLW 40 "no overflow total in the global route log"
  }
  note "5_route: global route overflow $overflow$when"
  return $overflow
}
pin_access
set overflow [route_globally ""]

# Repair on the global routes
# Extracted wires read slower than global routes, so slew and capacitance
# keep a tenth of their limits in hand, and a third of the slew limit at the
# top: sign-off of the top routed at f8f5653 found 40 pins up to 370.4 ps
# against the 320 ps limit at SS after a repair with a tenth in hand, most
# on the placement's repeaters of the tiles' load data, whose routed wires
# read about 1.3 times their global-route estimate. Hold at the fast corner
# read 3 ps worse on the tile's extracted wires than on its global routes, so
# it is repaired here with 10 ps in hand. The top's routed database of
# f8f5653 read -12.7 ps at FF in sign-off after +4.1 ps on its global routes,
# but on 12 endpoints only; 25 ps in hand at the top (cec79b8) met 13,065
# endpoints under it on the global routes of the second clean rebuild's
# tree, and the repair had not ended after 50 minutes, so the few misses
# are left to the repair stage.
# A design that is far from closure skips this repair, which is slow on
# global routes and cannot close it there.
estimate_parasitics -global_routing
set_cell_limits
set setup_before [sta::worst_slack -corner ss -max]
set hold_before [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {sta::worst_slack -corner $corner -min}]]
if {$setup_before > -100 && $hold_before > -100} {
  repair_design -slew_margin [dict get {rti_tile 10 kickapoo_rti 30} $level] -cap_margin 10
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_connect

  # Route globally again in full
  # An incremental global route after the top's 2,266 hold buffers stopped
  # with GRT-0228 (an edge usage of 65534 against 3300).
  set overflow [route_globally " after repair"]
} else {
  note [format "5_route: repair on global routes skipped at WNS %.1f ps and worst hold %.1f ps" $setup_before $hold_before]
}

# Time on the global routes
estimate_parasitics -global_routing
report_slow_timing 5_global_route
note [format "5_route: WNS %.1f ps at ss on global routes" [sta::worst_slack -corner ss -max]]
foreach corner $::env(CORNERS) {
  note [format "5_route: worst hold %.1f ps at %s on global routes" [sta::worst_slack -corner $corner -min] $corner]
}

# Check antennas on the global routes
# The kit's LEF gives no antenna rules, so the count is zero on ASAP7.
set antennas [check_antennas -report_file $build/reports/5_route_antennas.txt]
note "5_route: $antennas antenna violations on global routes"

# Stop before detailed routing on any overflow
if {$overflow > 0} {
  close $summary
  utl::error FLW 41 "global routing left $overflow overflow, see $build/reports/5_route_congestion.rpt"
}

# Stop here to judge a placement or tree on its global routes, when asked
# (ROUTE_GLOBAL_ONLY=1, outside make): the database goes to 5_global_route.odb.
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY) eq "1"} {
  close $summary
  write_db $build/5_global_route.odb
  exit
}

# Route in detail
detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
note "5_route: $violations DRC violations after detailed routing"
set antennas [check_antennas -report_file $build/reports/5_route_antennas.txt]
note "5_route: $antennas antenna violations on detailed routes"

close $summary
write_db $build/5_route.odb
