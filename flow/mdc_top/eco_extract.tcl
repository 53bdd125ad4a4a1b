# ============================================================================
# eco_extract.tcl : parasitics of the routed top for its ECO
# ============================================================================
# Extraction orders every net's wire anew, and the router's segment ends and
# patches do not survive that: a detailed_route in the same session read
# the routed top as 1.29 million violations. The database of this session
# is therefore never written.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MDC_TOP_ECO_DB)
source $::env(LAYER_PARASITICS_FILE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(MDC_TOP_ECO_SPEF)
