# Extraction of a routed database into SPEF, in a session of its own
# extract_parasitics drops the detailed router's patches from the database it runs on, so that a stage routing
# again in the session of its extraction finds nets broken; a stage that routes again reads this SPEF instead.
source flow/scripts/load.tcl
read_db $::env(EXTRACT_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_OUTPUT)
