# ============================================================================
# acl_top.sdc : top constraints for func and shift modes
# ============================================================================
# Times in ps and loads in fF, as the ASAP7 Liberty files give them.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
  error "acl_top.sdc: SIGNOFF_MODE must be func or shift, not $sdc_mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period     [dict get {func 909  shift 10000} $sdc_mode]
set reg_clk_period [dict get {func 4000 shift 10000} $sdc_mode]

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 27 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk reg_clk}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
  # Functional mode: flops load D, clock gates follow their enables and the
  # reset synchronizers drive the resets
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Shift: flops load SI, every clock gate is open by its test enable, and
  # the reset pins drive the resets directly for the whole pattern
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set key_inputs     [get_ports {key_valid key_data[*] key_tag[*]}]
set core_outputs   [get_ports {key_ready res_valid res_rule[*] res_tag[*] res_error}]
set reg_inputs     [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs    [get_ports {reg_ack reg_rdata[*]}]

# Chains 0 to 18 run on clk, chain 19 holds the reg_clk flops
set core_chains {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in   [get_ports [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]]
set core_scan_out  [get_ports [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]]
set reg_scan_in    [get_ports {scan_in[19]}]
set reg_scan_out   [get_ports {scan_out[19]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set reg_clock  [at_mean_arrival reg_clk]

if {$sdc_mode eq "func"} {
  # Key stream and results on clk
  set_input_delay  {*}$core_clock -max 360 $key_inputs
  set_input_delay  {*}$core_clock -min 0   $key_inputs
  set_output_delay {*}$core_clock -max 410 $core_outputs
  set_output_delay {*}$core_clock -min 0   $core_outputs

  # Register port on reg_clk
  set_input_delay  {*}$reg_clock -max 2000 $reg_inputs
  set_input_delay  {*}$reg_clock -min 0    $reg_inputs
  set_output_delay {*}$reg_clock -max 2000 $reg_outputs
  set_output_delay {*}$reg_clock -min 0    $reg_outputs
} else {
  # Shift: the tester's 3000 ps in and out on every port, reset pins too
  set core_inputs  [concat $key_inputs $core_scan_in [get_ports rst_n]]
  set core_outs    [concat $core_outputs $core_scan_out]
  set reg_ins      [concat $reg_inputs $reg_scan_in [get_ports reg_rst_n]]
  set reg_outs     [concat $reg_outputs $reg_scan_out]

  set_input_delay  {*}$core_clock -max 3000 $core_inputs
  set_input_delay  {*}$core_clock -min 0    $core_inputs
  set_output_delay {*}$core_clock -max 3000 $core_outs
  set_output_delay {*}$core_clock -min 0    $core_outs
  set_input_delay  {*}$reg_clock  -max 3000 $reg_ins
  set_input_delay  {*}$reg_clock  -min 0    $reg_ins
  set_output_delay {*}$reg_clock  -max 3000 $reg_outs
  set_output_delay {*}$reg_clock  -min 0    $reg_outs
}

# ----------------------------------------------------------------------------
# Asynchronous reset pins
# ----------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
  # Each reset pin is sampled by a two-flop synchronizer in its own domain,
  # so only its delay to the first stage is bounded and hold is not checked
  set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
  set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
}

# ----------------------------------------------------------------------------
# Scan ports in functional mode
# ----------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
  # The chains carry no data in functional mode and the tester holds their
  # pins still, so they are bounded like asynchronous pins, without hold
  set_max_delay 909 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_max_delay 909 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# ----------------------------------------------------------------------------
# Register port crossings
# ----------------------------------------------------------------------------
# The request and acknowledge levels cross through acl_sync two-flop
# synchronizers, and the held address, data, direction and read data are
# sampled only while the synchronized level says they are stable. The delay
# between the domains is bounded to one clk period and hold is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
