# =============================================================================
# start_db.tcl : frozen slice as a database of the installed kit
# =============================================================================

# The frozen DEF names banned cells, which the updated kit's LEF no longer
# holds, so the frozen check reads it as a database with the installed views.
foreach lef $::env(START_LEFS) {
  read_lef $lef
}
read_def $::env(START_DEF)
write_db $::env(START_DB)
