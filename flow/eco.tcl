# -----------------------------------------------------------------------------
# eco.tcl  incremental timing repair of the routed database
# -----------------------------------------------------------------------------

set corners {slow fast}
source flow/setup.tcl
source flow/clock_report.tcl
source flow/stage_report.tcl

read_db $build_dir/route/kdc.odb
set ::clock_tree_built 1
read_sdc constraints/kdc_func.sdc

set stage_dir $build_dir/eco
set block [ord::get_db_block]
use_routing_layers
use_layer_adjustment

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# Slack to reach at the slow corner for setup and at both corners for hold,
# in ps. The environment can raise them for a trial round.
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set setup_target [setting ECO_SETUP_MARGIN $setup_margin(route)]
set hold_target  [setting ECO_HOLD_MARGIN 10]

# Share of each slew and load limit kept in hand, in %. Sign-off extracts
# afresh and has read slews up to 10% above this round's extraction.
set electrical_margin [setting ECO_ELECTRICAL_MARGIN 15]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Sign-off's own extraction, one file a corner, where given; else the
# router's extraction of this database.
if {[setting ECO_SPEF_SLOW ""] ne ""} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
  use_extraction_resistance
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $stage_dir/route.spef
  read_spef  $stage_dir/route.spef
}

# Repaired nets are estimated again
use_estimate_resistance

# Slew, load and fanout limits broken on the extracted wires, the scan enable
# tree's too
proc electrical_violations {} {
  with_scan_constants_freed {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  }
  regexp -all {\(VIOLATED\)} $text
}

set before [stage_report $stage_dir before $corners]
set electrical_before [electrical_violations]
set setup_worst [dict get $before setup_wns_slow]
set hold_worst  [expr {min([dict get $before hold_wns_slow], [dict get $before hold_wns_fast])}]
set repair_setup [expr {$setup_worst < $setup_target}]
set repair_hold  [expr {$hold_worst < $hold_target}]
puts "eco: $electrical_before slew, load and fanout violations on extracted wires"

# Slews just under the limit here can be over it in sign-off's extraction,
# so the slew repair runs in every round, whatever the slack.

# -----------------------------------------------------------------------------
# Snapshot
# -----------------------------------------------------------------------------

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
  }
  return $pins
}

# -----------------------------------------------------------------------------
# Detours
# -----------------------------------------------------------------------------

# The slew repair prices a wire by its Steiner tree. Where the router had to
# go round the centre column, the wire can be several times longer, and a
# net still over its slew limit after a round gets a buffer on its detour:
# at the net's route guide farthest from every pin.
set detour_buffer    BUFx4f_ASAP7_75t_L
set detour_min_reach 20.0

proc slew_violators {} {
  with_scan_constants_freed {
    with_output_to_variable text {report_check_types -max_slew -violators}
  }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc buffer_detours {} {
  global block detour_buffer detour_min_reach
  set units [$block getDbUnitsPerMicron]
  set done {}
  foreach pin_name [slew_violators] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $done $net_name]} {
      continue
    }
    dict set done $net_name 1
    set net [$block findNet $net_name]
    set ends {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    set best_reach 0.0
    set best {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set reach ""
      foreach end $ends {
        lassign $end end_x end_y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        set reach [expr {$reach eq "" ? $distance : min($reach, $distance)}]
      }
      if {$reach ne "" && $reach > $best_reach} {
        set best_reach $reach
        set best [list [expr {$x / $units}] [expr {$y / $units}]]
      }
    }
    if {$best_reach / $units < $detour_min_reach} {
      puts "eco: $net_name has no detour over $detour_min_reach um; left to the slew repair"
      continue
    }
    insert_buffer -buffer_cell $detour_buffer -net $net_name -location $best -buffer_name detour
    puts "eco: buffer on the detour of $net_name at $best"
  }
}

# Ports that setup repair left bare
# Setup repair takes out buffers on late paths, a port's own buffer too, and
# the port then meets logic directly. Each such port gets a buffer again at its
# pin, and the hold repair and legalization of the round follow. The clocks
# have their trees, and the test controls are held by case analysis in both
# modes, so they are left as the placement's port buffering leaves them.
set port_buffer       BUFx2_ASAP7_75t_SL
set port_buffer_skips {clk cfg_clk test_mode scan_en}

# Hold repair may size a port's buffer to a delay cell, which still stands
# between the port and the logic.
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc buffer_bare_ports {} {
  global block port_buffer port_buffer_skips
  set units [$block getDbUnitsPerMicron]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $port_buffer_skips} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      if {![is_buffer [$iterm getInst]]} {
        incr logic
      }
    }
    if {$logic == 0} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -location $location \
      -buffer_name port_buffer -net_name port_net
    puts "eco: buffer at port [$bterm getName], $logic pins of logic on its net"
  }
}

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------

