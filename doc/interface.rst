Yellowthroat-SSP interface
==========================

Yellowthroat-SSP plays back scattering-center signatures for four radar target
channels. You send it one descriptor per channel for every pulse, keep its
center windows filled over the table-load stream, program its weight table and
carrier steps over AXI4-Lite, and take one composite range profile per pulse
from the profile stream. This page gives everything that is visible at the
ports of ``ssp_top`` and of the channel partition ``ssp_channel``, and the
arithmetic that turns records into a profile, bit for bit.

Top-level ports
---------------

==========================  =====  ======  =========  ====================================
port                        dir    edge    clock      meaning
==========================  =====  ======  =========  ====================================
``core_clk``                in     west    --         core clock
``reg_clk``                 in     west    --         register clock
``scan_clk``                in     west    --         scan shift clock
``core_rst_n``              in     west    async      core reset
``reg_rst_n``               in     west    async      register reset
``test_mode``               in     west    static     selects ``scan_clk`` and bypasses
                                                      the reset synchronizers
``scan_en``                 in     west    scan_clk   scan shift enable
``scan_in[19:0]``           in     west    scan_clk   chains 0 to 3 in the top, chains
                                                      4i+4 to 4i+7 through channel i
``scan_out[19:0]``          out    west    scan_clk
``mbist_en``                in     west    async      BIST request, sampled after a core
                                                      reset
``mbist_done``              out    west    core_clk   BIST finished at every level
``mbist_fail``              out    west    core_clk   a macro failed BIST
``desc_valid``              in     north   core_clk   descriptor stream
``desc_ready``              out    north   core_clk
``desc_data[127:0]``        in     north   core_clk
``tload_valid``             in     north   core_clk   table-load stream
``tload_ready``             out    north   core_clk
``tload_data[63:0]``        in     north   core_clk
``tload_last``              in     north   core_clk
``s_axil_awvalid``          in     north   reg_clk    AXI4-Lite write address
``s_axil_awready``          out    north   reg_clk
``s_axil_awaddr[11:0]``     in     north   reg_clk
``s_axil_wvalid``           in     north   reg_clk    AXI4-Lite write data
``s_axil_wready``           out    north   reg_clk
``s_axil_wdata[31:0]``      in     north   reg_clk
``s_axil_wstrb[3:0]``       in     north   reg_clk
``s_axil_bvalid``           out    north   reg_clk    AXI4-Lite write response
``s_axil_bready``           in     north   reg_clk
``s_axil_bresp[1:0]``       out    north   reg_clk
``s_axil_arvalid``          in     north   reg_clk    AXI4-Lite read address
``s_axil_arready``          out    north   reg_clk
``s_axil_araddr[11:0]``     in     north   reg_clk
``s_axil_rvalid``           out    north   reg_clk    AXI4-Lite read data
``s_axil_rready``           in     north   reg_clk
``s_axil_rdata[31:0]``      out    north   reg_clk
``s_axil_rresp[1:0]``       out    north   reg_clk
``prof_valid``              out    south   core_clk   composite profile stream
``prof_ready``              in     south   core_clk
``prof_data[63:0]``         out    south   core_clk
``prof_last``               out    south   core_clk
==========================  =====  ======  =========  ====================================

Clocks and resets
-----------------

==============  ========  =========  ===============================================
port            period    domain     notes
==============  ========  =========  ===============================================
``core_clk``    8.0 ns    core       datapath, all memories, memory BIST
``reg_clk``     16.0 ns   register   AXI4-Lite slave and register file
``scan_clk``    40 ns     scan       scan shift only
``core_rst_n``            core       active low, asynchronous at the pin
``reg_rst_n``             register   active low, asynchronous at the pin
==============  ========  =========  ===============================================

These are the periods of the 125 MHz grade, release 1.2, for a 2.0 GS/s
converter. The same block runs at 115 MHz (8.695 ns and 17.39 ns) for a
1.84 GS/s converter, as releases 1.0 and 1.1 did, and every cycle count in
this document holds at both.

``reg_clk`` must be ``core_clk`` divided by two from the same source, with
its rising edges on every second rising edge of ``core_clk``. Paths between
the two domains are timed as synchronous paths and have no synchronizers, so
the skew between the two clock pins is a chip requirement (see the integration
notes in the plan). Both clocks must run through every reset.

