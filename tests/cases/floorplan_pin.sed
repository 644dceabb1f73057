/^    - ad_data\[0\] + NET /,/ PLACED / s/PLACED ( \([0-9]*\) [0-9]* ) N ;/PLACED ( \1 19 ) S ;/
