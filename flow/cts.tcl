# Clock tree and repair
source [file dirname [info script]]/platform.tcl

read_libraries $::env(CORNERS)
read_db $build/3_place.odb
read_constraints $::env(SDC_FILE)
set_cell_limits
set_wire_models
set block [ord::get_db_block]

# Latest rising clock arrival at a pin in ps, for each corner
proc pin_arrivals {pin} {
  set arrivals {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) } [$path tag] -> corner clock]} {
      dict set arrivals $corner $clock [expr {1e12 * [$path arrival]}]
    }
  }
  $paths finish
  return $arrivals
}

# Latest clk arrival at a pin at the slow corner
proc slow_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || ![dict exists [pin_arrivals $pin] ss clk]} {
    utl::error FLW 51 "no clk arrival at $name"
  }
  return [dict get [pin_arrivals $pin] ss clk]
}

# Arrivals at every flop, for each corner and clock
proc flop_arrivals {} {
  global block
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
    dict for {corner clocks} [pin_arrivals $pin] {
      dict for {clock arrival} $clocks {
        dict lappend arrivals "$corner $clock" [list $arrival [get_full_name $pin]]
      }
    }
  }
  return $arrivals
}

# Report insertion delay and skew against the level's budget
proc report_clock_tree {stage} {
  global build level block
  set insertion_budget [dict get {rti_tile 330 kickapoo_rti 595} $level]
  set skew_budget [dict get {rti_tile 35 kickapoo_rti 100} $level]
  set handle [open $build/reports/${stage}_clock.txt w]
  dict for {key pins} [flop_arrivals] {
    set pins [lsort -real -index 0 $pins]
    lassign [lindex $pins 0] earliest first_pin
    lassign [lindex $pins end] latest last_pin
    set sum 0.0
    foreach item $pins {
      set sum [expr {$sum + [lindex $item 0]}]
    }
    set skew [expr {$latest - $earliest}]
    set verdict [expr {$latest <= $insertion_budget && $skew <= $skew_budget ? "within" : "over"}]
    set line [format "%s: %d flops at %s, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, %s the %d/%d ps budget" \
      $stage [llength $pins] $key $earliest $latest [expr {$sum / [llength $pins]}] $skew $verdict \
      $insertion_budget $skew_budget]
    puts $line
    puts $handle $line
    puts $handle "  earliest $first_pin"
    puts $handle "  latest $last_pin"
  }

  # Report the macros' clock pins
  # A tile's pin has 220 ps of the top's budget.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ne "clk"} continue
      set pin [get_pins [$inst getName]/clk]
      dict for {corner clocks} [pin_arrivals $pin] {
        dict for {clock arrival} $clocks {
          set verdict ""
          if {[[$inst getMaster] getName] eq "rti_tile"} {
            set verdict [expr {$arrival <= 220 ? ", within 220 ps" : ", over 220 ps"}]
          }
          set line [format "%s: %s/clk at %s %s %.1f ps%s" $stage [$inst getName] $corner $clock $arrival $verdict]
          puts $line
          puts $handle $line
        }
      }
    }
  }
  close $handle
}

# Count instances by name prefix
proc count_insts {pattern} {
  global block
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Tell whether a net clocks any flop
proc net_reaches_flops {net} {
  foreach iterm [$net getITerms] {
    if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Name the net above the buffers that drive a net
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Name the flops that a clock net reaches through buffers but no gate
proc downstream_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      lappend found [$inst getName]
    } elseif {[string match BUF* $master]} {
      lappend found {*}[downstream_flops [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# List the first buffer of each delay chain
proc delay_chain_heads {} {
  global block
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf* [[$driver getInst] getName]]} {
      lappend heads $inst
    }
  }
  return $heads
}

# Follow a delay chain from its first buffer
proc delay_chain {head} {
  set chain [list $head]
  while {1} {
    set loads {}
    foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne [lindex $chain end]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match delaybuf* [[lindex $loads 0] getName]]} {
      return $chain
    }
    lappend chain [lindex $loads 0]
  }
}

# Remove a buffer and join its loads to its input net
proc remove_chain_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Keep the tile's root gate beside the clock pin
# Its enable's budget is set for that place, and the tree builder otherwise
# moves every clock gate toward its sinks.
set root_gate [$block findInst u_root_gate.u_cell]
if {$root_gate ne "NULL"} {
  $root_gate setPlacementStatus FIRM
}

# Take the tiles off the clock before the tree is built
# The tree builder would balance the top's registers to the tiles' own
# insertion delay and clock the pins late. They get a trunk of their own.
set tile_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rti_tile"} continue
  set iterm [$inst findITerm clk]
  lappend tile_clocks $iterm
  $iterm disconnect
}

# Take the SRAMs off the clock before the tree is built
# The tree builder would put them on the tiles' macro tree, clocked well
# ahead of the registers around them. They join the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# Build the trees with LVT buffers
# Dummy loads are left out, because the tool takes them from every Vt.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -distance_between_buffers 30 -dont_use_dummy_load \
  -repair_clock_nets
