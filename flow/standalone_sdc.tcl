# -----------------------------------------------------------------------------
# standalone_sdc.tcl  constraints of one mode with plain port delays
# -----------------------------------------------------------------------------

# write_standalone_sdc writes a copy of the project SDC of a mode in which
# every port delay that counts from a reference register is a plain number
# against the ideal clock edge. The SDC must have been read into that mode of
# the session, on the routed block with the corner's parasitics, so that the
# timer holds its reference registers and times the ports from them.
#
# Each delay takes the arrival that the timer adds at the reference register.
# An input delay adds the late arrival (-max) or the early one (-min). An
# output delay is checked against the early arrival plus the reconvergence
# credit of the common clock path (setup), or the late arrival less that
# credit (hold), so those are taken off. A bound set with
# -ignore_clock_latency drops the reference register's arrival, so a path
# under one that ends at such an output gets a bound of its own, lowered by
# what the output delay took off.
proc write_standalone_sdc {mode sdc_file corner work_dir out_file} {

  # Reference registers and budgets, as the timer holds them
  set as_read $work_dir/kdc_${mode}_as_read.sdc
  write_sdc -mode $mode -digits 6 $as_read
  set handle [open $as_read]
  set timer_lines [split [read $handle] "\n"]
  close $handle

  set reference [dict create]
  set budgets [dict create]
  foreach line $timer_lines {
    if {![regexp {^set_(input|output)_delay (\S+) .*-reference_pin} $line -> direction value]} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
        || ![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]
        || ![regexp {\-(max|min) } $line -> side]
        || ![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> ports]} {
      error "standalone_sdc: cannot read the delay of: $line"
    }
    if {[dict exists $reference $clock] && [dict get $reference $clock] ne $pin} {
      error "standalone_sdc: $clock has two reference pins, [dict get $reference $clock] and $pin"
    }
    dict set reference $clock $pin
    foreach port $ports {
      dict set budgets $port direction $direction
      dict set budgets $port clock $clock
      dict set budgets $port $side $value
    }
  }

  # Arrival at each reference register
  set arrival [dict create]
  dict for {clock pin} $reference {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "standalone_sdc: no rising arrival of $clock at $pin:\n$text"
    }
    dict set arrival $clock early $early
    dict set arrival $clock late  $late
    dict set arrival $clock mean  [mean_clock_arrival $clock]
  }

  # Reconvergence credit at the outputs
  # The credit is that of the clock path which the reference register shares
  # with each launching register. The timer adds it to the setup and takes it
  # off the hold required time. Where the output paths of a clock get different
  # credits, the smallest serves all of them, which leaves each output delay at
  # or above what the project SDC gives, so the file errs on the safe side by
  # up to the spread.
  dict for {clock pin} $reference {
    set outputs [dict keys [dict filter $budgets script {port entry} {
      expr {[dict get $entry direction] eq "output" && [dict get $entry clock] eq $clock}
    }]]
    foreach side {max min} {
      set credits {}
      if {[llength $outputs]} {
        foreach end [find_timing_paths -to [get_ports $outputs] -path_delay $side \
                       -group_path_count 100000 -endpoint_path_count 10] {
          if {[$end is_output_delay]} {
            set credit [sta::time_sta_ui [$end check_crpr]]
            lappend credits [expr {$side eq "max" ? $credit : -$credit}]
          }
        }
      }
      set credit [expr {[llength $credits] ? [tcl::mathfunc::min {*}$credits] : 0.0}]
      if {$credit < 0} {
        error "standalone_sdc: the output paths of $clock get a credit of $credit ps"
      }
      dict set arrival $clock credit_$side $credit
      dict set arrival $clock spread_$side [expr {[llength $credits] ? [tcl::mathfunc::max {*}$credits] - $credit : 0.0}]
    }
  }

  # Arrival folded into each kind of delay
  set fold [dict create]
  dict for {clock times} $arrival {
    dict with times {
      dict set fold $clock input  max $late
      dict set fold $clock input  min $early
      dict set fold $clock output max [expr {$early + $credit_max}]
      dict set fold $clock output min [expr {$late - $credit_min}]
    }
  }

  # Bounds that ignore clock latency
  set folded_inputs  [dict keys [dict filter $budgets script {port entry} {expr {[dict get $entry direction] eq "input"}}]]
  set folded_outputs [dict keys [dict filter $budgets script {port entry} {expr {[dict get $entry direction] eq "output"}}]]
  if {[llength $folded_inputs]} {
    foreach end [find_timing_paths -from [get_ports $folded_inputs] -path_delay min_max \
                   -group_path_count 100000 -endpoint_path_count 10] {
      if {[$end is_path_delay]} {
        error "standalone_sdc: [get_full_name [get_property $end startpoint]] starts a path under\
               set_max_delay or set_min_delay, whose bound cannot take its folded input delay"
      }
    }
  }
  set bounds [dict create]
  foreach side {max min} {
    if {![llength $folded_outputs]} {
      break
    }
    foreach end [find_timing_paths -to [get_ports $folded_outputs] -path_delay $side \
                   -group_path_count 100000 -endpoint_path_count 100] {
      if {![$end is_path_delay]} {
        continue
      }
      set start [get_full_name [get_property $end startpoint]]
      set port  [get_full_name [get_property $end endpoint]]
      if {$side eq "min" || $start in $folded_inputs || ![dict exists $budgets $port max]} {
        error "standalone_sdc: the path from $start to $port is under a bound that cannot be folded"
      }
      set clock [dict get $budgets $port clock]
      set delay [expr {[dict get $budgets $port max] - [dict get $fold $clock output max]}]
      set bound [format %.3f [expr {[get_property $end required] + $delay}]]
      dict set bounds $bound $start $port 1
    }
  }

  set handle [open $sdc_file]
  set sdc_lines [split [string trimright [read $handle]] "\n"]
  close $handle
  if {![regexp {^# -+$} [lindex $sdc_lines 0]] || ![regexp {^# -+$} [lindex $sdc_lines 2]]} {
    error "standalone_sdc: $sdc_file does not open with its banner"
  }

  set clock_width 5
  dict for {clock pin} $reference {
    set clock_width [expr {max($clock_width, [string length $clock])}]
  }

  # Header
  set name [file tail $out_file]
  set rule "# [string repeat - 77]"
  set mode_names [dict create func functional shift "scan shift"]
  set out [list $rule "# $name  stand-alone [dict get $mode_names $mode] constraints, $corner corner" $rule ""]
  lappend out "# Generated by flow/standalone_sdc.tcl from $sdc_file in the"
  lappend out "# $corner session of flow/views.tcl; do not edit."
  lappend out ""
  lappend out "# Each port delay is the budget of the project SDC with the clock arrival at"
  lappend out "# its reference register folded in, as the timer counts it there. An input"
  lappend out "# delay adds the late arrival (-max) or the early one (-min). An output delay"
  lappend out "# takes off the early arrival plus the reconvergence credit of the clock path"
  lappend out "# that its registers share with the reference register (-max), or the late"
  lappend out "# arrival less that credit (-min). The delays count from the ideal edge of a"
  lappend out "# propagated clock."
  lappend out "#"
  lappend out "# Rising-edge arrivals and credits in ps at the $corner corner, with the block's"
  lappend out "# extracted parasitics; the mean is over all registers of the clock."
  lappend out "#"
  lappend out [format "#   %-*s %8s %8s %8s %8s %8s  %s" $clock_width clock early late mean setup hold "reference register"]
  dict for {clock times} $arrival {
    dict with times {
      lappend out [format "#   %-*s %8.3f %8.3f %8.3f %8.3f %8.3f  %s" $clock_width $clock \
                     $early $late $mean $credit_max $credit_min [dict get $reference $clock]]
      if {$spread_max > 0.001 || $spread_min > 0.001} {
        lappend out [format "#   %-*s credits spread by %.3f (setup) and %.3f (hold) over its outputs; the smallest serves" \
                       $clock_width "" $spread_max $spread_min]
      }
    }
  }

  # Body
  # The banner of the project SDC is replaced, the lines of the arrival procedures are left
  # out with the blank line after each, and the clocks are propagated after
  # their definitions, which the arrival procedures did in the project SDC.
  set edges [dict create]
  set skip_blank 0
  set line_number 0
  foreach line $sdc_lines {
    incr line_number
    if {$line_number <= 3} {
      continue
    }
    if {$skip_blank && $line eq ""} {
      set skip_blank 0
      continue
    }
    set skip_blank 0

    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      if {[file tail $sourced] ne "sdc.tcl" || [file tail [file dirname $sourced]] ne "signoff"} {
        error "standalone_sdc: $sdc_file line $line_number sources $sourced"
      }
      set skip_blank 1
      continue
    }

    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> variable clock]} {
      if {![dict exists $fold $clock]} {
        error "standalone_sdc: $clock has no reference register in mode $mode"
      }
      dict set edges $variable $clock
      set skip_blank 1
      continue
    }

    if {[regexp {^set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} \
           $line -> direction variable side budget objects]} {
      if {![dict exists $edges $variable] || ![string is double -strict $budget]} {
        error "standalone_sdc: $sdc_file line $line_number: $line"
      }
      set clock [dict get $edges $variable]
      set taken [dict get $fold $clock $direction $side]
      set delay [expr {$direction eq "input" ? $budget + $taken : $budget - $taken}]
      lappend out [format "%-16s -clock %-*s -%s %9.3f %s" set_${direction}_delay $clock_width $clock $side $delay $objects]
      continue
    }

    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|\{\*\}\$} $line]} {
      error "standalone_sdc: $sdc_file line $line_number uses the arrival procedures: $line"
    }
    lappend out $line

    if {[regexp {^create_clock\s} $line] && ![regexp {^create_clock\s} [lindex $sdc_lines $line_number]]} {
      lappend out "" "set_propagated_clock \[all_clocks\]"
    }
  }

  # Bounds of the outputs that ignore clock latency
  if {[dict size $bounds]} {
    set input_names [lmap port [all_inputs] {get_full_name $port}]
    lappend out "" $rule "# Output bounds without clock latency" $rule ""
    lappend out "# A bound set with -ignore_clock_latency counts the output delay of the"
    lappend out "# project SDC from the ideal edge, without the reference register's arrival."
    lappend out "# These bounds take back the arrival that the output delays above took off."
    dict for {bound starts} $bounds {
      dict for {start ports} $starts {
        set kind [expr {$start in $input_names ? "get_ports" : "get_pins"}]
        lappend out "set_max_delay $bound -ignore_clock_latency -from \[$kind {$start}\] -to \[get_ports {[lsort [dict keys $ports]]}\]"
      }
    }
  }

  set handle [open $out_file w]
  puts $handle [join $out "\n"]
  close $handle
  puts "views: wrote $name from $sdc_file"
  return [dict create budgets $budgets arrival $arrival]
}

