# Resolved constraints of one sign-off mode
source [file dirname [info script]]/platform.tcl

# Drop the timing views' setting, which leaves out the driving cells
unset -nocomplain ::env(VIEW_CORNER)

# Read the final database with its parasitics at every sign-off corner
set corners $::env(HANDOFF_CORNERS)
read_libraries $corners
read_db $build/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

# Read the constraints as sign-off does, with the tree built
# The port budgets' reference pin is chosen here, with every corner loaded,
# and write_sdc names it, so the file needs no script or environment variable.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set mode $::env(SIGNOFF_MODE)
set file $build/${level}_$mode.sdc
write_sdc -no_timestamp $file.body

# Check the units that the file's numbers are in
set time_unit [sta::unit_scale time]
set capacitance_unit [sta::unit_scale capacitance]
if {abs($time_unit / 1e-12 - 1) > 1e-6 || abs($capacitance_unit / 1e-15 - 1) > 1e-6} {
  utl::error FLW 20 "units are $time_unit s and $capacitance_unit F, expected ps and fF"
}

# Drop repeated commands
# Each corner holds its own copy of a macro's Liberty, so write_sdc writes a
# derate on the SRAM cells once for every corner.
set handle [open $file.body]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set kept {}
set seen {}
set command {}
set dropped 0
foreach line $lines {
  lappend command $line
  if {[string index $line end] eq "\\"} continue
  set text [join $command \n]
  set command {}
  if {$text ne "" && ![string match "#*" $text]} {
    if {[dict exists $seen $text]} {
      incr dropped
      continue
    }
    dict set seen $text 1
  }
  lappend kept $text
}

# Put a title on the file
set handle [open $file w]
puts $handle "# $level constraints, mode $mode"
puts $handle "# Written by flow/write_sdc.tcl from $::env(SDC_FILE) on the final database, clocks propagated."
puts $handle "# Times in ps, capacitances in fF."
puts $handle [join $kept \n]
close $handle
file delete $file.body
puts "wrote $file, $dropped repeated commands dropped"
