# Synthesis
yosys -import

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set vts $::env(SYNTH_VT)
set first_vt [lindex $vts 0]

# Collect slow-corner libraries
proc vt_name {tag} { return [dict get {L LVT R RVT SL SLVT} $tag] }

set libs {}
foreach tag $vts {
  set vt [vt_name $tag]
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set seq_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_[vt_name $first_vt]_SS_nldm_220123.lib

# Keep weak, scan and clock-gate cells away from the mappers. DFFHQx4 has no
# scan twin, so excluding it makes every flop a DFFHQN that the scan script can swap.
set dont_use {}
foreach tag $vts {
  foreach pattern {*x1p*_ASAP7_75t_%s *xp*_ASAP7_75t_%s SDF*_ASAP7_75t_%s ICG*_ASAP7_75t_%s DFFHQx4_ASAP7_75t_%s
                   DFFLQ*_ASAP7_75t_%s DFFASRHQNx1_ASAP7_75t_%s DHL*_ASAP7_75t_%s DLL*_ASAP7_75t_%s} {
    lappend dont_use -dont_use [format $pattern $tag]
  }
}

# Read cells and macros as black boxes
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
set slang_args [list --top $level --keep-hierarchy -D SYNTHESIS]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# Keep every register of the top module itself. These are the repeaters
# that the RTL writes once per tile or tile row (broadcast, load, reset and
# clock enable), each placed beside its own tile, and the reset and bank
# flops of the units. Merged, one flop would drive across the spine. The
# front end reads a register array (a row's broadcast copies) as a memory,
# so the top module's arrays become flops first.
if {$level eq "kickapoo_rti"} {
  yosys proc
  memory_collect $level
  memory_map $level
  setattr -set keep 1 $level/t:\$*dff*
}

# Elaborate and optimize each module. Booth multipliers, adder trees and
# Han-Carlson carry lookahead keep the tile's product stage inside the period.
synth -top $level -booth -arith_tree -noabc -extra-map +/choices/han-carlson.v
chformal -remove
delete t:\$print
opt -purge

# Name registers after their outputs
splitnets
yosys rename -wire t:*DFF*

# Gate enabled registers
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Map flops and logic
dfflibmap -liberty $seq_lib {*}$dont_use
opt

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$first_vt"
puts $file "set_load 3.898"
close $file

# Map for delay, then recover area off the critical paths
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -script $abc_script {*}$liberty_args {*}$dont_use -constr $constraints
opt_clean -purge

# Report cells per unit before flattening
tee -q -o $out/reports/synth_units.json stat -json {*}$liberty_args -top $level
exec python3 [file dirname [info script]]/synth_report.py $out/reports/synth_units.json $level \
  $out/reports/synth_summary.txt $out/reports/synth_modules.txt $out/reports/synth_area.txt

# Flatten and finish the netlist
flatten
opt_clean -purge
splitnets
yosys cd $level

# The clockgate pass ties each new gate's test enable low. Drive it from
# scan_en instead so that shift clocks every register.
set gates [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R]
foreach cell [split [string trim $gates] \n] {
  set name [string range $cell [string first / $cell]+1 end]
  connect -port $name SE scan_en
}
yosys cd ..

# Drop the generate indices that the front end leaves on black-box instances
foreach module $::env(BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  set names [lmap {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {set name}]
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_vt H -locell TIELOx1_ASAP7_75t_$first_vt L
insbuf -buf BUFx2_ASAP7_75t_$first_vt A Y
opt_clean -purge

# Check and write
tee -o $out/reports/synth_check.txt check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
