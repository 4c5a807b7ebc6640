# Dont-touch flop on the scan-in port

design dont_touch_start -die {160 80}

input clk -at {0 40}
input rst_n -at {0 10}
input scan_en -at {0 70}
input scan_in -at {0 25}
output scan_out -at {160 25} -tie lo

# Place the linked flop far from the port, so that only the rule puts it first
flop dt_first clk -scd scan_in -sce scan_en -at {130 50}
dont_touch inst dt_first
foreach index {0 1 2 3 4} {
    flop f$index clk -at [list [expr {15 + 22 * $index}] 20]
}
