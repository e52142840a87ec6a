# Layout picture: list the placed instances for flow/picture.py
#
# Writes one line per instance: group, x0, y0, x1, y1 in um. The group is
# the first level of the instance's name (its unit), or "macro", "tap" and
# "pin". Fill cells are left out.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Write the die, then every instance by unit
set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[string match FILLER* [$master getName]]} {
    continue
  } elseif {[$master isBlock]} {
    set group macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]]} {
    set group tap
  } else {
    set name [string map {\\ {}} [$inst getName]]
    set group [lindex [split $name ./] 0]
    regsub {\[.*} $group {} group
    if {![regexp {^(u|g)_} $group]} {
      set group other
    }
  }
  puts $out "$group [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}
close $out
