# SRAM outputs with distant loads

design post_global_route_sram -die {1000 520}
verilog post_global_route_sram.v
lef RM_IHPSG13_1P_64x64_c2_bm_bist.lef

input clk -at {0 300}
input rst_n -at {0 60}

# Place the macro with its pin edge facing down
place u_sram 100 230

# Load two outputs below the macro and two above it, so that the second
# pair's nets cross the macro on Metal5 and TopMetal1
place r0 20 20
place r32 700 100
place r17 440 480
place r19 200 490
