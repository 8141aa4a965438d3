# demod parasitics correlation: the flow's extraction against sign-off's on one database

set ::clock_tree_built 1
set stage_input $::env(CORRELATE_STAGE)
source flow/scripts/load.tcl

# Parasitics
# CORRELATE_NOMINAL is a nominal SPEF, read as the flow reads it. Otherwise
# CORRELATE_SLOW and CORRELATE_FAST are read as they are, at one corner each.
if {[info exists ::env(CORRELATE_NOMINAL)]} {
  read_corner_spef $::env(CORRELATE_NOMINAL)
} else {
  read_spef -corner slow $::env(CORRELATE_SLOW)
  read_spef -corner fast $::env(CORRELATE_FAST)
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
}

# Worst endpoints, slew and capacitance
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end -digits 4
report_checks -path_delay min -scenes fast -group_path_count 40 -endpoint_path_count 1 -format end -digits 4
report_check_types -max_slew -max_capacitance -scenes slow -max_count 40 -digits 4
