s/^( *)XOR2(x[0-9p]+_ASAP7_75t_[A-Z]+ +\\g_lane\[3\]\.u_lane\.u_prbs_checker\._401_ )/\1XNOR2\2/
