# ----------------------------------------------------------------------
# order_read.tcl   Global-route database rebuilt from its DEF
# ----------------------------------------------------------------------

# Nets, instances and pins take the DEF's order, which depends only on
# the design, so the router gets the same database in every run
source $::env(SCRIPTS_DIR)/util.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_1_grt.def
read_guides $::env(RESULTS_DIR)/5_1_grt.guide
source $::env(RESULTS_DIR)/5_1_grt_restore.tcl

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
