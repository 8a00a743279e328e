# ============================================================================
# idle_power_report.tcl : standard-cell power from simulated activity
# ============================================================================
source flow/common/kit.tcl
set_thread_count 1
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Liberty at TT
# ----------------------------------------------------------------------------
set lib_dir [expr {[info exists ::env(POWER_LIB_DIR)] && $::env(POWER_LIB_DIR) ne "" ? $::env(POWER_LIB_DIR) : $kit_lib_dir}]
foreach lib $cell_libs(TT) {
  read_liberty $lib_dir/[file tail $lib]
}

# The timer takes no activity behind a clocked output, and from the clock
# pin a combinational arc would carry the clock onto the output nets. So in
# copies of the macros' Liberty the output arcs become combinational arcs
# from a data input (the memory's ce_in, the partition view's rst_n).
proc read_liberty_copy {lib from} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  regsub -all {related_pin\s*:\s*"clk"\s*;(\s*)timing_type\s*:\s*rising_edge} $text \
    "related_pin : \"$from\";\\1timing_type : combinational" text
  set copy $::env(POWER_OUT).[file tail $lib]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  read_liberty $copy
}

foreach lib $macro_libs(TT) {
  read_liberty_copy $lib ce_in
}
foreach lib [split [string trim $::env(POWER_EXTRA_LIBS)]] {
  read_liberty_copy $lib rst_n
}

# The ECO's wires take the derived rules with the raised capacitance
set rc_dir [expr {[info exists ::env(POWER_RC_DIR)] && $::env(POWER_RC_DIR) ne "" ? $::env(POWER_RC_DIR) : $kit_dir}]
read_db $::env(POWER_ODB)
source $rc_dir/setRC.tcl
read_sdc $::env(POWER_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$::env(POWER_PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rc_dir/rcx_patterns.rules
  write_spef $::env(POWER_OUT).spef
  read_spef $::env(POWER_OUT).spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# Nets by name from the simulation's dump, set on every pin of the net.
# The timer's own VCD reader matches instance pins only, and the dumped
# netlist has its cells flattened.
source $::env(POWER_ACTIVITY)
set annotated_nets 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![info exists activity($name)]} {
    continue
  }
  incr annotated_nets
  foreach pin [get_pins -quiet -of_objects $net] {
    sta::set_power_pin_activity $pin {*}$activity($name)
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[info exists activity($name)] && [get_property $port direction] eq "input"} {
    sta::set_power_input_port_activity $port {*}$activity($name)
  }
}
puts "NETS [llength [get_nets *]] $annotated_nets"

# ----------------------------------------------------------------------------
# Instance table
# ----------------------------------------------------------------------------
set block_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set block_masters [[$inst getMaster] getName] 1
  }
}
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

proc is_clock_driver {inst} {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      return 1
    }
  }
  return 0
}

set table [open $::env(POWER_OUT).tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_density"
set pins 0
set clock_pins 0
set unannotated {}
set macros 0
set no_liberty {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  # Taps and fillers have no Liberty, and nothing else may lack it
  if {[$inst liberty_cell] eq "NULL"} {
    if {[llength [get_pins -quiet -of_objects $inst]]} {
      lappend no_liberty $name
    }
    continue
  }
  if {[dict exists $block_masters $cell]} {
    incr macros
    continue
  }

  # Activity origin of every connected signal pin
  set clock_density 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set pin_activity [get_property $pin activity]
    if {[lindex $pin_activity 2] eq "clock"} {
      incr clock_pins
    } elseif {[lindex $pin_activity 2] ne "user"} {
      lappend unannotated "[get_full_name $pin] [lindex $pin_activity 2]"
    }
    if {[get_property $pin is_register_clock]} {
      set clock_density [lindex $pin_activity 0]
    }
  }

  if {[string match ICG* $cell]} {
    set group gate
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } elseif {[is_clock_driver $inst]} {
    set group clock
  } else {
    set group combinational
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list $name $cell $group {*}$power $clock_density] \t]
}
close $table

set handle [open $::env(POWER_OUT).unannotated w]
puts $handle [join $unannotated \n]
close $handle
puts "PINS $pins"
puts "CLOCK_PINS $clock_pins"
puts "UNANNOTATED [llength $unannotated]"
puts "MACROS $macros"
puts "NO_LIBERTY [llength $no_liberty] [lrange $no_liberty 0 9]"
report_power > $::env(POWER_OUT).rpt
