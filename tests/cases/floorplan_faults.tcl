# Faults in a copy of the placed top for the floorplan check's self-test: a
# ray-state SRAM moved, an east tile turned, a north pin on the south edge
# and chain 2 run on into chain 3
set build $::env(BUILD_DIR)
read_db $build/3_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# The floorplan fixes the macros, and a fixed instance cannot move
proc move_macro {inst x y orient} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Move a ray-state SRAM one logic band's depth south, onto the center's cells
set sram [find_inst u_ray_bank_0.u_macro]
lassign [$sram getLocation] x y
move_macro $sram $x [expr {$y - round(10.8 * $dbu)}] [$sram getOrient]
puts "moved [$sram getName] 10.8 um south"

# Turn an east tile to R0 in place, its pins away from the spine
set tile [find_inst u_tile_5]
move_macro $tile {*}[$tile getLocation] R0
puts "turned u_tile_5 from MY to R0"

# Put a north pin on the south edge at the same x
set bterm [$block findBTerm clu_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set depth [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 0 $x1 $depth
$bpin setPlacementStatus PLACED
puts "moved clu_valid to the south edge"

# Feed tile 3's first scan input from the last flop of chain 2, found back
# from scan_out[2] through the port and repair buffers
set net [[$block findBTerm {scan_out[2]}] getNet]
while {1} {
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {[string match SDFH* $master]} break
  if {![regexp {^(BUF|INV|HB)} $master]} {
    error "scan_out\[2\] is driven through $master [$driver getName]"
  }
  set net [[$driver findITerm A] getNet]
}
set input [[find_inst u_tile_3] findITerm {scan_in[0]}]
$input disconnect
$input connect $net
puts "merged chain 2 into chain 3 after [$driver getName]"

write_db $build/3_place_faults.odb
