# Clock balance across the hierarchy on the routed top
# The repair stage balances the top's clock leaves against the window
# across the hierarchy before it routes every signal net again, but the
# routed result can come out earlier than its estimate: at 4f90a38 the
# third clean rebuild's repaired top clocked 75 flops of setup's lane 0
# (gate _093407_ and its neighbours) from 444.9 ps at SS, against the
# window's end of 545.1 ps inside tile 4, and the own clock-tree check read
# 100.2 ps of skew against 100. This stage delays such leaves by a slower
# threshold voltage of their leaf clock buffer, which keeps every routed
# wire (a cell's LVT, RVT and SLVT variants share outline and pins), and
# passes the database through where the window is already met.
source [file dirname [info script]]/platform.tcl
if {$level ne "kickapoo_rti"} {
  utl::error FLW 80 "the balance stage is the top's, not $level's"
}
set flow_dir [file dirname [info script]]
set summary [open $build/reports/5_balance.txt w]
proc note {text} {
  global summary
  puts $text
  puts $summary $text
}
proc read_extracted {database spef} {
  global flow_dir
  exec env DATABASE=$database SPEF=$spef [info nameofexecutable] -no_init -no_splash -exit \
    $flow_dir/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

read_libraries $::env(CORNERS)
read_db $build/5_eco.odb
set block [ord::get_db_block]
set_wire_models
read_extracted $build/5_eco.odb $build/5_balance_in.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# The window across the hierarchy at SS, as the repair stage measures it:
# from the earliest top flop to the later of the latest top flop and each
# tile's clock pin plus the tile's largest insertion delay (its slow view's
# max_clock_tree_path, plus the 28.3 ps by which flat timing put the tiles'
# flops later than the view at b6afbb4). The limit keeps 4 ps of the 100 ps
# for the difference between this estimate and flat timing.
set skew_limit 96.0
set handle [open $::env(BLOCK_LIBS_SS)]
set tile_view [read $handle]
close $handle
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
        $tile_view -> tile_insertion]} {
  utl::error FLW 81 "no max_clock_tree_path in $::env(BLOCK_LIBS_SS)"
}
set tile_insertion [expr {$tile_insertion + 28.3}]

# Each top flop's clock arrival (latest, rising, at SS) and the window's end
proc arrivals {} {
  global tile_insertion end
  set end 0.0
  set flops {}
  # a query of slack brings the arrivals up to date after swaps
  sta::worst_slack -corner ss -max
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      utl::error FLW 82 "no clock arrival at [get_full_name $pin]"
    }
    set at [expr {1e12 * [$path arrival]}]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {$master eq "rti_tile"} {
      set end [expr {max($end, $at + $tile_insertion)}]
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      dict set flops [$inst getName] $at
      set end [expr {max($end, $at)}]
    }
  }
  return $flops
}
proc window {label} {
  global end
  set flops [arrivals]
  set first [tcl::mathfunc::min {*}[dict values $flops]]
  note [format "%s: clk at flops %.1f to %.1f ps at ss, skew %.1f ps" $label $first $end [expr {$end - $first}]]
  return [expr {$end - $first}]
}
proc note_timing {label} {
  note [format "%s: WNS %.1f ps at ss" $label [sta::worst_slack -corner ss -max]]
  foreach corner $::env(CORNERS) {
    note [format "%s: worst hold %.1f ps at %s" $label [sta::worst_slack -corner $corner -min] $corner]
  }
}

note_timing 5_balance_before
set skew [window 5_balance_before]
if {$skew <= $skew_limit} {
  note "5_balance: the window is met, nothing to balance"
  close $summary
  file copy -force $build/5_eco.odb $build/5_balance.odb
  file mtime $build/5_balance.odb [clock seconds]
  exit
}
set setup_before [sta::worst_slack -corner ss -max]
set hold_before {}
foreach corner $::env(CORNERS) {
  dict set hold_before $corner [sta::worst_slack -corner $corner -min]
}

