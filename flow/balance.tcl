# Clock balance across the hierarchy on the routed top
# The repair stage balances the top's clock leaves against the window
# across the hierarchy before it routes every signal net again, but the
# routed result can come out earlier than its estimate: at 4f90a38 the
# third clean rebuild's repaired top clocked 75 flops of setup's lane 0
# (gate _093407_ and its neighbours) from 444.9 ps at SS, against the
# window's end of 545.1 ps inside tile 4, and the own clock-tree check read
# 100.2 ps of skew against 100. This stage delays such leaves by a slower
# threshold voltage of their leaf clock buffer, which keeps every routed
# wire (a cell's LVT, RVT and SLVT variants share outline and pins). It
# then moves clock gates whose enables are short of setup one Vt faster
# (below), and passes the database through where neither move is needed.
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
set setup_before [sta::worst_slack -corner ss -max]
set hold_before {}
foreach corner $::env(CORNERS) {
  dict set hold_before $corner [sta::worst_slack -corner $corner -min]
}

# Swap each named cell to one of its two masters ({before after}, index 0
# or 1), and tell whether setup or hold at some corner came out worse than
# before the stage and below zero
proc swap_to {swaps index} {
  global block
  dict for {name masters} $swaps {
    [$block findInst $name] swapMaster [lindex $masters $index]
  }
  sta::delays_invalid
}
proc timing_worse {} {
  global setup_before hold_before
  set worse [expr {[sta::worst_slack -corner ss -max] < min(0.0, $setup_before)}]
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -corner $corner -min] < min(0.0, [dict get $hold_before $corner])} {
      set worse 1
    }
  }
  return $worse
}

# A clock cell's variant one Vt slower (step 1) or faster (step -1), within
# the flow's Vt list: leaf buffers and inverters go slower, clock gates
# faster
proc vt_step {master step} {
  if {![regexp {^((BUF|INV|CLKBUF|ICG)\S*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> base - vt]} {
    return NULL
  }
  set order {SL L R}
  set next [lindex $order [expr {[lsearch $order $vt] + $step}]]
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
    set variant [vt_step [$inst getMaster] 1]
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
  swap_to $swaps 1
  set new_skew [window "5_balance_round_$round"]
  if {$new_skew >= $skew || [timing_worse]} {
    swap_to $swaps 0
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

# Clock gates whose enable is short of setup, one Vt faster
# A gate's enable is timed against the gate's own clock pin, which lies
# about 120 ps ahead of the flops' mean; an input's budget counts from that
# mean, and flat timing (the own flat-sta check) puts the mean 20 ps or so
# later than the top's own flops do, since it counts the tiles' flops. At
# 4f90a38 the enables of the cluster intake's leaf gates, from ray_valid,
# met sign-off by 7.8 ps and missed flat timing by 12.6 ps. A faster gate
# has a shorter setup time (about 11 ps there). Each gate whose enable keeps
# less than 23 ps on a path from an input (the 20 ps of the repair stage's
# held inputs, and 3), or less than 3 ps from a register, is swapped; the swaps are taken back together if setup or hold at some
# corner comes out worse than before and below zero, or the window over its
# limit. The repair stage's last step makes the same move, but takes it
# back whenever the window is over its limit before the move, as it was
# there (101.0 ps).
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [sta::find_pin [$inst getName]/ENA]
  if {$enable eq "NULL" || [get_property $enable slack_max] >= 23.0} continue
  set path [lindex [find_timing_paths -to $enable -path_delay max] 0]
  set start [get_full_name [get_property $path startpoint]]
  if {[get_property $enable slack_max] >= ([llength [get_ports -quiet $start]] ? 23.0 : 3.0)} continue
  set variant [vt_step [$inst getMaster] -1]
  if {$variant ne "NULL"} {
    dict set gates [$inst getName] [list [$inst getMaster] $variant]
  }
}
if {[dict size $gates]} {
  swap_to $gates 1
  set gate_skew [window 5_balance_gates]
  if {$gate_skew > max($skew, $skew_limit) || [timing_worse]} {
    swap_to $gates 0
    note [format "5_balance: %d clock gates one Vt faster for their enables broke the window or timing, taken back" \
      [dict size $gates]]
  } else {
    dict for {gate masters} $gates {
      dict set original $gate [[lindex $masters 0] getName]
    }
    note [format "5_balance: %d clock gates one Vt faster for their enables" [dict size $gates]]
    set skew $gate_skew
  }
}

# Input paths still short of the flat reference: the capture clock later
# Each endpoint of a path from an input that keeps less than 23 ps (as
# above) has the buffer that drives its clock pin, a flop's leaf or a clock
# gate's driver, moved one Vt slower. The moves are taken back together
# unless the worst of the register paths' slack and the input paths' slack
# less 20 ps comes out better than before, setup and hold stay above zero
# or their earlier figure, and the window within its limit.
proc worst_from {from} {
  set worst 1e9
  foreach path [find_timing_paths -from $from -path_delay max -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc flat_slack {} {
  return [expr {min([worst_from [all_registers -clock_pins]], [worst_from [all_inputs -no_clocks]] - 20.0)}]
}
set flat_before [flat_slack]
set drivers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -slack_max 23.0 \
                -group_path_count 1000 -endpoint_path_count 1] {
  set inst [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set driver [[$clock getNet] getFirstOutput]
  if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  set driver [$driver getInst]
  set variant [vt_step [$driver getMaster] 1]
  if {$variant ne "NULL" && ![dict exists $drivers [$driver getName]]} {
    dict set drivers [$driver getName] [list [$driver getMaster] $variant]
  }
}
if {[dict size $drivers]} {
  swap_to $drivers 1
  set input_skew [window 5_balance_inputs]
  set flat_after [flat_slack]
  if {$flat_after <= $flat_before || $input_skew > max($skew, $skew_limit) || [timing_worse]} {
    swap_to $drivers 0
    note [format "5_balance: %d clock drivers of short input paths one Vt slower took the held-input figure from %.1f to %.1f ps or broke the window or hold, taken back" \
      [dict size $drivers] $flat_before $flat_after]
  } else {
    dict for {driver masters} $drivers {
      if {![dict exists $original $driver]} {
        dict set original $driver [[lindex $masters 0] getName]
      }
    }
    note [format "5_balance: %d clock drivers of short input paths one Vt slower, held-input figure %.1f to %.1f ps" \
      [dict size $drivers] $flat_before $flat_after]
    set skew $input_skew
  }
}

# Pass the database through where nothing was swapped
if {![dict size $original]} {
  note "5_balance: the window and the clock gates' enables are met, nothing to swap"
  close $summary
  file copy -force $build/5_eco.odb $build/5_balance.odb
  file mtime $build/5_balance.odb [clock seconds]
  exit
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
note [format "5_balance: %d clock cells swapped; window %s" [dict size $original] \
  [expr {$skew <= $skew_limit ? "met" : "still over $skew_limit ps"}]]
close $summary
