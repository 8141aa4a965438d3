# demod parasitics of a routed stage, in a session of its own
#
# extract_parasitics drops the router's patches from the database in memory,
# so a stage that goes on to write a database reads this SPEF instead of
# extracting itself. This session writes no database.

set ::clock_tree_built 1
set stage_input $::env(EXTRACT_STAGE)
source flow/scripts/load.tcl

# OpenRCX writes one set of parasitics, from the kit's nominal rules, which
# the flow reads at both corners. Sign-off's extraction uses maximum RC at
# the slow corner and minimum at the fast one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/$stage_input.spef
