# Clock tree of the top

# Latest rising clk arrival at a pin at the slow corner
proc slow_arrival {name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || ![dict exists [pin_arrivals $pin] ss clk]} {
    utl::error FLW 51 "no clk arrival at $name"
  }
  return [dict get [pin_arrivals $pin] ss clk]
}

# Mean of a list
proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Cut items {key x y ...} into runs along one axis (1 for x, 2 for y), each
# spanning at most span from its first item
proc axis_runs {items axis span} {
  set runs {}
  set run {}
  foreach item [lsort -integer -index $axis $items] {
    if {[llength $run] && [lindex $item $axis] - [lindex $run 0 $axis] > $span} {
      lappend runs $run
      set run {}
    }
    lappend run $item
  }
  if {[llength $run]} {
    lappend runs $run
  }
  return $runs
}

# Group items {key x y ...} so that each group spans at most span in x and y
proc location_groups {items span} {
  set groups {}
  foreach run [axis_runs $items 1 $span] {
    lappend groups {*}[axis_runs $run 2 $span]
  }
  return $groups
}

# Remove a buffer, joining its loads to its input net
proc remove_buffer {inst} {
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

# Clock a group of sinks {iterm x y ...} from a clock gate's output, on a
# net of the gate's own
proc gate_sinks {gate group} {
  global block
  set net [odb::dbNet_create $block [$gate getName]_gclk]
  $net setSigType CLOCK
  [$gate findITerm GCLK] connect $net
  foreach sink $group {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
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

# Keep a point off the macros and their halos, moving it sideways
proc off_macros {x y} {
  global block
  set margin 3000
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && \
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      set left [expr {[$box xMin] - $margin}]
      set right [expr {[$box xMax] + $margin}]
      set x [expr {$x - $left < $right - $x ? $left : $right}]
    }
  }
  return [list $x $y]
}

# Add a buffer on a new net, next to a point
proc add_buffer {name master x y input} {
  global block
  lassign [off_macros $x $y] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Run a buffered wire from a net at one point to a buffer at another,
# with a repeater at least every max_span dbu
proc add_line {name master x0 y0 x1 y1 input max_span} {
  set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil(double($span) / $max_span)))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / double($stages)}]
    set suffix [expr {$stage == $stages ? "" : "_repeater_$stage"}]
    set net [add_buffer $name$suffix $master $x $y $net]
  }
  return $net
}

# Mean, earliest and latest clk arrival at the top's own flops at the slow corner
proc top_flop_mean {} {
  set arrivals [lmap item [dict get [flop_arrivals] "ss clk"] {lindex $item 0}]
  return [list [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Find the buffers and tile pins that a flop drives, through buffers
proc repeater_loads {inst} {
  set buffers {}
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
        lappend pins $iterm
      } elseif {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend buffers $load
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return [list $buffers $pins]
}

# Move the repeaters beside the tiles that they drive
# Each tile's reset, clock enable and load valid, and each tile row's
# broadcast, is repeated in flops that the placer pulls toward their
# drivers in the spine. They and their buffers move to the mean of the tile
# pins that they drive, a few um inside the spine, so that the long wire is
# the one into the repeater.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(tile_reset_n|tile_clock_enable|tile_load_valid|broadcast_\w+)\\?\[} [$inst getName]]} continue
  lassign [repeater_loads $inst] buffers pins
  if {![llength $pins]} continue
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {2 * $x < [$box xMin] + [$box xMax] ? $x - 3000 : $x + 3000}]
    lappend ys $y
  }
  set x [expr {round([mean $xs])}]
  set y [expr {round([mean $ys])}]
  foreach cell [list $inst {*}$buffers] {
    $cell setLocation $x $y
  }
  incr moved
}
puts "moved $moved repeaters beside their tiles"