report_cts
set tree_buffers [expr {[count_insts clkbuf*] + [count_insts delaybuf*]}]

# Hang each SRAM on the nearest leaf net of its register tree
# A leaf net is one that a tree buffer drives and that reaches flops.
foreach {iterm root_net} $sram_clocks {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance ""
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![net_reaches_flops $net]} continue
    if {[clock_root $net] ne [$root_net getName]} continue
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 50 "no leaf clock net found for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts "[[$iterm getInst] getName]/clk on [$best getName], [expr {$best_distance / 1000.0}] um away"
}

# Add a buffer on a new net, next to a point
proc add_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Build the tiles' trunk from the clock port
# A root buffer at the port feeds one buffer beside each column of tiles,
# which feeds one buffer beside each tile's clock pin.
if {[llength $tile_clocks]} {
  set clock_net [$block findNet clk]
  set port_x [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xCenter]
  set port_y [expr {[[$block getCoreArea] yMin] + 1000}]
  set trunk [add_buffer tile_clock_root BUFx16f_ASAP7_75t_L $port_x $port_y $clock_net]
  set columns {}
  foreach iterm $tile_clocks {
    lassign [$iterm getAvgXY] found x y
    dict lappend columns $x [list $iterm $y]
  }
  set column_index 0
  dict for {x pins} $columns {
    set sum 0
    foreach item $pins {
      incr sum [lindex $item 1]
    }
    set column_y [expr {$sum / [llength $pins]}]
    set side [expr {$x < $port_x ? 1 : -1}]
    set column_x [expr {$x + $side * 2000}]
    set column_net [add_buffer tile_clock_column_$column_index BUFx16f_ASAP7_75t_L $column_x $column_y $trunk]
    foreach item $pins {
      lassign $item iterm y
      set tile [[$iterm getInst] getName]
      set leaf [add_buffer ${tile}_clock BUFx12f_ASAP7_75t_L [expr {$x + $side * 1000}] $y $column_net]
      $iterm connect $leaf
    }
    incr column_index
  }
}

# Legalize the tree
detailed_placement

# Time against the built tree
# The SDC is read again with the tree in place, so that the port budgets
# count from the flops' mean clock arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC_FILE)

# Trim the delay chains on the top's ungated register tree
# The latency balancer puts chains of up to 18 delay buffers there, which
# clock those registers about 300 ps after the gated ones. Each chain loses
# buffers from its end until the registers below it are clocked, on average,
# no later than the gated registers.
if {$level eq "kickapoo_rti"} {
  set ungated [downstream_flops [$block findNet clk]]
  sta::worst_slack_cmd max
  set gated_sum 0.0
  set gated_count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [$inst getName] in $ungated} continue
    set arrivals [pin_arrivals $pin]
    if {![dict exists $arrivals ss clk]} continue
    set gated_sum [expr {$gated_sum + [dict get $arrivals ss clk]}]
    incr gated_count
  }
  set target [expr {$gated_sum / $gated_count}]
  set doomed {}
  foreach head [delay_chain_heads] {
    if {[clock_root [[$head findITerm A] getNet]] ne "clk"} continue
    set chain [delay_chain $head]
    set flops [downstream_flops [[[lindex $chain end] findITerm Y] getNet]]
    if {![llength $flops]} continue
    set sum 0.0
    foreach name $flops {
      set sum [expr {$sum + [slow_arrival $name/CLK]}]
    }
    set excess [expr {$sum / [llength $flops] - $target}]
    foreach tail [lreverse $chain] {
      set step [expr {[slow_arrival [$tail getName]/Y] - [slow_arrival [$tail getName]/A]}]
      if {$excess <= 0 || $step > 2 * $excess} break
      lappend doomed $tail
      set excess [expr {$excess - $step}]
    }
  }
  foreach inst $doomed {
    remove_chain_buffer $inst
  }
  set removed [llength $doomed]
  puts [format "removed %d delay buffers, target %.1f ps at ss" $removed $target]
  estimate_parasitics -placement
}
report_clock_tree 4_cts_tree

# Repair slew and capacitance on the enables of the moved gates
repair_design

# Repair setup, then hold at both corners
# The hold margin covers the few ps by which flat timing of the top has read
# hold inside a block worse than the block alone.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 6
set hold_buffers [count_insts hold*]
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check and report
check_supplies
check_constraints
estimate_parasitics -placement
report_slow_timing 4_cts
report_clock_tree 4_cts
set handle [open $build/reports/4_cts_clock.txt a]
foreach corner $::env(CORNERS) {
  set line [format "4_cts: worst hold %.1f ps at %s" [sta::worst_slack -corner $corner -min] $corner]
  puts $line
  puts $handle $line
}
set line "4_cts: $tree_buffers tree buffers, $hold_buffers hold buffers"
puts $line
puts $handle $line
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_vt_shares 4_cts
write_db $build/4_cts.odb
