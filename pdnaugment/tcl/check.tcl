source [file join $::pdnaugment::scripts load.tcl]
suppress_message STA 1212
foreach lib $::pdnaugment::libs { read_liberty $lib }
read_db $::pdnaugment::odb
::pdnaugment::read_parasitics $::pdnaugment::spef
::pdnaugment::open_result $::pdnaugment::out

::pdnaugment::parasitics
::pdnaugment::close_result
