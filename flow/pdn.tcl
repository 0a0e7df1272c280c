source flow/settings.tcl

read_db $design(build)/3_floorplan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid
# The M7 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains Core -pins M7
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
foreach layer {M5 M6 M7} {
  set strap $pdn([string tolower $layer])
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts V6 cuts 34 nm apart, under the 45 nm that the DRC deck asks for
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(m6_m7_cut_pitch)

# macros
# Each macro gets its own M5 straps across its M4 rails, in place of the core
# straps, which would land on its edges.
define_pdn_grid -name macros -macro -cells $kit(macro) -voltage_domains Core -halo {0 0 0 0}
set strap $pdn(macro_m5)
add_pdn_stripe -grid macros -layer M5 -width [dict get $strap width] -spacing [dict get $strap spacing] \
  -pitch [dict get $strap pitch] -offset [dict get $strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $design(build)/4_pdn.odb
