# -----------------------------------------------------------------------------
# cts.tcl  clock trees and timing repair at both corners
# -----------------------------------------------------------------------------

set corners {slow fast}
source flow/setup.tcl
source flow/clock_report.tcl
source flow/stage_report.tcl

read_db $build_dir/place/kdc.odb
read_sdc constraints/kdc_func.sdc

set stage_dir $build_dir/cts
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# Port registers must sit within 30 ps of the mean latency at every corner,
# and register clock pins see at most 60 ps of slew at the typical corner.
set max_skew      25
set max_sink_slew 70
set hold_margin   15
set macro_lead    0
set macro_clock_gate ICGx4_ASAP7_75t_L

# The platform's clock wire estimate is nearly three times M5's resistance,
# where the trunks run.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. Their clock pins leave the net for the build and
# return to their gate after it, so that they hang on the register tree. A
# clock gate of the smallest size takes 190 ps to drive an SRAM's clock pin
# at the slow corner, so these gates are sized up first.
set macro_gate_master [[ord::get_db] findMaster $macro_clock_gate]
set macro_clock_pins {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match *clk [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
        $gate swapMaster $macro_gate_master
        lappend macro_gates $gate
      }
    }
    lappend macro_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off [llength $macro_gates] gates"

clock_tree_synthesis \
  -buf_list      $clock_buffers \
  -root_buf      $clock_root_buffer \
  -max_skew      $max_skew \
  -max_sink_slew $max_sink_slew

foreach pair $macro_clock_pins {
  lassign $pair iterm net
  $iterm connect $net
}

# -----------------------------------------------------------------------------
# Macro clock gates up the tree
# -----------------------------------------------------------------------------

# Behind its gate an SRAM is clocked one gate delay after the registers of the
# leaf that feeds the gate. A gate moves up to the leaf buffer's input where
# that brings its SRAM nearer to the registers' mean latency at the slow
# corner. Moving further up loaded the upper nets and doubled the registers'
# skew.
proc midpoint_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "output" && [$iterm isOutputSignal]) || ($direction eq "input" && [$iterm isInputSignal])} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc raise_macro_gates {gates clock_name corner lead levels} {
  set figures [clock_report::run /dev/null [list $corner]]
  set mean [dict get $figures [list $corner $clock_name mean]]
  set moved 0
  foreach gate $gates {
    set macro_pin ""
    foreach iterm [[[signal_pin $gate output] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro_pin [sta_pin $iterm]
      }
    }
    set clock_pin [$gate findITerm CLK]
    set net       [$clock_pin getNet]
    set driver    [net_driver $net]
    set excess    [expr {[midpoint_arrival $macro_pin $corner] - $mean - $lead}]
    set base      [midpoint_arrival [sta_pin $driver] $corner]
    set best_net  $net
    set best      [expr {abs($excess)}]
    for {set level 0} {$level < $levels} {incr level} {
      set parent [[signal_pin [$driver getInst] input] getNet]
      if {$parent eq "NULL"} {
        break
      }
      set driver [net_driver $parent]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set gain [expr {$base - [midpoint_arrival [sta_pin $driver] $corner]}]
      if {abs($excess - $gain) < $best} {
        set best     [expr {abs($excess - $gain)}]
        set best_net $parent
      }
    }
    if {$best_net ne $net} {
      $clock_pin disconnect
      $clock_pin connect $best_net
      incr moved
    }
  }
  puts "cts: $moved of [llength $gates] macro clock gates moved up the tree"
}

estimate_parasitics -placement
raise_macro_gates $macro_gates clk slow $macro_lead 1

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------

# Port delays count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc constraints/kdc_func.sdc
estimate_parasitics -placement

stage_report $stage_dir tree $corners
clock_report::run $stage_dir/clock_tree.txt $corners

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin(cts)
repair_timing -hold  -hold_margin  $hold_margin

detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
stage_report $stage_dir cts $corners
clock_report::run $stage_dir/clock.txt $corners
report_design_area

write_db  $stage_dir/kdc.odb
write_def $stage_dir/kdc.def
