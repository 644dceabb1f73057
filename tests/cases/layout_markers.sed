s/router_markers [0-9]*/router_markers 3/