# Split the fine clock gates whose flops lie far apart
# Synthesis gives each enable one gate, and some gates' flops span 160 um of
# the spine. The tree below such a gate ends in leaf wires of 40 um and more,
# which clocked flops 100 ps after the others. Each run of flops within 40 um
# along the gate's longer side gets a copy of the gate beside it, on the same
# clock, enable and test enable.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [regexp {_gate\.u_cell$} [$gate getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  if {[llength $sinks] < 8} continue
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($span_x, $span_y) <= 60 * $dbu} continue
  set axis [expr {$span_y > $span_x ? 2 : 1}]
  set groups [axis_runs $sinks $axis [expr {40 * $dbu}]]
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_[incr copies]]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    gate_sinks $copy $group
    $copy setLocation [expr {round([mean [lmap sink $group {lindex $sink 1}]])}] \
      [expr {round([mean [lmap sink $group {lindex $sink 2}]])}]
    $copy setPlacementStatus PLACED
  }
}
puts "added $copies copies of fine clock gates"
detailed_placement

# Take the tiles, the SRAMs and the tiles' control flops off the clock
# The tiles get a balanced trunk of their own. The SRAMs and the reset and
# clock-enable flops beside each tile are clocked from that trunk through
# delay lines, so that they need neither long sink wires nor the tree
# builder's macro tree, which clocks them ahead of the registers.
set tile_clocks {}
set sram_clocks {}
set control_clocks {}
set clock_net [$block findNet clk]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "rti_tile"} {
    lappend tile_clocks $iterm
  } elseif {[string match fakeram* $master]} {
    lappend sram_clocks $iterm
  } elseif {[regexp {^tile_(reset_n|clock_enable)\\?\[([0-9])\\?\]} [$inst getName] -> kind tile]} {
    dict lappend control_clocks $tile $iterm
  } else {
    continue
  }
  $iterm disconnect
}

# Give the unit gates more drive
# Each drives the root of a tree of thousands of flops, and ICGx2 takes
# about 80 ps with a 180 ps slew there.
foreach inst [$block getInsts] {
  if {[regexp {^u_\w+_gate\.u_cell$} [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
  }
}

# Give the fine clock gates more drive
# Synthesis maps each of them to ICGx1 in RVT. One that drives a sub-tree
# took 41 to 56 ps at SS into its root buffer on the routed top of 1bfbe16
# (flat timing of its final views), where ICGx5 in LVT takes about 27 ps by
# the slow Liberty table at the same load, and the gated branches' extra time
# set the top's latest flops.
set fine_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
    incr fine_gates
  }
}
puts "gave $fine_gates fine clock gates more drive"

# Build the top's trees with LVT buffers
# Dummy loads are left out, because the tool takes them from every Vt.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -distance_between_buffers 40 -dont_use_dummy_load \
  -macro_clustering_max_diameter 40 -macro_clustering_size 8 \
  -repair_clock_nets
report_cts

