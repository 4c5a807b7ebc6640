chains 1
max_length 4
scan_ports scan_in scan_out
scan_enable scan_en
