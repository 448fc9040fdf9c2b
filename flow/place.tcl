# -----------------------------------------------------------------------------
# place.tcl  placement, scan chains and timing repair
# -----------------------------------------------------------------------------

source flow/setup.tcl

read_db $build_dir/floorplan/kdc.odb
read_sdc constraints/kdc_func.sdc

set stage_dir $build_dir/place
use_routing_layers

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.70

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source flow/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# scan_en is held by case analysis in functional mode, yet it drives every
# scan flop, so its net is buffered too, with the mode's constants taken off
# for the repair.
estimate_parasitics -placement

# Sign-off wants a buffer between each switching port and the logic.
buffer_ports -inputs -outputs

# Sign-off extracts the wires afresh and sees slews up to about 15% above the
# estimate, so a fifth of each slew and load limit is kept in hand.
with_scan_constants_freed {
  repair_design -slew_margin 20 -cap_margin 20
}
repair_timing -setup -setup_margin $setup_margin(place)

detailed_placement
improve_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1                        > $stage_dir/setup_paths.txt
report_checks -path_delay max -group_path_count 300 -format end -digits 1 > $stage_dir/setup_ends.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt

write_db  $stage_dir/kdc.odb
write_def $stage_dir/kdc.def
