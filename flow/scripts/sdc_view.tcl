# demod constraints of one mode for the hand-off, with the tree's latencies resolved

set ::clock_tree_built 1
set build $::env(DEMOD_BUILD)
set mode $::env(SIGNOFF_MODE)
source $build/views.tcl
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_db $build/6_final.odb
read_sdc flow/constraints/demod_func.sdc
read_sdc flow/constraints/demod_scan.sdc
file mkdir $build/views
write_sdc -no_timestamp $build/views/demod_$mode.sdc
