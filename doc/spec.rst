.. ----------------------------------------------------------------------------
.. spec.rst
.. Ruddock-USRX block specification
.. ----------------------------------------------------------------------------

=====================================
Ruddock-USRX Upstream OFDMA Receiver
=====================================

1 Design
========

Ruddock-USRX is the impulse-gated upstream OFDMA receiver of the DOCSIS 3.1
remote-PHY chip. It takes equalizer input samples from the FFT, two
subcarriers per cycle, and gives six-bit soft bits to the LDPC decoders. One
instance serves all sixteen upstream channels, time-shared, on one 1.125 GHz
clock.

Each beat passes a fixed pipeline that never stalls. The equalizer applies
the user's coefficient for the band, the slicer forms the decision error,
and the impulse detector compares each minislot's error power with the
user's history. A minislot above threshold is erased. Coefficient, history
and timing updates are held until the minislot's decision and are then
applied in stream order, so a hit never corrupts them. An output buffer
absorbs backpressure from the LDPC side and returns credit to the FFT as
``fft_ready``.

The block is hardened flat as one level, ``usrx``, in ASAP7 with seven SRAM
macros. The size parameter ``LANES`` sets the subcarriers per beat and is 2
(section 13). Every figure below is given at ``LANES`` = 2 unless a formula
is shown.

2 Terms
=======

The following terms are used throughout.

=============  ================================================================
Term           Meaning
=============  ================================================================
beat           One transfer on the FFT or LDPC port, ``LANES`` subcarriers
lane           One subcarrier position in a beat, lane 0 in the low bits
minislot       4 or 8 consecutive sample beats (8 or 16 subcarriers) of one
               channel, user and band, from ``ms_first`` to ``ms_last``
run            Consecutive sample beats of one symbol with the same user and
               band (coefficient and history runs) or the same user (timing
               runs). Idle cycles do not end a run.
G              Run spacing, 24 cycles (section 7.4)
W(u, b)        Coefficient of user slot u in band b, complex Q2.13
H(u, b)        Error-power history of user slot u in band b, unsigned 16 bit
T(u)           Phase-slope sum of user slot u, signed 32 bit
cycle n        The n-th clock cycle after the edge at which a beat is
               transferred into the input register (cycle 0)
=============  ================================================================

3 Ports
=======

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``.
The ports at ``LANES`` = 2 are listed in the following table.

=====================  ====  =====  ==========================================
Port                   Dir   Width  Description
=====================  ====  =====  ==========================================
clk                    in    1      Core clock, 1.125 GHz
rst_n                  in    1      Asynchronous reset request, active low
fft_valid              in    1      Beat valid
fft_ready              out   1      Beat accepted at this edge if valid
fft_cfg                in    1      The beat is a configuration packet
fft_i                  in    32     In-phase samples, signed Q1.14 per lane
fft_q                  in    32     Quadrature samples, signed Q1.14 per lane
fft_kind               in    4      Subcarrier type per lane (table below)
fft_bits               in    8      Bits per subcarrier per lane, 2 to 12
fft_chan               in    4      Channel, 0 to 15
fft_user               in    8      User slot, 0 to 255
fft_band               in    4      Band, 0 to 15
fft_ms_first           in    1      First beat of a minislot
fft_ms_last            in    1      Last beat of a minislot
fft_sym_first          in    1      First beat of a symbol of this channel,
                                    always a minislot's first beat
fft_frame_first        in    1      First beat of a frame of this channel,
                                    always with ``fft_sym_first``
ldpc_valid             out   1      Beat valid
ldpc_ready             in    1      Beat taken at this edge if valid
ldpc_cfg               out   1      The beat is a configuration response
ldpc_llr               out   144    Twelve 6-bit LLRs per lane
ldpc_bits              out   8      Valid LLRs per lane
ldpc_chan              out   4      Channel as received
ldpc_user              out   8      User slot as received
ldpc_ms_last           out   1      As received
ldpc_sym_first         out   1      As received
ldpc_frame_first       out   1      As received
ldpc_hit               out   1      The minislot was flagged hit
ldpc_excl              out   2      The lane was excluded
scan_en                in    1      Scan shift enable
scan_mode              in    1      Scan test mode
scan_in                in    8      Scan chain inputs
scan_out               out   8      Scan chain outputs
=====================  ====  =====  ==========================================

Lane l of a vector port occupies bits ``[l*W +: W]`` for a field of W bits.
The subcarrier types are given in the following table.

=========  =======================================================
fft_kind   Type
=========  =======================================================
0          Data subcarrier
1          Pilot with polarity +1
2          Pilot with polarity -1
3          Null subcarrier (excluded from every sum, no LLRs)
=========  =======================================================

The FFT keeps the stream rules of the Ruddock-USRX Interface, section 2.2:
minislots of 4 or 8 consecutive beats with nothing else between their first
and last beat, configuration spacing (section 6.4) and run spacing (section
7.4). Every input passes its port buffer into a flop, and every output comes
from a flop through its port buffer. ``ldpc_ready`` reaches a flop through at most
one gate level.

4 Pipeline
==========

4.1 Stages
----------

Each beat passes the stages below at one beat per cycle. A beat transferred
at rising edge E is held by the input register from E to E+1, which is
cycle 0. A stage in cycle k works between edges E+k and E+k+1 and registers
its result at E+k+1.

=============  ========  =========================================================
Stage          Cycle     Work
=============  ========  =========================================================
Input          0         ``fft_*`` held in flops on the ungated clock
Decode         0         Run detection, configuration decode and register access,
                         channel settings, SRAM address and enable
Memory         1         SRAM read data, write-buffer forwarding, field select,
                         run coefficient and history registered
Equalize       2 to 4    Complex multiply per lane, rounded and saturated;
                         threshold times history beside it
