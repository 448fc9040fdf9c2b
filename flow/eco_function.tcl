# -----------------------------------------------------------------------------
# eco_function.tcl  functional ECO on the routed database
# -----------------------------------------------------------------------------

set corners {slow fast}
source flow/setup.tcl
source flow/clock_report.tcl
source flow/stage_report.tcl

read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc constraints/kdc_func.sdc

set stage_dir $build_dir/eco
set block     [ord::get_db_block]
set units     [$block getDbUnitsPerMicron]
use_routing_layers
use_layer_adjustment

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------

# Extraction of the routed wires; repaired nets are estimated again after it
proc extract_again {spef_file} {
  global extraction_rules
  use_extraction_resistance
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef_file
  read_spef  $spef_file
  use_estimate_resistance
}

# Every net with a new or rewired pin loses its wire, and the router draws
# it anew; the others keep theirs.
proc clear_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

extract_again $stage_dir/start.spef
set start_figures [stage_report $stage_dir start $corners]

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

# -----------------------------------------------------------------------------
# ECO netlist
# -----------------------------------------------------------------------------

# The netlist holds one statement or pin a line, as its generator writes it.
proc plain_name {name} {
  string trim [string trimleft $name \\]
}

# Database names of escaped identifiers keep their brackets escaped
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

set handle [open $::env(ECO_NETLIST)]
set eco_cells {}
set eco_outputs {}
set cell ""
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*assign\s+(.+?)\s*=\s*(\S+?)\s*;} $line -> target source]} {
    dict set eco_outputs [plain_name $target] [plain_name $source]
  } elseif {[regexp {^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_]+)\s*\($} $line -> master name] && $master ne "module"} {
    set cell [plain_name $name]
    dict set eco_cells $cell master $master
    dict set eco_cells $cell pins {}
  } elseif {$cell ne "" && [regexp {^\s*\.([A-Za-z0-9_]+)\((.+)\),?$} $line -> pin net]} {
    dict set eco_cells $cell pins $pin [plain_name $net]
  } elseif {[regexp {^\s*\);} $line]} {
    set cell ""
  }
}
close $handle
puts "eco_function: [dict size $eco_cells] cells and [dict size $eco_outputs] changed D inputs in the ECO netlist"

# The routed nets start incremental global routing here, so that the edits
# below reach the router.
global_route -start_incremental

# -----------------------------------------------------------------------------
# Nets of the ECO netlist
# -----------------------------------------------------------------------------

# An input port whose only load is its port buffer is read behind the buffer,
# so that the port keeps its single load.
proc port_side_net {bterm} {
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

set nets {}
proc eco_net {label} {
  global block nets
  if {[dict exists $nets $label]} {
    return [dict get $nets $label]
  }
  if {[string match eco1_net* $label]} {
    set net [odb::dbNet_create $block $label]
  } elseif {[regexp {^(.+)/([A-Za-z0-9]+)$} $label -> inst_name pin]} {
    set inst [$block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
      error "eco_function: no cell $inst_name in the database"
    }
    set net [[$inst findITerm $pin] getNet]
  } else {
    set bterm [$block findBTerm $label]
    if {$bterm eq "NULL"} {
      error "eco_function: no port $label in the database"
    }
    set net [port_side_net $bterm]
  }
  if {$net eq "NULL"} {
    error "eco_function: $label has no net in the database"
  }
  dict set nets $label $net
  return $net
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

# New flops become their scan twins at once (SDFH has the same data pins).
set scan_enable [$block findNet scan_en]
set new_cells {}
set new_flops {}
dict for {name cell} $eco_cells {
  set master_name [dict get $cell master]
  set is_flop [regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master_name -> size suffix]
  if {$is_flop} {
    set master_name SDFHx${size}_$suffix
  }
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco_function: could not create $name ($master_name)"
  }
  dict for {pin label} [dict get $cell pins] {
    if {$pin eq "CLK"} {
      continue
    }
    [$inst findITerm $pin] connect [eco_net $label]
  }
  if {$is_flop} {
    [$inst findITerm SE] connect $scan_enable
    lappend new_flops $inst
  }
  lappend new_cells $inst
}

# Changed registers take their new next state; the nets they leave keep
# their other loads and are routed again
set rewired  {}
set old_nets {}
dict for {target source} $eco_outputs {
  regexp {^(.+)/D$} $target -> inst_name
  set inst [$block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "eco_function: no register $inst_name in the database"
  }
  set iterm [$inst findITerm D]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $source]
  lappend rewired $inst
  if {$old_net ne "NULL"} {
    lappend old_nets $old_net
  }
}
puts "eco_function: [llength $new_cells] cells added, [llength $new_flops] of them flops, [llength $rewired] registers rewired"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell starts at the mean place of the placed cells on its nets;
# cells that meet only new cells follow once their neighbours have a place.
set placed {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set placed [$inst getName] 1
  }
}
for {set pass 0} {$pass < 20 && [dict size $placed] < [llength [$block getInsts]]} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $scan_enable} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
          lassign [center $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "eco_function: [$inst getName] meets no placed cell"
  }
}

