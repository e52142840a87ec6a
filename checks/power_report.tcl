# Standard-cell power from a SAIF file

set result $::env(POWER_RESULT)
file delete -force $result

# Read the corner's Liberty, netlists and constraints
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)
if {$::env(POWER_PROPAGATED)} {
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)

# Check that every tile is read flat
set tiles [get_cells -filter "ref_name == $::env(POWER_TILE)"]
if {[llength $tiles] != $::env(POWER_TILE_COUNT)} {
  error "found [llength $tiles] instances of $::env(POWER_TILE), expected $::env(POWER_TILE_COUNT)"
}
foreach tile $tiles {
  set name [get_full_name $tile]
  if {[llength [get_cells -quiet $name/*]] == 0} {
    error "tile $name has no cells, so it was not read from its netlist"
  }
}

# Read parasitics, the top's and one copy of the tile's for each instance
if {$::env(POWER_TOP_SPEF) ne ""} {
  puts "reading $::env(POWER_TOP_SPEF)"
  read_spef $::env(POWER_TOP_SPEF)
}
if {$::env(POWER_TILE_SPEF) ne ""} {
  foreach tile $tiles {
    set name [get_full_name $tile]
    puts "reading $::env(POWER_TILE_SPEF) for $name"
    read_spef -path $name $::env(POWER_TILE_SPEF)
  }
}
report_parasitic_annotation > $::env(POWER_PARASITICS_REPORT)

# Annotate the activity
puts "reading $::env(POWER_SAIF) under $::env(POWER_SCOPE)"
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $::env(POWER_ANNOTATION_REPORT)
report_activity_annotation -report_unannotated > $::env(POWER_UNANNOTATED_REPORT)

# Report the design and the SRAMs
report_power -digits 6 > $::env(POWER_TEXT_REPORT)
report_power -format json -digits 6 > $::env(POWER_DESIGN_JSON)
set srams {}
foreach macro $::env(POWER_SRAMS) {
  lappend srams {*}[get_cells -hierarchical -quiet -filter "ref_name == $macro"]
}
if {[llength $srams] == 0} {
  error "no instance of $::env(POWER_SRAMS) found"
}
report_power -instances $srams -format json -digits 6 > $::env(POWER_SRAM_JSON)

# Split the standard cells' power by group and level
# The groups follow report_power's: a cell with an output in the clock
# network counts as clock, and is split here into clock gates (ICG cells) and
# the clock tree (every other such cell); then sequential cells, then the
# rest. Levels: the tiles' cells (under a tile instance) and the top's own.
# The caller checks that the split adds up to report_power's groups.
set scene [sta::cmd_scene]
set split {}
foreach level {top tile} {
  foreach group {clock_tree clock_gate sequential combinational macro} {
    dict set split $level $group {0.0 0.0 0.0 0.0}
  }
}
set sram_names $::env(POWER_SRAMS)
foreach inst [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set ref [get_property $inst ref_name]
  set level [expr {[string first / [get_full_name $inst]] >= 0 ? "tile" : "top"}]
  if {$ref in $sram_names} {
    set group macro
  } elseif {[string match ICG* $ref]} {
    set group clock_gate
  } else {
    set group ""
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set group clock_tree
        break
      }
    }
    if {$group eq ""} {
      set group [expr {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $ref] ? "sequential" : "combinational"}]
    }
  }
  set sums [dict get $split $level $group]
  set values [sta::instance_power $inst $scene]
  dict set split $level $group [lmap a $sums b $values {expr {$a + $b}}]
}
set handle [open $::env(POWER_SPLIT_JSON) w]
set levels {}
dict for {level groups} $split {
  set entries {}
  dict for {group values} $groups {
    lassign $values internal switching leakage total
    lappend entries [format {"%s": {"internal": %.9e, "switching": %.9e, "leakage": %.9e, "total": %.9e}} \
      $group $internal $switching $leakage $total]
  }
  lappend levels "\"$level\": {[join $entries ", "]}"
}
puts $handle "{[join $levels ", "]}"
close $handle

set handle [open $result w]
puts $handle "srams [llength $srams]"
puts $handle "tiles [llength $tiles]"
puts $handle "done"
close $handle
