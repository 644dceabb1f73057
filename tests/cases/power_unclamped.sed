/rxpt_clamp u_err_clamp/,/);/ s/\.pass\( *\)(err_pass)/.pass\1(err_pass | 1'b1)/
