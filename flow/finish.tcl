# Fill, final views and parasitics
source [file dirname [info script]]/platform.tcl

read_libraries $::env(CORNERS)
# The top's database has its clock leaves balanced across the hierarchy
read_db $build/[dict get {rti_tile 5_eco kickapoo_rti 5_balance} $level].odb
set_wire_models
set summary [open $build/reports/6_final.txt w]
proc note {text} {
  global summary
  puts $text
  puts $summary $text
}

# Fill every row gap
# Plain fillers only: decaps placed after routing can break spacing to wires.
# Each gap takes fillers of its neighbours' threshold voltage.
set fillers {}
foreach tag $vts {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# Give each net that bears a port's name without being the port's net a
# name of its own
# Buffering a port moves the port onto a new net and leaves the old one,
# now internal, with the port's name. The Verilog writer names nets by their
# names, so the netlist joins the two and drives the port twice. Sign-off's
# structure check found it on the top's nine scan_out ports, whose old nets
# run from each chain's tile to the next flop.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set name [$bterm getName]_internal
    if {[$block findNet $name] ne "NULL" || ![$net rename $name]} {
      utl::error FLW 60 "net [$bterm getName] could not be renamed to $name"
    }
    note "6_final: internal net [$bterm getName] renamed $name (the port is on [[$bterm getNet] getName])"
  }
}

# Write the final database and netlist
# Both are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# Extract parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# Read the parasitics into each corner
# Read once, they reach only the first corner and leave fast-corner hold off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/6_final.spef
}

# Time on the extracted wires
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
check_constraints
report_slow_timing 6_final
foreach corner $::env(CORNERS) {
  note [format "6_final: WNS %.1f ps, worst hold %.1f ps at %s" \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] $corner]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_vt_shares 6_final
report_design_area
close $summary
