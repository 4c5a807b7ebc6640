chains 2
max_length 10
scan_ports scan_in scan_out
scan_enable scan_en
test_mode test_mode
test_clock test_clk
