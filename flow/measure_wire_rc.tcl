# -----------------------------------------------------------------------------
# measure_wire_rc.tcl  estimated against extracted wire delay per net
# -----------------------------------------------------------------------------

set corners {slow}
source flow/setup.tcl

set layout_db  $::env(MEASURE_DB)
set out_dir    $::env(MEASURE_DIR)
set min_length 20.0
set median_limit 10.0
set tail_limit   25.0
file mkdir $out_dir

read_db $layout_db
set ::clock_tree_built 1
read_sdc constraints/kdc_func.sdc

# -----------------------------------------------------------------------------
# Nets over the length limit
# -----------------------------------------------------------------------------

# Length is the routed wire's, from the database. Supply nets and nets that
# no pin drives are left out.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set measured {}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  set length [expr {double([$wire getLength]) / $units}]
  if {$length > $min_length} {
    lappend measured [$net getName] $length
  }
}
puts "measure_wire_rc: [expr {[llength $measured] / 2}] nets over $min_length um, $unrouted without wires"

# Wire delay of a net is the largest delay from its driver to any load, the
# worse of rise and fall. Nets that the mode holds constant (the scan enable
# tree) carry no timed signal, and the estimate leaves them without wires:
# they are marked 'constant' and left out.
proc net_wire_delay {net_name} {
  set net [get_nets -quiet $net_name]
  if {$net eq ""} {
    return "no net"
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  set drivers [concat $drivers [get_ports -quiet -of_objects $net -filter "direction==input"]]
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction==output"]]
  if {[llength $drivers] != 1 || ![llength $loads]} {
    return "[llength $drivers] drivers"
  }
  if {[string match *INF* [get_property $drivers arrival_max_rise]]} {
    return "constant"
  }
  set worst "none"
  foreach load $loads {
    if {[catch {get_timing_edges -from $drivers -to $load} edges]} {
      continue
    }
    foreach edge $edges {
      foreach property {delay_max_rise delay_max_fall} {
        set delay [get_property $edge $property]
        if {$worst eq "none" || $delay > $worst} {
          set worst $delay
        }
      }
    }
  }
  return $worst
}

proc all_wire_delays {measured} {
  set delays {}
  foreach {name length} $measured {
    dict set delays $name [net_wire_delay $name]
  }
  return $delays
}

# -----------------------------------------------------------------------------
# Estimate and extraction
# -----------------------------------------------------------------------------

# The estimate is by default the one the flow times placement and clock tree
# with: Steiner trees priced by set_wire_rc from the generated set-up. The
# global-route stage's own, with each layer priced by set_layer_rc, needs the
# routes found afresh on the routed block.
set estimate_kind placement
if {[info exists ::env(MEASURE_ESTIMATE)] && $::env(MEASURE_ESTIMATE) ne ""} {
  set estimate_kind $::env(MEASURE_ESTIMATE)
}
switch -- $estimate_kind {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    use_routing_layers
    use_layer_adjustment
    global_route
    estimate_parasitics -global_routing
  }
  default {
    error "measure_wire_rc: unknown estimate '$estimate_kind'"
  }
}
set estimated [all_wire_delays $measured]

use_extraction_resistance
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/extracted.spef
read_spef  $out_dir/extracted.spef
set extracted [all_wire_delays $measured]

# -----------------------------------------------------------------------------
# Relative error
# -----------------------------------------------------------------------------

set handle [open $out_dir/nets.tsv w]
puts $handle "net\tlength_um\testimated_ps\textracted_ps\terror_pct"
set errors {}
set signed {}
set missing {}
set constant 0
foreach {name length} $measured {
  set estimate [dict get $estimated $name]
  set extract  [dict get $extracted $name]
  if {$estimate eq "constant"} {
    incr constant
    continue
  }
  if {![string is double -strict $estimate] || ![string is double -strict $extract] || $extract <= 0.0} {
    lappend missing "$name ($estimate, $extract)"
    puts $handle [format "%s\t%.2f\t%s\t%s\t" $name $length $estimate $extract]
    continue
  }
  set error [expr {100.0 * ($estimate - $extract) / $extract}]
  lappend signed $error
  lappend errors [expr {abs($error)}]
  puts $handle [format "%s\t%.2f\t%.4f\t%.4f\t%.2f" $name $length $estimate $extract $error]
}
close $handle

proc percentile {values share} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int(ceil($share * [llength $sorted])) - 1)}]
  lindex $sorted [expr {max(0, $index)}]
}

set lines {}
lappend lines "layout            $layout_db"
lappend lines "estimate          $estimate_kind"
lappend lines "nets over $min_length um   [llength $errors] compared, $constant held constant, [llength $missing] without a delay"
if {[llength $errors]} {
  set median [percentile $errors 0.50]
  set tail   [percentile $errors 0.95]
  lappend lines [format "signed error      median %+.1f%%, 5th %+.1f%%, 95th %+.1f%% (estimate against extraction)" \
    [percentile $signed 0.50] [percentile $signed 0.05] [percentile $signed 0.95]]
  lappend lines [format "absolute error    median %.1f%% (limit %.0f%%), 95th percentile %.1f%% (limit %.0f%%)" \
    $median $median_limit $tail $tail_limit]
  set passed [expr {$median <= $median_limit && $tail <= $tail_limit && ![llength $missing]}]
} else {
  lappend lines "no net could be compared"
  set passed 0
}
if {[llength $missing]} {
  lappend lines "without a delay: [lrange $missing 0 4]"
}
set verdict [expr {$passed ? "PASS" : "FAIL"}]
lappend lines "$verdict  wire delay estimate against extraction, [llength $errors] nets over $min_length um"

set handle [open $out_dir/summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {!$passed} {
  exit 1
}
