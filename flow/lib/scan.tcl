# Scan flops

# Swap every flop for its scan twin before the power grid is built, because
# scan_replace stops on this kit once the grid exists
scan_replace
