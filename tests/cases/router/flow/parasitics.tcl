source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate (51 ohm/um) is the slowest layer's; the tree runs on M5 and above.
set_wire_rc -clock -layer M5
