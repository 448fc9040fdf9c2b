# -----------------------------------------------------------------------------
# scan_stitch.tcl  stitches the scan chains by placement
# -----------------------------------------------------------------------------

# Chain 0 holds the cfg_clk flops; chains 1 to 7 share the clk flops in
# horizontal bands. Each chain runs east along the lower half of its band and
# back west along the upper half, so that it begins and ends near its ports
# on the west edge. SDFH has only QN, so every stage inverts the shifted data.
set block [ord::get_db_block]
set core_chains 7

proc clock_root {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# -----------------------------------------------------------------------------
# Flops by domain
# -----------------------------------------------------------------------------

set flops(cfg_clk) {}
set flops(clk)     {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists flops($root)]} {
    error "scan_stitch: [$inst getName] is clocked from '$root'"
  }
  lassign [center $inst] x y
  lappend flops($root) [list $inst $x $y]
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

proc loop_order {flops} {
  set by_y [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set east [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set west [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  lmap member [concat $east $west] { lindex $member 0 }
}

set chain(0) [loop_order $flops(cfg_clk)]

set by_y  [lsort -integer -index 2 $flops(clk)]
set count [llength $by_y]
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * $count / $core_chains}]
  set last  [expr {($index + 1) * $count / $core_chains - 1}]
  set chain([expr {$index + 1}]) [loop_order [lrange $by_y $first $last]]
}

# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------

# A chain must not end on the first stage of a synchronizer, whose output
# may be metastable; such a flop trades places with the one before it.
proc synchronizer_stage {inst} {
  regexp {sync[^.]*\.stage} [$inst getName]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set freed {}
for {set index 0} {$index <= $core_chains} {incr index} {
  set chain_flops $chain($index)
  if {[synchronizer_stage [lindex $chain_flops end]]} {
    set chain_flops [lreplace $chain_flops end-1 end [lindex $chain_flops end] [lindex $chain_flops end-1]]
  }

  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $chain_flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set output [$block findBTerm "scan_out\[$index\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tied ne "NULL"} {
    lappend freed $tied
  }
  puts "scan_stitch: chain $index of [llength $chain_flops] flops"
}

# The ties that held the scan outputs low lose their loads.
foreach net [lsort -unique $freed] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}
