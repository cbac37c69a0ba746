r21 to r23: first builds at 8.0 ns
==================================

Three ``make signoff`` runs on clean clones stopped before sign-off. Each
stop, its cause and the fix that the next run took:

- r21 (``0bbaad6``): the channel's ECO stopped in its repair on the
  extracted wiring (RSZ-0074) while it repaired the flow-only paths from
  ``scan_en`` into the falling-edge macro input registers. The channel's
  flow constraints now leave ``scan_en``'s setup to the shift mode, as the
  top's do (``0ae1c03``).
- r21: the top's global route overflowed in 4 cells over the weight table,
  on the net from ``write_data_q[24]``, a falling-edge register that the
  placer had left 700 um from its pin. Every SRAM register was then placed
  at its pin (``0ae1c03``).
- r22 (``0ae1c03``): the channel's sign-off failed only its ``rtl`` check.
  355 of 4,370 registers' next states and 188 macro inputs differed from
  the RTL, all behind the retimed multipliers, phase generator and
  rotation, while equivalence with the synthesized netlist, the bench,
  gate-level simulation and all 70 outputs passed. The same check on the RTL
  before the retiming, with its own placed netlist, passed. The retiming was
  taken back (``0aa0353``).
- r22: the top's global route overflowed in 11 cells over the weight table.
  Its 456 registers at the pins filled the 60 um column beside it to 78%.
  The column was widened to 150 um (``b70ffd2``).
- r23 (``b70ffd2``): the top's global route still overflowed, in 256 cells
  after 25 iterations, at x 3,100 to 3,400 um and y 800 to 1,100 um, on
  desc_dist's and the table's nets. The top's registers are left to the
  placer, as in release 1.0, and the column is back at 60 um (``c2dd8e4``).
  A trial of that placement on the placed channel's views routed globally
  with no overflow after 14 extra iterations.

Apart from the ``rtl`` check, r22's channel passed every check of
``signoff/ssp_channel_125.toml``, with setup +0.248 ns and hold +0.099 ns on
the retimed RTL. The channel's placement keeps its registers at their SRAM
pins (496 in r22).
