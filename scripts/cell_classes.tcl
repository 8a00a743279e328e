# ============================================================================
# cell_classes.tcl : instance class by master, net type and name
# ============================================================================

# ----------------------------------------------------------------------------
# Names given by the flow's steps
# ----------------------------------------------------------------------------
# Hold cells: repair_timing -hold, the top's shift-mode hold ECO and its
# hold cells after the port registers' clocks moved
set hold_names {^hold[0-9]+$ ^eco_shift_hold[0-9]+$ ^eco_moved_hold[0-9]+$}

# Port buffers: buffer_ports, the top's scan-control port buffers and the
# buffer after each chain's last flop
set port_names {^input[0-9]+$ ^output[0-9]+$ ^scan_(en|mode)_port_buffer[0-9]*$ ^scan_out_buffer_[0-9]+$}

# Slew and repair buffers: repair_design, the repair inside timing-driven
# global placement (place), and repair_timing
set repair_names {^wire[0-9]+$ ^load_slew[0-9]+$ ^max_length[0-9]+$ ^fanout[0-9]+$ ^place[0-9]+$
  ^rebuffer[0-9]+$ ^split[0-9]+$ ^clone[0-9]+$}

# CTS dummy loads have no output net
set clock_names {^clkload[0-9]+$}

# Yosys names: _1234_ for mapped cells, the flattened RTL name for the rest
set synth_names {^_[0-9]+_$ [.$]}

proc name_matches {name patterns} {
  foreach pattern $patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Step of an inserted cell: its name up to the first number
proc step_of {name} {
  if {[string match clkbuf_memory_* $name]} {
    return clkbuf_memory
  }
  regsub {_?[0-9].*$} $name {} step
  regsub {^clkbuf_(leaf|regs)$} $step clkbuf step
  return $step
}

# ----------------------------------------------------------------------------
# Class of one instance
# ----------------------------------------------------------------------------
# Returns the class and, for a cell that a step inserted, that step. The
# first rule that holds decides.
proc cell_class {inst} {
  global hold_names port_names repair_names clock_names synth_names
  set master [$inst getMaster]
  set name   [$inst getName]
  set kind   [$master getType]
  if {[$master isBlock]} {
    return [list macro ""]
  }
  if {$kind ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    return [list physical $kind]
  }
  if {$kind in {CORE_TIEHIGH CORE_TIELOW}} {
    return [list tie ""]
  }
  if {[string match ICG* [$master getName]]} {
    return [list clock_gate ""]
  }
  if {[$master isSequential]} {
    return [list flop ""]
  }
  if {[name_matches $name $clock_names] || [drives_clock $inst]} {
    return [list clock_buffer [step_of $name]]
  }
  if {[name_matches $name $hold_names]} {
    return [list hold [step_of $name]]
  }
  if {[name_matches $name $port_names]} {
    return [list port_buffer [step_of $name]]
  }
  if {[name_matches $name $repair_names]} {
    return [list repair_buffer [step_of $name]]
  }
  if {[name_matches $name $synth_names]} {
    return [list logic ""]
  }
  return [list unknown $name]
}