# Only the new cells move into free sites; every start cell stays locked.
proc lock_start_cells {} {
  global block start_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc legalize_new_cells {} {
  set locked [lock_start_cells]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new_cells

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# Leaves of the clk tree that no clock gate lies behind: nets of the tree,
# reached from the port through buffers and inverters alone, that drive a
# register's clock pin.
set leaves {}
set front [list [[$block findBTerm clk] getNet]]
set visited {}
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set sinks 0
    set places {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|CLKBUF)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
        incr sinks
        lappend places [center $inst]
      }
    }
    if {$sinks > 0} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne "NULL"} {
        dict set leaves [$net getName] [list $net $driver $sinks 0 $places]
      }
    }
  }
  set front $next
}
puts "eco_function: [dict size $leaves] leaves of the ungated clk tree"

# Each new flop takes the leaf with room whose nearest sink is nearest to it,
# at most leaf_new_sinks new sinks a leaf, so that the sinks already on a
# leaf keep their slew and latency. A leaf's wire already reaches its sinks,
# and the flop then shares the latency of the registers around it.
set leaf_new_sinks  2
set leaf_reach      25.0
set group_reach     40.0
set own_leaf_buffer BUFx8_ASAP7_75t_L
set leaf_use  {}
set far_flops {}
foreach flop $new_flops {
  lassign [center $flop] x y
  set best ""
  set best_distance ""
  dict for {name leaf} $leaves {
    lassign $leaf net driver sinks used places
    if {$used >= $leaf_new_sinks} {
      continue
    }
    set distance ""
    foreach place $places {
      lassign $place sink_x sink_y
      set reach [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance eq "" || $reach < $distance} {
        set distance $reach
      }
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_function: no clk leaf with room for [$flop getName]"
  }
  if {$best_distance > $leaf_reach * $units} {
    lappend far_flops $flop
    continue
  }
  lassign [dict get $leaves $best] net driver sinks used places
  [$flop findITerm CLK] connect $net
  dict set leaves $best [list $net $driver $sinks [expr {$used + 1}] $places]
  dict set leaf_use [$flop getName] [list $best [expr {$best_distance / double($units)}]]
}

# Flops with no leaf with room within leaf_reach take a leaf buffer of their
# own, one for each group of them, fed from the net that feeds the nearest
# leaf driver. A wire of 92 um from a leaf gave one of them a clock slew of
# 64 ps at TT, over the 60 ps limit (run eco_2).
set groups {}
foreach flop $far_flops {
  lassign [center $flop] x y
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_x group_y members
    if {abs($group_x - $x) + abs($group_y - $y) <= $group_reach * $units} {
      lappend members $flop
      set count [llength $members]
      set group_x [expr {($group_x * ($count - 1) + $x) / $count}]
      set group_y [expr {($group_y * ($count - 1) + $y) / $count}]
      lset groups $index [list $group_x $group_y $members]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $x $y [list $flop]]
  }
}
set own_leaves {}
set index 0
foreach group $groups {
  lassign $group x y members
  incr index
  set nearest ""
  set nearest_distance ""
  dict for {name leaf} $leaves {
    lassign $leaf net driver
    lassign [center $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $own_leaf_buffer] eco1_clock_leaf_$index]
  set leaf_net [odb::dbNet_create $block eco1_clknet_leaf_$index]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  foreach flop $members {
    [$flop findITerm CLK] connect $leaf_net
    dict set leaf_use [$flop getName] [list eco1_clknet_leaf_$index 0.0]
  }
  lappend own_leaves [list eco1_clknet_leaf_$index [llength $members] [$parent getName]]
  puts "eco_function: leaf buffer $index for [llength $members] flops, fed from [$parent getName]"
}
legalize_new_cells