Slice          5         Hard decision, slicer or pilot error, pilot polarity
Power          6 to 7    Squares, error power, exclusion
Sum            8         Minislot error-power sum
Decide         9         Compare, hit flag
Demap          5 to 9    LLRs, noise weight, rounding, 6-bit saturation
Products       6 to 9    Coefficient increments and timing terms
Buffer         10        Output-buffer write, update-queue write
Egress         11 on     Oldest decided entry to the ``ldpc_*`` registers
Update         11 on     Release in stream order after the decision
=============  ========  =========================================================

4.2 Latency
-----------

The first beat of a minislot is ready at the egress in cycle 11 of the
minislot's last beat and is transferred at edge E+13 when ``ldpc_ready`` is
high. The minislot's beats then leave one per cycle, so the last beat of a
minislot of L beats leaves at E+12+L when nothing is ahead of it.

Beats leave in input order at one per cycle, and input is at most one beat
per cycle, so a backlog builds only when a shorter minislot or a
configuration beat follows a longer minislot. With minislots of 4 and 8
beats, the backlog ahead of a minislot's first beat is at most 8 - L
cycles, which gives 20 edges for either length. A response of targets 2 to
5 is known only two cycles after its release, so one behind an 8-beat
minislot holds the beats after it for two more cycles. The last beat of any
minislot is therefore transferred at most

    12 + L + (8 - L) + 2 = 22 edges

after its input edge, against the bound of 24. The workload run measures
22.

5 Arithmetic
============

5.1 Rounding and saturation
---------------------------

Every product is formed at full width, then rounded half up once and
saturated to its output format. Rounding half up of a value v by k bits is
``(v + 2**(k-1)) >> k`` with an arithmetic shift. Saturation clamps to the
format's range, for example -32768 to 32767 for 16 bits.

5.2 Equalizer
-------------

Samples x are signed Q1.14 and coefficients W are signed Q2.13. The
equalized sample y is

    yI = sat16(rnd13(WI*xI - WQ*xQ))
    yQ = sat16(rnd13(WI*xQ + WQ*xI))

in Q1.14, where rnd13 rounds half up by 13 bits. Each sum of two products is
formed exactly before the single rounding.

5.3 Constellations and slicer
-----------------------------

A data subcarrier of b bits (2 to 12) carries nI = ceil(b/2) bits on I and
nQ = floor(b/2) bits on Q. An axis of n bits has L = 2**n levels at odd
multiples of d = 2**(14-n), in Q1.14 units, so every constellation spans
-1 to +1. For odd b the constellation is therefore a rectangle of 2**nI by
2**nQ points (4 by 2 for 8-QAM, 16 by 8 for 128-QAM), with the I levels at
half the spacing of the Q levels.

These constellations and the LLR order of section 5.6 are the block's own.
Their agreement with the QAM constellations and bit labels of the
Data-Over-Cable Service Interface Specifications, DOCSIS 3.1, Physical
Layer Specification has not been established for any b, and for odd b the
rectangle is not claimed to be that specification's constellation.

The slicer decision on an axis of value v is

    k = clamp((v + 16384) >> (15-n), 0, L-1)
    s = (2*k + 1) * d - 16384

The pilot reference is ``p = (+16384, 0)`` for polarity +1 and
``(-16384, 0)`` for polarity -1. The decision error is ``e = sat16(y - s)``
on each axis for data and ``e = sat16(y - p)`` for pilots. Null subcarriers
have no error.

5.4 Error power and exclusion
-----------------------------

The error power of a non-null subcarrier is

    P = min(65535, (eI*eI + eQ*eQ + 2048) >> 12)

A non-null subcarrier is excluded when the channel's exclusion is enabled
and P is greater than the channel's exclusion threshold X. An excluded data
subcarrier gets zero LLRs. An excluded pilot gives no coefficient increment
and no timing product, and is not stored as the previous pilot.
``ldpc_excl`` is set for every excluded lane, data or pilot, in hit
minislots too.

5.5 Impulse decision
--------------------

The minislot sum S is the sum of P over every non-null subcarrier of the
minislot, excluded ones included, as an unsigned 20-bit value. The
exclusion threshold therefore only removes single subcarriers, and an
impulse that excludes every subcarrier still gives a large S. The minislot
is hit when detection is enabled and

    4 * S > T_hit * H

where T_hit is the channel's 8-bit hit threshold in quarters and H is the
history H(u, b) read at the start of the run (section 7.1). A hit minislot
gets zero LLRs on every lane and ``ldpc_hit`` on every beat. A minislot
without a data or pilot subcarrier has S = 0 and is clean; it has measured
nothing, so it leaves the history unchanged (section 5.9).

5.6 LLRs
--------

The LLRs of an axis of n bits with value v follow the max-log rule for
Gray-coded levels in its piecewise-linear form. The axis metrics are::

    m1     = v
    m(j+1) = 2**(14-j) - |m(j)|        for j = 1 to n-1

Metric m(j) is the signed distance of v from the nearest decision boundary
of bit j, positive where the bit is 0. This equals the exact max-log
difference of squared distances, divided by 4d, wherever the nearest level
lies next to that boundary, and is the usual linearized max-log form
elsewhere. Each LLR is scaled by the band's 8-bit noise weight w and
saturated to six bits

    LLR(j) = clamp((m(j) * w + 2**(16-n)) >> (17-n), -31, 31)

so a received level one half-spacing from a boundary gives w/8 for every
modulation. A data lane of b bits gives LLRs 0 to nI-1 from the I axis
(bits j = 1 to nI) and LLRs nI to b-1 from the Q axis, with LLR i in bits
``[l*72 + 6*i +: 6]`` of ``ldpc_llr``. This order is the block's own,
like the constellations of section 5.3. Unused positions, pilots, null
subcarriers, excluded subcarriers and hit minislots give zero LLRs.
``ldpc_bits`` gives b for a data lane and 0 for pilots and nulls.

5.7 Coefficient increment
-------------------------

A pilot lane that is not excluded forms the increment

    cI  = eI*xI + eQ*xQ
    cQ  = eQ*xI - eI*xQ
    inc = sat16(rnd(15+s)(-c))

per component, in Q2.13, where x is the lane's input sample and s is the
channel's LMS step, 0 to 15. The update of a released beat is

    W <= sat16(W + inc0 + inc1)

