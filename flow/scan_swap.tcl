# -----------------------------------------------------------------------------
# scan_swap.tcl  replaces every plain flop by its scan twin
# -----------------------------------------------------------------------------

# DFFHQNx1 to x3 become SDFHx1 to x3 of the same threshold, with SE on
# scan_en. SI stays open until the chains are stitched after placement. The
# reset synchronizers use flops with an asynchronous reset and stay plain.
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped     0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${size}_$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops"
