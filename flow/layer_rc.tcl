# Layer parasitics for estimates

# Take the platform's correlated values, then give Metal5 the capacitance
# of Metal4. The technology LEF draws both at the same width, thickness and
# pitch, but the platform's correlation gives Metal5 about half of Metal4's
# capacitance, and extraction of the routed router reads 0.193 fF per routed
# micron against the 0.173 fF of the estimate, so repair sized drivers of
# long Metal5 routes too weak.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.66454E-04

# Give TopMetal1 the technology LEF's values: RPERSQ 0.021 ohm over the
# 1.64 um width, and CPERSQDIST times the width plus two edges (0.111 fF/um).
# The platform sets none. estimate_parasitics then took the LEF's values,
# but repair_design's buffering priced TopMetal1 wire at zero, so it left
# SRAM outputs whose nets cross the macro on TopMetal1 unbuffered; they
# failed sign-off's 64 fF in every routed run of the release 1.0 run
# (runs/router/rebuild.rst, section SRAM output capacitance, and the tests
# in tests/unit/post_global_route_sram.test).
set_layer_rc -layer TopMetal1 -resistance 1.28049E-05 -capacitance 1.10850E-04
