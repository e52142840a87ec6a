# Timing repair on the routed database
# The script runs first in a session of its own, with ECO_STEP set to swap,
# for the threshold-voltage swaps below; that session writes the swapped
# database, and this one repairs what the swaps left. Where the repaired and
# routed database still misses setup or hold on its extracted wires, the
# swaps run once more on it, with ECO_STEP set to last, which keeps every
# wire.
source [file dirname [info script]]/platform.tcl
set eco_script [file normalize [info script]]
set eco_step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]
if {$eco_step ni {"" swap last}} {
  utl::error FLW 69 "ECO_STEP is $eco_step, not swap or last"
}
set swap_step [expr {$eco_step ne ""}]
# The swap sessions' databases: read, written, and the names in the report
set swap_in [dict get {"" "" swap 5_route last 5_eco_routed} $eco_step]
set swap_out [dict get {"" "" swap 5_eco_swap last 5_eco_last} $eco_step]
set flow_dir [file dirname [info script]]

read_libraries $::env(CORNERS)
set summary [open $build/reports/[dict get {"" 5_eco.txt swap 5_eco_swap.txt last 5_eco_last.txt} $eco_step] w]
proc note {text} {
  global summary
  puts $text
  puts $summary $text
}

# Extract the routed wires in a session of their own
# Extraction drops the router's patches from the database that it reads, so
# this session's database must not see it.
proc extract {database spef} {
  global flow_dir
  exec env DATABASE=$database SPEF=$spef [info nameofexecutable] -no_init -no_splash -exit \
    $flow_dir/extract.tcl >@ stdout 2>@ stderr
  read_spefs $spef
}
proc read_spefs {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The swap session reads the routed database; this session runs it first,
# and goes on from its swapped database unless that one is the result.
if {$eco_step eq "swap"} {
  read_db $build/5_route.odb
  set_wire_models
  extract $build/5_route.odb $build/5_route.spef
} elseif {$eco_step eq "last"} {
  read_db $build/5_eco_routed.odb
  set_wire_models
  read_spefs $build/5_eco_routed.spef
} else {
  file delete $build/5_eco.odb $build/5_eco_swap.odb $build/5_eco_routed.odb $build/5_eco_last.odb
  exec env ECO_STEP=swap [info nameofexecutable] -no_init -no_splash -exit $eco_script >@ stdout 2>@ stderr
  set handle [open $build/reports/5_eco_swap.txt]
  foreach line [split [string trimright [read $handle]] "\n"] {
    puts $summary $line
  }
  close $handle
  if {[file exists $build/5_eco.odb]} {
    close $summary
    exit
  }
  if {![file exists $build/5_eco_swap.odb]} {
    utl::error FLW 65 "the swap session wrote neither 5_eco.odb nor 5_eco_swap.odb"
  }
  read_db $build/5_eco_swap.odb
  set_wire_models
  read_spefs $build/5_eco_swap.spef
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Input budgets against the later of two references
# The SDC counts the input budgets from the register whose clock arrival is
# nearest the mean at the registers. Sign-off times the tiles by their
# views, so its mean is that of the top's registers; flat timing (the own
# flat-sta check) sees the tiles' 12,600 flops too, and at ee3981f its
# reference register sat 18.7 ps later (507.1 against 488.4 ps at SS). That
# took 35 input paths to -10.6 ps in flat timing (hit_ready into
# u_merge.bank_hit, ray_valid into the frame queue's count), which sign-off
# met at +7.1 ps. At the top, the repair holds every input of clk to a
# budget 20 ps tighter than the SDC's, so that it meets both; the outputs
# gain from a later reference and keep the SDC's.
set input_margin [dict get {rti_tile 0 kickapoo_rti 20} $level]
if {$input_margin > 0} {
  set written $build/reports/[expr {$swap_step ? "${swap_out}_constraints.sdc" : "5_eco_constraints.sdc"}]
  write_sdc -no_timestamp $written
  set handle [open $written]
  set tightened 0
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^set_input_delay ([0-9.]+) (-clock \[get_clocks \{clk\}\] -max -add_delay -reference_pin .*)$} \
            $line -> value rest]} continue
    eval set_input_delay [expr {$value + $input_margin}] $rest
    incr tightened
  }
  close $handle
  if {!$tightened} {
    utl::error FLW 68 "no input delay of clk with a reference pin in $written"
  }
  note [format "5_eco: %d input delays of clk held %.0f ps tighter than the SDC's" $tightened $input_margin]
}

proc note_timing {stage} {
  note [format "%s: WNS %.1f ps at ss" $stage [sta::worst_slack -corner ss -max]]
  foreach corner $::env(CORNERS) {
    note [format "%s: worst hold %.1f ps at %s" $stage [sta::worst_slack -corner $corner -min] $corner]
  }
}
set stage_name [dict get {"" 5_eco_repair_before swap 5_eco_before last 5_eco_last_before} $eco_step]
note_timing $stage_name
set routed_setup [sta::worst_slack -corner ss -max]
set routed_hold {}
foreach corner $::env(CORNERS) {
  dict set routed_hold $corner [sta::worst_slack -corner $corner -min]
}

