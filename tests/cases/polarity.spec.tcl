chains 1
max_length 6
scan_ports scan_in scan_out
scan_enable scan_en
