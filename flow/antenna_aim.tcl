# Antenna repair aimed under the rule

# Aim each cumulative ratio at 90% of the kit's
# The router's checker reads a gate's cumulative metal ratio a little under
# the kit's deck: a memory input of the partition read 193.6 where a
# stricter copy of the deck read 203.8 against the rule's 200 (run 20b).
# Repair's ratio margin does not reach the cumulative ratios, which are the
# only ones that the kit's LEF gives for metal, so the repair steps aim at
# 90% of each layer's cumulative ratio instead. The kit's ratios are put
# back before a database is written or the stage's own count is taken.
set antenna_aim 0.9
set antenna_kit_ratios {}
proc aim_antennas {} {
  global antenna_aim antenna_kit_ratios
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} continue
    set rule [$layer getDefaultAntennaRule]
    set ratio [$rule getCAR]
    if {$ratio <= 0} continue
    dict set antenna_kit_ratios [$layer getName] $ratio
    $rule setCAR [expr {$ratio * $antenna_aim}]
  }
}

# Put the kit's ratios back
proc restore_antennas {} {
  global antenna_kit_ratios
  set tech [[ord::get_db] getTech]
  dict for {name ratio} $antenna_kit_ratios {
    [[$tech findLayer $name] getDefaultAntennaRule] setCAR $ratio
  }
  set antenna_kit_ratios {}
}