# A round repairs on the extracted wires, legalizes the new and resized
# cells around the others, routes the changed nets anew and extracts again.
# A net that the router draws longer than its estimate can still break a
# limit after a round, so rounds go on while one does, up to a bound. Router
# violations that a round leaves do not end the rounds, because the clearing
# below takes them after the last round, and a slew left over would reach
# sign-off.
proc repair_round {round repair_setup repair_hold} {
  global block stage_dir electrical_margin setup_target hold_target extraction_rules

  set states_before [cell_states $block]
  set pins_before   [net_pins $block]

  remove_fillers
  global_route -start_incremental
  if {$round > 1} {
    buffer_detours
  }

  # The slew repair estimates the wires it changes, and keeps the extracted
  # ones elsewhere.
  with_scan_constants_freed {
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  }
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_target -skip_cell_moves
  }
  buffer_bare_ports
  if {$repair_hold} {
    repair_hold -hold_margin $hold_target -skip_cell_moves
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $states_before $name] && [dict get $states_before $name] eq
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # A net is changed when its pins differ or one of its cells was resized or
  # moved; its wire goes, and the router draws it anew.
  set states_after [cell_states $block]
  set changed_cells {}
  dict for {name state} $states_after {
    if {![dict exists $states_before $name] || [dict get $states_before $name] ne $state} {
      dict set changed_cells $name 1
    }
  }
  set changed_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set changed 1
      }
    }
    if {$changed} {
      incr changed_nets
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "eco: round $round, [dict size $changed_cells] cells and $changed_nets nets changed"

  global_route -end_incremental -congestion_report_file $stage_dir/congestion_$round.rpt
  set drc_count [route_details $stage_dir]
  puts "eco: round $round, $drc_count router violations"

  use_extraction_resistance
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $stage_dir/kdc.spef
  read_spef  $stage_dir/kdc.spef
  use_estimate_resistance

  list [dict size $changed_cells] $changed_nets $drc_count
}

set max_rounds [setting ECO_ROUNDS 3]
set electrical_after $electrical_before
set changed_cells 0
set changed_nets 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  lassign [repair_round $round $repair_setup $repair_hold] cells nets drc_count
  incr changed_cells $cells
  incr changed_nets $nets
  set figures [stage_report $stage_dir round_$round $corners]
  set electrical_after [electrical_violations]
  puts "eco: round $round, $electrical_after slew, load and fanout violations"
  set repair_setup [expr {[dict get $figures setup_wns_slow] < 0}]
  set repair_hold  [expr {min([dict get $figures hold_wns_slow], [dict get $figures hold_wns_fast]) < 0}]
  if {$electrical_after == 0 && !$repair_setup && !$repair_hold} {
    break
  }
}
set rounds [expr {min($round, $max_rounds)}]

# -----------------------------------------------------------------------------
# Router violations
# -----------------------------------------------------------------------------

# A violation that the router's own rounds leave is mostly a wire that met a
# pin from a bad side. The nets and cells named in its report lose their
# wires and are routed again from scratch. At the second try each named cell
# also moves two rows, keeping its orientation, so that its pins meet the
# wires elsewhere; the legalizer then finds it the nearest free place there.
proc violation_sources {drc_file} {
  set nets  {}
  set insts {}
  set handle [open $drc_file]
  set text [read $handle]
  close $handle
  foreach {-> kind name} [regexp -all -inline {(net|inst):(\S+)} $text] {
    if {$kind eq "net"} {
      dict set nets $name 1
    } else {
      dict set insts $name 1
    }
  }
  list [dict keys $nets] [dict keys $insts]
}

proc clear_violations {attempt} {
  global block stage_dir
  lassign [violation_sources $stage_dir/drc.rpt] net_names inst_names
  set nets {}
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }

  remove_fillers
  global_route -start_incremental
  set moved {}
  foreach name $inst_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    if {$attempt > 1} {
      set site [[$inst getMaster] getSite]
      lassign [$inst getLocation] x y
      set y_moved [expr {$y - 2 * [$site getHeight]}]
      if {$y_moved < [[$block getCoreArea] yMin]} {
        set y_moved [expr {$y + 2 * [$site getHeight]}]
      }
      $inst setLocation [expr {$x + 4 * [$site getWidth]}] $y_moved
      lappend moved [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {$attempt > 1} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $moved} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: clearing violations, try $attempt, [dict size $nets] nets and [llength $inst_names] cells"
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_clear_$attempt.rpt
  route_details $stage_dir
}

set clear_tries 0
while {$drc_count > 0 && $clear_tries < 2} {
  incr clear_tries
  set drc_count [clear_violations $clear_tries]
  puts "eco: clearing violations, try $clear_tries, $drc_count router violations"
}
if {$clear_tries > 0} {
  use_extraction_resistance
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $stage_dir/kdc.spef
  read_spef  $stage_dir/kdc.spef
  use_estimate_resistance
}

write_db  $stage_dir/kdc.odb
write_def $stage_dir/kdc.def

# -----------------------------------------------------------------------------
# Reports on extracted wires
# -----------------------------------------------------------------------------

stage_report $stage_dir eco $corners
clock_report::run $stage_dir/clock.txt $corners
set handle [open $stage_dir/eco_figures.txt a]
puts $handle "router_violations $drc_count"
puts $handle "changed_cells $changed_cells"
puts $handle "changed_nets $changed_nets"
puts $handle "rounds $rounds"
puts $handle "violation_clear_tries $clear_tries"
puts $handle "electrical_before $electrical_before"
puts $handle "electrical_after $electrical_after"
close $handle
