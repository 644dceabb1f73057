0,/^( *)XNOR2(x[0-9p]+_ASAP7_75t_[A-Z]+ +\\u_tile_sum\.)/s//\1XOR2\2/
