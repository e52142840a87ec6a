# Threshold-voltage swaps applied to a routed database
# The repair stage's swap session runs the resizer with the global router in
# its incremental mode, and the database that it wrote lost the detailed
# wires of every net on a swapped cell (484 nets for 153 swaps on the top
# routed at 1bfbe16). The session writes its swaps to a list instead, and
# this session applies them to the routed database with no router or
# resizer loaded. A swap must keep the cell's outline and pins, and the
# written database must have as many routed nets as it read.
read_db $::env(DATABASE_IN)
set block [ord::get_db_block]

# Nets with two or more pins and no detailed wire
proc unrouted_nets {} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
set unrouted_before [unrouted_nets]

set handle [open $::env(SWAPS)]
set swaps 0
foreach line [split [string trim [read $handle]] "\n"] {
  if {$line eq ""} continue
  if {[llength $line] != 2} {
    utl::error FLW 61 "unreadable swap line: $line"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 62 "no cell $name or master $master_name for a swap"
  }
  set old [$inst getMaster]
  if {[regsub {_(SL|L|R)$} [$old getName] ""] ne [regsub {_(SL|L|R)$} $master_name ""] ||
      [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    utl::error FLW 63 "swap of $name from [$old getName] to $master_name changes more than the Vt"
  }
  $inst swapMaster $master
  incr swaps
}
close $handle

set unrouted_after [unrouted_nets]
if {$unrouted_after != $unrouted_before} {
  utl::error FLW 64 "the swaps left $unrouted_after nets without wires, against $unrouted_before before"
}
puts "applied $swaps swaps, $unrouted_after nets without wires before and after"
write_db $::env(DATABASE_OUT)
