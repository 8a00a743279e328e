# ============================================================================
# synth.tcl : partition synthesis with Yosys
# ============================================================================
yosys -import
source flow/common/kit.tcl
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
# Registers whose reset wins over the enable keep a mux: yosys gates only
# plain enables. The gate's test enable is left open here and tied to scan_en
# next, so that shift reaches every gated flop.
set gate_min_flops 4
clockgate -pos $gate_cell ENA:CLK:GCLK -min_net_size $gate_min_flops

tee -q -o $build_dir/reports/synth_gates.txt select -list t:$gate_cell
set handle [open $build_dir/reports/synth_gates.txt]
set gate_names [split [string trim [read $handle]] "\n"]
close $handle
set gate_count 0
foreach name $gate_names {
  if {[string match {*$clockgate*} $name]} {
    connect -port [string range $name [string length $design/] end] SE scan_en
    incr gate_count
  }
}
puts "Test enable tied to scan_en on $gate_count inferred clock gates"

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
set abc_load  3.898
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load $abc_load"
close $handle

# Constants get tie cells from hilomap below
set liberty_args {}
foreach lib $cell_libs(SS) {
  if {![string match "*SEQ*" $lib]} {
    lappend liberty_args -liberty $lib
  }
}
abc -D $abc_delay {*}$liberty_args {*}$dont_use_args -dont_use TIE* -constr $constraint_file

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
setundef -zero
opt_clean -purge
hilomap -singleton -hicell $tie_hi_cell H -locell $tie_lo_cell L
splitnets
insbuf -buf $buffer_cell A Y
opt_clean -purge
check -assert

# ----------------------------------------------------------------------------
# Netlist and statistics
# ----------------------------------------------------------------------------
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
tee -q -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args -liberty $seq_lib {*}[concat {*}[lmap lib $macro_libs(SS) {list -liberty $lib}]]
