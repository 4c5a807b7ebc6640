chains 64
max_length 1
scan_ports scan_in scan_out
scan_enable scan_en
