# ============================================================================
# shift_setup.awk
# Raises the setup requirement of quad_valid by 20 ps in a Liberty model
# ============================================================================

/^ *pin\(/ {
    inside = ($0 ~ /"quad_valid"/)
    setup = 0
}

inside && /timing_type : setup_rising/ {
    setup = 1
}

inside && setup && /values\("/ {
    match($0, /"[-0-9.]+"/)
    value = substr($0, RSTART + 1, RLENGTH - 2) + 20
    $0 = substr($0, 1, RSTART) sprintf("%.5f", value) substr($0, RSTART + RLENGTH - 1)
}

{
    print
}
