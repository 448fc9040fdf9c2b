# -----------------------------------------------------------------------------
# measure_endpoint_slack.tcl  setup slack of every endpoint, extracted
# -----------------------------------------------------------------------------

set corners {slow}
source flow/setup.tcl

set layout_db $::env(MEASURE_DB)
set spef_file $::env(MEASURE_SPEF)
set out_dir   $::env(MEASURE_DIR)
file mkdir $out_dir

read_db $layout_db
set ::clock_tree_built 1
read_sdc constraints/kdc_func.sdc
read_spef $spef_file

# Every endpoint once, at its worst path
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 2 \
  > $out_dir/endpoints_slow.txt
report_worst_slack -max -digits 2
