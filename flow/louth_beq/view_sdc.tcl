source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The mode SDCs place the port budgets at the mean clock arrival with a procedure of the
# sign-off tool. The hand-off copy is written out resolved, with that arrival as numbers
# and reference pins, so that it reads without the tool.
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_IN)
write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
