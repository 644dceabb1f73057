/^ss /s/setup_wns_ps [-0-9.]* setup_tns_ps [-0-9.]*/setup_wns_ps -12.5 setup_tns_ps -86.0/
