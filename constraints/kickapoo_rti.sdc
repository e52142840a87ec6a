# Kickapoo-RTI top constraints

# Sign-off sets the mode to func or shift. The implementation flow reads this
# file with no mode set, which times func and leaves scan_en free so that the
# shift paths also get hold repair.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# Core clock
create_clock -name clk -period [expr {$shift ? 10000 : 943}] [get_ports clk]

# Ring clock, asynchronous to clk
create_clock -name ring_clk -period [expr {$shift ? 10000 : 4000}] [get_ports ring_clk]

# Uncertainty and propagation
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk ring_clk}]
}

# Scan enable by mode
if {$mode eq "func"} {
  # Hold scan_en low, as in functional operation.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Hold scan_en high, so that every register shifts.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # scan_en changes only between shift and capture, under the 10 ns shift
  # clock, so the implementation flow bounds its paths by ten core cycles.
  set_max_delay 9430 -from [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10%.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Drivers and loads
# Timing views for the chip are written without driving cells, because
# write_timing_model would fold the clock driver into every arc.
if {![info exists ::env(VIEW_CORNER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. In shift
# mode every port keeps 3 ns of the 10 ns cycle.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set cluster_budget [expr {$shift ? 3000 : 380}]
set ray_budget [expr {$shift ? 3000 : 470}]
set hit_budget [expr {$shift ? 3000 : 425}]
set ring_budget [expr {$shift ? 3000 : 1800}]
set scan_budget [expr {$shift ? 3000 : 380}]

# Cluster port
set_input_delay {*}$core -max $cluster_budget [get_ports {clu_valid clu_data*}]
set_input_delay {*}$core -min 0 [get_ports {clu_valid clu_data*}]
set_output_delay {*}$core -max $cluster_budget [get_ports clu_ready]
set_output_delay {*}$core -min 0 [get_ports clu_ready]

# Ray port
set_input_delay {*}$core -max $ray_budget [get_ports {ray_valid ray_data*}]
set_input_delay {*}$core -min 0 [get_ports {ray_valid ray_data*}]
set_output_delay {*}$core -max $ray_budget [get_ports ray_ready]
set_output_delay {*}$core -min 0 [get_ports ray_ready]

# Hit port
set_input_delay {*}$core -max $hit_budget [get_ports hit_ready]
set_input_delay {*}$core -min 0 [get_ports hit_ready]
set_output_delay {*}$core -max $hit_budget [get_ports {hit_valid hit_data*}]
set_output_delay {*}$core -min 0 [get_ports {hit_valid hit_data*}]

# Register ring
set_input_delay {*}$ring -max $ring_budget [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan
# Chain 8 holds the ring-domain registers and the other chains the core's.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# Asynchronous resets
# rst_n and ring_rst_n are asynchronous at the pins and enter two-flop
# synchronizers. Each keeps a bound of one period of its sampling clock in
# place of the hold check.
set core_period [expr {$shift ? 10000 : 943}]
set ring_period [expr {$shift ? 10000 : 4000}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# Bound rst_n into the core synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# No hold check on the asynchronous rst_n.
set_false_path -hold -from [get_ports rst_n]
# Bound ring_rst_n into the ring synchronizer.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
# No hold check on the asynchronous ring_rst_n.
set_false_path -hold -from [get_ports ring_rst_n]

# Clock domain crossings
# Ring requests and replies cross by handshake with two-flop synchronizers and
# the data held stable. Each direction keeps a bound of one core period, so
# the held data settles before the synchronized request or reply that
# qualifies it.
# Bound core to ring crossings.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound ring to core crossings.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check between the asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