Each reset is synchronized to its own clock, in the top and in each channel.
Assertion and release both take effect on a clock edge, two edges after the
pin changes. Hold a reset pin low for at least two cycles of its clock. In
``test_mode`` the reset pin drives its domain directly.

A reset of the core domain alone:

* clears every descriptor, load and profile in flight, the ordering counts, the
  profile ping-pong state and the composite-profile count;
* holds ``desc_ready``, ``tload_ready`` and ``prof_valid`` low until the core
  domain is ready again (see Start-up);
* leaves the center banks and the weight table as they were. A table load cut
  by the reset may have written any prefix of its records, so you must send
  that load again, from its header;
* ends a composite profile that was being sent without ``prof_last``. The next
  beat after the reset belongs to a new profile;
* clears ``CLIP``, which reads zero while the reset lasts;
* leaves the register domain running. An access to the weight-table window
  answers ``SLVERR`` if the core domain is not ready at the edge at which a
  register read samples, or leaves ready before the access completes.
  Otherwise it answers ``OKAY``. A write that finds the core domain not ready
  at that edge has no effect, and a read answered ``SLVERR`` returns zero.
  Registers of the register domain answer as usual, and ``STATUS`` shows
  ``core_ready`` low.

A reset of the register domain alone:

* returns ``CARRIER_STEP`` to zero and drops an AXI transaction in progress
  without a response. All AXI ready and valid outputs are low while it lasts,
  and an access whose valids are high from the first ``reg_clk`` cycle after
  it ends is taken as by an idle port;
* leaves ``STATUS``, ``PROFILE_COUNT`` and ``CLIP`` as they are, because the
  core domain keeps them;
* leaves the core domain running. Descriptors accepted from the ``core_clk``
  edge at which the reset takes effect until it ends carry a carrier step of
  zero. A weight-table write that was already handed to the core domain
  completes there, and its response is lost.

Start-up and memory BIST
------------------------

After the core reset is released, each level first runs memory BIST if
``mbist_en`` is high, then writes zero to every bin of every channel (256
cycles). Only then is the core domain ready: ``desc_ready`` and
``tload_ready`` can rise and ``STATUS.core_ready`` reads 1. Both readies are
first high at the 269th rising ``core_clk`` edge after the release, so a beat
can transfer on that edge (5,394 with BIST). With ``test_mode`` high the reset
synchronizers are bypassed, and the readies are first high at the 267th edge
(5,392 with BIST).

``mbist_en`` is sampled once, after the release of the core reset. It must be
stable from four ``core_clk`` cycles before the release until
``mbist_done`` rises, or, when it is low at the release, until ``desc_ready``
rises. A change of ``mbist_en`` at any other time has no effect until the next
core reset, so BIST never starts with traffic queued. Memory BIST runs a
March C- test (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) on
all 19 macros at once, through their BIST ports.

=================  ================================================================
signal             meaning
=================  ================================================================
``mbist_done``     1 once BIST has finished in the top and in all four channels;
                   held until the next core reset. 0 when BIST was not selected.
``mbist_fail``     1 if any macro failed any read of the test; valid when
                   ``mbist_done`` is 1
=================  ================================================================

BIST overwrites every macro. After it, the bins are cleared as after any
reset, and you must load the center windows and the weight table again.

Streams
-------

Every stream is valid/ready: a beat is transferred in a cycle in which both
are high at a rising edge of ``core_clk``. Once valid is high it must stay high
with stable data until the beat is transferred. Every input goes straight into
a register and every output comes straight from one.

Descriptor
~~~~~~~~~~

One 128-bit beat on ``desc_data`` per descriptor.

===========  ==============  =========================================================
bits         field           meaning
===========  ==============  =========================================================
[1:0]        channel         target channel 0 to 3
[7:2]        --              ignored
[15:8]       center_count    centers to play, 0 to 128. Values above 128 play 128
[17:16]      az_cell         lower azimuth cell of the blend, 0 to 3 in the window.
                             The upper cell is ``(az_cell + 1) mod 4``
