# the worst setup paths of one mode and corner, with the launch and capture clock paths written out
# usage: ODB_FILE=.. SPEF_FILE=.. SDC_FILE=.. CORNER=slow|typical|fast COUNT=20 OUT_FILE=paths.rpt
#   openroad -exit scripts/worst_paths.tcl (or the router, which takes the same commands)
# scripts/worst_paths.py turns the report into a table with latencies and gate levels.
# The parasitics are read before the constraints, because the port budgets take their reference
# register's arrival as the constraints are read.
source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {ODB_FILE SPEF_FILE SDC_FILE CORNER COUNT OUT_FILE} {
  if {![info exists ::env($name)]} {
    error "worst_paths: $name is not set"
  }
}
read_libraries $::env(CORNER)
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
set ::env(SDC_FILES) $::env(SDC_FILE)
read_constraints
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count $::env(COUNT) -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {fanout} -digits 4 > $::env(OUT_FILE)
