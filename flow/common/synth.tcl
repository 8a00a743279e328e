# ============================================================================
# synth.tcl : Yosys steps shared by both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Clock gates from load enables
# ----------------------------------------------------------------------------
# Registers whose reset wins over the enable keep a mux: yosys gates only
# plain enables. The gate's test enable is left open by clockgate and tied to
# scan_en here, so that shift reaches every gated flop.
proc insert_clock_gates {design gate_cell report} {
  set gate_min_flops 4
  clockgate -pos $gate_cell ENA:CLK:GCLK -min_net_size $gate_min_flops

  tee -q -o $report select -list t:$gate_cell
  set handle [open $report]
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
}

# ----------------------------------------------------------------------------
# ABC drive and load
# ----------------------------------------------------------------------------
proc write_abc_constraints {file buffer_cell} {
  set abc_load 3.898
  set handle [open $file w]
  puts $handle "set_driving_cell $buffer_cell"
  puts $handle "set_load $abc_load"
  close $handle
}

# ----------------------------------------------------------------------------
# Netlist clean-up and output
# ----------------------------------------------------------------------------
proc write_clean_netlist {netlist buffer_cell tie_hi_cell tie_lo_cell} {
  setundef -zero
  opt_clean -purge
  hilomap -singleton -hicell $tie_hi_cell H -locell $tie_lo_cell L
  splitnets
  insbuf -buf $buffer_cell A Y
  opt_clean -purge
  check -assert
  write_verilog -noattr -noexpr -nohex -nodec $netlist
}
