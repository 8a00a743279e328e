# ============================================================================
# synth.tcl : top synthesis with the partition as a black box
# ============================================================================
yosys -import
source flow/common/kit.tcl
source flow/common/synth.tcl
source flow/top/settings.tcl

file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Cell views and RTL
# ----------------------------------------------------------------------------
# Logic maps to the primary flavor only, so that timing repair decides where
# SLVT goes and the share stays counted.
set seq_lib [lsearch -inline -glob $cell_libs(SS) "*SEQ_LVT*"]
set logic_libs [lsearch -all -inline -glob $cell_libs(SS) "*_LVT_*"]
# Yosys needs every cell's ports to take ABC's netlist back
foreach lib $logic_libs {
  read_liberty -lib $lib
}

# The partition's RTL instantiates the node memory, though it is not elaborated
foreach lib $macro_libs(SS) {
  read_liberty -lib $lib
}

# The partition is hardened: only its ports are read
read_slang --top $design --blackboxed-module $part_design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# The spine stages of one distance from the hub hold equal commands, but they
# sit on opposite sides of it: keep each stage's own flops.
setattr -set keep 1 "$design/t:\$*dff*" "$design/c:\$driver\$u_pair_*" %i

# The region copies of the core reset are equal by design: each must stay
# in its own region, so none may be merged.
setattr -set keep 1 "$design/t:\$*dff*" "$design/c:\$driver\$g_core_reset*" %i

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

# Flops are named after their register, so that placement can find each unit
yosys rename -wire

set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

dfflegalize -cell {$_DFF_P_} 01
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set abc_delay 600
set constraint_file $build_dir/abc.constr
write_abc_constraints $constraint_file $buffer_cell

set liberty_args {}
foreach lib $logic_libs {
  if {![string match "*SEQ*" $lib]} {
    lappend liberty_args -liberty $lib
  }
}
abc -D $abc_delay {*}$liberty_args {*}$dont_use_args -constr $constraint_file

# ----------------------------------------------------------------------------
# Netlist clean-up and output
# ----------------------------------------------------------------------------
write_clean_netlist $build_dir/1_synth.v $buffer_cell $tie_hi_cell $tie_lo_cell

# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------
tee -q -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args -liberty $seq_lib
