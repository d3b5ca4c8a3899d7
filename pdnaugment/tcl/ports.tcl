source [file join $::pa::scripts load.tcl]
::pa::load
::pa::constrain
set_cmd_units -time ns -capacitance pF -resistance kOhm
write_sdc -no_timestamp -digits 9 $::pa::out.part
file rename -force $::pa::out.part $::pa::out
