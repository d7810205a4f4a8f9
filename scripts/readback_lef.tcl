# ============================================================================
# readback_lef.tcl : abstract LEF pins and obstructions in OpenROAD
# ============================================================================

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(READBACK_LEF)

set master [[ord::get_db] findMaster $::env(READBACK_TOP)]
if {$master eq "NULL"} {
  puts "readback: no macro $::env(READBACK_TOP) in $::env(READBACK_LEF)"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Outline, pins and obstructions
# ----------------------------------------------------------------------------
puts "readback macro [$master getName] [$master getType] [microns [$master getWidth]] [microns [$master getHeight]]"

foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
      puts "readback pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] $name\
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
  }
}

set layers [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  dict incr layers [$layer getName]
}
dict for {name count} $layers {
  puts "readback obstruction $name $count"
}
