# Correlator partition grid

# Core grid
# TopMetal1 straps carry the partition's supply pins for the top to join.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_topmetal1_width -pitch $pdn_topmetal1_pitch -offset $pdn_topmetal1_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Find the SRAMs
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams [$inst getName]
  }
}

# SRAM grid
# Metal5 stripes over the logic would block the rails' via stacks, so they
# stay over the macros. Turned, the macros' Metal4 supply pins run east to
# west under the stripes and under the crossing TopMetal1 straps.
define_pdn_grid -name sram -macro -instances $srams -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width $pdn_metal5_width -pitch $pdn_metal5_pitch -offset $pdn_metal5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
