# Scan masters

design masters -die {160 90}

input clk -at {0 45}
input rst_n -at {0 15}
input scan_en -at {0 75}
input data -at {0 5}
input scan_in -at {0 30}
output scan_out -at {160 30} -tie lo

# Place the scan cells
flop s_sdfrbp_1 clk -master sg13g2_sdfrbp_1 -at {15 20}
flop s_sdfrbp_2 clk -master sg13g2_sdfrbp_2 -at {45 20}
flop s_sdfrbpq_1 clk -master sg13g2_sdfrbpq_1 -at {75 20}
flop s_sdfrbpq_2 clk -master sg13g2_sdfrbpq_2 -at {105 20}
flop s_sdfbbp_1 clk -master sg13g2_sdfbbp_1 -at {15 55}

# Place the cells that are not scan cells
flop p_dfrbp clk -master sg13g2_dfrbp_1 -at {45 55}
flop p_dfrbpq clk -master sg13g2_dfrbpq_1 -at {75 55}
cell p_latch sg13g2_dllrq_1 {D data GATE_N clk RESET_B rst_n Q latch_q} -at {110 55}
