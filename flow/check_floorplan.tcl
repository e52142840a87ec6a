# Floorplan and scan targets
#
# Reads LEVEL's floorplan database and its placed one (or the stage that
# CHECK_STAGE names) and holds them and the routing stages' settings to the
# plan: starting utilization, macros with their keep-outs, places and
# orientation, channels, pin sides, scan chains, layers and the top's
# repeaters. Prints one line per check, SKIP for a check that the level has
# nothing for or that comes at a later stage, and exits with 1 when any fails.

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

proc skipped {name text} {
  puts "SKIP $name: $text"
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
set plan_macros [dict get {rti_tile {} kickapoo_rti {fakeram7_256x32 2 fakeram_256x64 4 rti_tile 8}} $level]
set halo 2.0
set channel_limit 10.0

# An SRAM of a pair stands two 2.16 um halos and the 4.32 um pair inset clear
# of the tiles beside it. place_macro moves a block onto the tracks by up to
# half a pitch, which the tolerance allows.
set sram_clearance 8.64
set place_tolerance 0.1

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
if {![regexp {^([2-6])_} $stage -> step]} {
  error "CHECK_STAGE $stage names no stage"
}
set tree_built [expr {$step >= 4}]
puts "floorplan check of $level at $stage: $build/$stage.odb"
read_db $build/$stage.odb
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

# Macros: the plan's count of each kind
set macros {}
set kinds {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict incr kinds [[$inst getMaster] getName]
  }
}
set kinds [lsort -stride 2 -index 0 $kinds]
result macros [expr {$kinds eq $plan_macros}] "[llength $macros] macros {$kinds}, plan {$plan_macros}"

# Keep-outs: no standard cell within the halo of a macro
if {[llength $macros]} {
  set gap [expr {round($halo * [[ord::get_db_tech] getDbUnitsPerMicron]) - 1}]
  set zones {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend zones [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
      [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}] [$macro getName]]
  }
  set crowded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP} || [string match FILLER* [$master getName]]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach zone $zones {
      lassign $zone zone_x0 zone_y0 zone_x1 zone_y1 name
      if {$x1 > $zone_x0 && $x0 < $zone_x1 && $y1 > $zone_y0 && $y0 < $zone_y1} {
        lappend crowded "[$inst getName] by $name"
      }
    }
  }
  result keep_outs [expr {[llength $crowded] == 0}] \
    "[llength $crowded] cells within $halo um of [llength $macros] macros [lrange $crowded 0 2]"
} else {
  skipped keep_outs "$level holds no macros"
}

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
} else {
  skipped channels "$level holds no tiles"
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
} else {
  skipped macro_orientation "$level holds no macros"
}