# Clock arrivals across the hierarchy at the slow corner
# A flop's latest rising clk arrival (the worst over the corners, which is the
# slow one; the falling edge's, half a period later, is left out), and the
# window's late end: the latest top flop, or the latest tile pin plus the
# tile's own largest insertion delay from its slow view.
# The skew limit across the hierarchy is 100 ps.
proc flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    utl::error FLW 56 "no clock arrival at [get_full_name $pin]"
  }
  return [expr {1e12 * [$path arrival]}]
}
# The tile's limit is 35 ps inside it; leaves are moved to 4 ps inside either.
set skew_limit [dict get {rti_tile 31.0 kickapoo_rti 96.0} $level]
set tile_inside 0.0
if {$level eq "kickapoo_rti"} {
  set handle [open $::env(BLOCK_LIBS_SS)]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
          $text -> tile_inside]} {
    utl::error FLW 57 "no max_clock_tree_path in $::env(BLOCK_LIBS_SS)"
  }
  # Flat timing puts the tiles' flops later than the view's largest insertion:
  # the own clock-tree check on the top's b6afbb4 views read 282.0 to 287.1 ps
  # from the tile's clk pin to its flops at SS, against 258.8 ps in the view,
  # since the top's tree reaches the pin with a slower slew than the view
  # assumes. The window's late end takes the flat figure.
  set tile_inside [expr {$tile_inside + 28.3}]
}
proc clock_window {stage} {
  global tile_inside arrivals window_end
  set arrivals {}
  set window_end 0.0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getName] eq "rti_tile"} {
      set window_end [expr {max($window_end, [clock_arrival $pin] + $tile_inside)}]
    } elseif {[flop $inst]} {
      dict set arrivals [$inst getName] [clock_arrival $pin]
      set window_end [expr {max($window_end, [dict get $arrivals [$inst getName]])}]
    }
  }
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  note [format "%s: clk at flops %.1f to %.1f ps at ss, skew %.1f ps" $stage $earliest $window_end \
    [expr {$window_end - $earliest}]]
  return [expr {$window_end - $earliest}]
}
set skew [clock_window $stage_name]

# Register clock pins over the clock slew limit (the top alone: the tile's
# sign-off passes its clock slew)
# The sign-off limit is 60 ps at TT, and this stage holds them to 60 ps at
# SS. On the fifth clean rebuild's final top (7636735) every register clock
# pin read 1.8 to 13 ps more at SS than at TT: the most where a net's slew
# comes from its driver, the least where it comes from a long wire. There
# the core reset synchronizer's flops, 68 um from their driver, read 68.7
# ps at SS and 63.1 ps at TT, and a frame merge flop 61.8 and 60.0 ps, which
# the earlier limit of 70 ps at SS passed; 5 of 11,058 register clock pins
# were over 60 ps at SS, these four among them.
# A register far from its clock driver is buffered whatever its slew reads
# here: signal nets routed again beside a kept clock wire add coupling. On
# the top built with the limit of 60 ps alone (from the fifth clean
# rebuild's 5_route.odb), cluster_read_bank, 106 um from its tree buffer on
# a kept wire, read 54.4 ps at SS here and 83.4 ps at SS (77.4 ps at TT) on
# the routed result, its net's wire capacitance up from 18.3 to 23.9 fF.
# Every other register clock pin farther than 61 um from its driver got a
# buffer from the slew rules there.
set clock_slew_limit 60.0
set clock_distance_limit 64.0
proc driver_distance {iterm} {
  set net [$iterm getNet]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lassign [$other getAvgXY] found dx dy
      return [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    }
  }
  return 0.0
}
proc slow_clock_pins {} {
  global clock_slew_limit clock_distance_limit level
  set slow {}
  if {$level ne "kickapoo_rti"} {
    return $slow
  }
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![flop $inst]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[get_property $pin slew_max] > $clock_slew_limit ||
        [driver_distance $iterm] > $clock_distance_limit} {
      lappend slow $iterm
    }
  }
  return $slow
}

# Tell whether setup, hold, skew and clock slew are met and no slew or
# capacitance limit is broken (the constraints set no fanout limit, and
# OpenSTA's fanout count crashed on the tile's routed database)
proc timing_met {skew} {
  global skew_limit
  set met [expr {[sta::worst_slack -corner ss -max] >= 0 && $skew <= $skew_limit &&
    [llength [slow_clock_pins]] == 0 && [sta::max_slew_violation_count] == 0 &&
    [sta::max_capacitance_violation_count] == 0}]
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -corner $corner -min] < 0} {
      set met 0
    }
  }
  return $met
}
note [format "%s: %d slew and %d capacitance misses" $stage_name [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]

# Pass a database that meets all of it through unchanged
if {$swap_step && [timing_met $skew]} {
  note "5_eco: timing, skew, clock slew and the electrical limits met on extracted wires, nothing to repair"
  close $summary
  file copy -force $build/$swap_in.odb $build/5_eco.odb
  file mtime $build/5_eco.odb [clock seconds]
  exit
}

# Record where every cell stands and what it is
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# and which pins every clock net joins, so that the full routing below can
# keep the wires of the clock nets that nothing changed
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set clock_nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets_before [$net getName] [net_pins $net]
  }
}

