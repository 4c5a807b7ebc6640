chains 2
max_length 5
scan_ports scan_in scan_out
scan_enable scan_en