per component, with the sum formed exactly and saturated once. A lane that
is not an eligible pilot contributes zero.

5.8 Timing product
------------------

Each eligible pilot (not excluded) is multiplied by its polarity,
``y' = y`` for +1 and ``y' = -y`` for -1 (saturated to 16 bits), so that
the term measures phase change alone. Within a timing run, lane 0 precedes
lane 1 and a beat precedes the next. For an eligible pilot with a previous
eligible pilot ``y'p`` in the same timing run

    term = rnd14(y'pI * y'Q - y'pQ * y'I)

and ``y'`` becomes the previous pilot. The previous pilot is cleared at
every timing-run start. Run starts ignore the channel, since user slots are
global. Pilots of a hit minislot still become the previous pilot, because
the term is formed before the decision. The update of a released beat is

    T <= sat32(T + term0 + term1)

5.9 History
-----------

The history of a clean minislot with at least one data or pilot
subcarrier is updated at its last beat as

    D = min(S, 65535) - H
    H <= H + ((D + 2**(k-1)) >> k)

where k is the channel's history weight, 1 to 7, and the shift is
arithmetic. The result stays within 0 to 65535. A minislot whose
subcarriers are all null leaves H unchanged.

6 Configuration
===============

6.1 Packets
-----------

A configuration packet is one beat with ``fft_cfg`` high. Its fields are
given in the following table. The boundary flags of a configuration beat
must be low, and its other fields are ignored.

==================  =================================================
Field               Meaning
==================  =================================================
fft_i[15:0]         Write data bits 15 to 0
fft_q[15:0]         Write data bits 31 to 16
fft_i[19:16]        Target (section 6.2)
fft_i[20]           1 for a write, 0 for a read
fft_i[27:24]        Register index for target 0
fft_chan            Channel for targets 0 and 1
fft_user            User slot for targets 2 to 5
fft_band            Band for targets 1 to 3
==================  =================================================

Every configuration beat gives one response beat in its place in the output
stream, with ``ldpc_cfg`` high. The response of a read carries the value
read, and the response of a write echoes its 32-bit write data as
received. Its fields are given in the following table.
All other output fields of a response are zero.

==================  =================================================
Field               Meaning
==================  =================================================
ldpc_llr[31:0]      Read data, or the write data
ldpc_llr[35:32]     Target as received
ldpc_llr[36]        Write as received
ldpc_llr[37]        Error: unknown target or register index
ldpc_chan           As received
ldpc_user           As received
==================  =================================================

An access with the error bit set changes nothing and returns zero data.

6.2 Targets
-----------

The targets are listed in the following table.

========  ============  ==========================================  ========
Target    Name          Word                                        Path
========  ============  ==========================================  ========
0         REG           Channel register (section 6.3)              Decode
1         NOISE         Noise weight w(chan, band), bits 7 to 0     Decode
2         COEF          W(user, band): I in 15 to 0, Q in 31 to 16  Update
3         HIST          H(user, band), bits 15 to 0                 Update
4         TIMING        T(user), bits 31 to 0                       Update
5         SUSPEND       Suspend flag of user: bit 0 flag,           Update
                        bits 7 to 4 channel of the hit
6 to 15   none          Error response
========  ============  ==========================================  ========

Bits outside a target's word read as zero.

Targets 0 and 1 are read and written in the Decode stage. Targets 2 to 5
are read and written on the update side in stream order (section 7). Every
access sees the effect of every earlier beat in the stream and none of a
later one, whatever the spacing.

6.3 Channel registers
---------------------

Each channel has the registers below.

=====  ==========  =====  ========  ==============================================
Index  Name        Bits   Reset     Meaning
=====  ==========  =====  ========  ==============================================
0      CTRL        4:0    0x1F      Enables: 0 detection, 1 exclusion,
                                    2 coefficient update, 3 timing update,
                                    4 history update
1      STEP        3:0    4         LMS step s (section 5.7)
2      HIT_THR     7:0    16        Hit threshold in quarters (16 is 4.0)
3      EXCL_THR    15:0   0xFFFF    Exclusion threshold X in error-power units
4      HIST_WT     2:0    3         History weight k, 1 to 7 (a written 0 is
                                    stored as 1)
=====  ==========  =====  ========  ==============================================

Noise weights reset to 64, and suspend flags and their channel fields reset
to zero. A beat reads its channel's registers and its band's noise weight in
the Decode stage and carries them to the stages that use them, so a register
write affects only later beats. W, H and T have no reset value and must be
written before use.

6.4 Spacing rule
----------------

Configuration beats that access one memory group (COEF, HIST or TIMING) are
at least 8 beats apart, so their beat numbers differ by 8 or more. Idle
cycles do not count. SUSPEND, REG and NOISE accesses have no spacing
rule. The rule keeps each SRAM port at most three quarters busy (section
8.3). A stream that breaks it is still handled correctly, but ``fft_ready``
is then held low for 8 cycles after the offending beat (section 9.3).

7 Coefficient, history and timing stores
========================================

7.1 Runs and reads
------------------

A beat starts a coefficient and history run when it is the first sample
beat after reset, follows a configuration beat, has ``fft_sym_first`` high,
or differs in user or band from the previous sample beat. It starts a
timing run under the same conditions with the band left out. The run's first
beat reads W(u, b) and H(u, b) in the Memory stage, and every beat of the
run is equalized with that W and decided with that H. A configuration beat
to COEF, HIST or TIMING is a run of its own and reads its word in its own
Decode slot.

A run lasts at least one minislot, 4 beats, so each memory group sees at
most one read for every 4 sample beats.

7.2 Memories
------------

The seven single-port SRAMs have no write mask. Their words are listed in
the following table.

==============  =================  =========  ===================================
Instance        Macro              Words      Word layout
==============  =================  =========  ===================================
coef0 to coef3  fakeram_256x128    256 x 128  Address u. coef(k) holds bands
                                              4k to 4k+3, band 4k+f in bits
                                              [32f +: 32] (I low, Q high)
