# -----------------------------------------------------------------------------
# views.tcl  abstract, timing model and parasitics of one corner
# -----------------------------------------------------------------------------

set build_dir $::env(FLOW_BUILD)
source $build_dir/setup_generated.tcl

set corner    $::env(VIEW_CORNER)
set views_dir $build_dir/views
set work_dir  $views_dir/$corner
file mkdir $work_dir

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------

# One corner a session: with two loaded, the fast model takes the slow
# corner's clock-to-output.
set corner_libs [dict get [list slow $slow_libs fast $fast_libs typical $typical_libs] $corner]
foreach library [concat $corner_libs $macro_libs] {
  read_liberty $library
}

read_db $build_dir/final/kdc.odb

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# The abstract is the same at every corner. The slow session writes it,
# before extraction changes the database.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/kdc.lef
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The functional constraints without their driving cells, so that no arc of
# the model holds the delay of a driver that the top replaces. A driving cell
# cannot be undone by set_drive once read, so the lines are left out of a
# copy of the SDC.
set handle [open constraints/kdc_func.sdc]
set sdc_lines [split [read $handle] "\n"]
close $handle
set handle [open $work_dir/kdc_func_views.sdc w]
foreach line $sdc_lines {
  if {![string match "set_driving_cell *" $line]} {
    puts $handle $line
  }
}
close $handle

set ::clock_tree_built 1
read_sdc $work_dir/kdc_func_views.sdc
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

source flow/kit_vias.tcl
set_kit_via_resistance $kit_dir

# The kit has one set of extraction rules, so every corner extracts the same
# wires. The typical corner hands them to the timer without a file.
if {$corner eq "typical"} {
  extract_parasitics -ext_model_file $extraction_rules -for_timing
} else {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $views_dir/kdc_$corner.spef
  read_spef  $views_dir/kdc_$corner.spef
}

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "views: $corner mean clk arrival at the registers [format %.1f [mean_clock_arrival clk]] ps"

# The model is the session's make target, so it takes its place last.
write_timing_model -library_name kdc_$corner -cell_name kdc $work_dir/kdc_$corner.lib

# -----------------------------------------------------------------------------
# Stand-alone constraints
# -----------------------------------------------------------------------------

# Each mode's SDC is read as the project has it, driving cells and arrival procedures
# included, into a mode of its own. The first replaces the model's
# constraints, and each takes over the session's one scene with this corner's
# libraries and parasitics, so that the reference registers and their
# arrivals are those of a sign-off session on the same wires.
source flow/standalone_sdc.tcl
#
# The stand-alone file is then read into a mode of its own on the same scene,
# and the worst slack at each of its ports is measured under both files, so
# that check_views can hold the file to the project SDC on the layout.
foreach mode {func shift} {
  read_sdc -mode $mode constraints/kdc_$mode.sdc
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set standalone $views_dir/kdc_${mode}_$corner.sdc
  set written [write_standalone_sdc $mode constraints/kdc_$mode.sdc $corner $work_dir $standalone]
  set project [port_slacks $written]
  read_sdc -mode ${mode}_standalone $standalone
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set alone [port_slacks $written]
  write_slack_comparison $mode $corner $written $project $alone $work_dir/kdc_${mode}_${corner}_slack.txt
}

file rename -force $work_dir/kdc_$corner.lib $views_dir/kdc_$corner.lib
