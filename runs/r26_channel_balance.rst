r26: the channel's clock balanced on estimates
==============================================

``make signoff`` ran on a clone of ``fc1cbdf`` in r25's build folder, so
both levels up to detailed routing are r24's databases and the channel's
ECO ran again. The commit lowered the ECO's balance target from 0.5 to
0.45 ns, to leave room for the 0.118 ns that the flat check read above the
ECO's own figure in r25, and gave registers short of setup a later clock
in up to three passes at a 0.3 ns target.

Cause
-----

The lower target moved more late leaf buffers one stage up, which loaded
their new parent nets and made the latest pin later, so the ECO then had to
delay most of the tree::

    clock balance round 1: 4012 pins from 1.594 to 2.294 ns, skew 0.701 ns
    clock balance round 2: 4012 pins from 1.554 to 2.279 ns, skew 0.725 ns
    gave 656 groups of early clock pins a buffer
    gave 70 groups of early clock pins a buffer
    clock balance round 5: 4012 pins from 1.819 to 2.279 ns, skew 0.460 ns

Those figures rest on placement estimates of the new clock nets. The
channel's final database, timed again on its extracted wiring in a separate
session, gave a spread of 0.709 ns on the same measure (latest arrival,
Liberty 0.1.4) and 0.669 ns on the flat check's measure (midpoint of early
and late arrival, Liberty 0.1.3). The estimate had read the spread
0.25 ns narrow.

=================================  ===========  ===========
figure                             r25          r26
=================================  ===========  ===========
balance buffers                    115          726
spread, ECO's estimate             0.499 ns     0.460 ns
spread, extracted (0.1.3 midpoint) not taken    0.669 ns
setup on 0.1.4, extracted          -0.062 ns    -0.069 ns
channel power, workload            63.15 mW     66.28 mW
=================================  ===========  ===========

The channel still signed off (``SIGNOFF PASS ssp_channel_125``, setup
+0.239 ns, hold +0.046 ns, port skew 0.320 ns).

Fix
---

``d192cd3`` takes the balance before routing back to 0.5 ns and balances
again in each repair round on the extracted wiring, where the spread is
measured and not estimated, to 0.55 ns on the latest arrival at 0.1.4.
The run was stopped in the top's ECO, to give its cores to r27.

Not run
-------

The top's sign-off and the project's scripts on r26's databases.