hist0, hist1    fakeram_256x128    256 x 128  Address u. hist(k) holds bands
                                              8k to 8k+7, band 8k+f in bits
                                              [16f +: 16]
timing          fakeram7_256x32    256 x 32   Address u, T(u)
==============  =================  =========  ===================================

The macros' Liberty is a typical-only view (218 ps clock to output, 50 ps
setup and hold), which sign-off derates by 10%. Every timing and power
figure that rests on it is an estimate. Read data is captured only in the
cycle after a read.

7.3 Update side
---------------

Each memory group has a working word, a two-entry write buffer (four
entries deep for the guard of section 9.3) and a read-copy queue. The
update queue takes every beat at the end of cycle 10 and releases beats in
stream order, one per cycle, once the decision of their minislot is known.
Configuration beats are released when they reach the head.

The working word holds the newest copy of one SRAM word with its tag and a
valid bit. When a released beat needs a word, the update side uses the
working word if its tag matches (bypass), and otherwise the entry of the
read-copy queue that its run's read pushed. Every write into a write buffer
also updates the read-copy entries with the same tag, so the loaded copy is
always the newest. The accumulate is done in one cycle

    W <= sat16((bypass ? working : loaded) + inc0 + inc1)

and closes through a register of its own that holds the active field. The
loop is a two-way select between the previous beat's result (same word and
field) and the settled field of the newest copy, chosen a cycle ahead, one
add of the increments summed a cycle ahead, saturation and that register.
The working word is formed from a base word with the held field laid over
it, so neither the field select nor the field write of the 128-bit word is
inside the loop. The same structure serves H with eight bands a word and T
with one field a word.

A dirty working word is written back once after each minislot's last
released beat, and after each configuration write, through the write
buffer. The write buffer drains into cycles without a read. The Memory
stage forwards from the write buffer only, never from the working word, so
what a run reads does not depend on where the update side stands.

Updates apply as follows, at the release of each beat in stream order.

1. A beat with ``frame_first`` first clears the suspend flag of every user
   whose channel field holds the beat's channel. The channel field keeps
   its value.
2. If the minislot is clean, the user is not suspended and the coefficient
   update is enabled, W(u, b) takes the beat's increments (section 5.7).
3. Under the same conditions with the timing update enabled, T(u) takes the
   beat's terms (section 5.8).
4. At the minislot's last beat, if it is clean, it has at least one data or
   pilot subcarrier and the history update is enabled, H(u, b) is updated
   (section 5.9) from the newest H on the update side, whether or not the
   user is suspended. A minislot of null subcarriers alone leaves H(u, b)
   unchanged.
5. At the last beat of a hit minislot, the user's suspend flag is set with
   the beat's channel.

The run tags, the working words, the write-buffer entries and the read
copies each carry a valid bit. These bits are cleared by reset on flops
that are not clock-gated, so the first beat after reset always starts a run
and loads from the SRAM.

7.4 Run spacing G
-----------------

The last beat of a minislot of L beats reaches the update queue at the end
of cycle 10. The minislot's first beat is released at cycle 11 plus a
backlog of at most 8 - L cycles, and its last beat L - 1 cycles later, at
cycle 18 at the latest. The accumulate lands in the working word one cycle
later, and the write-back enters the write buffer, where the Memory stage
forwards from it, at cycle 20. A configuration write behind an 8-beat
minislot reaches the write buffer at the same cycle. A run whose first beat
is transferred 19 or more cycles after the last beat of the previous run
of its user and band, or after a configuration write to its word, reads
the new value in its Memory stage. G is set to 24 cycles, which leaves five
cycles of margin.

The FFT keeps the following rule. A run of user u in band b starts at
least G cycles after the last beat of the previous run of u in band b, and
at least G cycles after a configuration write to W(u, b) or H(u, b). A
closer run is equalized and decided with W and H as they stood after some
prefix of those updates. No update is lost or applied twice, whatever the
spacing.

8 Memories and budgets
======================

8.1 Hazards
-----------

The update side closes three hazards.

1. Back-to-back pilots on the same user and band accumulate in the working
   word through the bypass select, never through a stale SRAM read.
2. A word can be read for a run while an earlier run of the same user, in
   another band of that word, is still in the update queue. The bypass or
   the snooped read copy gives the newest word, so no band's update is
   lost.
3. A run sees every update and configuration write that ended at least G
   cycles before it started (section 7.4).

8.2 Write buffer
----------------

A write-buffer entry holds the tag, the 128-bit word and a valid bit. Reads
take priority over drains. The Memory stage forwards the newest matching
entry.

8.3 Port occupancy
------------------

Per memory group, a sample run of at least 4 beats costs at most one read
and one write-back per minislot, half of the port. A configuration access
costs one read and one write, and accesses to one group are at least 8
beats apart, a quarter of the port. The port is therefore at most three
quarters busy, and every write-back drains within two free cycles, so two
write-buffer entries suffice.

9 Output buffer and flow control
================================

9.1 Output buffer
-----------------

Every accepted beat is written to the output buffer at the end of cycle 10,
with its LLRs, bits, tags, flags and exclusion bits (170 bits). The egress
takes the oldest entry when its minislot's decision is known, or, for a
configuration beat, when its response is known, and when its skid register
is empty. The entry moves into the ``ldpc_*`` registers when they are empty
or being taken, and otherwise into the skid register, from which it moves
into the ``ldpc_*`` registers once they are taken. ``ldpc_ready`` therefore
selects only between the two registers' next values and reaches no clock
gate. A hit erases the entry's LLRs at the egress.

9.2 Credit
----------

Let C be the number of accepted beats not yet transferred on the LDPC port.
Every ``fft_*`` input goes straight into a flop, so a beat accepted at an
edge is known only in the next cycle. ``fft_ready`` is a flop whose next
value is high when C, plus one if ``fft_ready`` is high, is at most the
credit limit of 22, the logic is out of reset and the guard of section 9.3
is off.

