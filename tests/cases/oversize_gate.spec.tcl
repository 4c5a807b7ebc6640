chains 2
max_length 6
scan_ports scan_in scan_out
scan_enable scan_en
exclude {u_run.q_reg[*]} "kept off the chains for this case"
exclude f3