# Feed far clock gates from buffers beside them
# The tree builder takes a clock gate's clock pin for one sink of its unit's
# tree. On the routed top of 1bfbe16 one leaf buffer of the intake tree fed
# eight of the frame queue's write gates 65 to 144 um away; the wire to the
# farthest took 56 ps at SS (flat timing of its final views) and made the
# frame queue's flops the latest of the top, 576.4 ps against a skew window
# that starts at 471.2 ps. A gate more than 40 um from the tree buffer that
# drives it moves, with that buffer's other far gates within 30 um of it,
# onto a buffered line of its own from the buffer's input net, and a buffer
# left without loads goes.
# The same holds for the tree builder's own buffers: its upper levels join
# each branch buffer to the leaf buffers of its cluster by one wire. With the
# spine's SRAM pairs 4.32 um further in (88de64b), setup's level-1 buffer at
# y = 223 um fed four leaf buffers 82 to 124 um north of it; their wires took
# up to 95 ps at SS on placement estimates, and their flops, 530 to 561 ps,
# were the latest of the top, 80 ps after the mean, which left the window
# across both levels at 122 ps. A tree buffer more than 40 um from its driver
# moves onto a line of its own in the same way.
set far_moves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]] || \
      ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found x0 y0
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set load_master [[$load getMaster] getName]
    if {![string match ICG* $load_master] && \
        !([string match BUF* $load_master] && [string match clkbuf* [$load getName]])} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $x0) + abs($y - $y0) > 40 * $dbu} {
      lappend far [list $iterm $x $y]
    }
  }
  if {[llength $far]} {
    lappend far_moves [list [$driver getInst] $far]
  }
}
set far_lines 0
set far_gates 0
set far_buffers 0
set emptied {}
foreach move $far_moves {
  lassign $move buffer far
  set input [[$buffer findITerm A] getNet]
  set parent [$input getFirstOutput]
  if {$parent eq "NULL"} continue
  lassign [$parent getAvgXY] found px py
  foreach group [location_groups $far [expr {30 * $dbu}]] {
    set gx [expr {round([mean [lmap item $group {lindex $item 1}]])}]
    set gy [expr {round([mean [lmap item $group {lindex $item 2}]])}]
    set line [add_line far_gate_clock_[incr far_lines] BUFx12f_ASAP7_75t_L $px $py $gx $gy $input [expr {60 * $dbu}]]
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $line
      if {[string match ICG* [[[[lindex $item 0] getInst] getMaster] getName]]} {
        incr far_gates
      } else {
        incr far_buffers
      }
    }
  }
  lappend emptied $buffer
}
# A buffer left without loads goes once every move is made, since it may
# itself be a far load of another buffer's net
set removed 0
foreach buffer $emptied {
  set output [[$buffer findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1} {
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "fed $far_gates far clock gates and $far_buffers far tree buffers from $far_lines lines of their own, $removed emptied buffers removed"
set tree_buffers [expr {[count_insts clkbuf*] + [count_insts delaybuf*]}]

# Time the top's tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC_FILE)

# Name the unit gate above a flop, or clk for an ungated one
proc unit_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set unit clk
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set above [$driver getInst]
    set master [[$above getMaster] getName]
    if {[string match ICG* $master]} {
      set unit [$above getName]
      set net [[$above findITerm CLK] getNet]
    } elseif {[$above getName] eq "u_intake_gate_root"} {
      return u_intake_gate_root
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$above findITerm A] getNet]
    } else {
      break
    }
  }
  return $unit
}

# Arrival at each of the top's clk flops at the slow corner, by clock pin
proc flop_clock_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set arrival [pin_arrivals $pin]
    if {[dict exists $arrival ss clk]} {
      dict set arrivals [$inst getName] [dict get $arrival ss clk]
    }
  }
  return $arrivals
}

# Put a buffer ahead of a pin, beside it
proc delay_pin {name iterm master} {
  lassign [$iterm getAvgXY] found x y
  set net [add_buffer $name $master $x $y [$iterm getNet]]
  $iterm disconnect
  $iterm connect $net
}

# Remove the tree builder's delay buffers on clk
# Its latency balancer clocks the ungated flops and the unit gates up to
# 100 ps late. Units and leaves are balanced below against measured
# arrivals instead.
proc clock_port_of {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return [$net getName]
}

set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf* [$inst getName]] || [clock_port_of [[$inst findITerm A] getNet]] ne "clk"} continue
  remove_buffer $inst
  incr removed
}
puts "removed $removed delay buffers"

