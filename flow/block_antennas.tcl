# Diodes at memory and hardened block pins

set block [ord::get_db_block]
set db [ord::get_db]
set diode_master [$db findMaster $antenna_diode]

# Put a diode beside each block input and each gate that a block drives
# The blocks' abstracts carry no antenna areas, so the repair cannot see the
# gates behind their pins or the wires that reach gates from them.
proc add_diode {net x y} {
  global block diode_master diode_count
  set diode [odb::dbInst_create $block $diode_master "block_diode_$diode_count"]
  incr diode_count
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}
set diode_count 0

# Put a diode beside each input pin of a memory
# A memory's input gate is reached by a routed wire that runs on Metal4 or
# below along the macro's pin row, while the wire's driver often joins the
# net only from Metal5 or higher. While the lower layers are etched, such a
# gate has no diffusion on its net. The memories' LEF views give their pins'
# gate areas, but the router's repair and the kit's deck take a net as
# protected once its driver joins at any layer, so neither sees the risk: a
# stricter copy of the deck, which counts a diffusion only from the layer at
# which it joins (scripts/strict_antenna/run.sh), marked 9 inputs of the
# partition's two-port memory at cumulative ratios of 220.1 to 265.6 against
# the rule's 200, and three capture-memory inputs of the top at 200.5 to
# 209.3 (run 19a). A diode has a diffusion of its own, which that deck counts
# at the lowest layer that joins it to the gate.
#
# Each diode is put at its pin and placed by the legalization below, before
# global routing, so that the router joins it to the net as it reaches the
# pin. The pin-side halo keeps cells 20 um from the macro, so the diode lands
# just outside it: in trial 19b, 187 of the partition's 189 stood 20.9 to
# 104 um from their pin, on the wire's own path to it, and the stricter deck
# then marked no memory input. Pins held by a tie cell get one too: the tie
# cell's output diffusion is under the deck's 0.16 um2 for a diode, and the
# rebuilt partition's tied u_delay/g_256x16.u_macro/A_DIN[15] read 218.3
# (run 20b). Clock pins carry the tree's own rule and are left out.
set memory_diodes 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$pin isInputSignal]} continue
    if {[string match *CLK* [[$pin getMTerm] getName]]} continue
    lassign [$pin getAvgXY] found x y
    add_diode $net $x $y
    incr memory_diodes
  }
}
puts "route: $memory_diodes diodes at memory inputs"

# Hardened blocks
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$pin isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
        lassign [[$sink getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
detailed_placement -max_displacement {2000 2000}
global_connect
puts "route: [expr {$diode_count - $memory_diodes}] diodes at block pins"