With ``ldpc_ready`` high, every beat has left at most 22 cycles after the
last beat of its minislot entered (section 4.2), and a configuration beat
at most 22 cycles after it entered. A beat therefore stays more than 22
cycles only when the FFT idles inside its minislot (Ruddock-USRX
Interface, section 2.2, rule 1), and no beat enters in those idle cycles,
so the count never passes 22 and the FFT is never stalled, whether it
offers a beat every cycle or idles. With ``ldpc_ready`` low, the pipeline
still holds every accepted beat, and at most 23 beats are in the block.
The output buffer holds more than the open minislot only while its head is
decided, and then the ``ldpc_*`` registers and the skid register are full,
so at most 21 beats are in the buffer. It has 21 entries, and no
entry is ever overwritten (section 14.3).

9.3 Spacing guard
-----------------

If a configuration beat to a memory group is accepted fewer than 8 beats
after the previous one to that group, ``fft_ready`` is held low for the
next 8 cycles. The guard sees the beat in the cycle after its transfer, so
one more beat may be accepted before it closes. A stream that keeps the
rule never sees it. The testbench counts every low cycle of ``fft_ready``
outside reset, while a beat is offered and ``ldpc_ready`` is high, as a
hazard stall.

10 Reset
========

``rst_n`` passes a three-stage synchronizer on both edges. Every flop that
holds control state, or whose reset value a port shows, resets
synchronously from the third stage, since the kit's scan flops have no
asynchronous reset. Data registers whose use a reset control bit
qualifies have no reset (section 14.2). The second stage clears ``fft_ready`` and
``ldpc_valid`` one edge before the third stage puts the logic in reset, so
no beat is transferred on either port at or after the edge where the logic
enters reset.

The edges are counted as follows, for ``rst_n`` changing between edges E
and E+1.

=============  ===============================================================
Edge           Event after ``rst_n`` falls
=============  ===============================================================
E+1            First stage low
E+2            Second stage low
E+3            Third stage low, ``fft_ready`` and ``ldpc_valid`` low
E+4            Every reset flop takes its reset value (the logic enters reset)
=============  ===============================================================

After ``rst_n`` rises between edges R and R+1, the third stage is high from
R+3, the logic leaves reset at R+4 and ``fft_ready`` is high from R+4 when
there is credit, so the first beat can be transferred at edge R+5.

A reset discards every beat in flight, every response not yet sent and
every update not yet written to an SRAM. An update is written to its SRAM
within G cycles of the transfer of its minislot's last beat, or of its
configuration write. The SRAM contents survive.
Channel registers, noise weights and suspend flags take their reset values.

The minimum reset length is 3 cycles of ``clk``. The first stage then
samples ``rst_n`` low at three edges, and the logic is held in reset for
three cycles. Every reset flop resets in the first of them, and every clock
gate's enable includes the synchronized reset, so its latch opens in the
same cycle. A shorter pulse that the first stage samples at least once
still resets the whole block.

11 Clocking and test
====================

There is one clock. Clock gates are kit ICG cells behind a wrapper. They
gate pipeline registers by beat valid, the increment's lane registers by a
pilot in the lane (section 14.4), working words and queues by enable,
channel registers by channel, suspend flags by group of 16 users and
output-buffer entries by write. Every
enable includes the synchronized reset. The test enable of every gate is
``scan_en``, so every gate passes the clock in shift mode.

Scan is full scan in eight balanced chains, stitched by placement. The
kit's scan flops have only an inverted output, so the chains invert. Shift
runs at 100 MHz with ``scan_en`` and ``scan_mode`` at 1 by case analysis.
In functional mode both are 0. In test mode (``scan_mode`` high) the logic
reset and the early reset of section 10 come straight from ``rst_n``
through a test multiplexer in the synchronizer wrapper, so that reset is
controllable during scan test.

12 Floorplan
============

The outline is a rectangle of 3:2 with the long side east-west, sized at 54%
utilization of cells and macros over the core (section 13). The core sits
2.16 um (eight rows) inside the die, so that W + 2m = 1.5 (H + 2m) and
W x H is the cell and macro area over 0.54, with the core height rounded to
eight rows and the width to the site (``make outline``). The synthesized
netlist of release 1.1, mapped without synthesis buffers (section 14.6),
holds 17,121.8 um2 of cells, counting each flop at the size of its scan
twin, and 8,778.0 um2 of macros, which gives the outline of the following
table at 54.6% once the core height is rounded to eight rows. It is frozen
at these figures as fixed values of the flow, so that a later netlist does
not move an outline that chip integration has planned. The floorplan check
reports the starting utilization that a netlist gives in the frozen core
against the 54% target.

=========  ==========================  =====================
Outline    Corners (um)                Size (um)
=========  ==========================  =====================
Die        (0, 0) to (272.16, 181.44)  272.16 x 181.44
Core       (2.16, 2.16) to (270.00,    267.84 x 177.12
           179.28)
=========  ==========================  =====================

The die area is 49,381 um2, within the 53,000 um2 that 54% allowed release
1.0. Release 1.0 had a die of 281.88 x 187.92 um (52,971 um2), derived the
same way from run r10's 18,680 um2 of cells, and run r14 one of 278.64 x
185.76 um (51,760 um2) from a netlist that still held about 10,000
synthesis buffers.

The seven macros stand in one row flush with the north core edge, in
data-flow order from west to east: coef0 to coef3, hist0 and hist1, then
timing. Their pins lie on one vertical edge on M4, so each pair is mirrored
(MY, R0) to face a shared logic channel of at least 10 um, and timing is
mirrored to face east. The channels hold the read capture, write data and
hold buffers, and beside coef1 and coef2 the accumulate loop.

The band south of the macro row carries the datapath west to east. Ingress
and configuration sit at the west edge, the equalizer under coef0 to coef3,
the slicer, impulse detector and update side under hist0 and hist1, and the
demapper and output buffer at the east edge. The 144-bit LLR bus is formed
next to its port, and the input bus ends at the equalizer.

One third of the M7 tracks is kept free for the top's ADC sample buses by
vertical routing blockages spread evenly across the block. The block's
signals use M2 to M7 outside them. The power grid has M1 and M2 rails,
vertical M5 and horizontal M6 straps, and vertical M7 straps that are the
block's power pins for the top's M8 grid.

