# Top outline plan

# Plan settings
set plan(tile_utilization) 0.58
set plan(top_utilization) 0.46
set plan(aspect) 1.6
set plan(channel) 4.32
set plan(ring_channel) 8.64
set plan(tile_margin) 1.08
set plan(top_margin) 2.16
set plan(halo) 2.16
set plan(band_minimum) 10.8

proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Read an SRAM's size from its LEF
proc macro_size {name} {
  set handle [open $::env(FLOW_HOME)/platforms/asap7/lef/$name.lef]
  set text [read $handle]
  close $handle
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    utl::error FLW 30 "no SIZE in the LEF of $name"
  }
  return [list $width $height]
}

# Synthesized cell area grown by the scan swap
proc scan_ready_area {level} {
  set file $::env(BUILD_ROOT)/$level/reports/synth_area.txt
  set handle [open $file]
  set report [read $handle]
  close $handle
  set area [dict get $report cell_area]
  set db [ord::get_db]
  dict for {cell count} [dict get $report flops] {
    regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $cell -> drive tag
    set flop [$db findMaster $cell]
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
    set growth [expr {([$scan getWidth] - [$flop getWidth]) * [$flop getHeight] / 1e6}]
    set area [expr {$area + $count * $growth}]
  }
  return $area
}

# Stack the SRAMs in the spine: vertex pair, index pair, two ray-state banks.
# Each pair sits side by side where the spine is wide enough.
proc spine_stack {spine} {
  global plan
  set halo $plan(halo)
  lassign [macro_size fakeram_256x64] vertex_width vertex_height
  lassign [macro_size fakeram7_256x32] index_width index_height
  set rows {}
  foreach {name width height} [list vertex $vertex_width $vertex_height index $index_width $index_height] {
    if {2 * ($width + 2 * $halo) <= $spine} {
      lappend rows [list $name pair $height]
    } else {
      lappend rows [list $name 0 $height] [list $name 1 $height]
    }
  }
  lappend rows [list ray 0 $vertex_height] [list ray 1 $vertex_height]
  set height 0.0
  foreach row $rows {
    set height [expr {$height + [lindex $row 2] + 2 * $halo}]
  }
  return [list $rows $height]
}

# Free row area of a 1.6:1 die of the given width, with the tiles filling
# both columns. Rows stop a halo short of each tile on the spine side and in
# the channels, so a plain channel of two halos holds no rows.
proc top_for_width {die_width tile_die macros} {
  global plan
  set margin $plan(top_margin)
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$plan(aspect) * $die_width - 2 * $margin}]
  set tile_height [expr {($core_height - 2 * $plan(channel) - $plan(ring_channel)) / 4}]
  set tile_width [expr {$tile_die / $tile_height}]
  set ring_rows [expr {$tile_width * ($plan(ring_channel) - 2 * $plan(halo))}]
  set free [expr {($core_width - 2 * ($tile_width + $plan(halo))) * $core_height + $ring_rows - $macros}]
  return [list $free $tile_width $tile_height $core_width $core_height]
}

# Tile outline that fills the columns of a top with the planned free area
proc plan_tile {} {
  global plan
  set tile_core [expr {[scan_ready_area rti_tile] / $plan(tile_utilization)}]
  set tile_die [expr {pow(sqrt($tile_core) + 2 * $plan(tile_margin), 2)}]
  set top_free [expr {[scan_ready_area kickapoo_rti] / $plan(top_utilization)}]
  set macros 0.0
  foreach {name count} {fakeram_256x64 4 fakeram7_256x32 2} {
    lassign [macro_size $name] width height
    set macros [expr {$macros + $count * ($width + 2 * $plan(halo)) * ($height + 2 * $plan(halo))}]
  }

  # Find the die width whose free rows match the need
  set low 50.0
  set high 5000.0
  while {$high - $low > 0.01} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex [top_for_width $middle $tile_die $macros] 0] < $top_free} {
      set low $middle
    } else {
      set high $middle
    }
  }
  lassign [top_for_width $high $tile_die $macros] free tile_width tile_height core_width core_height
  set spine [expr {$core_width - 2 * $tile_width}]

  # Move the vertex and index SRAMs to a north band when the stack and the
  # four logic bands do not fit the spine's height
  lassign [spine_stack $spine] rows stack
  if {$stack + 4 * $plan(band_minimum) > $core_height} {
    lassign [macro_size fakeram_256x64] width height
    set band [expr {$height + 2 * $plan(halo) + $plan(band_minimum)}]
    set tile_height [expr {$tile_height - $band / 4}]
  }
  set tile_height [round_up $tile_height 0.54]
  set tile_width [round_up [expr {$tile_die / $tile_height}] 0.432]
  return [list $tile_width $tile_height $top_free]
}
