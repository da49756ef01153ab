# Wire values for estimates

# layer and via values of the platform
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire value is a thin layer's. Clock nets run on
# M4 to M7, so M5 stands for them.
set_wire_rc -clock -layer M5
