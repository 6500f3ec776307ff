# ----------------------------------------------------------------------
# order_read.tcl   Global-route database rebuilt from its DEF
# ----------------------------------------------------------------------

# Nets, instances and pins take the DEF's order, which depends only on
# the design, so the router gets the same database in every run
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] block_attributes.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_1_grt.def
read_guides $::env(RESULTS_DIR)/5_1_grt.guide
source $::env(RESULTS_DIR)/5_1_grt_restore.tcl

# The first setting that differs from the flow's database stops the step
set file [open $::env(RESULTS_DIR)/5_1_grt_attributes.txt r]
set expected [split [string trimright [read $file] \n] \n]
close $file
set rebuilt [block_attributes [ord::get_db_block]]
foreach want $expected have $rebuilt {
  if {$want ne $have} {
    error "order_read: the rebuilt block differs from the flow's, '$have' where '$want' was written"
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
