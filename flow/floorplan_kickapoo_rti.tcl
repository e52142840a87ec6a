# Top outline, tiles, SRAMs, pins and power grid
source [file dirname [info script]]/outline.tcl

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc place_block {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Find the tiles and the SRAMs of each bank pair
set tile_master [[$block findInst u_tile_0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]] && \
      [regexp {^u_(vertex|index|ray)_bank_([01])} [$inst getName] -> role bank]} {
    dict set srams $role $bank [$inst getName]
  }
}
foreach role {vertex index ray} {
  if {![dict exists $srams $role 0] || ![dict exists $srams $role 1]} {
    utl::error FLW 31 "the $role bank pair is not in the netlist"
  }
}

# Derive the outline from the tiles
set outline [top_outline $tile_width $tile_height]
dict with outline {}
set margin $plan(top_margin)
set halo $plan(halo)
set layout [expr {$band > 0 ? "north band" : "spine"}]
note [format "tile %.3f x %.3f um, column %.2f um, channels %.2f um and %.2f um (ring)" \
  $tile_width $tile_height $column $plan(channel) $plan(ring_channel)]
note [format "die %.3f x %.3f um, core %.3f x %.3f um, spine %.3f um, SRAMs in the %s" \
  $die_width $die_height $core_width $core_height $spine $layout]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Place the tiles: west column R0, east column mirrored, pins toward the spine
set west [expr {$margin + $allowance}]
set east [expr {$west + $tile_width + $spine}]
set column_top [expr {$margin + $core_height - $band - $allowance}]
set gaps [list 0 $plan(channel) [expr {$plan(channel) + $plan(ring_channel)}] \
  [expr {2 * $plan(channel) + $plan(ring_channel)}]]
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$column_top - ($row + 1) * $tile_height - [lindex $gaps $row]}]
  place_block u_tile_$row $west $y R0
  place_block u_tile_[expr {$row + 4}] $east $y MY
}
set ring_low [expr {$column_top - 2 * $tile_height - $plan(channel) - $plan(ring_channel)}]
set ring_high [expr {$ring_low + $plan(ring_channel)}]

# Stack the spine from north to south: port registers, vertex and index
# SRAMs, setup, a ray-state SRAM, the center, the other ray-state SRAM and
# the hit writer. A single SRAM sits on the spine's axis, and a pair near
# the spine's edges, a halo clear of the tiles' own and a further
# plan(pair_inset) inward, so that a strip of rows lies between each SRAM
# and the tiles beside it, with the logic strip between the pair. Every SRAM
# turns its pins toward the axis (fakeram pins are on the west edge, and MY
# puts them east).
set spine_left [expr {$west + $tile_width}]
proc place_row {names top} {
  global spine_left spine halo plan
  set widths {}
  set height 0.0
  foreach name $names {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    lappend widths [microns [$master getWidth]]
    set height [expr {max($height, [microns [$master getHeight]])}]
  }
  set axis [expr {$spine_left + $spine / 2}]
  set count [llength $names]
  if {$count == 1} {
    set xs [list [expr {$axis - [lindex $widths 0] / 2}]]
  } else {
    set first [expr {$spine_left + 2 * $halo + $plan(pair_inset)}]
    set last [expr {$spine_left + $spine - 2 * $halo - $plan(pair_inset) - [lindex $widths end]}]
    set xs [lmap index [lsearch -all $names *] {expr {$first + $index * ($last - $first) / ($count - 1)}}]
  }
  set y [expr {$top - $halo - $height}]
  foreach name $names width $widths x $xs {
    set orient [expr {$x + $width < $axis ? "MY" : "R0"}]
    place_block $name $x $y $orient
  }
  return [expr {$y - $halo}]
}

if {$band > 0} {
  lassign [macro_size fakeram_256x64] width height
  set free_height [expr {$column - 2 * ($height + 2 * $halo)}]
} else {
  set free_height [expr {$core_height - $stack}]
}
set extra [expr {max(0.0, $free_height - 4 * $plan(band_minimum)) / 2}]
set port_band $plan(band_minimum)
set setup_band [expr {$plan(band_minimum) + $extra}]
set center_band [expr {$plan(band_minimum) + $extra}]

if {$band > 0} {
  set names [list [dict get $srams vertex 0] [dict get $srams vertex 1] \
    [dict get $srams index 0] [dict get $srams index 1]]
  set saved_left $spine_left
  set saved_spine $spine
  set spine_left $margin
  set spine $core_width
  place_row $names [expr {$margin + $core_height}]
  set spine_left $saved_left
  set spine $saved_spine
  set top [expr {$column_top - $port_band - $setup_band}]
} else {
  set top [expr {$margin + $core_height - $port_band}]
  foreach row $rows {
    lassign $row role bank
    if {$role eq "ray"} break
    if {$bank eq "pair"} {
      set top [place_row [list [dict get $srams $role 0] [dict get $srams $role 1]] $top]
    } else {
      set top [place_row [list [dict get $srams $role $bank]] $top]
    }
  }
  set top [expr {$top - $setup_band}]
}
set top [place_row [list [dict get $srams ray 0]] $top]
set center_top $top
set top [place_row [list [dict get $srams ray 1]] [expr {$top - $center_band}]]
note [format "bands: ports %.1f um, setup %.1f um, center %.1f um, hit writer %.1f um" \
  $port_band $setup_band $center_band [expr {$top - $margin}]]
note [format "center from y = %.1f to %.1f um" [expr {$center_top - $center_band}] $center_top]
check_blocks

# Insert taps and end caps, cutting rows around the blocks
tapcell -distance 25 -halo_width_x $halo -halo_width_y $halo \
  -tapcell_master TAPCELL_ASAP7_75t_$first_vt \
  -endcap_master TAPCELL_ASAP7_75t_$first_vt

# Derive the utilization over the rows that the blocks and halos leave free
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
note [format "free row area %.0f um2, starting utilization %.1f%% with scan flops" \
  $row_area [expr {100 * ($cell_area + $scan_growth) / $row_area}]]

# Put pins on their edges: clusters and rays north at the spine, hits, reset
# and scan south at the spine, the ring west through its channel
set spine_right [expr {$spine_left + $spine}]
set sides {north {} south {} west {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[string match clu_* $name] || [string match ray_* $name]} {
    dict lappend sides north $name
  } elseif {[string match ring_* $name]} {
    dict lappend sides west $name
  } elseif {$name ne "clk"} {
    dict lappend sides south $name
  }
}
set_io_pin_constraint -pin_names [dict get $sides north] -region top:$spine_left-$spine_right
set_io_pin_constraint -pin_names [dict get $sides south] -region bottom:$spine_left-$spine_right
set_io_pin_constraint -pin_names [dict get $sides west] -region left:$ring_low-$ring_high

# Put clk on the spine's axis, where the trunk starts north
set axis [expr {$spine_left + $spine / 2}]
set_io_pin_constraint -pin_names clk -region bottom:[expr {$axis - 0.5}]-[expr {$axis + 0.5}]
place_level_pins

# Build the grid: rails and M5/M6 straps for the cells, M7 over everything to
# reach the tiles' M6 pins, and M8/M9 with supply pins on both, so that the
# chip's grid can join the block on either layer
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the tiles' M6 pins and the SRAMs' M4 pins to the straps above them
define_pdn_grid -macro -name tiles -cells rti_tile -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
define_pdn_grid -macro -name srams -cells {fakeram_256x64 fakeram7_256x32} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid srams -layers {M4 M5}
pdngen