# Macro places: the tiles in two columns of four, numbered from the north;
# the SRAMs in the spine from north to south as vertex pair, index pair and
# the two ray-state banks, each pair side by side at the plan's clearance from
# the tiles and each ray-state bank on the spine's axis; no macro moved or
# turned since the floorplan
if {$level eq "kickapoo_rti"} {
  set misplaced {}
  proc near {a b} {
    return [expr {abs($a - $b) <= $::place_tolerance}]
  }
  proc box_um {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set boxes {}
  set sram_names {}
  foreach macro $macros {
    set name [$macro getName]
    if {[regexp {^u_tile_([0-7])$} $name -> index]} {
      dict set boxes tile $index [box_um $macro]
    } elseif {[regexp {^u_(vertex|index|ray)_bank_([01])\M} $name -> role bank]} {
      dict set boxes $role $bank [box_um $macro]
      dict set sram_names $role $bank $name
    }
  }
  set missing {}
  foreach {role banks} {tile {0 1 2 3 4 5 6 7} vertex {0 1} index {0 1} ray {0 1}} {
    foreach bank $banks {
      if {![dict exists $boxes $role $bank]} {
        lappend missing "$role $bank"
      }
    }
  }
  if {[llength $missing]} {
    lappend misplaced "not found: $missing"
  } else {
    for {set row 0} {$row < 4} {incr row} {
      lassign [dict get $boxes tile $row] west_x0 west_y0
      lassign [dict get $boxes tile [expr {$row + 4}]] east_x0 east_y0
      if {![near $west_x0 [lindex [dict get $boxes tile 0] 0]] || ![near $east_x0 [lindex [dict get $boxes tile 4] 0]] ||
          ![near $west_y0 $east_y0]} {
        lappend misplaced "u_tile_$row or u_tile_[expr {$row + 4}] out of its column or row"
      }
      if {$row < 3 && $west_y0 < [lindex [dict get $boxes tile [expr {$row + 1}]] 3]} {
        lappend misplaced "u_tile_$row not north of u_tile_[expr {$row + 1}]"
      }
    }
    set spine_left [lindex [dict get $boxes tile 0] 2]
    set spine_right [lindex [dict get $boxes tile 4] 0]
    set axis [expr {($spine_left + $spine_right) / 2}]
    foreach role {vertex index ray} {
      foreach bank {0 1} {
        lassign [dict get $boxes $role $bank] x0 y0 x1 y1
        set name [dict get $sram_names $role $bank]
        set clearance [expr {min($x0 - $spine_left, $spine_right - $x1)}]
        if {$role eq "ray"} {
          if {![near [expr {($x0 + $x1) / 2}] $axis]} {
            lappend misplaced [format "%s %.2f um off the axis" $name [expr {($x0 + $x1) / 2 - $axis}]]
          }
        } elseif {![near $clearance $sram_clearance] || ($bank == 0) != ($x1 < $axis)} {
          lappend misplaced [format "%s %.2f um from the tiles, plan %.2f um at the spine's %s edge" \
            $name $clearance $sram_clearance [expr {$bank ? "east" : "west"}]]
        }
      }
      if {$role ne "ray" && ![near [lindex [dict get $boxes $role 0] 1] [lindex [dict get $boxes $role 1] 1]]} {
        lappend misplaced "the $role pair not side by side"
      }
    }
    set order {{vertex 0} {index 0} {ray 0} {ray 1}}
    foreach upper [lrange $order 0 end-1] lower [lrange $order 1 end] {
      if {[lindex [dict get $boxes {*}$upper] 1] < [lindex [dict get $boxes {*}$lower] 3]} {
        lappend misplaced "[join $upper { bank }] not north of [join $lower { bank }]"
      }
    }
  }
  foreach macro $macros {
    set start [$start_block findInst [$macro getName]]
    if {$start eq "NULL"} {
      lappend misplaced "[$macro getName] not in the floorplan"
    } elseif {[$start getLocation] ne [$macro getLocation] || [$start getOrient] ne [$macro getOrient]} {
      lappend misplaced "[$macro getName] moved or turned since the floorplan"
    }
  }
  result macro_places [expr {[llength $misplaced] == 0}] "[llength $macros] macros, [llength $misplaced] faults $misplaced"
} else {
  skipped macro_places "$level holds no macros"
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

# Routing layers: every routing stage routes up to the level's top layer.
# A placed database holds no routing setting, so the stages' scripts are read.
set routing_stages {}
set routed_to {}
set routing_faults {}
foreach script [lsort [glob [file dirname [info script]]/*.tcl]] {
  if {[file tail $script] eq [file tail [info script]]} continue
  set handle [open $script]
  set text [read $handle]
  close $handle
  set calls [regexp -all -inline -line {^[^#]*set_routing_layers.*$} $text]
  if {![llength $calls]} continue
  set name [file tail $script]
  lappend routing_stages $name
  if {![regexp -line {^\s*set top_layer \[dict get \{([^\}]*)\} \$level\]\s*$} $text -> layers] ||
      ![dict exists $layers $level]} {
    lappend routing_faults "$name: no top layer read for $level"
    continue
  }
  lappend routed_to [dict get $layers $level]
  foreach call $calls {
    if {![regexp {^\s*set_routing_layers -signal M[1-9]-\$top_layer -clock M[1-9]-\$top_layer\s*$} $call]} {
      lappend routing_faults "$name: unread setting '[string trim $call]'"
    }
  }
}
if {![llength $routing_stages]} {
  lappend routing_faults "no flow script sets routing layers"
}
set routed_to [lsort -unique $routed_to]
result routing_layers [expr {[llength $routing_faults] == 0 && $routed_to eq $top_layer}] \
  "[join $routing_stages {, }] route up to {$routed_to}, plan $top_layer $routing_faults"

# Repeaters: each tile's reset, clock-enable and load-valid flops and each
# row's broadcast flops within 20 um of the middle of the tile pins that they
# drive, through buffers. The tree stage moves them beside the tiles, so
# before it they are counted and measured but not judged.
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
  set summary [format "%d repeaters, %d more than 20 um from their tile pins, farthest %.1f um" \
    $repeaters [llength $far] $worst]
  if {$tree_built} {
    result repeaters [expr {$repeaters > 0 && [llength $far] == 0}] "$summary [lrange $far 0 2]"
  } else {
    skipped repeaters "not checked at $stage, before the tree stage moves them beside their tiles: $summary"
  }
} else {
  skipped repeaters "$level drives no tile pins"
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
