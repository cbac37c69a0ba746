r16: the top's ECO with diodes at the channels
==============================================

The stricter antenna deck, which does not count a driver that only a higher
metal joins, was run on the top's GDS of r14 (the GDS of r15 too) for the
first time. Before the ECO, on r13, it had reported three gates at
cumulative ratios of 200.7 to 201.1 against 200, within the 220 that may
stand. After the ECO it reported nine more:

=================  ===================  =======================  ==========
gate               input net            driver                   ratio
=================  ===================  =======================  ==========
``wire12105``      ``cprof_data[6]``    ``u_channel0``           248.4
``wire12112``      ``cprof_data[18]``   ``u_channel0``           271.2
``wire12137``      ``cprof_data[43]``   ``u_channel0``           202.3
``wire12125``      ``channel_done[1]``  ``u_channel1``           240.5
``wire12127``      ``cprof_data[200]``  ``u_channel3``           237.8
``wire12117``      ``cprof_data[202]``  ``u_channel3``           234.1
``wire12110``      ``cprof_data[199]``  ``u_channel3``           221.8
``wire12123``      ``cprof_data[210]``  ``u_channel3``           301.4
``wire12143``      ``channel_done[3]``  ``u_channel3``           208.0
=================  ===================  =======================  ==========

Each is a buffer that the ECO's repair added beside a channel's south edge
on a net that a channel output drives. The channel's abstract has no
antenna areas, so neither the router's antenna check nor ``signoff`` sees
these gates at risk. The flow puts a diode beside every such gate before
global routing (``flow/ssp_top/antenna.tcl``), but the ECO did not.

Fix
---

``eco_partition_antennas`` in ``flow/lib/eco.tcl`` (commit ``08cccbe``)
places a diode beside every gate on a net that the ECO changed and that a
channel output drives, and beside a channel input whose net the ECO
changed, unless a diode stands within 10 µm. The top's ECO calls it before
each legalization.

Trial
-----

The top's ECO stage of ``08cccbe`` ran by its own commands (``eco_steps``
of ``flow/eco.mk``, four routing threads) on a copy of the routed top of
r13, with the channel of r11. It placed 75 diodes before its first route
and none in its rounds, whose repairs touched no channel net::

    round 1 on the extracted wiring: setup -0.284 ns (2 endpoints failing), hold 0.083 ns (0 failing), ...
    round 2 on the extracted wiring: setup 0.109 ns (0 endpoints failing), hold 0.083 ns (0 failing), ...
    round 3 on the extracted wiring: setup 0.296 ns (0 endpoints failing), hold 0.083 ns (0 failing), ...

``signoff run signoff/ssp_top.toml -j 6`` on the result::

    SIGNOFF PASS ssp_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

=================================  ==============  ==============
figure                             r14 and r15     r16
=================================  ==============  ==============
setup slack, slow corner           +0.254 ns       +0.296 ns
hold slack, fast corner            +0.083 ns       +0.083 ns
cell area                          533,130 µm²     533,530 µm²
stricter antenna deck, gates       12              3
worst cumulative ratio             301.4           201.1
=================================  ==============  ==============

The three gates left are those of r13 before the ECO, within 220.

The same session also ran the channel's ECO of ``26e1237``, which reads the
channel's constraints again on its extracted wiring, on a copy of the
routed channel of r11. It wrote the same database as r11 (SHA-256
``28208215...``).

What was not run
----------------

r16 is a trial on copies of the build folders, not a clean-checkout run.
Flat timing, the clock tree and IR scripts were not run on it, and its
database is not the final one of any recorded ``make signoff``.
