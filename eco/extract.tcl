# ============================================================================
# extract.tcl : parasitics of a routed database with given rules
# ============================================================================
# Same method as the flow's extraction of the routed levels. The session
# writes no database, since extraction drops the router's patches.
source flow/common/kit.tcl

read_db $::env(ECO_EXTRACT_DB)

# Via resistances in ohms, as the kit's setRC.tcl gives them
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_EXTRACT_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
