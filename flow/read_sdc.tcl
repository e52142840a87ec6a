# Resolved constraints, read on their own

# Link the netlist
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)

# Read the file and stop on any message
sta::redirect_string_begin
set failed [catch {read_sdc $::env(HANDOFF_SDC)} message]
set messages [string trim [sta::redirect_string_end]]
if {$failed || $messages ne ""} {
  puts "read_sdc: $message $messages"
  exit 1
}
puts "read_sdc: no message"

# Write the constraints again for comparison
write_sdc -no_timestamp $::env(HANDOFF_REREAD)
puts "wrote $::env(HANDOFF_REREAD)"
