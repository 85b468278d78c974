source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_repair.odb 5_1_grt.sdc

# OpenRCX orders the wires that it extracts, and the detailed router then reads some of
# them as non-orthogonal (DRT-1010). The route ECO therefore reads this session's SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
