# Route against Manhattan distance

design cost -die {160 100}

input clk -at {0 60}
input rst_n -at {0 10}
input data -at {0 90}
input scan_en -at {0 80}
input scan_in -at {0 20.8}
output scan_out -at {64 100} -tie lo
output load_out -at {160 20}

# Place u_a with a functional load 100 um to its right, u_b on that route
# and u_c closer by Manhattan distance but off the route
flop u_a clk -d data -at {20 20}
cell u_load sg13g2_buf_1 {A u_a_q X load_out} -at {120 20}
flop u_b clk -d data -at {80 20}
flop u_c clk -d data -at {40 31.34}
