# Router scan chains

chains 16
max_length 531
scan_ports scan_in scan_out
scan_enable scan_en
test_mode test_mode
test_clock test_clk

# The status word shifts out on status_data, bit 0 towards bit 31
segment status {status_shift_q[*]*}