# -----------------------------------------------------------------------------
# Port slack under each file
# -----------------------------------------------------------------------------

# port_slacks gives the worst setup (max) and hold (min) slack of the paths
# that start at each input, or end at each output, of the budgets that
# write_standalone_sdc returned, under the constraints of the scene's mode.
# A port with no path of a side gets "none".
proc port_slacks {written} {
  set slacks [dict create]
  dict for {port entry} [dict get $written budgets] {
    set end [expr {[dict get $entry direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set worst none
      foreach path [find_timing_paths $end [get_ports $port] -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set slacks $port $side $worst
    }
  }
  return $slacks
}

# write_slack_comparison writes one row a port and side: the slack under the
# project SDC, the slack under the stand-alone file, and the spread of the
# reconvergence credits that the stand-alone file folded at its smallest, by
# which an output may be tighter. flow/check_views.py judges the rows.
proc write_slack_comparison {mode corner written project alone out_file} {
  set handle [open $out_file w]
  puts $handle "# [file tail $out_file]  generated by flow/standalone_sdc.tcl in the $corner session of flow/views.tcl; do not edit"
  puts $handle "# mode $mode, corner $corner; slacks in ps with the block's extracted parasitics"
  puts $handle [format "%-24s %-9s %-8s %-4s %12s %12s %9s" port direction clock side project standalone spread]
  dict for {port entry} [dict get $written budgets] {
    set clock [dict get $entry clock]
    foreach side {max min} {
      set spread [expr {[dict get $entry direction] eq "output"
                        ? [dict get $written arrival $clock spread_$side] : 0.0}]
      set values {}
      foreach slacks [list $project $alone] {
        set slack [dict get $slacks $port $side]
        if {$slack ne "none"} {
          set slack [format %.4f $slack]
        }
        lappend values $slack
      }
      puts $handle [format "%-24s %-9s %-8s %-4s %12s %12s %9.4f" $port [dict get $entry direction] \
                      $clock $side {*}$values $spread]
    }
  }
  close $handle
  puts "views: compared the port slacks of $mode under both files in [file tail $out_file]"
}