# Swap threshold voltages first, on the routed wires
# A cell's LVT, RVT and SLVT variants have the same outline and pins in the
# kit's LEF (only their implant layers differ), so a swap keeps every routed
# wire. Setup paths take faster variants (the resizer with its Vt-swap move
# alone), and the cells of hold paths slower ones, the launching flops
# included, where the cell's setup slack keeps 30 ps; both aim 3 ps past
# zero, and setup is swapped once more after hold. A slower cell whose setup
# slack at any of its pins then falls under 10 ps is swapped back. The swaps run
# in a session of their own, which writes the swapped database; it is the
# stage's result where it meets everything above, and otherwise this session
# repairs it further.
proc vt_variant {master step} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> base vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order] || [lindex $order $index] ni $::env(REPAIR_VT)} {
    return ""
  }
  set variant [[ord::get_db] findMaster $base[lindex $order $index]]
  return [expr {$variant eq "NULL" ? "" : $variant}]
}
# The worst setup slack at a cell's signal pins, its inputs included, since
# a flop's setup time moves with its Vt
proc cell_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {([$iterm isOutputSignal] || [$iterm isInputSignal]) && [$iterm getNet] ne "NULL" &&
        ![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
      set worst [expr {min($worst, [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max])}]
    }
  }
  return $worst
}
proc swap_for_hold {setup_floor hold_margin} {
  global block
  set swapped 0
  set reverted 0
  set kept {}
  for {set round 0} {$round < 3} {incr round} {
    # OpenSTA does not follow a swapped master on its own: the delays are
    # invalidated after each set of swaps. The paths' pins are read before
    # any other query, which frees the paths.
    sta::delays_invalid
    set pins {}
    foreach corner $::env(CORNERS) {
      foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
                      -endpoint_path_count 1 -corner $corner] {
        foreach point [lrange [get_property $path points] 0 end-1] {
          lappend pins [get_property $point pin]
        }
      }
    }
    set cells {}
    foreach pin [lsort -unique $pins] {
      if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
      if {[get_property $pin slack_max] < $setup_floor} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[dict exists $kept [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} continue
      set variant [vt_variant [$inst getMaster] 1]
      if {$variant ne ""} {
        dict set cells [$inst getName] [list [$inst getMaster] $variant]
      }
    }
    if {![dict size $cells]} break
    dict for {name masters} $cells {
      [$block findInst $name] swapMaster [lindex $masters 1]
    }
    sta::delays_invalid
    dict for {name masters} $cells {
      set inst [$block findInst $name]
      if {[cell_setup_slack $inst] < 10} {
        $inst swapMaster [lindex $masters 0]
        incr reverted
      } else {
        incr swapped
      }
      dict set kept $name 1
    }
  }
  sta::delays_invalid
  return [list $swapped $reverted]
}
proc check_swaps_only {} {
  global before block
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      utl::error FLW 58 "the Vt swaps added $name"
    }
    lassign [dict get $before $name] location master
    set now [[$inst getMaster] getName]
    if {[$inst getLocation] ne $location ||
        [regsub {_(SL|L|R)$} $now ""] ne [regsub {_(SL|L|R)$} $master ""]} {
      utl::error FLW 59 "the Vt swaps moved or resized $name ($master to $now)"
    }
  }
  if {[llength [$block getInsts]] != [dict size $before]} {
    utl::error FLW 66 "the Vt swaps removed cells"
  }
}
proc count_changed_masters {} {
  global before block
  set changed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 1]} {
      incr changed
    }
  }
  return $changed
}

