# Floorplan and scan targets
#
# Reads LEVEL's floorplan database and its placed one (or the stage that
# CHECK_STAGE names) and holds them to the plan:
# starting utilization, keep-outs around macros, channels, pin sides, macro
# orientation, scan chains, layers and the top's repeaters. Prints one line per check and exits
# with 1 when any fails.

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set failures 0

proc result {name passed text} {
  global failures
  if {$passed} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc area_um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Plan figures
set plan_utilization [dict get {rti_tile 58.0 kickapoo_rti 46.0} $level]
set top_layer [dict get {rti_tile M6 kickapoo_rti M7} $level]
set supply_layer [dict get {rti_tile M6 kickapoo_rti {M8 M9}} $level]
set chain_count [dict get {rti_tile 4 kickapoo_rti 9} $level]
set halo 2.0
set channel_limit 10.0

# Read the placed design, with the views of its macros
foreach lef [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_*.lef] {
  read_lef $lef
}
foreach lef [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef] {
  read_lef $lef
}
if {$level eq "kickapoo_rti"} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
  read_lef $::env(BUILD_ROOT)/rti_tile/rti_tile.lef
}
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
read_db $build/$stage.odb
puts "floorplan check on $build/$stage.odb"
set block [ord::get_db_block]
set db [ord::get_db]
set tech_layers [[ord::get_db_tech] getLayers]

# Starting utilization: the floorplan's cells, each flop at its scan flop's
# size, over the rows that macros and halos leave free
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $build/2_floorplan.odb
set start_block [[$start_db getChip] getBlock]
set cell_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}
set row_area 0.0
foreach row [$start_block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
result utilization [expr {abs($utilization - $plan_utilization) <= 1.0}] \
  [format "%.1f%% of the free rows at the floorplan, plan %.0f%% (within 1 point)" $utilization $plan_utilization]

# Keep-outs: no standard cell within the halo of a macro
set crowded {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP} || [string match FILLER* [$master getName]]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    set gap [expr {round($halo * [[ord::get_db_tech] getDbUnitsPerMicron]) - 1}]
    if {[$box xMax] > [$mbox xMin] - $gap && [$box xMin] < [$mbox xMax] + $gap &&
        [$box yMax] > [$mbox yMin] - $gap && [$box yMin] < [$mbox yMax] + $gap} {
      lappend crowded "[$inst getName] by [$macro getName]"
    }
  }
}
result keep_outs [expr {[llength $crowded] == 0}] \
  "[llength $crowded] cells within $halo um of [llength $macros] macros [lrange $crowded 0 2]"

# Channels between tiles of one column
if {$level eq "kickapoo_rti"} {
  set wide {}
  foreach column {{0 1 2 3} {4 5 6 7}} {
    set boxes {}
    foreach index $column {
      lappend boxes [[$block findInst u_tile_$index] getBBox]
    }
    set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
    foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
      set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
      if {$gap > $channel_limit} {
        lappend wide [format "%.2f um" $gap]
      }
    }
  }
  result channels [expr {[llength $wide] == 0}] "channels over $channel_limit um: [llength $wide] $wide"
}

# Pin sides
set die [$block getDieArea]
proc side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
proc wanted_side {level name} {
  if {$level eq "rti_tile"} { return east }
  switch -glob -- $name {
    clu_* - ray_* { return north }
    hit_* - clk - rst_n - scan_* { return south }
    ring_* { return west }
  }
  return unknown
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "[$bterm getName] unplaced"
    continue
  }
  set found [side $bterm]
  set wanted [wanted_side $level [$bterm getName]]
  if {$found ne $wanted} {
    lappend misplaced "[$bterm getName] $found, not $wanted"
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] "$pins pins, [llength $misplaced] on the wrong edge [lrange $misplaced 0 2]"

# Macro orientation: west tiles R0, east tiles MY, SRAM pin edges toward the spine axis
if {$level eq "kickapoo_rti"} {
  set axis [expr {([$die xMin] + [$die xMax]) / 2}]
  set wrong {}
  foreach macro $macros {
    set name [$macro getName]
    set orient [$macro getOrient]
    set box [$macro getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[string match u_tile_* $name]} {
      set wanted [expr {[string index $name end] < 4 ? "R0" : "MY"}]
      if {$orient ne $wanted} {
        lappend wrong "$name $orient"
      }
    } else {
      # fakeram pins lie on the macro's west edge; MY puts them east
      set pins_east [expr {$orient in {MY R180}}]
      set spine_east [expr {$centre < $axis}]
      if {$pins_east != $spine_east && abs($centre - $axis) > [[$macro getMaster] getWidth] / 2} {
        lappend wrong "$name $orient"
      }
    }
  }
  result macro_orientation [expr {[llength $wrong] == 0}] "[llength $macros] macros, [llength $wrong] facing away [lrange $wrong 0 2]"
}