# A leaf clock buffer's next slower variant, within the flow's Vt list
proc slower {master} {
  if {![regexp {^((BUF|INV|CLKBUF)\S*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> base - vt]} {
    return NULL
  }
  set next [dict get {SL L L R R ""} $vt]
  if {$next eq "" || $next ni $::env(REPAIR_VT)} {
    return NULL
  }
  return [[ord::get_db] findMaster $base$next]
}

# Rounds: the leaf buffer of every flop clocked before the window's end less
# the limit goes one Vt slower, where each flop that it clocks keeps 12 ps
# of setup slack at its output and 12 ps of hold slack at its input (a Vt
# step adds about 5 ps). A round whose swaps leave setup or hold at some
# corner worse than before, below zero, or the window wider, is taken back,
# and the rounds stop there.
set original {}
set margin 12.0
for {set round 1} {$round <= 2 && $skew > $skew_limit} {incr round} {
  set flops [arrivals]
  set early [expr {$end - $skew_limit}]
  set leaves {}
  dict for {name at} $flops {
    if {$at >= $early} continue
    set driver [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend leaves [[$driver getInst] getName] $name
  }
  set swaps {}
  dict for {leaf names} $leaves {
    set inst [$block findInst $leaf]
    set variant [slower [$inst getMaster]]
    if {$variant eq "NULL"} {
      note "5_balance: $leaf ([[$inst getMaster] getName]) has no slower variant"
      continue
    }
    # every flop on the leaf, early or not
    set room 1e9
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || ![regexp {^(DFF|SDF)} [[$load getMaster] getName]]} continue
      foreach {pin kind} {QN slack_max Q slack_max D slack_min} {
        set sta_pin [sta::find_pin [$load getName]/$pin]
        if {$sta_pin ne "NULL"} {
          set room [expr {min($room, [get_property $sta_pin $kind])}]
        }
      }
    }
    if {$room < $margin} {
      note [format "5_balance: %s keeps %.1f ps of slack at its flops, under %.0f ps" $leaf $room $margin]
      continue
    }
    dict set swaps $leaf [list [$inst getMaster] $variant]
  }
  if {![dict size $swaps]} break
  dict for {leaf masters} $swaps {
    [$block findInst $leaf] swapMaster [lindex $masters 1]
  }
  sta::delays_invalid
  set new_skew [window "5_balance_round_$round"]
  set worse [expr {$new_skew >= $skew || [sta::worst_slack -corner ss -max] < min(0.0, $setup_before)}]
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -corner $corner -min] < min(0.0, [dict get $hold_before $corner])} {
      set worse 1
    }
  }
  if {$worse} {
    dict for {leaf masters} $swaps {
      [$block findInst $leaf] swapMaster [lindex $masters 0]
    }
    sta::delays_invalid
    note [format "5_balance: round %d's %d swaps taken back (window or timing worse)" $round [dict size $swaps]]
    break
  }
  dict for {leaf masters} $swaps {
    if {![dict exists $original $leaf]} {
      dict set original $leaf [[lindex $masters 0] getName]
    }
    note [format "5_balance: %s %s to %s (%d flops)" $leaf [[lindex $masters 0] getName] \
      [[lindex $masters 1] getName] [llength [dict get $leaves $leaf]]]
  }
  set skew $new_skew
}

# Apply the swaps to the routed database in a session with no router, which
# keeps every wire, and judge the result on wires extracted again.
set list $build/reports/5_balance_swaps.txt
set handle [open $list w]
dict for {leaf master} $original {
  set now [[[$block findInst $leaf] getMaster] getName]
  if {$now ne $master} {
    puts $handle [list $leaf $now]
  }
}
close $handle
exec env DATABASE_IN=$build/5_eco.odb DATABASE_OUT=$build/5_balance.odb SWAPS=$list \
  [info nameofexecutable] -no_init -no_splash -exit $flow_dir/apply_swaps.tcl >@ stdout 2>@ stderr
read_extracted $build/5_balance.odb $build/5_balance.spef
note_timing 5_balance_after
set skew [window 5_balance_after]
note [format "5_balance: %d leaf clock buffers one Vt slower; window %s" [dict size $original] \
  [expr {$skew <= $skew_limit ? "met" : "still over $skew_limit ps"}]]
close $summary