# The global router follows every change from here on (a cell swapped
# without it crashed the router's callback). It routes on the layers of the
# routing stage; the resizer estimates only the nets that it creates or
# changes, from their global routes.
set top_layer [dict get {rti_tile M6 kickapoo_rti M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental
set_cell_limits

proc swap_for_setup {} {
  repair_timing -setup -sequence vt_swap -setup_margin 3 -repair_tns 100 -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
  sta::delays_invalid
}
# Clock gates whose enable still misses setup, at a faster Vt (last step)
# At 4aed030 the last swaps left 6 enables of the cluster intake's leaf
# gates 2.6 ps short in flat timing (the own flat-sta check), on paths from
# ray_valid whose every cell was SLVT; the gates themselves were LVT. A
# gate at SLVT has a shorter setup time and a shorter clock-to-gated-clock
# delay: a script on the final database with all 96 of the intake's leaf
# gates at SLVT read those enables +7.8 ps against the flat reference, the
# worst setup +2.2 ps and the worst hold at FF +0.8 ps, with the top's
# flops still clocked from 459.6 ps at SS. Each gate whose enable misses the
# 3 ps margin moves one Vt faster; the swaps are taken back together if
# hold at a corner or the skew across the hierarchy comes out worse than
# its limit.
proc swap_gates_for_setup {} {
  global block skew_limit
  sta::delays_invalid
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [sta::find_pin [$inst getName]/ENA]
    if {$pin eq "NULL" || [get_property $pin slack_max] >= 3.0} continue
    set variant [vt_variant [$inst getMaster] -1]
    if {$variant ne ""} {
      dict set gates [$inst getName] [list [$inst getMaster] $variant]
    }
  }
  if {![dict size $gates]} {
    return 0
  }
  dict for {name masters} $gates {
    [$block findInst $name] swapMaster [lindex $masters 1]
  }
  sta::delays_invalid
  set kept 1
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -corner $corner -min] < 0} {
      set kept 0
    }
  }
  if {$kept && [clock_window 5_eco_gate_swap] > $skew_limit} {
    set kept 0
  }
  if {!$kept} {
    dict for {name masters} $gates {
      [$block findInst $name] swapMaster [lindex $masters 0]
    }
    sta::delays_invalid
    note [format "5_eco: %d clock gates at a faster Vt broke hold or skew, swapped back" [dict size $gates]]
    return 0
  }
  return [dict size $gates]
}

if {$swap_step} {
  swap_for_setup
  lassign [swap_for_hold 30.0 3.0] hold_swaps hold_reverted
  swap_for_setup
  if {$eco_step eq "last"} {
    note [format "5_eco: %d clock gates swapped to a faster Vt for their enables' setup" [swap_gates_for_setup]]
  }
  check_swaps_only
  note [format "5_eco: %d cells swapped to another Vt (%d slower for hold, %d more swapped back)" \
    [count_changed_masters] $hold_swaps $hold_reverted]
  set label [dict get {swap 5_eco_vt_swap last 5_eco_last_swap} $eco_step]
  note_timing $label
  set skew [clock_window $label]
  # ECO_SWAPS_ONLY=1 keeps the swaps and stops there, met or not: the best
  # database that keeps every routed wire, while the repair past them cannot
  # finish its routing on the top.
  set swaps_only [expr {[info exists ::env(ECO_SWAPS_ONLY)] && $::env(ECO_SWAPS_ONLY) eq "1"}]
  set met [timing_met $skew]
  # The swaps are written to a list and applied to the routed database in a
  # session with no router (flow/apply_swaps.tcl), which keeps every wire:
  # the database that this session would write has lost the wires of the
  # swapped cells' nets to the global router's incremental mode.
  set swaps $build/reports/[dict get {swap 5_eco_swaps.txt last 5_eco_last_swaps.txt} $eco_step]
  set handle [open $swaps w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne [lindex [dict get $before [$inst getName]] 1]} {
      puts $handle [list [$inst getName] $master]
    }
  }
  close $handle
  exec env DATABASE_IN=$build/$swap_in.odb DATABASE_OUT=$build/$swap_out.odb SWAPS=$swaps \
    [info nameofexecutable] -no_init -no_splash -exit $flow_dir/apply_swaps.tcl >@ stdout 2>@ stderr
  extract $build/$swap_out.odb $build/$swap_out.spef
  set label [dict get {swap 5_eco_swap_after last 5_eco_last_after} $eco_step]
  note_timing $label
  clock_window $label
  if {$eco_step eq "last"} {
    # The last swaps keep every wire, and their figures above come from
    # wires extracted again: they stand unless setup or hold at some corner
    # came out worse than on the routed database.
    set worse [expr {[sta::worst_slack -corner ss -max] < $routed_setup}]
    foreach corner $::env(CORNERS) {
      if {[sta::worst_slack -corner $corner -min] < min(0.0, [dict get $routed_hold $corner])} {
        set worse 1
      }
    }
    if {$worse} {
      note "5_eco: the last Vt swaps came out worse on the extracted wires; the routed database stands"
      file copy -force $build/$swap_in.odb $build/5_eco.odb
      file mtime $build/5_eco.odb [clock seconds]
    } else {
      note "5_eco: the last Vt swaps kept, with every routed wire"
      file copy -force $build/$swap_out.odb $build/5_eco.odb
      file mtime $build/5_eco.odb [clock seconds]
    }
  } elseif {$met || $swaps_only} {
    note [expr {$met ? "5_eco: met after the Vt swaps, the routed wires kept" :
      "5_eco: not met after the Vt swaps; ECO_SWAPS_ONLY=1 keeps them, and the routed wires, without further repair"}]
    file copy -force $build/5_eco_swap.odb $build/5_eco.odb
  } else {
    note "5_eco: not met after the Vt swaps; the repair goes on from the swapped database"
  }
  close $summary
  exit
}

set locked {}

