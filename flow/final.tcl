# -----------------------------------------------------------------------------
# final.tcl  fill, final database and extracted timing
# -----------------------------------------------------------------------------

set corners {slow fast}
source flow/setup.tcl
source flow/clock_report.tcl
source flow/stage_report.tcl

read_db $build_dir/eco/kdc.odb
set ::clock_tree_built 1
read_sdc constraints/kdc_func.sdc

set stage_dir $build_dir/final

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Every row is filled; the supply pins of the new cells join the grid by the
# database's global connections.
filler_placement $fill_masters
global_connect
check_placement -verbose

# The fill may not touch a wire: the router's checker runs once more.
detailed_route -check_only -output_drc $stage_dir/drc.rpt -verbose 0
set drc_count [router_violations $stage_dir/drc.rpt]
puts "final: $drc_count router violations"
set unrouted_count [unrouted_nets]
puts "final: $unrouted_count unrouted nets"

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $stage_dir/kdc.odb
write_def     $stage_dir/kdc.def
write_verilog $stage_dir/kdc.v

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

use_extraction_resistance
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_dir/kdc.spef
read_spef  $stage_dir/kdc.spef

stage_report $stage_dir final $corners
clock_report::run $stage_dir/clock.txt $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt

set handle [open $stage_dir/final_figures.txt a]
puts $handle "router_violations $drc_count"
puts $handle "unrouted_nets $unrouted_count"
close $handle
