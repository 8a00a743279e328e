# ============================================================================
# epoch_loop_cut.tcl : deliberate test bug, draining register's D left open
# ============================================================================
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set cut 0
foreach inst [$block getInsts] {
  if {[string match {draining$*} [$inst getName]]} {
    [$inst findITerm D] disconnect
    incr cut
  }
}
if {$cut != 1} {
  error "expected one draining register, found $cut"
}
write_db $::env(FAULT_OUT)
