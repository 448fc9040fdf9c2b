# -----------------------------------------------------------------------------
# pdn.tcl  power grid of M8 and M9 over the cell rails
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# M8 runs parallel to the rails and would cover whole rails of the other net,
# so the rails rise to narrow M7 straps, which M8 and M9 cross. The M7 pitch
# of 7.2 um puts both supplies over every macro, the 8.36 um ones too.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.056 -pitch 7.20  -offset 1.080 -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 4.880 -pitch 12.96 -offset 2.160 -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 4.880 -pitch 12.96 -offset 2.160 -extend_to_core_ring

# Cut pitches keep the stacked vias within the V6 and V8 spacing rules; two
# columns of cuts keep the stacks from the rails narrow on M3 to M6.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08} -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their width, reached from the M7
# straps above them.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 1.08
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch {0.34 0.08}

pdngen
