chains 4
max_length 14
scan_ports scan_in scan_out
scan_enable scan_en
test_mode test_mode
test_clock test_clk
segment status {status_shift_q[*]*}
