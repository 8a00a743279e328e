# ============================================================================
# synth.tcl : partition synthesis with Yosys
# ============================================================================
yosys -import
source flow/common/kit.tcl
source flow/common/synth.tcl
source flow/part/settings.tcl

file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Cell views and RTL
# ----------------------------------------------------------------------------
set seq_lib [lsearch -inline -glob $cell_libs(SS) "*SEQ_LVT*"]
foreach lib [concat $cell_libs(SS) $macro_libs(SS)] {
  read_liberty -lib $lib
}

read_slang --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis, flat
# ----------------------------------------------------------------------------
synth -top $design -flatten -run :fine

# ----------------------------------------------------------------------------
# Clock gates from load enables
# ----------------------------------------------------------------------------
insert_clock_gates $design $gate_cell $build_dir/reports/synth_gates.txt

# ----------------------------------------------------------------------------
# Fine mapping, flops and logic
# ----------------------------------------------------------------------------
synth -top $design -run fine: -noabc
opt -purge

set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

dfflegalize -cell {$_DFF_P_} 01

# Flops take the names of the registers they drive
yosys rename -wire -suffix _reg {t:$_DFF_P_}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Delay target below the period leaves room for wires and setup
set abc_delay 600
set constraint_file $build_dir/abc.constr
write_abc_constraints $constraint_file $buffer_cell

# Constants get tie cells from hilomap below
set liberty_args {}
foreach lib $cell_libs(SS) {
  if {![string match "*SEQ*" $lib]} {
    lappend liberty_args -liberty $lib
  }
}
abc -D $abc_delay {*}$liberty_args {*}$dont_use_args -dont_use TIE* -constr $constraint_file

# ----------------------------------------------------------------------------
# Netlist clean-up and output
# ----------------------------------------------------------------------------
write_clean_netlist $build_dir/1_synth.v $buffer_cell $tie_hi_cell $tie_lo_cell

# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------
tee -q -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args -liberty $seq_lib {*}[concat {*}[lmap lib $macro_libs(SS) {list -liberty $lib}]]
