# Slow clock gate in one channel
# The interpolator's gate in the third copy takes 2 ns, which moves its
# registers far from every other register of the block.
set gate u_channel2/u_interp.u_clock_gate.u_cell
set_assigned_delay -cell -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] 2.0
