# Clock slew on the routed top
# The repair stage buffers register clock pins over the clock slew limit
# before it routes every signal net again, judging them on the routing
# stage's extracted wires; its own routing then changes the leaf wires. At
# 4f90a38 the third clean rebuild's repaired top left 18 register clock
# pins over sign-off's limit of 60 ps at TT (up to 71.2 ps at
# u_merge.bank_triangle[235], on clknet_1_1__leaf__016507_, whose flops lie
# up to 28 um from its buffer; and the ray intake's flops 40 um from their
# leaf gate), and sign-off failed its clocks check there. This stage reads
# the routed database at TT, gives each such group of pins a buffer beside
# them as the repair stage does, places the buffers with every other cell
# locked, and routes only the nets that changed, keeping every other wire.
# It passes the database through where every pin is under the limit.
source [file dirname [info script]]/platform.tcl
if {$level ne "kickapoo_rti"} {
  utl::error FLW 85 "the clock slew stage is the top's, not $level's"
}
set flow_dir [file dirname [info script]]
set summary [open $build/reports/5_clock_slew.txt w]
proc note {text} {
  global summary
  puts $text
  puts $summary $text
}

# Sign-off judges clock slew at TT; the buffers keep 5 ps of its 60 ps in
# hand for the extraction's differences.
set limit 55.0
read_libraries tt
read_db $build/5_eco.odb
set block [ord::get_db_block]
set_wire_models
exec env DATABASE=$build/5_eco.odb SPEF=$build/5_clock_slew_in.spef [info nameofexecutable] -no_init \
  -no_splash -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
read_spef $build/5_clock_slew_in.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

proc slow_pins {label} {
  global limit
  sta::worst_slack -max
  set slow {}
  set worst 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      lappend slow [sta::sta_to_db_pin $pin]
    }
  }
  note [format "%s: %d register clock pins over %.0f ps at tt, worst %.1f ps" $label [llength $slow] $limit $worst]
  return $slow
}
set slow [slow_pins 5_clock_slew_before]
if {![llength $slow]} {
  note "5_clock_slew: nothing to buffer"
  close $summary
  file copy -force $build/5_eco.odb $build/5_clock_slew.odb
  file mtime $build/5_clock_slew.odb [clock seconds]
  exit
}

# The router follows the edits from here on, on the routing stage's layers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# One buffer for the slow pins of a net within 15 um of each other, at
# their centre
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set groups {}
foreach iterm $slow {
  dict lappend groups [[$iterm getNet] getName] $iterm
}
set changed {}
set buffers {}
dict for {net_name iterms} $groups {
  set clusters {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set index [lsearch -exact [lmap cluster $clusters {
      expr {abs([lindex $cluster 0] - $x) + abs([lindex $cluster 1] - $y) <= 15 * $dbu}
    }] 1]
    if {$index < 0} {
      lappend clusters [list $x $y [list $iterm]]
    } else {
      lset clusters $index 2 [concat [lindex $clusters $index 2] [list $iterm]]
    }
  }
  set net [$block findNet $net_name]
  dict set changed $net_name $net
  foreach cluster $clusters {
    set members [lindex $cluster 2]
    set xs [lmap iterm $members {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $members {lindex [$iterm getAvgXY] 2}]
    set name clock_slew_routed_[llength $buffers]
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
    }
    dict set changed [$out getName] $out
    lappend buffers $buffer
  }
  note [format "5_clock_slew: %d pins on %s get %d buffers" [llength $iterms] $net_name [llength $clusters]]
}

# Legalize the buffers alone, then route the changed nets
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose -allow_congestion
global_connect

# Where the router stops at a pin without an access point (DRT-1231) on a
# net that kept its wires, that net is freed too and the routing runs
# again, at most four times.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/reports/5_clock_slew_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set freed 0
  foreach {all inst_name pin_name} [regexp -all -inline -line {Pin (\S+)/([^/\s]+) does not have access point} $log] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      note "5_clock_slew: routing attempt $attempt stopped at $inst_name/$pin_name; its net is freed"
      incr freed
    }
  }
  if {$attempt >= 4 || !$freed} {
    utl::error FLW 86 "detailed routing of the clock slew buffers failed: $message"
  }
}
set violations [drt::detailed_route_num_drvs]
note "5_clock_slew: [llength $buffers] buffers, $violations DRC violations after detailed routing"
if {$violations > 0} {
  write_db $build/5_clock_slew_unclean.odb
  close $summary
  utl::error FLW 87 "the clock slew buffers' routing left $violations DRC violations"
}
note "5_clock_slew: [check_antennas -report_file $build/reports/5_clock_slew_antennas.txt] antenna violations"
write_db $build/5_clock_slew.odb
exec env DATABASE=$build/5_clock_slew.odb SPEF=$build/5_clock_slew.spef [info nameofexecutable] -no_init \
  -no_splash -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
read_spef $build/5_clock_slew.spef
slow_pins 5_clock_slew_after
close $summary