# Move the intake gate down to the leaves of its tree
# ray_valid and clu_valid reach the intake gate's enable straight from their
# ports, 470 ps into the cycle, and a gate at the root of the intake unit's
# tree is clocked about 370 ps before its flops, so the enable misses the
# gate's setup. The gate becomes a buffer, and the intake's flops are gated
# at the leaves instead, by copies on the same enable and test enable. A
# leaf buffer that drives flops alone is replaced by a copy. Flops on a fine
# gate's net or beside other loads move behind copies of their own, which
# the unit balancing below allows for: one copy for each group of them within
# 30 um, since one copy at the mean of flops 180 um apart clocked six
# cluster-intake flops 90 um away with 88 ps of slew at SS on the routed
# top of f8f5653.
proc clock_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}
set gate [$block findInst u_intake_gate.u_cell]
if {$gate eq "NULL"} {
  utl::error FLW 53 "no intake gate u_intake_gate.u_cell"
}
set enable [[$gate findITerm ENA] getNet]
set test_enable [[$gate findITerm SE] getNet]
set leaf_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set copies 0
proc intake_copy {x y input} {
  global block leaf_gate enable test_enable copies
  set copy [odb::dbInst_create $block $leaf_gate u_intake_gate.u_cell_leaf_[incr copies]]
  [$copy findITerm CLK] connect $input
  [$copy findITerm ENA] connect $enable
  [$copy findITerm SE] connect $test_enable
  $copy setLocation [expr {round($x)}] [expr {round($y)}]
  $copy setPlacementStatus PLACED
  return $copy
}
set pending [list [[$gate findITerm GCLK] getNet]]
set leaf_buffers {}
set added_stages 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set flops {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[flop $load]} {
      lappend flops $iterm
      continue
    }
    incr others
    if {[clock_buffer $load]} {
      lappend pending [[$load findITerm Y] getNet]
    } elseif {[string match ICG* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pending [[$load findITerm GCLK] getNet]
    }
  }
  if {![llength $flops]} continue
  set driver [[$net getFirstOutput] getInst]
  if {!$others && [clock_buffer $driver]} {
    lappend leaf_buffers $driver
    continue
  }
  set located [lmap iterm $flops {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]
  foreach group [location_groups $located [expr {30 * $dbu}]] {
    set copy [intake_copy [mean [lmap item $group {lindex $item 1}]] [mean [lmap item $group {lindex $item 2}]] $net]
    gate_sinks $copy $group
    incr added_stages
  }
}
foreach buffer $leaf_buffers {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  lassign [$buffer getLocation] x y
  odb::dbInst_destroy $buffer
  [[intake_copy $x $y $input] findITerm GCLK] connect $output
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] u_intake_gate_root]
set input [[$gate findITerm CLK] getNet]
set output [[$gate findITerm GCLK] getNet]
lassign [$gate getLocation] x y
odb::dbInst_destroy $gate
[$root findITerm A] connect $input
[$root findITerm Y] connect $output
$root setLocation $x $y
$root setPlacementStatus PLACED
puts "moved the intake gate to $copies leaf copies, $added_stages of them in a stage of their own"

