# Flat timing session

set out $::env(STA_SESSION)
set mode $::env(STA_MODE)
set top $::env(STA_TOP)
set tile $::env(STA_TILE)
sta::set_thread_count $::env(STA_THREADS)

# Log a step with the time of day
proc step {text} {
  puts "[clock format [clock seconds] -format %H:%M:%S] $text"
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# Record one figure for the checks to read
set figures [open $out/figures.txt w]
proc figure {name value} {
  puts $::figures "$name $value"
  flush $::figures
}

# Read the corner's Liberty and both netlists
step "reading Liberty for $::env(STA_CORNER)"
suppress_msg 1212
foreach lib $::env(STA_LIBS) {
  read_liberty $lib
}
step "reading $::env(TILE_NETLIST) and $::env(TOP_NETLIST)"
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top

# Find the tiles and read parasitics for each level
set tiles {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set child [$children next]
  if {[[$child cell] name] eq $tile} {
    lappend tiles [get_full_name $child]
  }
}
$children finish
set tiles [lsort -dictionary $tiles]
figure tiles [llength $tiles]
if {$::env(TOP_SPEF) ne ""} {
  step "reading $::env(TOP_SPEF)"
  read_spef $::env(TOP_SPEF)
}
figure top_spef [expr {$::env(TOP_SPEF) ne ""}]
if {$::env(TILE_SPEF) ne ""} {
  foreach name $tiles {
    step "reading $::env(TILE_SPEF) into $name"
    read_spef -path $name $::env(TILE_SPEF)
  }
}
figure tile_spef [expr {$::env(TILE_SPEF) ne ""}]

# Read the constraints of the mode with the clock tree in place
step "reading $::env(STA_SDC) in $mode mode"
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(STA_SDC)

# Report worst slack and paths
step "updating timing"
foreach side {max min} name {setup hold} {
  # A slack beyond a millisecond means that no path is constrained
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-3} {
    figure ${name}_wns none
  } else {
    figure ${name}_wns [ps $worst]
  }
  figure ${name}_tns [ps [sta::total_negative_slack_cmd $side]]
  figure ${name}_violations [sta::endpoint_violation_count $side]
  report_checks -path_delay $side -group_path_count $::env(STA_PATHS) -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out/${name}_paths.txt
  report_checks -path_delay $side -group_path_count $::env(STA_PATHS) -format end \
    -digits 1 > $out/${name}_endpoints.txt
}
step "setup [ps [sta::worst_slack_cmd max]] ps, hold [ps [sta::worst_slack_cmd min]] ps"

# List unconstrained endpoints, unclocked registers and unannotated drivers
check_setup -verbose -unconstrained_endpoints -no_clock > $out/unconstrained.txt
report_parasitic_annotation -report_unannotated > $out/annotation.txt

# Set apart unannotated drivers that drive no load, such as unused macro outputs
proc wire_loads {pin} {
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  return $loads
}

set handle [open $out/annotation.txt]
set unloaded [open $out/annotation_unloaded.txt w]
set section ""
while {[gets $handle line] >= 0} {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
  if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [wire_loads $pin] == 0} {
      puts $unloaded $name
    }
  }
}
close $handle
close $unloaded

# Write clock arrivals in func mode, in ps from time zero
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

proc write_arrivals {handle kind pin edges} {
  set vertex [lindex [$pin vertices] 0]
  set rows 0
  foreach edge $edges {
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (prop|ideal)\)} [$path tag] -> clock]} {
          set key $clock,$side
          set time [$path arrival]
          if {![dict exists $times $key] || ($side eq "min" ? $time < [dict get $times $key] : $time > [dict get $times $key])} {
            dict set times $key $time
          }
        }
      }
      $paths finish
    }
    foreach clock [lsort -unique [lmap key [dict keys $times] {lindex [split $key ,] 0}]] {
      if {![dict exists $times $clock,min] || ![dict exists $times $clock,max]} continue
      puts $handle [join [list $kind [get_full_name $pin] $clock $edge \
        [ps [dict get $times $clock,min]] [ps [dict get $times $clock,max]]] \t]
      incr rows
    }
  }
  return $rows
}

if {$mode eq "func"} {
  step "writing clock arrivals"
  set handle [open $out/clock_arrivals.tsv w]
  foreach port {clk ring_clk} {
    if {[write_arrivals $handle port [sta::find_pin $port] rise] == 0} {
      puts $handle [join [list unclocked $port] \t]
    }
  }
  foreach name $tiles {
    foreach pin [get_pins -of_objects [get_nets $name/clk]] {
      if {[get_property $pin direction] eq "input"} {
        write_arrivals $handle tile_pin $pin rise
      }
    }
  }
  set registers 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set edge [active_edge [lindex [$pin vertices] 0]]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[regexp {_ASAP7_75t_(L|R|SL)$} $cell] ? "flop" : "macro"}]
    if {$edge eq "" || [write_arrivals $handle $kind $pin $edge] == 0} {
      puts $handle [join [list unclocked [get_full_name $pin]] \t]
    }
    incr registers
  }
  close $handle
  figure clock_pins $registers
}

figure complete 1
close $figures
step "session done"