# Repeaters beside the tiles
# The floorplan plans each tile's reset, clock-enable and load-valid flops
# and each row's broadcast flops within 20 um of the tile pins that they
# drive (the own floorplan-final check measures it). On the top of attempt
# 20 (ee3981f views), 6 of the 160 stood 20.x to 24.2 um away after
# placement and the tree stage. A repeater more than 18 um from the middle
# of its tile pins is moved onto that middle, and legalized with the new
# cells below; its nets are routed again with the rest.
proc repeater_pins_middle {inst} {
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
  if {![llength $pins]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / double([llength $pins])}] \
            [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double([llength $pins])}]]
}
proc repeater_distance {inst middle} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - [lindex $middle 0]) +
                 abs(([$box yMin] + [$box yMax]) / 2.0 - [lindex $middle 1])) / $dbu}]
}
set repeaters {}
if {$level eq "kickapoo_rti"} {
  foreach inst [$block getInsts] {
    if {![regexp {^(tile_reset_n|tile_clock_enable|tile_load_valid|broadcast_\w+)\\?\[} [$inst getName]]} continue
    if {![flop $inst]} continue
    set middle [repeater_pins_middle $inst]
    if {![llength $middle] || [repeater_distance $inst $middle] <= 18.0} continue
    set distance [repeater_distance $inst $middle]
    set master [$inst getMaster]
    $inst setLocation [expr {round([lindex $middle 0] - [$master getWidth] / 2.0)}] \
      [expr {round([lindex $middle 1] - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    dict set repeaters [$inst getName] [list $middle $distance]
  }
  note "5_eco: [dict size $repeaters] tile repeaters more than 18 um from their tile pins placed onto them, to be legalized"
}


# Clock pins over the slew limit get a buffer beside them
# Sign-off of the routed top without this stage (b6afbb4) found 10 register
# clock pins over its 60 ps clock slew limit at TT: flops on the tree's
# split buffers that sit between sinks 35 to 70 um apart (tile_load_valid[1]
# and [4], [7] and tile_load_data[73]), and six flops of the cluster intake
# 90 um from their leaf gate. On the extracted wires those read 88 to 170 ps
# at SS, every other register clock pin under 72 ps. Each register whose clock
# slew at SS exceeds the limit above gets a buffer: the pins of one net within 15 um of
# each other share one, placed at their centre.
# A net that loses pins to such a buffer is routed again below, and its
# other far pins can come out slower: on the fourth clean rebuild's top, 14
# pins of the ray intake's leaf net clknet_2_3__leaf_intake_clk_regs got
# buffers, and 13 flops of the ray intake then read 60 to 66.3 ps at TT in
# sign-off, each of which had read under 70 ps at SS here. So every pin of
# such a net over 50 ps at SS moves to a buffer with them.
set near_slew_limit 50.0
set moved_clock_flops {}
set groups {}
foreach iterm [slow_clock_pins] {
  dict set groups [[$iterm getNet] getName] {}
}
foreach net_name [dict keys $groups] {
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {![$iterm isInputSignal] || ![flop [$iterm getInst]]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL" && [get_property $pin slew_max] > $near_slew_limit} {
      dict lappend groups $net_name $iterm
    }
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slew_buffers 0
dict for {net_name iterms} $groups {
  set clusters {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set placed 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      lassign [lindex $clusters $i] cx cy members
      if {abs($cx - $x) + abs($cy - $y) <= 15 * $dbu} {
        lset clusters $i [list $cx $cy [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $x $y [list $iterm]]
    }
  }
  set net [$block findNet $net_name]
  foreach cluster $clusters {
    set members [lindex $cluster 2]
    set xs [lmap iterm $members {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $members {lindex [$iterm getAvgXY] 2}]
    set name clock_slew_$slew_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $name]
    $buffer setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
      [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_clk]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $out
      dict set moved_clock_flops [[$iterm getInst] getName] 1
    }
    incr slew_buffers
  }
  note [format "5_eco: %d clock pins on %s over %.0f ps at ss or %.0f um from their driver, with those over %.0f ps, get %d buffers" \
    [llength $iterms] $net_name $clock_slew_limit $clock_distance_limit $near_slew_limit [llength $clusters]]
}
note "5_eco: $slew_buffers buffers for clock slew"
if {$slew_buffers} {
  clock_window 5_eco_clock_slew
}

# Clock leaves later where input-port setup or the skew needs it
# Input budgets count from the flops' mean clock, so a capture flop on an
# early leaf loses the difference, and the capture clock's early derate
# besides: such a leaf needs the worst miss and 10 ps more. A leaf whose
# earliest flop lies more than the skew limit before the window's late end
# needs the difference. Each such leaf gets BUFx2 stages of about 16 ps ahead
# of it, but at most what its flops' own launch paths can give up, less 10
# ps, and none that would put its latest flop past the window's end. Hold
# repair below follows.
proc leaf_of {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
}
proc need_later {leaf need why} {
  global leaf_needs
  if {$leaf eq ""} return
  if {![dict exists $leaf_needs $leaf] || [lindex [dict get $leaf_needs $leaf] 0] < $need} {
    dict set leaf_needs $leaf [list $need $why]
  }
}
set leaf_needs {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -slack_max 0 -sort_by_slack \
                -group_path_count 1000 -endpoint_path_count 1 -corner ss] {
  set inst [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
  if {![flop $inst]} continue
  need_later [leaf_of $inst] [expr {10 - [get_property $path slack]}] "input-port setup"
}
dict for {name arrival} $arrivals {
  set need [expr {$window_end - $skew_limit - $arrival}]
  if {$need > 0} {
    need_later [leaf_of [$block findInst $name]] $need "skew"
  }
}
set skewed 0
dict for {leaf item} $leaf_needs {
  lassign $item need why
  set leaf_inst [$block findInst $leaf]
  set gate [string match ICG* [[$leaf_inst getMaster] getName]]
  set flops {}
  set latest 0.0
  foreach iterm [[[$leaf_inst findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [dict exists $arrivals $name]} {
      lappend flops [sta::find_instance $name]
      set latest [expr {max($latest, [dict get $arrivals $name])}]
    }
  }
  set launch [find_timing_paths -from $flops -group_path_count 1 -corner ss]
  set room [expr {[llength $launch] ? [get_property [lindex $launch 0] slack] : 1000.0}]
  set stages [expr {min(int(ceil($need / 16.0)), int(floor(min($room - 10, $window_end - $latest) / 16.0)))}]
  if {$stages < 1} {
    note [format "5_eco: %s needs %.1f ps later for %s, but its flops launch with %.1f ps and its latest lies %.1f ps before the window's end" \
      $leaf $need $why $room [expr {$window_end - $latest}]]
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
  note [format "5_eco: %s clocked %d buffers later for %.1f ps of %s" $leaf $stages $need $why]
  incr skewed
}
note "5_eco: $skewed leaves clocked later"

# Drivers of slow pins, upsized
# The repair's own repair_design below reads the new nets from wire-load
# models (EST-0027) and left them as they were: at 18c58e0 it found 25 slew
# misses and changed no cell, and sign-off then found 8 pins over the 320
# ps slew limit at SS, each the output of a placement repeater (BUFx2 to
# BUFx4) of the tiles' load data on its routed wire, worst place10264/Y at
# 340.2 ps. Here every buffer or inverter whose output is over 280 ps at SS
# on the extracted wires is swapped for the next but one size up, at the
# same Vt, ahead of hold repair. With 300 ps, the top built with the clock
# slew limit of 60 ps alone had place10073/Y at 325.2 ps in sign-off, which
# had read under 300 ps here before the signal nets were routed again.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set inverter_sizes {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
set upsized {}
foreach inst [$block getInsts] {
  if {![regexp {^((BUF|INV)x[0-9]+f?)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> size kind vt]} continue
  set pin [sta::find_pin [$inst getName]/Y]
  if {$pin eq "NULL" || [sta::is_clock $pin] || [get_property $pin slew_max] <= 280.0} continue
  set sizes [expr {$kind eq "BUF" ? $buffer_sizes : $inverter_sizes}]
  set index [lsearch $sizes $size]
  set bigger [lindex $sizes [expr {min($index + 2, [llength $sizes] - 1)}]]
  set master [[ord::get_db] findMaster ${bigger}_ASAP7_75t_$vt]
  if {$index < 0 || $master eq "NULL" || $bigger eq $size} {
    note "5_eco: [$inst getName] ([[$inst getMaster] getName]) has no larger size; left to repair_design"
    continue
  }
  dict set upsized [$inst getName] [list [[$inst getMaster] getName] [$master getName] [get_property $pin slew_max]]
}
dict for {name item} $upsized {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $item 1]]
}
sta::delays_invalid
note "5_eco: [dict size $upsized] buffers and inverters over 280 ps of slew at ss upsized"
dict for {name item} $upsized {
  note [format "5_eco: %s %s to %s (%.1f ps)" $name {*}$item]
}

# Repair slew and capacitance on the extracted wires
# Sign-off of the routed top without this stage (b6afbb4) found 40 pins over
# the 320 ps slew limit at SS, most on the placement's BUFx3 repeaters of the
# tiles' load data, whose routed wires are longer than their estimates.
# The top routes every signal net again below, whose wires come out a little
# different from the extracted ones that this repair reads, so slew keeps a
# twentieth of its limit in hand, hold 5 ps and setup 3 ps.
repair_design -slew_margin 5
repair_timing -hold -hold_margin 5
repair_timing -setup -setup_margin 3 -repair_tns 100

# Scan inputs near their hold limit get a delay buffer
# A shift path runs from one flop's output straight into the next flop's SI
# pin, so the last Vt swaps find no cell on it but the launching flop, and
# the routing below moves its wires by a few ps. On the fourth clean
# rebuild's top one such path, u_hit_writer.count[1][1] into
# feeder_reset_n/SI, read -1.5 ps at FF after this repair's 5 ps in hand.
# Every SI pin under 10 ps of hold here gets an RVT BUFx2 beside it, since a
# shift path has a whole shift cycle for setup.
# A flop moved onto a new clock slew buffer above gets 25 ps: its clock
# comes from a net that has no wire yet. On the top built with the limit of
# 60 ps alone, u_merge.bank_cluster_id[499], moved so, read -4.8 ps of hold
# at FF on its SI pin after routing, which had read over 10 ps here.
set scan_hold_margin 10.0
set moved_scan_hold_margin 25.0
set scan_buffers 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  set slack [get_property [sta::find_pin [$inst getName]/SI] slack_min]
  set margin [expr {[dict exists $moved_clock_flops [$inst getName]] ? $moved_scan_hold_margin : $scan_hold_margin}]
  if {$slack eq "" || $slack >= $margin} continue
  lassign [$si getAvgXY] found x y
  set name scan_hold_$scan_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect [$si getNet]
  [$buffer findITerm Y] connect $net
  $si disconnect
  $si connect $net
  incr scan_buffers
}
note [format "5_eco: %d scan inputs under %.0f ps of hold (%.0f ps on flops moved to a clock slew buffer) get a delay buffer" \
  $scan_buffers $scan_hold_margin $moved_scan_hold_margin]

# Legalize the new, resized and moved cells alone
# Every cell that keeps its place and outline, unchanged or swapped to
# another Vt, is locked, so that no routed net moves.
proc same_outline {inst} {
  global before
  set name [$inst getName]
  return [expr {[dict exists $before $name] && [$inst getLocation] eq [lindex [dict get $before $name] 0] &&
    [regsub {_(SL|L|R)$} [[$inst getMaster] getName] ""] eq [regsub {_(SL|L|R)$} [lindex [dict get $before $name] 1] ""]}]
}
foreach inst [$block getInsts] {
  if {[same_outline $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name item} $repeaters {
  lassign $item middle distance
  note [format "5_eco: repeater %s %.1f um from its tile pins, was %.1f um" $name \
    [repeater_distance [$block findInst $name] $middle] $distance]
}

# Free the wires of the changed cells' nets, or of every signal net
# Freeing only the nets of new or resized cells and of their neighbours left
# the router with a mix of kept and new wires: on the top, with 6,100 and
# with 12,242 nets freed (about 400 and 900 new or resized cells), each
# attempt cost a full detailed route (two passes of about 45 and 52 minutes
# on 14 threads) and stopped in its third pass with DRT-1231 on a
# u_merge.bank_depth flop's pin (bc7e0e1, 941c0fa twice, on three different
# pins), since a new cell in a row changes the access pattern of the cells
# beside it. The routing stage, which routes every net from its guide,
# converged to 0 markers on the same placement in 2 hours 9 minutes. The
# run at 1bfbe16 (195 new or resized cells, 355 nets freed) stopped the same
# way in its third pass, naming three pins. So the top routes every signal
# net again, with pin access, as the routing stage does, and so does any
# repair of more than 200 new or resized cells; a smaller one on the tile
# frees only the nets on those cells.
proc free_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set changed_cells {}
foreach inst [$block getInsts] {
  if {![same_outline $inst]} {
    lappend changed_cells $inst
  }
}
set full_route [expr {$level eq "kickapoo_rti" || [llength $changed_cells] > 200}]
# A clock net keeps its routed wires where it joins the same pins as before
# the repair and none of its cells changed or stands beside a changed cell,
# within 2 um in its row or the rows above and below (a new cell beside a
# pin can take that pin's access point, DRT-1231).
# The third clean rebuild's top (6cb82ca) freed its clock nets too, and the
# leaf wires routed again among every signal net came out slower: its
# sign-off found 18 register clock pins at 65 to 71.2 ps against the 60 ps
# clock slew limit at TT, after this stage's buffers had brought every pin
# under its limit at SS on the routing stage's wires.
proc near_changed_cells {changed_cells} {
  global block
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin_x [expr {2 * $dbu}]
  set margin_y [expr {round(0.3 * $dbu)}]
  set bin [expr {10 * $dbu}]
  set bins {}
  foreach inst $changed_cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin_x}]
    set y0 [expr {[$box yMin] - $margin_y}]
    set x1 [expr {[$box xMax] + $margin_x}]
    set y1 [expr {[$box yMax] + $margin_y}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins $bx,$by [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set near {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set areas {}
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        if {[dict exists $bins $bx,$by]} {
          lappend areas {*}[dict get $bins $bx,$by]
        }
      }
    }
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        dict set near [$inst getName] 1
        break
      }
    }
  }
  return $near
}
set freed {}
set kept_clock_nets 0
if {$full_route} {
  set near [near_changed_cells $changed_cells]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" &&
        [dict exists $clock_nets_before [$net getName]] &&
        [dict get $clock_nets_before [$net getName]] eq [net_pins $net]} {
      set touched 0
      foreach iterm [$net getITerms] {
        if {[dict exists $near [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
      if {!$touched} {
        incr kept_clock_nets
        continue
      }
    }
    dict set freed [$net getName] $net
  }
  note "5_eco: $kept_clock_nets clock nets keep their wires"
} else {
  foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        dict set freed [$net getName] $net
      }
    }
  }
}
dict for {name net} $freed {
  free_net $net
}
note [format "5_eco: %d new or resized cells; %d signal nets freed for routing, %s" \
  [llength $changed_cells] [dict size $freed] [expr {$full_route ? "all but the clock nets kept" : "those on the changed cells"}]]

# ECO_STOP_BEFORE_ROUTE=1 (outside make) writes the repaired, legalized
# placement to 5_eco_placed.odb and stops, to judge a repair before its
# routing.
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE) eq "1"} {
  note_timing 5_eco_placed
  clock_window 5_eco_placed
  write_db $build/5_eco_placed.odb
  close $summary
  exit
}

# Route again
# Where the router still finds pins without an access point (DRT-1231) on
# nets that kept their wires, those pins' nets are freed too and the
# routing runs again, at most four times.
# Pin access on the repaired placement where every net is routed again, then
# the global routes of the freed nets
if {$full_route} {
  pin_access
}
global_route -end_incremental -verbose -allow_congestion
global_connect
# The router's message names the pin ("Pin <instance>/<pin> does not have
# access point"); the error that it raises gives only its number, so the
# log of the attempt is read.
proc route_in_detail {} {
  global block build
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/reports/5_eco_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set named [regexp -all -inline -line {Pin (\S+)/([^/\s]+) does not have access point} $log]
    set routed 0
    foreach {all inst_name pin_name} $named {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL" &&
          [[[$inst findITerm $pin_name] getNet] getWire] ne "NULL"} {
        incr routed
      }
    }
    if {$attempt >= 4 || !$routed} {
      utl::error FLW 55 "detailed routing of the repair failed: $message"
    }
    foreach {all inst_name pin_name} $named {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} continue
      note "5_eco: routing attempt $attempt stopped at $inst_name/$pin_name without an access point; its net is freed"
      free_net [[$inst findITerm $pin_name] getNet]
    }
  }
}
route_in_detail

