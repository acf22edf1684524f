foreach lef $::env(VIEWS_KIT_LEFS) {
  read_lef $lef
}
read_lef $::env(VIEWS_LEF)

set master [[ord::get_db] findMaster $::env(VIEWS_TOP)]
if {$master == "NULL"} {
  error "$::env(VIEWS_LEF) holds no macro $::env(VIEWS_TOP)"
}

set dump [open $::env(VIEWS_READBACK) w]
puts $dump "dbu [[ord::get_db_tech] getDbUnitsPerMicron]"
puts $dump "class [$master getType]"
puts $dump "size [$master getWidth] [$master getHeight]"
set site [$master getSite]
if {$site != "NULL"} {
  puts $dump "site [$site getName] [$site getWidth] [$site getHeight]"
}

foreach mterm [$master getMTerms] {
  set port 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $dump "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $port [[$box getTechLayer] getName]\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    incr port
  }
}

foreach box [$master getObstructions] {
  puts $dump "obs [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $dump