# Balance the units: delay each unit gate whose flops are early on average
set units {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    dict set units [$inst getName] [unit_of $inst]
  }
}
# The latest unit at the start sets the target for all of them.
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set arrivals [flop_clock_arrivals]
  set sums {}
  dict for {name arrival} $arrivals {
    dict lappend sums [dict get $units $name] $arrival
  }
  set means {}
  dict for {unit values} $sums {
    dict set means $unit [mean $values]
  }
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts "round $round: target [format %.1f $target], unit means [dict map {unit value} $means {format %.1f $value}]"
  set added 0
  dict for {unit value} $means {
    set early [expr {$target - $value}]
    if {$unit eq "clk" || $early < 12} continue
    set master [expr {$early > 100 ? "HB4xp67_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    set unit_inst [$block findInst $unit]
    set input [expr {[string match ICG* [[$unit_inst getMaster] getName]] ? "CLK" : "A"}]
    delay_pin [string map {.u_cell ""} $unit]_delay_$round [$unit_inst findITerm $input] $master
    incr added
  }
  if {!$added} break
}

# Tell whether a clock net drives flops alone
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Balance the leaves: delay each leaf buffer whose flops are early
# A leaf is a tree buffer or a clock gate that drives flops alone. Its flops
# are raised to within 10 ps of the top's mean at the start (20 ps left the
# top's flops 93 ps apart on this stage's first run at fb9fa08, nearly the
# whole skew limit), and no leaf's
# latest flop is pushed past 580 ps, 15 ps inside the insertion limit. A
# delay that still pushes a flop past it, as on a leaf or a group whose flops
# lie far apart, is taken out again in the next round, and that leaf is left
# as it is.
set leaf_cap 580.0
set frozen {}
set delays {}
set undone 0
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set arrivals [flop_clock_arrivals]
  set removed_now 0
  foreach delay $delays {
    lassign $delay cell key flops
    set late [tcl::mathfunc::max {*}[lmap flop $flops {dict get $arrivals $flop}]]
    if {$late > $leaf_cap + 5} {
      remove_buffer [$block findInst $cell]
      dict set frozen $key 1
      incr removed_now
    }
  }
  set delays {}
  if {$removed_now} {
    incr undone $removed_now
    estimate_parasitics -placement
    set arrivals [flop_clock_arrivals]
  }
  set top_mean [mean [dict values $arrivals]]
  if {$round == 0} {
    set leaf_target [expr {$top_mean - 10}]
  }
  set leaves {}
  set mixed {}
  dict for {name arrival} $arrivals {
    set iterm [[$block findInst $name] findITerm CLK]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[leaf_net $net]} {
      dict lappend leaves [[$driver getInst] getName] [list $name $arrival]
    } elseif {$leaf_target - $arrival >= 8} {
      dict lappend mixed [$net getName] [list $iterm [expr {$leaf_target - $arrival}] $arrival $name]
    }
  }
  set added 0
  dict for {leaf items} $leaves {
    if {[dict exists $frozen $leaf]} continue
    set values [lmap item $items {lindex $item 1}]
    set early [expr {min($leaf_target - [mean $values], $leaf_cap - [tcl::mathfunc::max {*}$values])}]
    set leaf_inst [$block findInst $leaf]
    if {$early < 8} continue
    set master [expr {$early > 150 ? "HB4xp67_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    set input [expr {[string match ICG* [[$leaf_inst getMaster] getName]] ? "CLK" : "A"}]
    delay_pin ${leaf}_delay_$round [$leaf_inst findITerm $input] $master
    lappend delays [list ${leaf}_delay_$round $leaf [lmap item $items {lindex $item 0}]]
    incr added
  }

  # Flops beside other loads of a tree net move behind delay cells of their
  # own, one for each group of them within 20 um: one BUFx2 at the mean of
  # flops 70 um apart (tile_load_valid[1] and [4]) gave them 168 and 170 ps
  # of clock slew at SS on the routed top of f8f5653.
  dict for {name items} $mixed {
    if {[dict exists $frozen $name]} continue
    set early [expr {min([mean [lmap item $items {lindex $item 1}]], \
      $leaf_cap - [tcl::mathfunc::max {*}[lmap item $items {lindex $item 2}]])}]
    if {$early < 8} continue
    set master [expr {$early > 150 ? "HB4xp67_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    set located [lmap item $items {list $item {*}[lrange [[lindex $item 0] getAvgXY] 1 2]}]
    foreach group [location_groups $located [expr {20 * $dbu}]] {
      set split split_${added}_$round
      set net [add_buffer $split $master [mean [lmap entry $group {lindex $entry 1}]] \
        [mean [lmap entry $group {lindex $entry 2}]] [$block findNet $name]]
      foreach entry $group {
        [lindex $entry 0 0] disconnect
        [lindex $entry 0 0] connect $net
      }
      lappend delays [list $split $name [lmap entry $group {lindex $entry 0 3}]]
      incr added
    }
  }
  puts [format "leaf round %d: top flops at %.1f to %.1f ps, mean %.1f ps, %d leaves delayed, %d delays taken out" \
    $round [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
    $top_mean $added $removed_now]
  if {!$added && !$removed_now} break
}
estimate_parasitics -placement
lassign [top_flop_mean] top_mean top_min top_max
puts [format "top flops at %.1f to %.1f ps, mean %.1f ps at ss" $top_min $top_max $top_mean]

# Build the tiles' trunk as an H-tree up the spine
# A root buffer at the port feeds a center buffer between the tile rows,
# which feeds one buffer for the north pair of rows and one for the south,
# and each of those one buffer per row on the spine's axis, which drives its
# two tiles' pins. Every branch of a level has the same length, and long runs
# get repeaters.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set max_span [expr {90 * $dbu}]
set trunk_buffer BUFx16f_ASAP7_75t_L
set rows {}
foreach iterm $tile_clocks {
  lassign [$iterm getAvgXY] found x y
  dict lappend rows $y [list $iterm $x]
}
set row_ys [lsort -integer [dict keys $rows]]
set tile_leaves {}
set row_nodes {}
set port_x [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xCenter]
set port_y [expr {[[$block getCoreArea] yMin] + $dbu}]
set pin_xs {}
foreach item [dict get $rows [lindex $row_ys 0]] {
  lappend pin_xs [lindex $item 1]
}
set axis_x [expr {round([mean $pin_xs])}]
set center_y [expr {round([mean $row_ys])}]
set trunk_root [add_buffer tile_clock_root $trunk_buffer $port_x $port_y $clock_net]
set center [add_line tile_clock_center $trunk_buffer $port_x $port_y $axis_x $center_y $trunk_root $max_span]
set half [expr {[llength $row_ys] / 2}]
set row_index 0
foreach {side ys} [list south [lrange $row_ys 0 [expr {$half - 1}]] north [lrange $row_ys $half end]] {
  set side_y [expr {round([mean $ys])}]
  set side_net [add_line tile_clock_$side $trunk_buffer $axis_x $center_y $axis_x $side_y $center $max_span]
  foreach y $ys {
    set row_net [add_line tile_clock_row_$row_index $trunk_buffer $axis_x $side_y $axis_x $y $side_net $max_span]
    foreach item [dict get $rows $y] {
      lassign $item iterm x
      set tile [[$iterm getInst] getName]
      set inward [expr {$x < $axis_x ? $dbu : -$dbu}]
      $iterm connect $row_net
      dict set tile_leaves [string range $tile end end] [list $row_net [expr {$x + $inward}] $y]
      lappend row_nodes [list $row_net $axis_x $y]
    }
    incr row_index
  }
}
estimate_parasitics -placement
set tile_pins {}
foreach iterm $tile_clocks {
  lappend tile_pins [slow_arrival [[$iterm getInst] getName]/clk]
}
puts [format "tile clock pins at %.1f to %.1f ps at ss" [tcl::mathfunc::min {*}$tile_pins] \
  [tcl::mathfunc::max {*}$tile_pins]]

# Read the tile's own insertion delay from its slow view
proc tile_insertion {} {
  set handle [open $::env(BLOCK_LIBS_SS)]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 52 "no ${kind}_clock_tree_path in $::env(BLOCK_LIBS_SS)"
    }
    lappend values $value
  }
  return $values
}

# Delay whichever side is early by buffers at its root
# Tile flops are clocked at the pin's arrival plus the time inside the tile,
# and the window from the earliest to the latest flop of both levels should
# be as short as it can be, so the middle of the tiles' flops should meet the
# middle of the top's. The early side's loads of its root net move behind one
# buffer a step, while the middles lie more than 12 ps apart and that side's
# latest flop stays within 580 ps, 15 ps inside the insertion limit. A step
# that does not shorten the window by 2 ps is taken out again, and the
# balance ends there: on this stage's second run at 8d242f8, a BUFx4 ahead of
# the tiles' trunk moved them by 47 ps, past the top's window, and left the
# window as long at a later insertion. Meeting
# the means instead, as before, left the top's flops 93 ps apart around a
# mean 58 ps below their latest on this stage's first run at fb9fa08: the
# tiles' flops stood 45 ps after that mean, three root delays followed, and
# the top's latest flop reached 612.7 ps.
proc delay_loads {name net keep x y} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $keep} {
      lappend loads $iterm
    }
  }
  set delayed [add_buffer $name BUFx4_ASAP7_75t_L $x $y $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
}

