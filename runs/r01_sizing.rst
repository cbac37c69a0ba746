r01: first synthesis of the channel at three multiplier counts
================================================================

The channel was synthesized by the flow (``make sizing``) from copies of the
package with ``INTERP_MULTIPLIERS`` set to 3, 4 and 6, on the RTL of commit
da917ab. Cells are counted as sign-off counts them, without buffers and ties,
and also with them.

===  ======  ========  =====  =====================
M    cells   buffers   ties   without buffers, ties
===  ======  ========  =====  =====================
3    37,777  7,905     2      29,870
4    43,240  9,028     2      34,210
6    77,660  39,633    2      38,025
===  ======  ========  =====  =====================

The plan's 18,000 cells is nearest at M = 3, by either count, so the package
was set to 3 (commit ee493a7). The testbench's workload then measured 771
cycles a pulse, inside the 796 that three multipliers allow. The channel is
still 1.7 times the planned size, so the plan's sizes were corrected to the
measured ones rather than cutting function.

At M = 6 ABC left 39,633 buffers, five times as many as at M = 3. That count
was not investigated further, since M = 6 was not chosen.