# Route every signal net again where routing the changed cells' nets alone
# left markers: on a copy of the tile's routed database, 854 hold buffers
# routed that way left 197 markers that the router's later passes did not
# mend (the threshold of 200 cells was raised for that trial).
if {[drt::detailed_route_num_drvs] > 0 && !$full_route} {
  note "5_eco: [drt::detailed_route_num_drvs] DRC violations after routing the changed cells' nets; every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      free_net $net
    }
  }
  pin_access
  route_in_detail
}
set violations [drt::detailed_route_num_drvs]
note "5_eco: $violations DRC violations after detailed routing"
if {$violations > 0} {
  write_db $build/5_eco_unclean.odb
  close $summary
  utl::error FLW 67 "the repair's detailed routing left $violations DRC violations, see $build/5_eco_unclean.odb"
}
set antennas [check_antennas -report_file $build/reports/5_eco_antennas.txt]
note "5_eco: $antennas antenna violations"

# Write the result, then time it on freshly extracted wires
write_db $build/5_eco_routed.odb
extract $build/5_eco_routed.odb $build/5_eco_routed.spef
note_timing 5_eco_after
clock_window 5_eco_after

# Swap threshold voltages once more on the routed wires
# The resizer above judges the nets that it creates from wire-load models
# (EST-0027), since the session reads the others from the SPEF. At 023010a
# its setup repair cloned a buffer for the 33 leaf gates of the cluster
# intake's clock, whose enables come from ray_valid; routed, the clone
# (BUFx4, RVT) took 101 ps and left those enables 19.8 ps short against
# the held inputs. The same clone at SLVT took 72 ps on the same extracted
# wires. A swap keeps every wire, so the swaps run again on the routed
# database wherever setup or hold is still missed, in a session of their
# own, and nothing is routed again.
set missed [expr {[sta::worst_slack -corner ss -max] < 0}]
foreach corner $::env(CORNERS) {
  if {[sta::worst_slack -corner $corner -min] < 0} {
    set missed 1
  }
}
if {$missed} {
  close $summary
  exec env ECO_STEP=last [info nameofexecutable] -no_init -no_splash -exit $eco_script >@ stdout 2>@ stderr
  set summary [open $build/reports/5_eco.txt a]
  set handle [open $build/reports/5_eco_last.txt]
  foreach line [split [string trimright [read $handle]] "\n"] {
    puts $summary $line
  }
  close $handle
  if {![file exists $build/5_eco.odb]} {
    utl::error FLW 70 "the last swap session wrote no 5_eco.odb"
  }
} else {
  file copy -force $build/5_eco_routed.odb $build/5_eco.odb
  file mtime $build/5_eco.odb [clock seconds]
}
close $summary