set leaf_counts {}
dict for {name leaf} $leaves {
  lassign $leaf net driver sinks used places
  if {$used > 0} {
    lappend leaf_counts [list $name $sinks $used]
  }
}
foreach leaf $own_leaves {
  lassign $leaf name used parent
  lappend leaf_counts [list $name 0 $used]
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Chain of a scan_in port, followed from flop to flop over SI and QN and
# through the port buffers, hold buffers and inverter pairs between them
proc next_scan_flop {net} {
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return NULL
}

proc chain_members {index} {
  global block
  set members {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {[set flop [next_scan_flop $net]] ne "NULL"} {
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $members
}

set core_chains {1 2 3 4 5 6 7}
foreach index [concat 0 $core_chains] {
  set chain($index) [chain_members $index]
  set start_length($index) [llength $chain($index)]
}

# A new flop goes into the shortest clk chain, the nearest of the equally
# short, between the two members where it adds the least wire.
proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

foreach flop $new_flops {
  set shortest [tcl::mathfunc::min {*}[lmap index $core_chains { llength $chain($index) }]]
  set best_index ""
  set best_cost ""
  set best_position ""
  foreach index $core_chains {
    if {[llength $chain($index)] != $shortest} {
      continue
    }
    set members $chain($index)
    for {set position 1} {$position < [llength $members]} {incr position} {
      set before [lindex $members [expr {$position - 1}]]
      set after  [lindex $members $position]
      set cost [expr {[distance $before $flop] + [distance $flop $after] - [distance $before $after]}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_index $index
        set best_cost $cost
        set best_position $position
      }
    }
  }
  set before [lindex $chain($best_index) [expr {$best_position - 1}]]
  set after  [lindex $chain($best_index) $best_position]
  set after_si [$after findITerm SI]
  set link [$after_si getNet]
  $after_si disconnect
  [$flop findITerm SI] connect $link
  $after_si connect [[$flop findITerm QN] getNet]
  set chain($best_index) [linsert $chain($best_index) $best_position $flop]
}

set chain_lines {}
foreach index [concat 0 $core_chains] {
  set traced [chain_members $index]
  if {[llength $traced] != [llength $chain($index)]} {
    error "eco_function: chain $index traces [llength $traced] flops, [llength $chain($index)] expected"
  }
  lappend chain_lines "chain $index $start_length($index) [llength $traced]"
  puts "eco_function: chain $index from $start_length($index) to [llength $traced] flops"
}

# New flops that QN leaves unloaded still drive their scan link
foreach flop $new_flops {
  if {[[$flop findITerm QN] getNet] eq "NULL"} {
    error "eco_function: [$flop getName] has no QN net"
  }
}

legalize_new_cells

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

proc touched_nets {cells} {
  set touched {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

set touched [touched_nets [concat $new_cells $rewired]]
foreach net $old_nets {
  if {![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}
clear_wires $touched
puts "eco_function: [dict size $touched] nets routed anew"
global_route -end_incremental -congestion_report_file $stage_dir/congestion_edit.rpt
set drc_count [route_details $stage_dir]
puts "eco_function: $drc_count router violations after the edit"

extract_again $stage_dir/kdc.spef
set edit_figures [stage_report $stage_dir edit $corners]

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Setup repair may add buffers and size the new cells; every start cell is
# held as it is, so that none is resized, removed or moved. The target is the
# routed stage's margin, which the start cells already meet.
set setup_target $setup_margin(route)
proc hold_start_cells {value} {
  global block start_cells
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
}

# Hold is mended by a delay cell before each failing end alone. The timing
# ECO round left many ends at its own 10 ps target, and the hold repair of the
# whole block buffered hundreds of those again in a trial (675 to 2,838
# cells), so it is not used here.
set hold_target 5
set hold_cell   HB2xp67_ASAP7_75t_R

proc hold_ends {target} {
  set pins {}
  foreach corner $::corners {
    foreach end [find_timing_paths -path_delay min -scenes $corner -slack_max $target \
                   -group_path_count 100000 -endpoint_path_count 1] {
      dict set pins [get_full_name [get_property $end endpoint]] 1
    }
  }
  dict keys $pins
}

proc new_since {known} {
  global block
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

proc cell_names {} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# One round: the edits of body, legalization of the new cells, new wires for
# every net that a new cell touches, then extraction and the stage figures.
proc repair_step {name body} {
  global block stage_dir touched new_cells corners drc_count
  set known [cell_names]
  global_route -start_incremental
  uplevel 1 $body
  legalize_new_cells
  set added [new_since $known]
  lappend new_cells {*}$added
  set repaired [touched_nets $added]
  clear_wires $repaired
  set touched [dict merge $touched $repaired]
  puts "eco_function: $name, [llength $added] cells added, [dict size $repaired] nets routed anew"
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_$name.rpt
  set drc_count [route_details $stage_dir]
  extract_again $stage_dir/kdc.spef
  stage_report $stage_dir $name $corners
}

set figures $edit_figures
set setup_rounds 0
set hold_rounds  0
hold_start_cells 1
while {$setup_rounds < 2 && [dict get $figures setup_wns_slow] < $setup_target} {
  incr setup_rounds
  set figures [repair_step setup_$setup_rounds {
    with_scan_constants_freed {
      repair_design
    }
    repair_timing -setup -setup_margin $setup_target -skip_cell_moves
  }]
}
while {$hold_rounds < 4 && [llength [set ends [hold_ends $hold_target]]] > 0} {
  incr hold_rounds
  set figures [repair_step hold_$hold_rounds {
    foreach pin $ends {
      insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] -buffer_name eco1_hold -net_name eco1_hold
    }
    puts "eco_function: delay cells before [llength $ends] ends: [lrange $ends 0 9]"
  }]
}
hold_start_cells 0

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

write_db  $stage_dir/kdc.odb
write_def $stage_dir/kdc.def

set eco_figures [stage_report $stage_dir eco $corners]
clock_report::run $stage_dir/clock.txt $corners

set moved 0
set removed 0
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set handle [open $stage_dir/eco_figures.txt a]
puts $handle "cells_added [expr {[llength [$block getInsts]] - [dict size $start_cells] + $removed}]"
puts $handle "cells_netlist [dict size $eco_cells]"
puts $handle "cells_removed $removed"
puts $handle "registers_rewired [llength $rewired]"
puts $handle "nets_rerouted [dict size $touched]"
puts $handle "setup_rounds $setup_rounds"
puts $handle "hold_rounds $hold_rounds"
puts $handle "router_violations $drc_count"
puts $handle "unrouted_nets [unrouted_nets]"
foreach line $chain_lines {
  lassign $line - index before after
  puts $handle "chain_${index}_start $before"
  puts $handle "chain_${index}_end $after"
}
close $handle

set handle [open $stage_dir/leaf_sinks.txt w]
foreach leaf $leaf_counts {
  lassign $leaf name sinks used
  puts $handle [format "%-40s %4d sinks %2d new" $name $sinks $used]
}
close $handle

set handle [open $stage_dir/leaves.txt w]
dict for {flop use} $leaf_use {
  lassign $use leaf distance
  puts $handle [format "%-50s %-40s %6.1f um" $flop $leaf $distance]
}
close $handle