12.1 Power grid
---------------

The grid is sized from a power estimate of the placed design (run r03,
OpenROAD at TT, 0.7 V, 1.125 GHz, activity 0.1, placement parasitics) and
the 3% static drop limit per rail. The steps are given in the following
table. The estimate rests on the SRAMs' typical-only view and an ideal
clock, so every figure in it is an estimate.

====  =========================================================================
Step  Derivation
====  =========================================================================
1     Power 72.1 mW (30.6 sequential, 14.0 combinational, 5.3 clock, 22.2
      SRAM view) plus 2 mW for each of the seven SRAMs gives 86.1 mW, 123 mA
      per rail. Logic draws about 1.7 uA/um2 and the SRAM row about 5.3
      uA/um2
2     The limit is 3% of 0.7 V, 21 mV per rail. The grid is sized for about
      14 mV, a third kept for higher activity and the clock tree
3     The top's M8 straps are taken to run east-west every 30 um per rail,
      and the block is fed at their crossings with its M7 straps
4     M7 straps are 0.544 um wide (0.737 ohm/um), the widest the rules allow,
      so copper comes from their number. Three pairs fit each 13.4 um gap
      between reservation strips. The unfed north tail over the SRAM row,
      28.3 um long at 35.5 uA/um, drops i*r*L*L/2 = 10.5 mV, and the span
      between feeds i*r*30*30/8 = 2.9 mV. One pair a gap would drop 31.6 mV
5     M6 straps of 0.288 um at 5.4 um pitch drop 0.4 mV at the SRAM row
6     M5 straps of 0.12 um at 5.4 um pitch, fed by M6 every 5.4 um, drop
      0.4 mV. Each SRAM gets M5 straps 1.68 um apart
7     M1 and M2 rails in parallel (27.9 ohm/um), joined by a V1 cut every
      0.54 um and fed every 5.4 um, drop 0.1 mV, and the via stack to M5
      0.3 mV
8     The total is about 11.7 mV (1.7%) by hand. OpenROAD's static analysis
      at the same feed points gives 1.51% on VDD and 1.90% on VSS, and
      1.82% and 1.97% with M8 straps every 40 um
====  =========================================================================

12.2 Clock
----------

The clock enters at the middle of the south edge. One tree serves
registers, clock gates and the seven SRAM clock pins, with its trunk on M5
and M6, and is built against M5 wire resistance. LVT is the base threshold
for flops and clock buffers. SLVT is used only where repair needs it,
within 25% of cells.

A clock gate is clocked ahead of its own flops by the depth of its branch,
and that lead is lost on the path that launches its enable. Before the
tree is built, every gate that drives more than 20 clock pins is cloned,
with its sinks split by location and each copy placed among its group, so
that each branch is one or two buffers deep. The SRAM clock pins are taken
out of the tree builder's macro tree, which clocked them well ahead of the
registers, and each gets a buffer of its own driven one level above the
register leaf nearest to it. A register that the tree builder left on a
net that also drives buffers of the tree, which can lie far from the net's
driver (two such registers broke the 60 ps clock slew limit in runs r04 and
r07), moves to the nearest net of its own ungated branch that drives
registers alone, or, where that net's nearest pin is more than 10 um away,
gets a buffer of its own beside that net's driver, of the same cell and on
the same input. After the tree, each scan chain is reordered
so that the flops of one clock leaf follow each other, which keeps most
scan links free of skew and of hold buffers.

The following table gives the tree of run r10 after repair, at each corner,
with placement parasitics after the tree stage and with the final SPEF on
the routed database (``scripts/clock_report.tcl``). Run r12, the design of
record, gave the same figures on its routed database. Insertion is from
the clock pin.

==================  ========================  =====================  =====================
Sinks               Database                  SS insertion (ps)      FF insertion (ps)
==================  ========================  =====================  =====================
19,430 flops        tree stage, placement     374 to 461, mean 420   221 to 279, mean 248
1,085 clock gates   tree stage, placement     292 to 370, mean 340   175 to 221, mean 203
7 SRAMs             tree stage, placement     431 to 483, mean 457   263 to 307, mean 285
19,430 flops        routed, final SPEF        339 to 416, mean 384   204 to 253, mean 228
1,085 clock gates   routed, final SPEF        259 to 333, mean 306   158 to 200, mean 184
7 SRAMs             routed, final SPEF        395 to 422, mean 408   243 to 267, mean 254
==================  ========================  =====================  =====================

Slew and capacitance are repaired with margins of 20% and 10% of their
limits at placement and at global route, since the routed wires of the
nets that missed the 320 ps slew limit in runs r04 and r07 were longer
than the estimate that the repair had judged.

Nets whose pins lie on both sides of an SRAM within the macro row are held
from the repair at global route, since the router reroutes each changed
net inside its own bounding box, where only M6 crosses the macro row, and
stops the run when no path is left there (GRT-0183, heap underflow during
3D maze routing). Their routes are longer than the placement estimate of
them. After the stage, every net with a pin over 90% of the slew limit on
the global-route parasitics is repaired on the placement estimate while
all other nets are held, with a slew margin for each net set by the ratio
of its estimated to its routed slew (50% to 85%), and only the changed nets
are routed again, for up to three rounds (``flow/grt_hold.tcl``,
``flow/grt_release.tcl``).

12.3 Closure on the routed database
-----------------------------------

The last misses are closed on the routed and filled database by a scripted
ECO (the ``eco`` stage of the Makefile). Each of its rounds reads the
parasitics that an extraction with the flow's OpenRCX rules wrote of its
input in a session of its own (``flow/eco_extract.tcl``), for both
corners, since a session that extracts writes its database back with the
wires merged. By default the ECO has one round, the threshold swaps
described last, which keeps every wire. With ``ECO_REROUTE=1`` a first
round with new wires comes before them. That round closed data slew and
clock slew in run r08, but the layout then broke the corner-to-corner
spacing of M2 and M3 and the spacing of M4 and M5 where new wires met held
ones, which the detailed router does not check against special wiring, so
it is not the default.

