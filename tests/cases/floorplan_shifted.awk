# Moves u_tile_0 8 um east in the placed top, into its channel, where its west pad column no longer
# lies wholly over it.
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && $1 == "-" && $2 == "u_tile_0" {
    for (i = 1; i <= NF; i++) {
        if ($i == "(") { $(i + 1) = $(i + 1) + 8000; break }
    }
}
{ print }
