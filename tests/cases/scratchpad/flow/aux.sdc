# scratchpad constraints of mode aux
set ::scratchpad_mode aux
source [file join [file dirname [info script]] func.sdc]
unset ::scratchpad_mode
