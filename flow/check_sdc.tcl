# -----------------------------------------------------------------------------
# check_sdc.tcl  reads one hand-off SDC back on the netlist
# -----------------------------------------------------------------------------

set build_dir $::env(FLOW_BUILD)
source $build_dir/setup_generated.tcl

set sdc_file $::env(CHECK_SDC_FILE)
set corner   $::env(CHECK_SDC_CORNER)
set work_dir $::env(CHECK_SDC_DIR)
file delete $work_dir/as_read.sdc

# -----------------------------------------------------------------------------
# Libraries and netlist
# -----------------------------------------------------------------------------

# What chip integration has: the kit's libraries of the corner, the macros'
# models and the delivered netlist, and no layout.
set corner_libs [dict get [list slow $slow_libs fast $fast_libs typical $typical_libs] $corner]
foreach library [concat $corner_libs $macro_libs] {
  read_liberty $library
}

read_verilog $build_dir/views/kdc.v
link_design kdc

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Every file that the SDC sources is logged, and so is every procedure that it
# leaves behind, since neither would reach chip integration.
trace add execution source enter {apply {{command operation} {
  puts "check_sdc: sourced [lindex $command end]"
}}}
set procedures [info procs]
set namespaces [namespace children ::]

puts "check_sdc: reading $sdc_file at the $corner corner"
if {[catch {read_sdc $sdc_file} message]} {
  puts "check_sdc: error: $message"
}
puts "check_sdc: read"

foreach procedure [info procs] {
  if {$procedure ni $procedures} {
    puts "check_sdc: procedure $procedure defined"
  }
}
foreach space [namespace children ::] {
  if {$space ni $namespaces} {
    puts "check_sdc: namespace $space defined"
  }
}

# The constraints as the timer holds them, for the count of clocks and delays
write_sdc -digits 6 $work_dir/as_read.sdc
puts "check_sdc: end"