The first round (``flow/eco_reroute.tcl``) makes the changes that need new
wires. A register clock pin over 60 ps at SS moves to the nearest register
leaf of its own ungated branch, or, where that leaf is more than 10 um
away, gets a buffer of its own beside the leaf's driver, of the same cell
and on the same input net, so that it stays at the leaves' level of the
tree. Slew and capacitance are then repaired with margins of 15% and 10%
for the repair's wire estimate, and hold with a 5 ps margin. Cells that the
repair left alone are locked while the new and resized cells are
legalized. The incremental global router is started on the routed database
before the first edit, so that the existing wires count as blockages and
every edit marks its nets; the changed nets lose their wires and get new
guides. Routed nets with a wire or via on M1 to M3 within 0.3 um of a
changed cell lose their wires too, since their shapes can stand where the
changed cell's pins need access, and keep the guides of the first global
route. For the detailed route, every other routed net is held: its wire is
detached and its shapes stand in as special wiring of the same net, which
the router keeps clear of and does not route, and its guides are kept
aside. The pin-access catalog of the first route is cleared, so the router
finds access for every cell afresh. Last, each held wire is attached to its
net again, unchanged, and the fill goes back.

The swap round (``flow/eco.tcl``) makes threshold swaps only, since a
cell and its threshold twins share the outline and the pins, so the
routing stays valid. A driver whose pin is over the 320 ps slew limit, or
over 60 ps on a register clock pin at SS, goes to its SLVT twin, registers
and clock gates aside. Then every cell of the ten worst paths under a
10 ps setup margin goes to its SLVT twin, round by round, until none is
left. The swapped database is installed as the routed database that the
finishing stage reads.

The block is one level, hardened flat, so flat timing across a hierarchy
does not apply, and sign-off times it alone.

13 Size
=======

The size is set by the lane count. ``LANES`` = 1 cannot carry sixteen
channels at 95 Msubcarriers/s each (1.52 Gsubcarriers/s against 1.125) and
misses the latency bound with 16-subcarrier minislots, so only 2 and 3 are
candidates, and 2 is the smaller. The trial synthesis count per unit is
recorded in section 13.1.

13.1 Trial synthesis
--------------------

The first synthesis of the full design at ``LANES`` = 2 (run r01, ASAP7 LVT
and RVT, hierarchy kept) gave 135,120 cells and 17,198 um2 of standard
cells, with 18,735 flops. The count per unit is given in the following
table, beside the plan's estimate.

=====================================  ========  =========
Unit                                   Plan      r01
=====================================  ========  =========
Update side (stores, queues, flags)    7,500     45,653
Increment and timing products          14,000    24,836
Equalizer                              9,000     15,973
Output buffer and egress               8,000     16,118
Demapper                               11,000    11,738
Configuration and ingress              6,000      9,794
Slicer, power and detector             2,500      8,457
Beat pipeline, reset and top            n/a       2,551
Total                                  58,000    135,120
=====================================  ========  =========

The update side is the largest departure. Its read copies and write
buffers hold 128-bit words for the three memory groups (about 15,000
cells), and the 256 suspend flags with their channel fields and frame-start
clear take about 9,000. The output buffer holds 24 entries of 170 bits.
``LANES`` = 3 would add a lane to every datapath unit and the LLR bus, so
``LANES`` = 2 stays nearest to the planned size and is kept. The planned
size is corrected to the synthesized count, and nothing is cut or padded to
meet the earlier estimate. After the timing restructure of the products and
the accumulate loop (run r02) the design has 131,390 synthesized cells
(17,203 um2) and 128,266 placed cells after repair, so the planned size is
about 130,000 cells. The outline follows from the synthesized area of run
r10 and is frozen (section 12).

14 Area and power plan of release 1.1
=====================================

Release 1.0 (run r12) meets every target at 131,405 synthesized cells,
20,011 um2 of placed standard cells and 95.7 mW on the workload at TT. Of
the power, 36.1 mW is the SRAMs' (22.1 mW from their typical view and the
2 mW each of the requirements), which leaves 59.6 mW to the logic. Run
r13 measured where that size and power sit, on r12's own build, and the
changes below follow from its figures. Function, ports, the seven macros and
every target stay as in release 1.0, and port behaviour stays cycle for
cycle the same.

14.1 Figures of release 1.0
---------------------------

The figures that the plan rests on are given in the following table, from
run r13.

==============================  ============================================
Item                            Figure
==============================  ============================================
Cell power at TT                81.7 mW, of which 14.6 mW clock-tree
                                buffers, 10.8 mW ``u_increment``, 6.9 mW
                                update side without SRAMs, 5.8 mW equalizer,
                                5.5 mW demapper, 4.3 mW output buffer
Flops                           19,430 routed, 17,648 (90.8%) behind 1,085
                                clock gates. Flop-weighted enable duty 0.36
Ungated flops                   1,782, of which the 1,280 suspend flags and
                                channel fields change in under 0.02% of
                                cycles
``u_increment``                 Stage enables high in 98.8% of cycles, while
                                about 10% of subcarriers per lane are pilots
Resets                          Of 19,482 flops in the RTL (19,430 after
                                synthesis and floorplan remove unread
                                ones), 885 control and 3,387 data flops
                                reset, 15,210 unreset
Update queue                    17 entries, at most 8 used
Decision queue                  5 entries, at most 2 used
Output buffer                   24 entries, at most 21 used
Hold buffers                    4,766: 1,664 on scan links, 1,980 on SRAM
                                write-data pins, 1,119 on functional paths,
                                3 on no timed path
==============================  ============================================

14.2 Resets
-----------

