# ASAP7 setup for the OpenROAD stages

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set vts {L R SL}
set first_vt [lindex $::env(SYNTH_VT) 0]
set_thread_count $::env(THREADS)

proc vt_name {tag} {
  return [dict get {L LVT R RVT SL SLVT} $tag]
}

# Read technology, cell and macro abstracts
proc read_abstracts {} {
  global platform vts
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# Read Liberty for each corner. Macros with one view use it at every corner.
proc read_libraries {corners} {
  global platform vts
  source $platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set code [string toupper $corner]
    foreach tag $vts {
      set vt [vt_name $tag]
      foreach group [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                       OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
                       SEQ_${vt}_${code}_nldm_220123.lib] {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
      }
    }
    foreach lib $::env(MACRO_LIBS) {
      read_liberty -corner $corner $lib
    }
    set block_libs BLOCK_LIBS_$code
    if {[info exists ::env($block_libs)]} {
      foreach lib $::env($block_libs) {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# Place pins on the layers of the level: M4 alone at the tile's edge, where
# the top reaches them, and M4 to M7 at the top, whose ring pins share a
# narrow channel
proc place_level_pins {} {
  global level
  if {$level eq "rti_tile"} {
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
  } else {
    place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2
  }
}

# Keep the resizer to the allowed cells
proc set_cell_limits {} {
  foreach tag {L R SL} {
    if {$tag ni $::env(REPAIR_VT)} {
      set_dont_use [get_lib_cells */*_ASAP7_75t_$tag -quiet]
    }
  }
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *DFFASRHQN*} {
    set_dont_use [get_lib_cells */$pattern -quiet]
  }
}

# Estimate wires with the layers they will use
proc set_wire_models {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5

  # The platform gives M8 and M9 no resistance, which stops the grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Read constraints and stop on any name that matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $sdc failed: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)} $log]
  if {$unmatched} {
    utl::error FLW 2 "$sdc has $unmatched constraint(s) that match nothing"
  }
}

# Stop on unconstrained endpoints, unclocked registers and loops
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  if {[regexp -line {^(Warning|Error|\[WARNING STA)} $log]} {
    utl::error FLW 3 "check_setup found unconstrained or unclocked logic"
  }
  puts "check_setup: clean"
}

# Stop on any supply pin without a net
proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 4 "$open supply pins are unconnected"
  }

  # Check that the grid reaches every supply pin
  foreach net {VDD VSS} {
    utl::teeStringBegin
    set failed [catch {check_power_grid -net $net} message]
    set log [utl::teeStringEnd]
    if {$failed || [regexp {\[(WARNING|ERROR) PSM} $log]} {
      utl::error FLW 5 "the $net grid leaves pins or shapes unconnected $message"
    }
  }
  puts "supply pins: all connected"
}

# Stop on a block outside the core, off the manufacturing grid or overlapping another
proc check_blocks {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      utl::error FLW 10 "block $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 11 "block $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      utl::error FLW 12 "block $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] && \
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        utl::error FLW 13 "blocks $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "blocks: [expr {[llength $boxes] / 2}] placed legally"
}

# Report setup timing at the slow corner
proc report_slow_timing {stage} {
  global build
  set file $build/reports/${stage}_timing.txt
  report_checks -scenes ss -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $file
  set wns [sta::worst_slack -corner ss -max]
  set tns [sta::total_negative_slack -corner ss -max]
  set summary [format "%s: WNS %.1f ps, TNS %.1f ps at ss" $stage $wns $tns]
  puts $summary
  set handle [open $file a]
  puts $handle $summary
  close $handle
}

# Report cells by threshold voltage, taps aside
proc report_vt_shares {stage} {
  global build
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || ![regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} continue
    dict incr counts $tag
    incr total
  }
  set line "$stage: $total cells"
  dict for {tag count} $counts {
    append line [format ", %sVT %.1f%%" $tag [expr {100.0 * $count / max(1, $total)}]]
  }
  puts $line
  set handle [open $build/reports/${stage}_timing.txt a]
  puts $handle $line
  close $handle
}
