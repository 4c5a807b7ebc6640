# Layer parasitics for estimates

# Take the platform's correlated values, then give Metal5 the capacitance
# of Metal4. The technology LEF draws both at the same width, thickness and
# pitch, but the platform's correlation gives Metal5 about half of Metal4's
# capacitance, and extraction of the routed router reads 0.193 fF per routed
# micron against the 0.173 fF of the estimate, so repair sized drivers of
# long Metal5 routes too weak.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.66454E-04