[21:18]      az_frac         azimuth fraction, in sixteenths of a cell
[25:22]      el_frac         elevation fraction, in sixteenths of a cell
[31:26]      --              ignored
[55:32]      range_offset    signed, in bins with 15 fraction bits (Q9.15)
[63:56]      --              ignored
[79:64]      doppler_phase   added to every center's phase, 65,536 units per turn
[95:80]      gain            unsigned, Q1.15 (32,768 is unity)
[127:96]     --              ignored
===========  ==============  =========================================================

You must send descriptors pulse by pulse: one for every channel for pulse n,
in any channel order, before any for pulse n+1. A channel with no target takes
a descriptor with ``center_count`` of zero and returns a zero profile.
How many descriptors the top takes ahead of the channels is free, so follow
``desc_ready``.

Table load
~~~~~~~~~~

A load packet is a header beat followed by zero or more record beats on
``tload_data``. ``tload_last`` marks the last beat of the packet, which is the
header itself for a packet with no records.

Header beat:

===========  ==============  =========================================================
bits         field           meaning
===========  ==============  =========================================================
[1:0]        channel         target channel
[7:2]        --              ignored
[17:8]       start_address   window address of the first record, 0 to 1,023
[63:18]      --              ignored
===========  ==============  =========================================================

Each record beat writes one center record at the next window address, from
``start_address`` upward, wrapping from 1,023 to 0.

Center window and records
~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel holds a window of four azimuth cells by two elevation cells, each of
up to 128 centers. Window address ``{az_cell[1:0], el_row, center[6:0]}``
holds center ``center`` of cell ``(az_cell, el_row)``. Even azimuth cells lie
in center bank 0 and odd ones in bank 1, at bank address
``{az_cell[1], el_row, center[6:0]}``.

===========  ==============  =========================================================
bits         field           meaning
===========  ==============  =========================================================
[15:0]       amp_i           signed in-phase amplitude
[31:16]      amp_q           signed quadrature amplitude
[55:32]      range           unsigned, in bins with 15 fraction bits (Q9.15)
[63:56]      --              stored, never read
===========  ==============  =========================================================

Profile
~~~~~~~

A composite profile is 256 beats on ``prof_data``, beat i carrying bins 2i and
2i+1. ``prof_last`` marks beat 255.

===========  =========================================================
bits         field
===========  =========================================================
[15:0]       I of bin 2i, signed
[31:16]      Q of bin 2i, signed
[47:32]      I of bin 2i+1, signed
[63:48]      Q of bin 2i+1, signed
===========  =========================================================

Profiles leave in pulse order. Each is the saturated sum of the four channel
profiles of one pulse. The block holds two composite profiles (ping-pong)
and up to five beats of a third in its output stage. A stalled ``prof_ready``
stalls the channels' readout only once both buffers are full.

Order of loads and descriptors
-------------------------------

Loads and descriptors for one channel take effect in the order in which the
top accepted them. A descriptor is accepted with its beat. A load is accepted
with its header beat. When a descriptor and a load header for one channel are
accepted in the same cycle, the descriptor comes first.

* A descriptor reads only the records written by the loads accepted before
  it, and none written by a load accepted after it.
* A load waits until every descriptor accepted before it has finished its
  center reads. Its records are then written, and every descriptor accepted
  after it waits until its last record is written.

So you can send a load at any time. A load that replaces records still needed
by queued pulses waits for them, and a pulse sent after a load always sees all
of its records. A load in progress holds the shared load bus, so loads for the
other channels wait behind it.

To carry the order across the partition boundary, the top counts the accepted
descriptors and loads of each channel (16 bits, wrapping). Each channel
descriptor packet carries the count of loads accepted before it, and each
channel load header carries the count of descriptors accepted before it, the
one accepted in the same cycle included. The channel compares these with its
own counts of finished center reads and written loads.

Weight table and descriptors
-----------------------------

The weight table has 256 entries of four 16-bit weights, at index
``{el_frac, az_frac}``. The top reads the entry for a descriptor after
accepting it. An AXI write commits a whole entry when its high word is
written. A descriptor accepted after the write's response (``BVALID``) uses the
new entry, and one accepted before the address or data of that write was
accepted uses the old one. For a descriptor accepted in between, the order is
free: it uses either the old or the new entry, never a mix.

