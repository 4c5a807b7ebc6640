chains 1
max_length 10
scan_ports scan_in scan_out
scan_enable scan_en
segment join g3 h0
