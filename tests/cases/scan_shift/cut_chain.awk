# ============================================================================
# cut_chain.awk
# Ties one scan flop's scan input low
# ============================================================================

# The thousandth scan input in the netlist is cut, which splits its chain
# somewhere inside.
/\.SI\(/ && ++flops == 1000 {
    sub(/\.SI\([^)]*\)/, ".SI(1'b0)")
}

{
    print
}
