/^COMPONENTS /,/^END COMPONENTS/ s/^\(    - u_tile_7 [A-Za-z0-9_]* + FIXED ( -*[0-9]* -*[0-9]* )\) N ;/\1 FN ;/
