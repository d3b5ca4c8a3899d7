# router constraints of mode aux
set ::router_mode aux
source [file join [file dirname [info script]] func.sdc]
unset ::router_mode
