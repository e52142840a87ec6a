# Floorplan and power grid
source [file dirname [info script]]/platform.tcl

read_abstracts
read_libraries $::env(CORNERS)
read_verilog $build/1_synth.v
link_design $level
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

read_constraints $::env(SDC_FILE)
check_constraints

# Measure the synthesized cells. Scan swaps every DFFHQN for the SDFH of the
# same drive after this step, so its growth is counted in now.
set cell_area 0.0
set scan_growth 0.0
set flops 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive tag]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
    set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    incr flops
  }
}

set report [open $build/reports/floorplan.txt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}
note [format "synthesized cell area %.1f um2, %d flops, scan growth %.1f um2" $cell_area $flops $scan_growth]

source [file dirname [info script]]/floorplan_$level.tcl

close $report

# Give each tie load a tie cell of its own beside it. Synthesis maps every
# constant to one tie cell per level, which would drive all of them.
foreach {cell port} {TIELOx1 L TIEHIx1 H} {
  repair_tie_fanout -separation 0.5 ${cell}_ASAP7_75t_$first_vt/$port
}

# Leave the tie cells that landed off the rows to the placer
# A tie cell goes beside its load, which is not placed yet.
proc inside {x y box} {
  return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}
set row_boxes [lmap row [$block getRows] {$row getBBox}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  set on_row 0
  foreach box $row_boxes {
    if {[inside $x $y $box]} {
      set on_row 1
      break
    }
  }
  foreach box $macro_boxes {
    if {[inside $x $y $box]} {
      set on_row 0
      break
    }
  }
  if {!$on_row} {
    $inst setPlacementStatus NONE
  }
}

# Check supplies and write
check_supplies
write_db $build/2_floorplan.odb