AXI4-Lite register port
-----------------------

The port is an AXI4-Lite slave on ``reg_clk`` with a 12-bit byte address and
32-bit data. It takes one transaction at a time. When a read and a write are
both waiting, the write goes first. The port chooses at the ``reg_clk`` edge
of the previous response handshake, or, when idle, at the first edge at which
it sees a valid. A write is taken once ``awvalid`` and ``wvalid`` are both
high, and a read only while neither ``awvalid`` nor ``wvalid`` is high.
``wstrb`` selects the bytes written. Address bits [1:0] are ignored, so every
access is to a whole word. An access to an address that is not listed reads
zero, ignores the write and answers ``OKAY``. A write to a read-only register
is ignored and answers ``OKAY``. Register bits that the table does not list
read zero.

========  ==================  ======  ===========  ===========================================
address   name                access  reset        meaning
========  ==================  ======  ===========  ===========================================
0x000     ``ID``              RO      0x5353_5002  block identifier and version
                                                   (0x5353_5001 in release 1.0)
0x004     ``STATUS``          RO      0            [0] core_ready, [1] mbist_done,
                                                   [2] mbist_fail
0x008     ``PROFILE_COUNT``   RO      0            composite profiles sent since the last
                                                   core reset, 32 bits, wrapping
0x00C     ``CLIP``            RW1C,   0            [0] a composite profile was clipped
                              RO                   since bit 0 was last cleared,
                                                   [31:16] clipped profiles since the last
                                                   core reset, 16 bits, wrapping
0x010     ``CARRIER_STEP0``   RW      0            [15:0] carrier phase step of channel 0
0x014     ``CARRIER_STEP1``   RW      0            channel 1
0x018     ``CARRIER_STEP2``   RW      0            channel 2
0x01C     ``CARRIER_STEP3``   RW      0            channel 3
0x800     ``WEIGHT``          RW                   weight table, 0x800 to 0xFFF
========  ==================  ======  ===========  ===========================================

A read returns the register as it stands after the ``core_clk`` edge one
core period after its address handshake. Outside the weight window,
``rvalid`` rises one core period after that edge. ``PROFILE_COUNT`` counts a
profile at the ``core_clk`` edge after the one that transfers its
``prof_last`` beat.

Entry e of the weight table lies at ``0x800 + 8e`` (low word) and
``0x804 + 8e`` (high word), each weight unsigned, Q1.15 (32,768 is unity):

============  ========  ==========================================================
word          bits      weight
============  ========  ==========================================================
low           [15:0]    ``w00``, cell (az_cell, row 0)
low           [31:16]   ``w10``, cell (az_cell + 1, row 0)
high          [15:0]    ``w01``, cell (az_cell, row 1)
high          [31:16]   ``w11``, cell (az_cell + 1, row 1)
============  ========  ==========================================================

Writes to either word of the window go into one 64-bit staging register, byte
by byte as ``wstrb`` selects. A write to a low word stops there. A write to a
high word then writes the whole staging register into the entry, and answers
once the entry is written. A byte that the high-word write does not select
keeps its last staged value. A read of either word reads the entry from the
table. The weight table is uninitialized after power-up and after BIST.
Neither reset clears the staging register. A write that answers ``SLVERR``
because the core domain is not ready at the edge at which a register read
samples leaves it unchanged. A high-word write that a core reset cuts off has
already staged its bytes, and a write that a register reset drops may or may
not have.

Descriptor lookups have priority at the weight table. An AXI access to the
window waits for at most one ``core_clk`` cycle for a lookup, which can delay
its response by one ``reg_clk`` cycle. A core reset during a weight write
answers ``SLVERR``, and the entry may or may not have been written.

``CARRIER_STEP`` is an unsigned phase step per bin. It is read when a
descriptor is accepted, and its value then goes with that descriptor. A
descriptor accepted after a ``CARRIER_STEP`` write's response uses the new
value, one accepted before its address and data were taken uses the old one,
and one accepted in between uses either.

Profile clip status
~~~~~~~~~~~~~~~~~~~

``CLIP`` tells you whether the final ``sat16`` of the composite profile
limited any value. It exists from release 1.1, whose ``ID`` reads
0x5353_5002. In release 1.0 address 0x00C reads zero.

