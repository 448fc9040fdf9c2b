# -----------------------------------------------------------------------------
# stage_report.tcl  slack, area and paths of a layout stage
# -----------------------------------------------------------------------------

# Worst slack of each side at one corner, over every path group
proc stage_worst_slack {side corner} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only}
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^\s*\S+\s+(-?[0-9.]+)\s*$} $line -> slack]} {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  return $worst
}

# Total and count of the failing ends of each side at one corner
proc stage_failing {side corner} {
  set kinds [expr {$side eq "max" ? {-max_delay -recovery} : {-min_delay -removal}}]
  with_output_to_variable text {report_check_types -scenes $corner {*}$kinds -violators -format end}
  set total 0.0
  set count 0
  foreach line [split $text \n] {
    if {[regexp {(-[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  list $total $count
}

proc stage_area {} {
  with_output_to_variable text {report_design_area}
  if {[regexp {area\s+([0-9.]+)\s+um\^2\s+([0-9.]+)%} $text -> area share]} {
    return [list $area $share]
  }
  return {0 0}
}

# Prints the figures, writes them to STAGE_figures.txt and the worst paths of
# each corner to STAGE_paths_CORNER.txt, and returns the figures as a dict.
proc stage_report {stage_dir stage corners} {
  set figures {}
  set lines {}
  foreach corner $corners {
    foreach side {max min} {
      set name [expr {$side eq "max" ? "setup" : "hold"}]
      set worst [stage_worst_slack $side $corner]
      lassign [stage_failing $side $corner] total count
      dict set figures ${name}_wns_$corner $worst
      dict set figures ${name}_tns_$corner [format %.1f $total]
      dict set figures ${name}_failing_$corner $count
      lappend lines [format "%-6s %-6s %-5s worst %8s ps  total %10.1f ps  failing %6d" \
        $stage $corner $name $worst $total $count]
    }
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $stage_dir/${stage}_paths_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $stage_dir/${stage}_paths_$corner.txt
  }
  lassign [stage_area] area share
  dict set figures area_um2 $area
  dict set figures utilization_pct $share
  lappend lines [format "%-6s area %.0f um2, %.1f%% of the core" $stage $area $share]

  set handle [open $stage_dir/${stage}_figures.txt w]
  dict for {key value} $figures {
    puts $handle "$key $value"
  }
  close $handle
  puts [join $lines \n]
  return $figures
}

# Violations in a report of the router's checker
proc router_violations {drc_file} {
  set handle [open $drc_file]
  set count [regexp -all {violation type:} [read $handle]]
  close $handle
  return $count
}

# Detailed route of every net without a wire, on the flow's signal layers;
# returns the count of the router's violations
proc route_details {stage_dir} {
  detailed_route \
    -output_drc           $stage_dir/drc.rpt \
    -bottom_routing_layer [lindex $::signal_layers 0] \
    -top_routing_layer    [lindex $::signal_layers 1] \
    -verbose              1
  router_violations $stage_dir/drc.rpt
}

# Signal nets with two pins or more and no wire
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
