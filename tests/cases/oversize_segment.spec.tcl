chains 2
max_length 6
scan_ports scan_in scan_out
scan_enable scan_en
segment run {u_run.q_reg[*]}
exclude g*
