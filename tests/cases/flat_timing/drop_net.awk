# ============================================================================
# drop_net.awk
# Drops the first loaded net from a SPEF
# ============================================================================

/^\*D_NET/ {
    block = $0 "\n"
    inside = 1
    next
}

inside {
    block = block $0 "\n"
    if (($1 == "*I" && $3 == "I") || ($1 == "*P" && $3 == "O")) {
        loaded = 1
    }
    if ($1 == "*END") {
        if (loaded && !dropped) {
            dropped = 1
        } else {
            printf "%s", block
        }
        inside = 0
        loaded = 0
    }
    next
}

{
    print
}
