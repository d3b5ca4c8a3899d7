source [file join $::pdnaugment::scripts load.tcl]
::pdnaugment::load
::pdnaugment::constrain
set_cmd_units -time ns -capacitance pF -resistance kOhm
write_sdc -no_timestamp -digits 9 $::pdnaugment::out.part
file rename -force $::pdnaugment::out.part $::pdnaugment::out
