r18: release 1.0 rebuilt from a clean checkout
==============================================

``make signoff`` ran on a clean clone of commit ``a7fbb44``, whose build
inputs are those of release 1.0 (``747ac5e``), with ``build/`` a link to an
empty cache folder on a new machine and an empty home folder. It took 127
minutes and ended with exit status 0. Release 1.1 is built on this build
folder (run r19), so this run also shows that ``make`` still rebuilds
release 1.0 bit for bit.

::

    SIGNOFF PASS ssp_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ssp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SCAN PASS ssp_channel: 4 chains, up to 962 shift cycles
    SCAN PASS ssp_top: 20 chains, up to 1071 shift cycles

=====================================  =========================  =========================
final database                         r17 (release 1.0)          r18
=====================================  =========================  =========================
``ssp_channel`` eco/6_final.odb        ``28208215b2f91855...``    ``28208215b2f91855...``
``ssp_top`` eco/6_final.odb            ``6da6ad0a4eedf1ad...``    ``6da6ad0a4eedf1ad...``
=====================================  =========================  =========================

Every figure that the runs recorded in runs/signoff.csv is the same as
r17's, so the file did not change. The project's scripts gave r17's figures
too: flat setup +0.007 ns and hold +0.024 ns, insertion 4.222 ns slow and
2.095 ns fast, skew 0.469 ns in a channel and 0.756 ns across the block,
combined drop VDD 5.19 mV and VSS 4.77 mV. Flat timing still read the kit's
Liberty 0.1.4 in this run. On the same sign-off folders, the flat session of
``7c8ad54`` judges revision 0.1.3, as sign-off does, and gives +0.209 ns
setup and +0.024 ns hold, with 0.1.4's +0.007 ns and +0.024 ns as its second
figure.
