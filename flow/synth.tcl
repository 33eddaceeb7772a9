yosys -import

source $::env(SETTINGS)
set top $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $out_dir $report_dir

# LIBRARIES
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $::env(MAP_LIBS) {
  lappend liberty_args -liberty $lib
}
set stat_args {}
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  lappend stat_args -liberty $lib
}

# ELABORATION
# Hardened blocks and macros stay black boxes, so their Liberty or LEF stands
# for them at this level.
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# COARSE SYNTHESIS
synth -top $top -flatten -noabc -run :fine
synth -top $top -flatten -noabc -extra-map $::env(LCU_MAP) -run fine:
chformal -remove
yosys rename -wire
opt -purge

# FLOPS
dfflibmap -liberty $::env(SS_SEQ_LIB) {*}$dont_use_args
opt
setundef -zero

# LOGIC
# ABC maps for delay into LVT alone. Its target only decides how much area it
# recovers, because its delays leave out wires, and placement repair swaps the
# critical cones to SLVT. Adders are left to ABC, not to the kit's full adders.
set constraints [file join $out_dir abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
set handle [open flow/abc.script]
set script [string map [list {{D}} $abc_delay_ps] [read $handle]]
close $handle
set handle [open [file join $out_dir abc.script] w]
puts -nonewline $handle $script
close $handle
abc -script [file join $out_dir abc.script] {*}$liberty_args {*}$dont_use_args \
  -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# CHECKS AND NETLIST
tee -o $report_dir/synth_check.txt check -mapped
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
