chains 3
max_length 4
scan_ports scan_in scan_out
scan_enable scan_en
segment s s0 s1 s2 s3