# Scan chains: trace each from scan_in to scan_out through SI and QN pins
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
  } elseif {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
}
result scan_flops [expr {[llength $plain] == 0}] "[dict size $flops] scan flops, [llength $plain] flops without scan [lrange $plain 0 2]"

# Next element of a chain after a net: an SI pin, or a block's scan input,
# looked for through the buffers and inverters that repair puts on the net,
# hold chains included
proc chain_successor {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 40} {incr depth} {
    set deeper {}
    foreach each $nets {
      foreach iterm [$each getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$pin eq "SI"} {
          return [list flop $inst $each]
        }
        if {[$master isBlock] && [string match {scan_in*} $pin]} {
          return [list block $inst $pin $each]
        }
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend deeper [$output getNet]
            }
          }
        }
      }
      if {[lsearch -exact [lmap bterm [$each getBTerms] {$bterm getName}] $::wanted_out] >= 0} {
        return [list port $each]
      }
    }
    set nets $deeper
  }
  return ""
}

set chain_faults {}
set chained 0
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm scan_in\[$index\]]
  if {$port eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] missing"
    continue
  }
  set net [$port getNet]
  set ::wanted_out "scan_out\[$index\]"
  set length 0
  set last ""
  set ended 0
  while {!$ended} {
    set next [chain_successor $net]
    if {$next eq ""} {
      lappend chain_faults "chain $index stops at net [$net getName]"
      set ended 1
    } elseif {[lindex $next 0] eq "port"} {
      set ended 1
    } elseif {[lindex $next 0] eq "flop"} {
      set inst [lindex $next 1]
      set name [$inst getName]
      if {[dict get $flops $name]} {
        lappend chain_faults "chain $index passes $name twice"
        set ended 1
      }
      dict set flops $name 1
      incr length
      set last $name
      set net [[$inst findITerm QN] getNet]
    } else {
      lassign $next kind inst pin
      regsub {^scan_in} $pin scan_out out_pin
      set net [[$inst findITerm $out_pin] getNet]
      set last ""
    }
  }
  if {[string match *sync_stage1* $last]} {
    lappend chain_faults "chain $index ends on a synchronizer's first stage $last"
  }
  incr chained $length
}
set unchained [llength [lmap {name seen} $flops {if {$seen} continue; set name}]]
result scan_chains [expr {[llength $chain_faults] == 0 && $unchained == 0}] \
  "$chain_count chains hold $chained of [dict size $flops] scan flops, $unchained unchained [lrange $chain_faults 0 2]"

# Layers: no pin above the level's top signal layer, supply pins on their layer
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_number $top_layer]} {
        lappend high [$bterm getName]
      }
    }
  }
}
result signal_layers [expr {[llength $high] == 0}] "pins above $top_layer: [llength $high] [lrange $high 0 2]"

set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_pins [[$box getTechLayer] getName]
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
result supply_layer [expr {$supply_pins eq [lsort $supply_layer]}] "supply pins on {$supply_pins}, plan $supply_layer"

# Repeaters: each tile's reset, clock-enable and load-valid flops and each
# row's broadcast flops within 20 um of the middle of the tile pins that they
# drive, through buffers
if {$level eq "kickapoo_rti"} {
  set repeaters 0
  set far {}
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![regexp {^(tile_reset_n|tile_clock_enable|tile_load_valid|broadcast_\w+)\\?\[} [$inst getName]]} continue
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set pins {}
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
          lappend pins [lrange [$iterm getAvgXY] 1 2]
        } elseif {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
          lappend nets [[$load findITerm Y] getNet]
        }
      }
    }
    if {![llength $pins]} continue
    incr repeaters
    set pin_x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / double([llength $pins])}]
    set pin_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double([llength $pins])}]
    set box [$inst getBBox]
    set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)}]]
    set worst [expr {max($worst, $distance)}]
    if {$distance > 20.0} {
      lappend far [$inst getName]
    }
  }
  result repeaters [expr {$repeaters > 0 && [llength $far] == 0}] \
    [format "%d repeaters, %d more than 20 um from their tile pins, farthest %.1f um %s" \
      $repeaters [llength $far] $worst [lrange $far 0 2]]
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