# The top's flops all move with a delay at its root, so one of them, the
# reference, tracks them.
proc clock_offset {} {
  global tile_clocks tile_early_inside tile_late_inside top_mean top_min top_max reference reference_arrival
  set pins [lmap iterm $tile_clocks {slow_arrival [[$iterm getInst] getName]/clk}]
  set shift [expr {[slow_arrival $reference] - $reference_arrival}]
  set top_first [expr {$top_min + $shift}]
  set top_last [expr {$top_max + $shift}]
  set tile_first [expr {[tcl::mathfunc::min {*}$pins] + $tile_early_inside}]
  set tile_last [expr {[tcl::mathfunc::max {*}$pins] + $tile_late_inside}]
  return [list [expr {($top_first + $top_last - $tile_first - $tile_last) / 2}] [expr {$top_mean + $shift}] \
    $top_first $top_last $tile_first $tile_last [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
}

# Time inside the tile
# Flat timing of the top's b6afbb4 views read 282.0 to 287.1 ps from a
# tile's clk pin to its latest flop at SS, against 258.8 ps in the tile's view
# (its largest insertion), since the top's trunk reaches the pin with a
# slower slew than the view assumes, and 28.6 ps from each tile's earliest
# flop to its latest. The repair stage's skew window takes the same 28.3 ps.
set tile_flat_offset 28.3
set tile_inside_skew 28.6
lassign [tile_insertion] tile_min tile_max
set tile_late_inside [expr {$tile_max + $tile_flat_offset}]
set tile_early_inside [expr {$tile_late_inside - $tile_inside_skew}]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    set reference [get_full_name $pin]
    break
  }
}
lassign [top_flop_mean] top_mean top_min top_max
set reference_arrival [slow_arrival $reference]
proc window_of {state} {
  lassign $state offset mean top_first top_last tile_first tile_last
  return [expr {max($top_last, $tile_last) - min($top_first, $tile_first)}]
}
set step 0
set state [clock_offset]
while {1} {
  lassign $state offset mean top_first top_last tile_first tile_last pin_first pin_last
  puts [format "root step %d: top flops at %.1f to %.1f ps, tile pins at %.1f to %.1f ps, tile flops at %.1f to %.1f ps (flat), middles %.1f ps apart, window %.1f ps" \
    $step $top_first $top_last $pin_first $pin_last $tile_first $tile_last $offset [window_of $state]]
  if {$step >= 16} break
  if {$offset > 12 && $tile_last + 16 <= $leaf_cap} {
    set net [[[$block findInst tile_clock_root] findITerm Y] getNet]
    set delay tile_clock_delay_$step
    delay_loads $delay $net {} $port_x $port_y
  } elseif {$offset < -12 && $top_last + 16 <= $leaf_cap} {
    set delay top_clock_delay_$step
    delay_loads $delay $clock_net {tile_clock_root} $port_x $port_y
  } else {
    break
  }
  estimate_parasitics -placement
  set next [clock_offset]
  if {[window_of $next] > [window_of $state] - 2} {
    remove_buffer [$block findInst $delay]
    estimate_parasitics -placement
    puts [format "root step %d: %s taken out again, the window would be %.1f ps" $step $delay [window_of $next]]
    break
  }
  set state $next
  incr step
}
lassign $state offset mean
set top_mean $mean
puts [format "after %d root delays: top flops at %.1f ps on average" $step $top_mean]

