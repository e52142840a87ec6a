# Netlist and parasitics of a trial database

read_db $::env(DEV_ODB)
write_verilog $::env(DEV_NETLIST)
puts "wrote $::env(DEV_NETLIST)"

# Extract only from a routed database
if {$::env(DEV_SPEF) ne ""} {
  set_thread_count $::env(DEV_THREADS)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(DEV_SPEF)
  puts "wrote $::env(DEV_SPEF)"
}