A register keeps its reset when it holds control state (valid bits,
counters, credits, pointers, flags and state machines) or when its reset
value is specified at a port. The latter are the channel registers, noise
weights and suspend flags with their channel fields, which a configuration
read returns (section 6), and the LDPC port register, whose outputs are
zero after reset. Every other register holds data whose use is qualified by
a reset control bit, so its value after reset reaches no port, control
output, clock-gate enable or SRAM enable before it is written, and it has no
reset. An SRAM's address and write data count as data, since the SRAM
ignores them while its enable is low, and ``scan_out`` has no functional
meaning in functional mode (Ruddock-USRX Interface, section 8). Release 1.0
already follows this rule for 15,210 of its flops. The hit flags of the
output buffer, which are read only through a ready entry and are written
with the entry, lose their reset.

14.3 Storage
------------

A beat enters the update queue at the end of its cycle 10 and is released
by its cycle 18 (section 7.4), so it is held for at most 8 edges, and the
queue takes at most one beat a cycle. The queue is therefore 8 entries
behind its head register in place of 16. A decision is held for the same
8 edges, and minislot ends are at least 4 beats apart, so the decision queue
holds 2 entries behind its head in place of 4.

At most 23 beats are in the block (section 9.2). While the output buffer
holds more than the open minislot, its head is decided and waits only for
the LDPC port, so the port register and the skid register are both full.
The buffer therefore holds at most 21 entries, and it is built with 21.
The credit limit stays at 22, set on its own.

The timing group has one field a word. Its working word is then the held
field itself, and a released beat of the same tag always takes the
previous result, so the base word, the apply stage's copy of the loaded
word, the field selects and the Memory-stage field register reach no
output, and they are not built. The read-copy queue and its snoop stay,
since they carry T(u) from the SRAM to the update side.

14.4 Clock gating
-----------------

The suspend flags and their channel fields are clock-gated in groups of
users, on a write to a user of the group, on the frame-start clear or in
reset, like every gate (section 11). The increment's operand and product
registers load only for beats with at least one pilot lane, so that its
products and adders are still on data beats. The beat's valid bit, its
timing-run start, the lanes' eligibility and every register that carries
state across beats (the previous pilot and its valid bit) keep their load
conditions on the beat-valid pipeline, and the update side reads
increments and terms only under their valid bits, so a data beat after a
pilot beat never applies that pilot's increment again.

14.5 Clock tree
---------------

The plan was to delay, after the tree is built and before hold and timing
repair, each clock gate whose registers arrive well ahead of the mean
ungated register, so that its branch ends near that mean. Run r15 found
that the gated registers are not early on average (419.8 ps at SS against
416.5 ps for the ungated ones). The 62 ps to 94 ps of run r12's worst
setup paths is the lead of the gates' own clock pins over their registers,
seen with the 5% derate. A version that delays gates by the slack of their
paths (``flow/cts_balance.tcl``) removed 1,292 hold buffers and the tree
stage's setup misses, but widened the gated registers' spread from 73 ps
to 187 ps at SS. It was tried at the tree stage only, so it is off
(``USRX_CTS_BALANCE``) and release 1.1 keeps the tree of release 1.0.

14.6 Outline
------------

The outline is derived again from the new synthesized area at 54% by the
rule of section 12 and frozen at the new figures. The macro row, pin sides,
M7 strips, power grid and feed points follow from the flow's queries.

The netlist of run r14 held 10,029 buffers that ABC's speed script adds for
fanout, and 417 that join ports of kept modules with one driver. The stock
flow's timing-driven global placement removes every synthesis buffer before
it repairs the placed nets, so none of them was ever placed, yet they
counted in the synthesized cells and in the area that sized the outline.
Synthesis therefore maps with the stock script less its buffering step
(``flow/synth.tcl``) and joins such ports by assignments, and the floorplan
step removes buffers in place of its sizing-only repair. This takes the
synthesized cells from 127,575 to 117,633. The placed netlist differs only
by the sizing that the floorplan step no longer does, so the change does not
by itself bear on the cell area.

14.7 Targets
------------

The release 1.1 targets are given in the following table. They are goals of
the project's own sign-off configuration. No sign-off margin may end
narrower than release 1.0's unless its cause is recorded.

=================  ============  ==========  ======================================
Figure             Release 1.0   Goal        Basis
=================  ============  ==========  ======================================
Synthesized cells  131,405       118,000     10% under release 1.0
Cell area          20,011 um2    18,000 um2  10% under release 1.0
Power at TT        95.7 mW       89.7 mW     6 mW, a tenth of the logic's 59.6 mW
=================  ============  ==========  ======================================

15 RTL freeze
=============

The RTL was frozen at commit d0d480b, the RTL of run r04, the first run to
GDS, for release 1.0. Every later change to ``rtl/`` needs a reason from a report, the
design review or a failing test, and is listed in the following table with
that reason.

=======  ===========================  ==================================================
Commit   Files                        Reason
=======  ===========================  ==================================================
b3d9d4b  usrx_store.sv,               Update queue 8 and decision queue 2 entries
         usrx_store_fifo.sv           behind their heads: run r13, peaks 8 and 2,
                                      bounds of section 14.3
b3d9d4b  usrx_store_group.sv,         Timing group without the working-word registers
         usrx_store.sv                that reach no output with one field a word: run
                                      r13, section 14.3; review P3
b3d9d4b  usrx_store_suspend.sv,       Suspend flags and channel fields gated in 16
         usrx_store.sv                groups: run r13, 1,280 ungated flops changing in
                                      under 0.02% of cycles, 2.1 mW; review P4
b3d9d4b  usrx.sv, usrx_ingress.sv,    Output buffer of 21 entries with the credit limit
         usrx_output_buffer.sv        of 22 on its own, hit flags without reset: run
                                      r13, peak 21, section 14.3; review P1
b3d9d4b  usrx.sv, usrx_increment.sv,  Increment stages loaded per lane on pilots, and
         usrx_slicer.sv,              its operands held at zero on other beats: run r13,
         usrx_beat_pipe.sv            10.8 mW with enables high in 98.8% of cycles;
                                      review P2
b0d422e  usrx.sv, usrx_detector.sv    History left unchanged by a minislot of null
                                      subcarriers alone: the arith run failed on its
                                      HIST read-back, section 5.9
=======  ===========================  ==================================================
