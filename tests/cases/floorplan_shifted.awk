# Moves u_tile_0 12 um east in the placed top, past the margin of its pads, so that its west column of
# sites no longer lies wholly over it and it keeps two of its three VDD_RX pads.
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && $1 == "-" && $2 == "u_tile_0" {
    for (i = 1; i <= NF; i++) {
        if ($i == "(") { $(i + 1) = $(i + 1) + 12000; break }
    }
}
{ print }
