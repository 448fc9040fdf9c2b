# -----------------------------------------------------------------------------
# netlist.tcl  logic netlists of a layout stage
# -----------------------------------------------------------------------------

source flow/setup.tcl

set stage      $::env(NETLIST_STAGE)
set stage_dir  $build_dir/${stage}_netlist
read_db $build_dir/$stage/kdc.odb

# Taps, fill and decap carry no logic
set physical_cells [concat $tap_cell $fill_masters]

# Well taps have no logic view, so the logic netlists leave them out.
write_verilog -remove_cells $physical_cells $stage_dir/kdc.v

# -----------------------------------------------------------------------------
# Functional copy
# -----------------------------------------------------------------------------

# The RTL ties the scan outputs low, so the copy that is compared with it in
# functional mode lacks them. Their nets stay as wires.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical_cells $stage_dir/kdc_func.v
