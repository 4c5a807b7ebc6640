chains 1
max_length 10
scan_ports scan_in scan_out
scan_enable scan_en
test_mode test_mode
test_clock test_clk
segment s a2 b0 a3
