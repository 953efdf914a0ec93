# ----------------------------------------------------------------------------
# synth.tcl: yosys synthesis of one level
# ----------------------------------------------------------------------------
yosys -import

set top       $::env(DESIGN_TOP)
set level_dir $::env(LEVEL_DIR)
set dont_use  {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# Cell and macro views
foreach lib [concat $::env(LIB_FILES) $::env(SYNTH_MACRO_LIB_FILES)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaboration
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach parameter $::env(SYNTH_PARAMS) {
  lappend slang_args -G $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Generic synthesis
synth -flatten -top $top -noabc
chformal -remove
opt_clean -purge

# Flops keep the names of the registers they implement, so that the scan
# swap, the constraints and later ECOs can find them.
yosys rename -wire
opt -purge

# Flop and gate mapping
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use
opt

setundef -zero

set constraints [open $level_dir/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints

set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use \
  -constr $level_dir/abc.constr -D $::env(ABC_CLOCK_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $level_dir/synth_check.txt check
check -assert -mapped
tee -o $level_dir/synth_stat.txt stat {*}$liberty_args
tee -o $level_dir/synth_stat.json stat -json {*}$liberty_args
write_verilog -noexpr -nohex -nodec -noattr $level_dir/synth.v

# Hardened partitions
# A hardened partition is one fixed cell, so its instances lose their
# parameters, which OpenROAD's netlist reader does not take.
if {[llength $::env(SYNTH_BLACKBOXES)] > 0} {
  set netlist_file [open $level_dir/synth.v r]
  set netlist [read $netlist_file]
  close $netlist_file
  foreach module $::env(SYNTH_BLACKBOXES) {
    regsub -all "\n(\\s*)$module #\\(\[^;\]*?\\)\\s+(\\S+) \\(" $netlist "\n\\1$module \\2 (" netlist
  }
  set netlist_file [open $level_dir/synth.v w]
  puts -nonewline $netlist_file $netlist
  close $netlist_file
}
