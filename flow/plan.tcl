# Tile outline plan
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/outline.tcl
read_abstracts

# Fill a quarter of the top's column
lassign [plan_tile] width height top_free utilization
puts [format "top needs %.0f um2 of free rows at %.0f%%, planned at %.1f%%" \
  $top_free [expr {100 * $plan(top_utilization)}] [expr {100 * $utilization}]]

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
