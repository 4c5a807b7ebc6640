chains 1
max_length 12
scan_ports scan_in scan_out
scan_enable scan_en
test_mode test_mode
test_clock test_clk
segment cross a7 b0
