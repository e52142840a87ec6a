# Scan insertion by odb

proc scan_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 20 "scan port $port is missing"
  }
  return [$bterm getNet]
}

# Replace every DFFHQN with the SDFH of the same drive and name. This is done
# in odb because scan_replace fails on ASAP7. SDFH has only QN, so every
# chain inverts at each stage.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive tag]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    if {$status ne "NONE"} {
      $scan_inst setLocation {*}$location
      $scan_inst setOrient $orient
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: swapped $swapped flops to SDFH"
  return $swapped
}

# Order units along a serpentine through bands of rows
proc serpentine_units {units band} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Thread one chain through the flops, from the net that drives
# scan_out[index] in the RTL to scan_out[index]. At the top that net is the
# end of tile k's own chains, which scan_in[k] enters as the RTL wires it, or
# scan_in[8] itself for the ring's chain. Where the RTL ties the output low,
# as in the tile, the chain starts at scan_in[index] and the tie cell goes.
proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set out [$block findBTerm scan_out\[$index\]]
  if {$out eq "NULL"} {
    utl::error FLW 24 "scan port scan_out\[$index\] is missing"
  }
  set head [$out getNet]
  if {$head eq "NULL"} {
    utl::error FLW 25 "scan_out\[$index\] has no net"
  }
  set tie NULL
  set source $head
  while {[set driver [$source getFirstOutput]] ne "NULL" && \
         [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set source [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    set tie $head
    set head [scan_net scan_in\[$index\]]
  }

  set previous $head
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $inst]
  }
  $out disconnect
  $out connect $previous

  # Remove the buffers and the tie cell that drove nothing else
  set net $tie
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver
    set net $next
  }
}

# Find the flop that a synchronizer's first stage feeds, through the
# inverter or reset gate that may sit between the stages
proc next_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match SDFH* [[$load getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            return $load
          }
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  utl::error FLW 21 "no second stage found for [$inst getName]"
}

# Keep each synchronizer's first stage directly ahead of its second stage,
# so that the first stage feeds nothing but the second and never ends a chain
proc scan_units {flops} {
  set members {}
  foreach inst $flops {
    dict set members [$inst getName] 1
  }
  set paired {}
  set units {}
  foreach inst $flops {
    if {[string match *sync_stage1* [$inst getName]]} {
      set partner [next_stage $inst]
      if {![dict exists $members [$partner getName]]} {
        utl::error FLW 23 "[$inst getName] and its second stage are in different clock domains"
      }
      lappend units [list $inst $partner]
      dict set paired [$partner getName] 1
    }
  }
  foreach inst $flops {
    set name [$inst getName]
    if {![dict exists $paired $name] && ![string match *sync_stage1* $name]} {
      lappend units [list $inst]
    }
  }
  return $units
}

proc sort_units {units index {order -increasing}} {
  set keyed {}
  foreach unit $units {
    lappend keyed [list [lindex [[lindex $unit 0] getLocation] $index] $unit]
  }
  return [lmap item [lsort -integer $order -index 0 $keyed] {lindex $item 1}]
}

# Split flops into chains of equal length by location: columns from west to
# east, each cut into rows from north to south, chain = column * rows + row
proc stitch_scan_chains {chains flops columns} {
  if {[llength $flops] == 0} {
    return
  }
  set units [scan_units $flops]
  set rows [expr {[llength $chains] / $columns}]
  set by_x [sort_units $units 0]
  set band [expr {5 * [[[lindex $flops 0] getMaster] getHeight]}]
  set count [llength $units]
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set strip [sort_units [lrange $by_x $first $last] 1 -decreasing]
    set strip_count [llength $strip]
    for {set row 0} {$row < $rows} {incr row} {
      set part [lrange $strip [expr {$row * $strip_count / $rows}] [expr {($row + 1) * $strip_count / $rows - 1}]]
      set ordered {}
      foreach unit [serpentine_units $part $band] {
        lappend ordered {*}$unit
      }
      set chain [lindex $chains [expr {$column * $rows + $row}]]
      stitch_chain $chain $ordered
      puts "scan: chain $chain holds [llength $ordered] flops, ends on [[lindex $ordered end] getName]"
    }
  }
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Name the clock port that reaches a flop through gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 22 "no clock port found for [$inst getName]"
}
