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

# The estimates overwrite each layer's resistance in the database, where
# extraction reads it too, so the technology's own figures are kept.
set technology_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
  dict set technology_resistance [$layer getName] [$layer getResistance]
}

proc use_estimate_resistance {} {
  dict for {name resistance} $::technology_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $resistance
  }
  foreach layer [lsort [array names ::layer_rc]] {
    lassign $::layer_rc($layer) resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
}
use_estimate_resistance
set_wire_rc -signal -resistance [lindex $signal_rc 0] -capacitance [lindex $signal_rc 1]
set_wire_rc -clock  -resistance [lindex $clock_rc 0]  -capacitance [lindex $clock_rc 1]

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# Extraction takes the technology's wire resistance back, and the kit's via
# resistance from its RC script, since the technology LEF gives the cuts
# none and extraction would guess it from their size. Stages call this
# before extract_parasitics, and use_estimate_resistance before they
# estimate again.
proc use_extraction_resistance {} {
  set tech [ord::get_db_tech]
  dict for {name resistance} $::technology_resistance {
    [$tech findLayer $name] setResistance $resistance
  }
  set handle [open $::kit_dir/setRC.tcl]
  set vias 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohm]} {
      [$tech findLayer $via] setResistance [expr {$kilohm * 1000.0}]
      incr vias
    }
  }
  close $handle
  if {$vias == 0} {
    error "no via resistance in $::kit_dir/setRC.tcl"
  }
}
