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
  # A tile's pin may come at most 336 ps after the port: the insertion limit
  # less the tile view's latest flop.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ne "clk"} continue
      set pin [get_pins [$inst getName]/clk]
      dict for {corner clocks} [pin_arrivals $pin] {
        dict for {clock arrival} $clocks {
          set verdict ""
          if {[[$inst getMaster] getName] eq "rti_tile"} {
            set verdict [expr {$arrival <= 336 ? ", within 336 ps" : ", over 336 ps"}]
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

if {$level eq "kickapoo_rti"} {
  # The top's tree is built to a plan of its own
  source [file dirname [info script]]/clock_tree_top.tcl
} else {
  # Keep the tile's root gate beside the clock pin
  # Its enable's budget is set for that place, and the tree builder otherwise
  # moves every clock gate toward its sinks.
  set root_gate [$block findInst u_root_gate.u_cell]
  if {$root_gate ne "NULL"} {
    $root_gate setPlacementStatus FIRM
  }

  # Build the tree with LVT buffers
  # Dummy loads are left out, because the tool takes them from every Vt.
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_enable -distance_between_buffers 30 -dont_use_dummy_load \
    -repair_clock_nets
  report_cts
  set tree_buffers [expr {[count_insts clkbuf*] + [count_insts delaybuf*]}]

  # Legalize the tree
  detailed_placement

  # Time against the built tree
  # The SDC is read again with the tree in place, so that the port budgets
  # count from the flops' mean clock arrival.
  set ::clock_tree_built 1
  estimate_parasitics -placement
  read_constraints $::env(SDC_FILE)
}
report_clock_tree 4_cts_tree

# Stop here to judge a tree before repair, when asked
if {[info exists ::env(CTS_TREE_ONLY)] && $::env(CTS_TREE_ONLY)} {
  write_db $build/4_cts_tree.odb
  exit
}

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
