# Dont-touch scan-out net

design dont_touch_end -die {160 80}

input clk -at {0 40}
input rst_n -at {0 10}
input scan_en -at {0 70}
input scan_in -at {0 25}
output scan_out -at {160 60}

# Place the last flop near the scan-in port, so that only the rule puts it last
flop dt_end clk -q scan_out -at {20 20}
dont_touch net scan_out
foreach index {0 1 2 3 4} {
    flop f$index clk -at [list [expr {30 + 22 * $index}] 50]
}
