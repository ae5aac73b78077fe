# Top level grid

# Core grid
# TopMetal1 runs north to south and TopMetal2 east to west, and both carry
# the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_topmetal1_width -pitch $pdn_topmetal1_pitch -offset $pdn_topmetal1_offset -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn_topmetal2_width -pitch $pdn_topmetal2_pitch -offset $pdn_topmetal2_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Sort the macros
set partitions {}
set turned {}
set flat {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "erl_corr"} {
    lappend partitions [$inst getName]
  } elseif {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend turned [$inst getName]
  } else {
    lappend flat [$inst getName]
  }
}

# Partitions
# The TopMetal2 straps cross the partitions' TopMetal1 supply pins.
define_pdn_grid -name partition -macro -instances $partitions -halo 1.0
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Turned SRAMs
# Their Metal4 supply pins run east to west under the TopMetal1 straps. Each
# crossing takes one row of cuts, since full via stacks left Metal5 without
# a free track in the straps' columns over the strips, which every wire
# across a strip must pass, and global routing overflowed there (run 9).
define_pdn_grid -name turned_sram -macro -instances $turned -halo 2.0
add_pdn_connect -grid turned_sram -layers {Metal4 TopMetal1} -max_rows 1

# SRAMs along the south edge
# Their Metal4 supply pins run north to south, so Metal5 stripes over each
# macro cross them and join the TopMetal1 straps above.
define_pdn_grid -name flat_sram -macro -instances $flat -halo 2.0
add_pdn_stripe -grid flat_sram -layer Metal5 -width $pdn_metal5_width -pitch $pdn_metal5_pitch -offset [expr {$pdn_metal5_pitch / 2}]
add_pdn_connect -grid flat_sram -layers {Metal4 Metal5}
add_pdn_connect -grid flat_sram -layers {Metal5 TopMetal1}
