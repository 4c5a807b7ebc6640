# Router scan chains

chains 16
max_length 531
scan_ports scan_in scan_out
scan_enable scan_en
test_mode test_mode
test_clock test_clk

# The status word shifts out on status_data, bit 0 towards bit 31
segment status {status_shift_q[*]*}

# Cut each 129- or 131-flop FIFO entry gate into eight regions of 16 or 17 flops, 235 clones in all
clone_gates 150 16