# Run a delay line from a trunk net to a group of clock pins
proc add_sink_line {name iterms source x0 y0} {
  global max_span sink_lines
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x1 [expr {round([mean $xs])}]
  set y1 [expr {round([mean $ys])}]
  set net [add_line $name BUFx6f_ASAP7_75t_L $x0 $y0 $x1 $y1 $source $max_span]
  foreach iterm $iterms {
    $iterm connect $net
  }
  set pin "[[[lindex $iterms 0] getInst] getName]/[[[lindex $iterms 0] getMTerm] getName]"
  dict set sink_lines $name [list [[$net getFirstOutput] getInst] $pin $x1 $y1]
}

# Clock each tile's control flops from its row buffer, and each SRAM from
# the nearest row buffer, through delay lines
set sink_lines {}
dict for {tile iterms} $control_clocks {
  lassign [dict get $tile_leaves $tile] row_net leaf_x leaf_y
  add_sink_line tile_control_${tile}_clock $iterms $row_net $leaf_x $leaf_y
}
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach node $row_nodes {
    lassign $node net node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $node_x $node_y]
    }
  }
  lassign $best distance net node_x node_y
  add_sink_line [[$iterm getInst] getName]_clock [list $iterm] $net $node_x $node_y
}

# Lengthen the lines until their sinks are clocked with the top's flops
# Each round lengthens every line whose sinks are still early: delay cells
# while they are far off, single buffers near the end.
set round 0
while {$round < 40} {
  estimate_parasitics -placement
  set added 0
  dict for {name line} $sink_lines {
    lassign $line driver pin x y
    set early [expr {$top_mean - [slow_arrival $pin]}]
    if {$early < 12} continue
    set master [expr {$early > 70 ? "HB4xp67_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    set input [[$driver findITerm A] getNet]
    set net [add_buffer ${name}_delay_$round $master $x $y $input]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
    incr added
  }
  if {!$added} break
  incr round
}
dict for {name line} $sink_lines {
  puts [format "%s: sinks at %.1f ps" $name [slow_arrival [lindex $line 1]]]
}


# List the tree for flow/clock_picture.py: macros, then one line per wire
# from a clock driver to each load, with the driver's slow arrival in ps
proc write_clock_picture {stage} {
  global block build
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set path $build/reports/${stage}_clock_tree.txt
  set out [open $path w]
  set die [$block getDieArea]
  puts $out [format "die %.2f %.2f %.2f %.2f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $out [format "macro %.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  sta::worst_slack_cmd max
  set pending [list [$block findNet clk]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found x0 y0
      set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    } else {
      set bpin [lindex [[$block findBTerm [$net getName]] getBPins] 0]
      set x0 [[$bpin getBBox] xCenter]
      set y0 [[$bpin getBBox] yCenter]
      set pin [$net getName]
    }
    set arrival [pin_arrivals [sta::find_pin $pin]]
    set time [expr {[dict exists $arrival ss clk] ? [dict get $arrival ss clk] : 0.0}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      lassign [$iterm getAvgXY] found x1 y1
      set master [[$load getMaster] getName]
      set kind [expr {[regexp {^(DFF|SDF)} $master] ? "flop" : [[$load getMaster] isBlock] ? "block" : "wire"}]
      puts $out [format "%s %.2f %.2f %.2f %.2f %.1f" $kind [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $time]
      foreach output {Y GCLK} {
        set next [$load findITerm $output]
        if {$next ne "NULL" && [$next getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
          lappend pending [$next getNet]
        }
      }
    }
  }
  close $out
  exec python3 [file dirname [info script]]/clock_picture.py $path $build/reports/${stage}_clock_tree.png
}

# Legalize the tree and draw it
detailed_placement
estimate_parasitics -placement
write_clock_picture 4_cts_tree
