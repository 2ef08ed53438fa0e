# ============================================================================
# synth.tcl : Yosys synthesis of one level
# ============================================================================

yosys -import

set level   $::env(LEVEL)
set rtl_dir $::env(RTL_DIR)
set out_dir $::env(OUT_DIR)
source flow/lib/kit.tcl
source flow/$level/setup.tcl

set libs [kit_liberty slow]
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# The clock gate wrapper is replaced by its single-cell form.
foreach file [lsort [glob $rtl_dir/*.v]] {
    if {[file tail $file] eq "dde_clock_gate.v"} continue
    read_verilog -defer -I$rtl_dir $file
}
read_verilog -defer flow/cells/dde_clock_gate.v
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

hierarchy -check -top $design
foreach module $blackboxes {
    blackbox $module
}
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Adders stay generic and ABC maps them for delay, because the kit's full
# adder cells are slow at 800 MHz.
set synth_args [list -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $design -run :fine {*}$synth_args
synth -top $design -run fine: {*}$synth_args

chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

techmap -map $latch_map
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell [lindex $buffer_cell 0]"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $out_dir/abc.constr -D $clock_period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
