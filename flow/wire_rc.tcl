# Wire values for estimates

# via values of the platform
source $::env(PLATFORM_DIR)/setRC.tcl

# Signal and clock layers, in kilohms and femtofarads a micron, fitted to
# sign-off's extraction of the routed base net by net (make rc-correlate,
# run rc-1). The platform's values put 9 to 30% more capacitance on the
# nets than sign-off does, and half as much resistance again on M2.
set_layer_rc -layer M2 -resistance 3.10e-02 -capacitance 1.82e-01
set_layer_rc -layer M3 -resistance 3.23e-02 -capacitance 1.30e-01
set_layer_rc -layer M4 -resistance 1.84e-02 -capacitance 1.69e-01
set_layer_rc -layer M5 -resistance 1.92e-02 -capacitance 1.44e-01
set_layer_rc -layer M6 -resistance 1.21e-02 -capacitance 1.61e-01
set_layer_rc -layer M7 -resistance 1.30e-02 -capacitance 1.49e-01

# Placement estimates take one value for each kind of net, fitted the same
# way. Clock nets couple less than signal nets. The present place-and-route
# tool prices clock nets by the layers above in every estimate and ignores
# the clock value, which stays for tools that read it.
set_wire_rc -signal -resistance 1.96e-02 -capacitance 1.57e-01
set_wire_rc -clock -resistance 2.12e-02 -capacitance 1.35e-01
