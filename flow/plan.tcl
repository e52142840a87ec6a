# Tile outline plan
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/outline.tcl
read_abstracts

# Fill a quarter of the top's column
lassign [plan_tile] width height top_free utilization
puts [format "top needs %.0f um2 of free rows at %.0f%%, derived tile die %.3f x %.3f um at %.1f%%" \
  $top_free [expr {100 * $plan(top_utilization)}] $width $height [expr {100 * $utilization}]]

# The outline is fixed at RTL freeze. Report the top's utilization there and
# one row step (0.27 um of tile height) to either side of it.
lassign $plan(frozen_tile) width height
set top_cells [scan_ready_area kickapoo_rti]
foreach step {-1 0 1} {
  set trial [expr {$height + $step * 0.27}]
  set outline [top_outline $width $trial]
  puts [format "tile die %.3f x %.3f um: top die %.3f x %.3f um, top at %.1f%% of its free rows" \
    $width $trial [dict get $outline die_width] [dict get $outline die_height] \
    [expr {100 * $top_cells / [dict get $outline free]}]]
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
