/^    - ad_data\[0\] + NET /,/ \(PLACED\|FIXED\) / s/\(PLACED\|FIXED\) ( \([0-9]*\) [0-9]* ) N ;/\1 ( \2 19 ) S ;/
