# Supply connections

# Tie the cells that repair added to the supply nets
global_connect
