chains 2
max_length 12
scan_ports scan_in scan_out
scan_enable scan_en
segment status {u_sr.q_reg[*]*}
segment control u_ctl.c u_ctl.b u_ctl.a
