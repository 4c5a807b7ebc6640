chains 1
max_length 12
scan_ports scan_in scan_out
scan_enable scan_en
test_mode test_mode
test_clock test_clk
segment seg_same a_r0 a_r1
segment seg_rise b_r0 a_r2
segment seg_fall a_f0 b_f0
segment seg_rise_fall a_r3 a_f1
segment seg_cross a_r4 b_f1
segment seg_fall_rise a_f2 b_r1
