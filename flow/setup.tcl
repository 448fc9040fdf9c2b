# -----------------------------------------------------------------------------
# setup.tcl  technology set-up shared by every layout stage
# -----------------------------------------------------------------------------

set build_dir $::env(FLOW_BUILD)
source $build_dir/setup_generated.tcl

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Stages up to placement time the slow corner alone, later ones the fast
# corner too, for hold.
if {![info exists corners]} {
  set corners {slow}
}
if {[llength $corners] == 1} {
  foreach library [concat $slow_libs $macro_libs] {
    read_liberty $library
  }
} else {
  define_corners {*}$corners
  foreach library [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $library
  }
  foreach library [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $library
  }
}

set_dont_use $dont_use

# -----------------------------------------------------------------------------
# Wire estimates
# -----------------------------------------------------------------------------

foreach layer [lsort [array names layer_rc]] {
  lassign $layer_rc($layer) resistance capacitance
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance [lindex $signal_rc 0] -capacitance [lindex $signal_rc 1]
set_wire_rc -clock  -resistance [lindex $clock_rc 0]  -capacitance [lindex $clock_rc 1]
