# ============================================================================
# port_budgets.tcl : worst slack of each port group against its budget
# ============================================================================
source scripts/top_sta.tcl

# ----------------------------------------------------------------------------
# Port groups of the top constraints, func mode
# ----------------------------------------------------------------------------
set port_groups {
  key_inputs   in  360  {key_valid key_data[*] key_tag[*]}
  key_ready    out 410  {key_ready}
  results      out 410  {res_valid res_rule[*] res_tag[*] res_error}
  reg_inputs   in  2000 {reg_req reg_write reg_addr[*] reg_wdata[*]}
  reg_outputs  out 2000 {reg_ack reg_rdata[*]}
}

# ----------------------------------------------------------------------------
# Sign-off's own endpoint table at this corner
# ----------------------------------------------------------------------------
# One row per endpoint: its worst slack and that path's startpoint. An
# output port's row is its exact worst; for an input only the paths that are
# worst at their endpoint are listed, so the table gives a bound.
set table $::env(TOP_OUT)/timing/func/$corner/sta.tsv
if {![file exists $table]} {
  error "no sign-off endpoint table $table"
}
set rows {}
set stream [open $table]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "slack" && [llength $fields] == 7} {
    lappend rows [lrange $fields 1 end]
  }
}
close $stream
if {![llength $rows]} {
  error "no slack rows in $table"
}

proc signoff_worst {side direction patterns} {
  set worst ""
  foreach row $::rows {
    lassign $row row_side role is_port slack endpoint startpoint
    set name [expr {$direction eq "out" ? $endpoint : $startpoint}]
    if {$row_side ne $side || ($direction eq "out" && !$is_port)} {
      continue
    }
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        set value [expr {$slack * 1000.0}]
        if {$worst eq "" || $value < $worst} {
          set worst $value
        }
      }
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

# ----------------------------------------------------------------------------
# Worst path of each group, setup and hold
# ----------------------------------------------------------------------------
foreach {group direction budget patterns} $port_groups {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    emit missing $group "no ports"
    continue
  }
  foreach side {max min} {
    if {$direction eq "in"} {
      set found [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set found [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $found]} {
      emit missing $group "no [expr {$side eq "max" ? "setup" : "hold"}] path"
      continue
    }
    set end   [lindex $found 0]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set slack [ps [$end slack]]
    set theirs [signoff_worst $side $direction $patterns]
    emit port $group $direction $budget $check $slack $theirs [name [get_property $end startpoint]] [name [$end pin]]

    # An output's worst must be sign-off's; an input's can only be lower
    if {$theirs eq "-" || ($direction eq "out" && abs($slack - $theirs) > 0.1) ||
        ($direction eq "in" && $slack > $theirs + 0.1)} {
      emit mismatch $group "$check $slack ps here, sign-off's table $theirs ps"
    }
  }
}
# ----------------------------------------------------------------------------
# Budget reference of each clock
# ----------------------------------------------------------------------------
# The budgets count from the mean clock arrival at the top's registers,
# which the SDC measured when it was read
foreach clock {clk reg_clk} {
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0.0} {
    emit missing $clock "no clock arrival at the registers"
    continue
  }
  emit arrival $clock [format %.1f $mean]
}
emit end
close $result
