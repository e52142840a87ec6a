# Tile outline plan
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/outline.tcl
read_abstracts

# Fill a quarter of the top's column, or make the tile square until the top
# is synthesized
if {[file exists $::env(BUILD_ROOT)/kickapoo_rti/reports/synth_area.txt]} {
  lassign [plan_tile] width height top_free
  puts [format "top needs %.0f um2 of free area at %.0f%%" $top_free [expr {100 * $plan(top_utilization)}]]
} else {
  set core [expr {[scan_ready_area rti_tile] / $plan(tile_utilization)}]
  set width [round_up [expr {sqrt($core) + 2 * $plan(tile_margin)}] 0.432]
  set height [round_up [expr {$core / ($width - 2 * $plan(tile_margin)) + 2 * $plan(tile_margin)}] 0.54]
  puts "top not synthesized yet, so the tile is square"
}

# Rewrite the outline only on a change, so that the tile is laid out again
# only when the plan moves it
set outline [format "%.3f %.3f" $width $height]
set file $build/outline.txt
set previous ""
if {[file exists $file]} {
  set handle [open $file]
  set previous [string trim [read $handle]]
  close $handle
}
if {$outline ne $previous} {
  set handle [open $file w]
  puts $handle $outline
  close $handle
}
puts "tile die $outline um"
