# Top database around the ECO's partition
# The top's own netlist, placement and routing are those of its 1.0 DEF. Reading them again with the
# partition's new abstract gives the top a database of its own for the ECO, which sign-off's frozen
# check compares with the 1.0 database.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(KX_TOP_DEF)
write_db $::env(RESULTS_DIR)/6_final.odb
utl::report "ECO top: wrote $::env(RESULTS_DIR)/6_final.odb from $::env(KX_TOP_DEF)"
