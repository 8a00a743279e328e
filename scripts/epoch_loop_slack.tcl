# ============================================================================
# epoch_loop_slack.tcl : register paths of the epoch loop on the top
# ============================================================================
source scripts/top_sta.tcl

# ----------------------------------------------------------------------------
# Loop registers
# ----------------------------------------------------------------------------
# Flattened names of the synthesized top: the epoch unit's own registers,
# and the unit's outputs, which take the name of the top's net
set loop_registers {
  live_count   {^u_epoch\.live_count\[}
  drain_count  {^u_epoch\.drain_count\[}
  live_epoch   {^live_epoch\[}
  live_root    {^live_root\[}
  root_valid   {^root_valid\$}
  draining     {^draining\$}
  commit_busy  {^commit_busy\$}
  fold_pending {^fold_pending\$}
  result       {^res_(valid|epoch\[[0-9]+\])\$}
  key_slot     {^u_key_input\.ready_q\$}
  commit       {^commit_request\$}
}
dict for {group pattern} $loop_registers {
  set cells($group) [registers $pattern]
  emit registers $group [llength $cells($group)]
}

# ----------------------------------------------------------------------------
# Named paths: part, name, launching groups, capturing groups
# ----------------------------------------------------------------------------
set loop_paths {
  count  live_count    {live_count}                   {live_count}
  count  drain_count   {drain_count}                  {drain_count}
  count  retire        {result live_epoch}            {live_count drain_count}
  count  accept        {key_slot}                     {live_count drain_count}
  drain  drained_test  {drain_count draining}         {draining fold_pending}
  drain  last_retire   {result live_epoch}            {draining fold_pending}
  swap   swap_counts   {commit commit_busy}           {live_count drain_count}
  swap   swap_state    {commit commit_busy}           {live_epoch live_root root_valid draining commit_busy fold_pending}
  swap   swap_drain    {live_count key_slot result}   {draining fold_pending}
}

# Every launching group must reach every capturing group; the row gives
# the worst pair
foreach {part label from to} $loop_paths {
  set worst {}
  foreach launch $from {
    foreach capture $to {
      set ends [data_pins $cells($capture)]
      foreach side {max min} {
        set found {}
        if {[llength $cells($launch)] && [llength $ends]} {
          set found [find_timing_paths -from $cells($launch) -to $ends -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]
        }
        if {![llength $found]} {
          emit missing $label "no [expr {$side eq "max" ? "setup" : "hold"}] path from $launch to $capture"
          continue
        }
        set end   [lindex $found 0]
        set slack [ps [$end slack]]
        if {![dict exists $worst $side] || $slack < [lindex [dict get $worst $side] 0]} {
          dict set worst $side [list $slack [name [get_property $end startpoint]] [name [$end pin]] $launch $capture]
        }
      }
    }
  }
  if {[dict exists $worst max] && [dict exists $worst min]} {
    lassign [dict get $worst max] setup start finish launch capture
    emit path $part $label $setup [lindex [dict get $worst min] 0] $start $finish
    report_checks -from $cells($launch) -to [data_pins $cells($capture)] -path_delay max \
      -format full_clock_expanded -digits 1 >> $::env(TOP_RESULT).paths
  }
}
emit end
close $result
