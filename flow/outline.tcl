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
# A pair of SRAMs stands this far in from the halos at the spine's edges, so
# that rows run between it and the tiles for the repeaters that sit by the
# tile pins (16 rows of 0.27 um; with none, the nearest rows to the pins of
# tiles 0 and 4 lay past the vertex SRAMs, up to 24.2 um away)
set plan(pair_inset) 4.32
# Tile die fixed at RTL freeze (width and height in um). The plan is still
# derived at every run and reported beside it.
set plan(frozen_tile) {60.912 79.650}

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
    if {2 * ($width + 2 * $halo + $plan(pair_inset)) <= $spine} {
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

# Outline of the top around tiles of the given size: the column of four tiles
# sets the height and the 1.6:1 aspect the width. place_macro moves blocks
# onto the routing tracks by up to half a pitch, so the columns keep one row
# of allowance at each core edge. Rows stop a halo short of every block, so a
# plain channel of two halos holds none.
proc top_outline {tile_width tile_height} {
  global plan
  set margin $plan(top_margin)
  set halo $plan(halo)
  set allowance 0.27
  set column [expr {4 * $tile_height + 2 * $plan(channel) + $plan(ring_channel) + 2 * $allowance}]
  lassign [macro_size fakeram_256x64] wide_width wide_height
  lassign [macro_size fakeram7_256x32] narrow_width narrow_height
  set band 0.0
  foreach attempt {spine band} {
    set core_height [expr {$column + $band}]
    set die_height [expr {$core_height + 2 * $margin}]
    set die_width [round_up [expr {$die_height / $plan(aspect)}] 0.432]
    set core_width [expr {$die_width - 2 * $margin}]
    set spine [expr {$core_width - 2 * ($tile_width + $allowance)}]
    lassign [spine_stack $spine] rows stack
    if {$attempt eq "band" || $stack + 4 * $plan(band_minimum) <= $core_height} break

    # The stack of six SRAMs sets the height: move the vertex and index SRAMs
    # to a north band above the tile columns
    set band [expr {$wide_height + 2 * $halo + $plan(band_minimum)}]
  }

  # Count the free rows
  set macros [expr {4 * ($wide_width + 2 * $halo) * ($wide_height + 2 * $halo) + \
    2 * ($narrow_width + 2 * $halo) * ($narrow_height + 2 * $halo)}]
  set ring_rows [expr {$tile_width * ($plan(ring_channel) - 2 * $halo)}]
  set free [expr {($spine - 2 * $halo) * $column + $ring_rows + $core_width * $band - $macros}]
  return [dict create die_width $die_width die_height $die_height core_width $core_width \
    core_height $core_height spine $spine band $band column $column allowance $allowance \
    rows $rows stack $stack free $free]
}

# Tile outline that fills the columns of a top with the planned free area.
# The tile height is found first, then set on the row grid on whichever side
# brings the top nearer its utilization.
proc plan_tile {} {
  global plan
  set margin $plan(tile_margin)
  set tile_core [expr {[scan_ready_area rti_tile] / $plan(tile_utilization)}]
  set top_cells [scan_ready_area kickapoo_rti]
  set top_free [expr {$top_cells / $plan(top_utilization)}]

  set low [expr {sqrt($tile_core) / 4}]
  set high [expr {sqrt($tile_core) * 4}]
  while {$high - $low > 0.01} {
    set middle [expr {($low + $high) / 2}]
    set width [expr {$tile_core / ($middle - 2 * $margin) + 2 * $margin}]
    if {[dict get [top_outline $width $middle] free] < $top_free} {
      set low $middle
    } else {
      set high $middle
    }
  }

  set best {}
  foreach height [list [expr {floor($high / 0.27) * 0.27}] [expr {ceil($high / 0.27) * 0.27}]] {
    set width [round_up [expr {$tile_core / ($height - 2 * $margin) + 2 * $margin}] 0.432]
    set utilization [expr {$top_cells / [dict get [top_outline $width $height] free]}]
    set error [expr {abs($utilization - $plan(top_utilization))}]
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $width $height $utilization]
    }
  }
  lassign $best error width height utilization
  return [list $width $height $top_free $utilization]
}
