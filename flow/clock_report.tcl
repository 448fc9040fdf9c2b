# -----------------------------------------------------------------------------
# clock_report.tcl  clock latency and skew by corner
# -----------------------------------------------------------------------------

# Latency of a register is the midpoint of its early and late arrival of the
# rising edge, as the port budgets count it. Port registers are those that an
# input with a delay reaches, or that reach an output, in one step of logic or
# more. Macros and clock gates are no sinks and are listed on their own.

namespace eval clock_report {
  variable quiet_ports {clk cfg_clk rst_n cfg_rst_n test_mode scan_en}
  variable port_limit  30.0
}

proc clock_report::latency {pin corner clock_name} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock_name \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc clock_report::port_registers {} {
  variable quiet_ports
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $quiet_ports} {
      lappend inputs $port
    }
  }
  set found {}
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  foreach cell $cells {
    set name [get_full_name $cell]
    if {$name ne ""} {
      dict set found $name 1
    }
  }
  dict keys $found
}

proc clock_report::is_macro {cell} {
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  expr {$master ne "NULL" && [$master isBlock]}
}

# Writes the table to file_name and returns a dict of figures keyed by
# {corner clock name}: count, mean, min, max, skew, port_count, port_worst,
# macro_early and macro_late (macro latency against the register mean), and
# by {clock name}: slew, the worst clock pin slew over the corners loaded.
proc clock_report::run {file_name corners} {
  variable port_limit
  set port_cells [port_registers]
  set figures {}
  set slews {}
  set lines {}
  lappend lines [format "%-6s %-8s %6s %8s %8s %8s %7s %6s %8s %8s %8s %7s" \
    corner clock flops mean_ps min_ps max_ps skew_ps ports port_ps macros mac_lo mac_hi]

  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set flops  {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[is_macro $cell]} {
        lappend macros $pin
      } else {
        lappend flops $pin
      }
    }

    set slew 0.0
    foreach pin [concat $flops $macros] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    dict set figures [list $clock_name slew] $slew
    lappend slews [format "%s %.1f" $clock_name $slew]

    foreach corner $corners {
      set latencies {}
      set port_latencies {}
      foreach pin $flops {
        set value [latency $pin $corner $clock_name]
        if {$value eq ""} {
          continue
        }
        lappend latencies $value
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        if {$cell_name in $port_cells} {
          lappend port_latencies $value
        }
      }
      if {![llength $latencies]} {
        continue
      }
      set count [llength $latencies]
      set mean  [expr {[tcl::mathop::+ {*}$latencies] / $count}]
      set low   [tcl::mathfunc::min {*}$latencies]
      set high  [tcl::mathfunc::max {*}$latencies]
      set port_worst 0.0
      foreach value $port_latencies {
        set port_worst [expr {max($port_worst, abs($value - $mean))}]
      }
      set macro_low  0.0
      set macro_high 0.0
      set macro_count 0
      foreach pin $macros {
        set value [latency $pin $corner $clock_name]
        if {$value eq ""} {
          continue
        }
        set offset [expr {$value - $mean}]
        if {!$macro_count} {
          set macro_low  $offset
          set macro_high $offset
        }
        set macro_low  [expr {min($macro_low, $offset)}]
        set macro_high [expr {max($macro_high, $offset)}]
        incr macro_count
      }
      dict set figures [list $corner $clock_name count]       $count
      dict set figures [list $corner $clock_name mean]        $mean
      dict set figures [list $corner $clock_name min]         $low
      dict set figures [list $corner $clock_name max]         $high
      dict set figures [list $corner $clock_name skew]        [expr {$high - $low}]
      dict set figures [list $corner $clock_name port_count]  [llength $port_latencies]
      dict set figures [list $corner $clock_name port_worst]  $port_worst
      dict set figures [list $corner $clock_name macro_early] $macro_low
      dict set figures [list $corner $clock_name macro_late]  $macro_high
      lappend lines [format "%-6s %-8s %6d %8.1f %8.1f %8.1f %7.1f %6d %8.1f %8d %8.1f %7.1f" \
        $corner $clock_name $count $mean $low $high [expr {$high - $low}] \
        [llength $port_latencies] $port_worst $macro_count $macro_low $macro_high]
    }
  }

  lappend lines ""
  lappend lines "Worst clock pin slew in ps, flops and macros: [join $slews {, }]"
  lappend lines "Latencies in ps. port_ps is the largest distance of a port register from the"
  lappend lines "mean (limit $port_limit ps); mac_lo and mac_hi give the macros against the mean."
  set handle [open $file_name w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]

  foreach corner $corners {
    with_output_to_variable skew {report_clock_skew -scenes $corner -digits 1}
    set handle [open $file_name a]
    puts $handle "\nreport_clock_skew at $corner\n$skew"
    close $handle
  }
  return $figures
}
