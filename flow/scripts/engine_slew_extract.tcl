# Extraction of the ECO stage's database for the slew stage (engine_slew.tcl), in a session
# of its own that writes nothing to the database, since extract_parasitics drops the
# router's patches from the database in memory.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/engine_slew.spef
