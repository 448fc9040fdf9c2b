# -----------------------------------------------------------------------------
# kit_vias.tcl  kit's via resistance for extraction
# -----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance, and extraction would then
# guess it from their size, about a quarter more wire resistance than the
# kit's figures give. The figures come from the kit's RC script.
proc set_kit_via_resistance {kit_dir} {
  set tech [ord::get_db_tech]
  set handle [open $kit_dir/setRC.tcl]
  set vias 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohm]} {
      [$tech findLayer $via] setResistance [expr {$kilohm * 1000.0}]
      incr vias
    }
  }
  close $handle
  if {$vias == 0} {
    error "no via resistance in $kit_dir/setRC.tcl"
  }
}
