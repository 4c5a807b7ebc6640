# Straight lines for the repair parasitics

design repair_parasitics -die {1500 400}

input clk -at {0 200}
input rst_n -at {0 20}
input data -at {0 180}

# Run one line along a row, long enough for a slew between 1.5 and 2.5 ns
flop west clk -d data -q across -at {20 200.34}
flop east clk -d across -at {1460 200.34}

# Run one line up a column, with the load's D over the driver's Q
flop south clk -d data -q up -at {700 20.16}
flop north clk -d up -at {715.2 370.44}
