s/unrouted_nets [0-9]*/unrouted_nets 1/
