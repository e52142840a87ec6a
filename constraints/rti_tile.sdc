# Edge-evaluator tile constraints

# Sign-off sets the mode to func or shift. The implementation flow reads this
# file with no mode set, which times func and leaves scan_en free so that the
# shift paths also get hold repair.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
set clock_period [expr {$mode eq "shift" ? 10000 : 943}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Scan enable by mode
if {$mode eq "func"} {
  # Hold scan_en low, as in functional operation.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Hold scan_en high, so that every register shifts.
  set_case_analysis 1 [get_ports scan_en]
} elseif {![info exists ::env(VIEW_CORNER)]} {
  # scan_en changes only between shift and capture, under the 10 ns shift
  # clock, so the implementation flow bounds its paths by ten core cycles.
  # The timing views leave them at one cycle for the top to time in each mode.
  set_max_delay 9430 -from [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# Timing views for the top are written without driving cells, because
# write_timing_model would fold the clock driver into every arc.
if {![info exists ::env(VIEW_CORNER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 4 [all_outputs]

# Port budgets
# Every data port runs between a tile register and a repeater register of the
# top placed beside the tile, so each side keeps 150 ps of the cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {$mode eq "shift" ? 3000 : 150}]

# Broadcast and coefficient load
set_input_delay {*}$outside -max $budget [get_ports {rst_n bcast_* load_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n bcast_* load_*}]

# Candidate
set_output_delay {*}$outside -max $budget [get_ports cand_*]
set_output_delay {*}$outside -min 0 [get_ports cand_*]

# Scan
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Root clock gate enable
# The enable is checked at the root gate beside the clock pin, so its budget
# counts from the clock edge at the pin and not from the registers.
set_input_delay -clock clk -max $budget [get_ports clk_en]
set_input_delay -clock clk -min 0 [get_ports clk_en]
