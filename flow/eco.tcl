# Timing repair on the routed database
source [file dirname [info script]]/platform.tcl

read_libraries $::env(CORNERS)
read_db $build/5_route.odb
set_wire_models
set block [ord::get_db_block]
set summary [open $build/reports/5_eco.txt w]
proc note {text} {
  global summary
  puts $text
  puts $summary $text
}

# Extract the routed wires in a session of their own
# Extraction drops the router's patches from the database that it reads, so
# this session's database must not see it.
set flow_dir [file dirname [info script]]
proc extract {database spef} {
  global flow_dir
  exec env DATABASE=$database SPEF=$spef [info nameofexecutable] -no_init -no_splash -exit \
    $flow_dir/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
extract $build/5_route.odb $build/5_route.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

proc note_timing {stage} {
  note [format "%s: WNS %.1f ps at ss" $stage [sta::worst_slack -corner ss -max]]
  foreach corner $::env(CORNERS) {
    note [format "%s: worst hold %.1f ps at %s" $stage [sta::worst_slack -corner $corner -min] $corner]
  }
}
note_timing 5_eco_before

# Pass a database that meets timing through unchanged
set met [expr {[sta::worst_slack -corner ss -max] >= 0}]
foreach corner $::env(CORNERS) {
  if {[sta::worst_slack -corner $corner -min] < 0} {
    set met 0
  }
}
if {$met} {
  note "5_eco: timing met on extracted wires, nothing to repair"
  close $summary
  file copy -force $build/5_route.odb $build/5_eco.odb
  file mtime $build/5_eco.odb [clock seconds]
  exit
}

# Record where every cell stands and what it is
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set locked {}

# Repair hold, then setup, on the extracted wires, routing on the layers of
# the routing stage
# The resizer estimates only the nets that it creates or changes, from
# their global routes. Hold keeps a small margin for that estimate.
set top_layer [dict get {rti_tile M6 kickapoo_rti M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental
set_cell_limits

# Clock the flops that capture input ports later where their setup misses
# Input budgets count from the flops' mean clock, so a capture flop on an
# early leaf loses the difference, and the capture clock's early derate
# besides. Each leaf that clocks such a flop gets buffers ahead of it for the
# worst miss and 10 ps more, but at most what its flops' own launch paths can
# give up, less 10 ps. Hold repair below follows.
proc flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}
set leaf_needs {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -slack_max 0 -sort_by_slack \
                -group_path_count 1000 -endpoint_path_count 1 -corner ss] {
  set inst [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
  if {![flop $inst]} continue
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [[$driver getInst] getName]
  set need [expr {10 - [get_property $path slack]}]
  if {![dict exists $leaf_needs $leaf] || [dict get $leaf_needs $leaf] < $need} {
    dict set leaf_needs $leaf $need
  }
}
set skewed 0
dict for {leaf need} $leaf_needs {
  set leaf_inst [$block findInst $leaf]
  set gate [string match ICG* [[$leaf_inst getMaster] getName]]
  set flops {}
  foreach iterm [[[$leaf_inst findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet] getITerms] {
    if {[$iterm isInputSignal] && [flop [$iterm getInst]]} {
      lappend flops [sta::find_instance [[$iterm getInst] getName]]
    }
  }
  set launch [find_timing_paths -from $flops -group_path_count 1 -corner ss]
  set room [expr {[llength $launch] ? [get_property [lindex $launch 0] slack] : 1000.0}]
  set stages [expr {int(ceil(min($need, $room - 10) / 16.0))}]
  if {$stages < 1} {
    note [format "5_eco: %s needs %.1f ps later but its flops launch with %.1f ps" $leaf $need $room]
    continue
  }
  set iterm [$leaf_inst findITerm [expr {$gate ? "CLK" : "A"}]]
  lassign [$iterm getAvgXY] found x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${leaf}_skew_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${leaf}_skew_${stage}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
  }
  note [format "5_eco: %s clocked %d buffers later for %.1f ps of input-port setup" $leaf $stages $need]
  incr skewed
}
note "5_eco: $skewed leaves clocked later for input-port paths"
repair_timing -hold -hold_margin 4
repair_timing -setup -repair_tns 100

# Legalize the new and resized cells alone
# Every other cell is locked, so that no routed net moves.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Free the wires of every net on a cell that is new or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}

# Free the nets of the cells beside them too
# A new cell beside a routed one can take the access points of its pins, and
# the router then stops with DRT-1231 on a net that was not touched. Every
# cell within 2 um of a new or resized one gets its signal nets freed.
set bin [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set margin [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $inst
}
set neighbours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  set box [$inst getBBox]
  for {set i [expr {([$box xMin] - $margin) / $bin - 1}]} {$i <= ([$box xMax] + $margin) / $bin} {incr i} {
    for {set j [expr {([$box yMin] - $margin) / $bin - 1}]} {$j <= ([$box yMax] + $margin) / $bin} {incr j} {
      if {![dict exists $bins "$i $j"]} continue
      foreach other [dict get $bins "$i $j"] {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $margin || [$near xMin] > [$box xMax] + $margin ||
            [$near yMax] < [$box yMin] - $margin || [$near yMin] > [$box yMax] + $margin} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $changed [$net getName]]} {
            dict set changed [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
}
proc free_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
dict for {name net} $changed {
  free_net $net
}
note "5_eco: [dict size $changed] nets freed for routing, $neighbours of them beside new or resized cells"

# Route the changed nets again
# Where the router still finds a pin without an access point (DRT-1231), that
# pin's net is freed too and the routing runs again, at most four times.
global_route -end_incremental -verbose -allow_congestion
global_connect
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build/reports/5_eco_drc.rpt -verbose 1} message]} break
  if {$attempt >= 4 || ![regexp {No access point for (\S+)/([^/\s]+)} $message -> inst_name pin_name]} {
    utl::error FLW 55 "detailed routing of the repair failed: $message"
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  note "5_eco: routing attempt $attempt stopped at $inst_name/$pin_name without an access point; its net is freed"
  free_net [$iterm getNet]
}
note "5_eco: [drt::detailed_route_num_drvs] DRC violations after detailed routing"
set antennas [check_antennas -report_file $build/reports/5_eco_antennas.txt]
note "5_eco: $antennas antenna violations"

# Write the result, then time it on freshly extracted wires
write_db $build/5_eco.odb
extract $build/5_eco.odb $build/5_eco.spef
note_timing 5_eco_after
close $summary
