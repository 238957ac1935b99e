# Synthesis of the flat block
yosys -import

set build $::env(BUILD_DIR)
set design $::env(DESIGN)

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
set abc_libs {}
foreach lib $::env(SYNTH_LIBS) {
  lappend abc_libs -liberty $lib
}

# Cells and macros as black boxes
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib [concat $::env(SYNTH_DFF_LIB) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
read_slang -D SYNTHESIS --top $design --compat=vcs --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Generic synthesis, flattened
# Adders stay as gates, with the Kogge-Stone carry map and no FA/HA cells:
# the ASAP7 full adder is slower than the gates that replace it.
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Register names
yosys rename -wire -move-to-cell t:*DFF*
opt -purge

# Flops
# DFFHQx4 is in dont_use, so every flop maps to DFFHQNx1 with an inverter
# on its output and can later be swapped for SDFHx1.
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt
setundef -zero

# Gates
# The script below maps for delay (map -B 0.9) and then sizes, which met
# the period where the stock speed script and an area map did not.
set abc_script [file join $build synth_abc.script]
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle
set constraints [file join $build synth_abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(BUFFER_CELL)\nset_load 3.898"
close $handle
abc -script $abc_script {*}$abc_libs {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)

# Clean-up and ties
# Every constant bit gets its own tie cell. A single shared one drove
# output buffers along the whole south edge at over 1 ns of slew, and
# repair leaves tie nets alone.
splitnets
opt_clean -purge
hilomap -hicell {*}$::env(TIE_HI_CELL) -locell {*}$::env(TIE_LO_CELL)
insbuf -buf $::env(BUFFER_CELL) A Y

# Reports
tee -o [file join $build reports synth_check.txt] check
tee -o [file join $build reports synth_stat.txt] stat {*}$abc_libs -liberty $::env(SYNTH_DFF_LIB)
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec [file join $build 1_synth.v]