A composite profile is clipped when at least one of its I or Q sums lies
outside -32,768 to 32,767 before ``sat16``. It counts once, when its last
beat has been summed, however many of its values were limited.
``CLIP[31:16]`` then increments and ``CLIP[0]`` is set, both at the same
``core_clk`` edge, before the profile's ``prof_last`` beat leaves the block.
A read of ``CLIP`` always returns bit 0 and the count from one ``core_clk``
edge. Note that ``PROFILE_COUNT`` counts a profile only once it has been
sent, so the clip count can include up to three profiles that are not yet
sent: two in the ping-pong buffers, and a third of which up to five beats wait
in the output stage.

A write with ``wstrb[0]`` and ``wdata[0]`` set clears bit 0, once, before the
write's response. Any other write to ``CLIP`` changes nothing, and no write
changes the count. You find the profiles clipped between two reads as the
difference of their counts, modulo 2^16, so a profile that clips between your
read and your clear is never lost. When the clear and the count of a clipped
profile fall on the same ``core_clk`` edge, the profile wins: bit 0 reads 1
and the count includes it.

A clearing write acts on one ``core_clk`` edge only, one core period after the
``reg_clk`` edge that takes its address and data, and so one core period
before the ``reg_clk`` edge at which ``bvalid`` rises. ``awready`` and
``wready`` rise together, so address and data are always taken on the same
edge. A clipped profile counted on the clear's edge or later leaves bit 0 set,
and one counted earlier is cleared.

``CLIP`` is kept in the core domain, like ``STATUS`` and ``PROFILE_COUNT``. A
core reset clears both fields, ``CLIP`` reads zero while the core domain is in
reset, and a profile that the reset cuts off is not counted. A write to
``CLIP`` during a core reset answers ``OKAY`` and has no effect. A register reset
leaves ``CLIP`` as it was. A clearing write that a register reset cuts off may
or may not have cleared bit 0.

Arithmetic
----------

A channel plays the centers of a pulse in order, center 0 first. For center c
it reads the records r00 at ``(az_cell, 0)``, r10 at ``(az_cell + 1 mod 4,
0)``, r01 at ``(az_cell, 1)`` and r11 at ``(az_cell + 1 mod 4, 1)``, and takes
the weights w00, w10, w01 and w11 of the pulse's entry. All shifts are
arithmetic (rounding toward minus infinity), ``sat16`` limits a value to
-32,768 to 32,767, and every intermediate is exact.

Blend::

    ib = sat16((w00*i00 + w10*i10 + w01*i01 + w11*i11 + 2^14) >> 15)
    qb = sat16((w00*q00 + w10*q10 + w01*q01 + w11*q11 + 2^14) >> 15)
    rb = (w00*r00 + w10*r10 + w01*r01 + w11*r11) >> 15          (unsigned)

Gain and total range::

    ig = sat16((ib * gain + 2^14) >> 15)
    qg = sat16((qb * gain + 2^14) >> 15)
    t  = rb + range_offset                                       (signed)

Phase, with the carrier step of the descriptor's packet::

    p  = (((t * carrier_step) >> 15) + doppler_phase) mod 2^16

Cosine and sine of p come from a 16-step CORDIC in rotation mode::

    quadrant = p[15:14]
    x = 19898;  y = 0;  z = p[13:0] * 4                 (angle in 2^18 units a turn)
    for k in 0..15:
        if z >= 0:  x, y, z = x - (y >> k), y + (x >> k), z - ATAN[k]
        else:       x, y, z = x + (y >> k), y - (x >> k), z + ATAN[k]
    c0 = sat16(x);  s0 = sat16(y)
    quadrant 0: (c, s) = (c0, s0)      quadrant 1: (c, s) = (-s0, c0)
    quadrant 2: (c, s) = (-c0, -s0)    quadrant 3: (c, s) = (s0, -c0)

    ATAN[k] = round(atan(2^-k) * 2^18 / (2*pi)) =
      32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
      163, 81, 41, 20, 10, 5, 3, 1

The initial 19,898 is 32,767 divided by the CORDIC gain (1.6468), rounded.

Rotation::

    ir = sat16((ig*c - qg*s + 2^14) >> 15)
    qr = sat16((ig*s + qg*c + 2^14) >> 15)

Range split, with ``k = t >> 15`` (signed bin index) and ``f = t mod 2^15``::

    pi = (ir * f + 2^14) >> 15;   pq = (qr * f + 2^14) >> 15
    bin k   += (ir - pi, qr - pq)
    bin k+1 += (pi, pq)

An update to a bin outside 0 to 511 is dropped, each of the two on its own.
Each update adds I and Q with ``sat16``, in center order. The channel profile
is the 512 bins after the last center. Bins start at zero for every pulse.

The composite profile adds the four channel profiles of a pulse, bin by bin,
I and Q each, at full precision, then applies ``sat16`` once.

Channel partition ports
-----------------------

``ssp_channel`` has all its pins on its south edge. Every port is registered
inside the channel, and the top puts a register slice at its own end of every
stream. A table-load slice loads its data register in every cycle in which it
can advance, so ``cload_data`` and ``cload_last`` can change while
``cload_valid`` is low, and the channel acts on them only in a cycle that
transfers a beat. ``cdesc_data`` and ``cdesc_last`` change only with a beat.

====================  =====  =========================================================
port                  dir    meaning
====================  =====  =========================================================
``core_clk``          in     core clock, or the scan clock in shift mode
``core_rst_n``        in     core reset, synchronized inside the channel
``cdesc_valid``       in     channel descriptor packet, four beats
``cdesc_data[63:0]``  in
``cdesc_last``        in     marks beat 3
``cdesc_ready``       out
``cload_valid``       in     channel load packet, header and records
``cload_data[63:0]``  in
``cload_last``        in     marks the last beat
``cload_ready``       out
``cprof_valid``       out    channel profile, 256 beats, in the profile format
``cprof_data[63:0]``  out
``cprof_last``        out    marks beat 255
``cprof_ready``       in
``test_mode``         in     scan test mode
``scan_en``           in     scan shift enable
``scan_in[3:0]``      in     scan chain inputs
``scan_out[3:0]``     out    scan chain outputs
``mbist_en``          in     raw BIST request, synchronized inside the channel
``mbist_done``        out    the channel's BIST has finished
``mbist_fail``        out    a macro of the channel failed
====================  =====  =========================================================

Channel descriptor packet:

=====  =========================================================================
beat   content
=====  =========================================================================
0      descriptor bits [63:0]
1      descriptor bits [127:64]
2      weights: [15:0] w00, [31:16] w10, [47:32] w01, [63:48] w11
3      [15:0] carrier step, [31:16] count of loads accepted before this
       descriptor, [63:32] zero
=====  =========================================================================

Channel load packet: the header carries the top's header fields with, in
[47:32], the count of descriptors accepted before the load. Record beats are
passed unchanged. ``cload_last`` marks the last beat.

A channel takes a new descriptor packet while it holds fewer than two pulses.
A pulse is held from its packet's last beat until its last bin update is
written back, so the pulse being accumulated counts as one of the two. It returns one channel profile per descriptor, in order, and a
descriptor with zero centers returns a zero profile.

A channel starts up as the top does, three cycles ahead of it. Its
``cdesc_ready`` and ``cload_ready`` are first high, together, at the 266th
rising ``core_clk`` edge after the release of ``core_rst_n``, so a beat can
transfer on that edge (5,391 with BIST). With ``test_mode`` high they are
first high two edges earlier. Its ``mbist_done`` rises before them.

Throughput
----------

With M interpolation multipliers a center takes 12 / M cycles, so a pulse of
128 centers takes ``128 * 12 / M`` cycles of accumulation, 256 cycles of
readout and at most 28 cycles of pipeline and handshake. With M = 6 that is
540 cycles, a pulse repetition frequency of 213 kHz. ``ssp_pkg`` sets M in
``INTERP_MULTIPLIERS``.

These counts are the period of back-to-back pulses. A composite profile is
sent once it is whole in its ping-pong buffer. With ``prof_ready`` high, the
last profile beat of an isolated pulse of n centers therefore leaves at most
``n * 12 / M + 573`` cycles after its last descriptor is accepted.
