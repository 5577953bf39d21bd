.. ----------------------------------------------------------------------------
.. interface.rst
.. Port and register behaviour of usrx
.. ----------------------------------------------------------------------------

==============================
Ruddock-USRX Interface
==============================

1 Overview
==========

This document gives what is seen at the ports and registers of ``usrx``,
fully enough to verify the block from outside. Formats, arithmetic and the
register map are those of the block specification, sections 5 and 6. Every
case in which two requests can meet on one address or resource is listed
in section 6 with its outcome, or with the statement that the order is
free.

2 FFT port
==========

2.1 Transfers
-------------

A beat is transferred at a rising edge of ``clk`` at which ``fft_valid``
and ``fft_ready`` are both high. ``fft_ready`` comes from a flop and does
not depend on ``fft_valid`` in the same cycle. The FFT may hold or drop
``fft_valid`` freely, and a beat offered while ``fft_ready`` is low is
simply not taken.

With ``ldpc_ready`` high and a stream that keeps the rules of section 2.2,
``fft_ready`` stays high outside reset, so the block takes one beat, two
subcarriers, every cycle.

2.2 Rules
---------

The FFT keeps the following rules. The testbench asserts each of them on
the stream it drives.

1. A minislot is 4 or 8 consecutive sample beats (8 or 16 subcarriers) of
   one channel, user and band, from the beat with ``fft_ms_first`` to the
   beat with ``fft_ms_last``. No other beat, configuration beats included,
   is transferred between them. Idle cycles are allowed.
2. Every sample beat belongs to a minislot.
3. A data lane carries 2 to 12 bits.
4. A configuration beat has its boundary flags low.
5. Configuration beats that access one memory group (COEF, HIST or TIMING)
   are at least 8 beats apart.
6. A run of user u in band b starts at least G = 24 cycles after the last
   beat of the previous run of u in band b, and at least G cycles after a
   configuration write to W(u, b) or H(u, b). Cycles are counted between
   transfer edges.

Rule 1 keeps a minislot's decision from waiting on a beat that the output
buffer can no longer take. Rules 5 and 6 are timing rules, and section 6
gives what happens when they are broken.

3 LDPC port
===========

The block sends one output beat for every accepted input beat, in input
order. A beat is transferred at a rising edge at which ``ldpc_valid`` and
``ldpc_ready`` are both high. While ``ldpc_ready`` is low, the beat on
``ldpc_*`` is held unchanged.

A sample beat's output carries the LLRs of spec section 5.6, its channel,
user and boundary flags as received, ``ldpc_hit`` when its minislot was hit
and ``ldpc_excl`` for each excluded lane. A configuration beat's output is
its response (section 5). With ``ldpc_ready`` high, the last beat of a
minislot leaves at most 24 cycles after it entered. The design gives 22.

4 Backpressure
==============

When ``ldpc_ready`` is low, beats collect in the output buffer and the two
egress registers, and ``fft_ready`` falls once more than 22 beats are in the
block. No accepted beat
is dropped, and the output is the same beat for beat as without
backpressure. Updates of W, H and T do not wait for the LDPC side, so run
spacing (rule 6) does not depend on backpressure.

5 Configuration
===============

5.1 Requests and responses
--------------------------

Every configuration beat gives exactly one response beat in its place in
the output stream. The response of a read carries the value, and the
response of a write echoes its write data as received. An unknown target or
register index gives a response with the error bit and zero data, and
changes nothing.

5.2 When an access takes effect
-------------------------------

Every configuration access takes effect in stream order. A register or
noise-weight write affects the beats transferred after it and none before
it, at every stage of the pipeline. A read of W, H, T or a suspend flag
returns the value after every update of every earlier beat and before any
update of a later beat.

5.3 Reset values
----------------

Channel registers and noise weights take the reset values of spec section
6.3, and suspend flags clear. W, H and T are held in SRAM, keep their
contents through a reset and are unknown after power-up, so software
writes them before use.

6 Requests that meet
====================

The cases below are every way in which two requests can meet on one
address or resource. Each gives the outcome, or states that the order is
free.

=====================================  =========================================
Case                                   Outcome
=====================================  =========================================
Run of (u, b) G or more cycles after   The run uses W and H after every update
the previous run of (u, b)             of the previous run
Run of (u, b) closer than G to the     The run is equalized and decided with W
previous run of (u, b)                 and H after some prefix of those
                                       updates, in practice the old or the
                                       new value. Every update lands exactly
                                       once
Run of (u, b) closer than G after a    The run uses the old or the new value.
configuration write to W(u, b) or      The write and every later update land
H(u, b)                                exactly once, in stream order
Runs of user u in two bands of one     Each band's updates land, none is lost,
SRAM word, back to back                whatever the spacing
Back-to-back pilots of one user and    Every pilot's increment lands, in
band                                   stream order
Configuration read or write of a word  Takes effect in stream order: it sees
whose updates are still in flight      every earlier update and no later one
Two configuration beats to one memory  Handled correctly. ``fft_ready`` is held
group fewer than 8 beats apart         low for 8 cycles after the second, and
                                       the testbench counts those cycles as
                                       hazard stalls
Register write followed by samples of  Later beats use the new value, earlier
its channel                            beats the old value
Frame start of channel c and a hit of  Stream order: a hit released before the
a user of channel c                    frame start is cleared by it, one after
                                       it suspends the user again
Timing runs of two users interleaved   Each run's previous pilot is cleared at
in one symbol                          its start, so no term mixes two users
=====================================  =========================================

7 Reset
=======

7.1 Behaviour
-------------

``rst_n`` is asynchronous and is synchronized inside the block. Its edges
are counted from the first rising edge of ``clk`` after it changes, as in
the following table.

==========  ===================================================================
Edge        Event
==========  ===================================================================
F+3         After ``rst_n`` falls: ``fft_ready`` and ``ldpc_valid`` low
F+4         The logic enters reset. No transfer on either port from here
R+4         After ``rst_n`` rises: the logic leaves reset, ``fft_ready`` high
R+5         First possible transfer
==========  ===================================================================

A beat transferred before F+4 whose output has not been sent is discarded,
along with every pending response and every update not yet written to an
SRAM. No port accepts a transfer while the logic behind it is in reset.

7.2 Length
----------

The minimum length of a reset pulse is 3 cycles of ``clk``. Every valid
bit, counter, pointer, flag and register with a reset value, every clock
gate, pipeline stage and handshake is cleared within it, since the
synchronizer's third stage holds the logic in reset for three cycles and
every clock gate's enable includes that reset.

7.3 First cycle after reset
---------------------------

A beat offered at edge R+5 is taken. A sample beat taken then starts a run
and reads W and H from the SRAM, whatever user and band it has, because
every run tag is invalid after reset.

8 Scan
======

In shift mode (``scan_mode`` and ``scan_en`` high) the eight chains run
from ``scan_in[k]`` to ``scan_out[k]`` at 100 MHz. The scan flops have only
an inverted output, so each chain inverts between flops, and every clock
gate passes the clock. In functional mode ``scan_en`` and ``scan_mode`` are
low and ``scan_out`` carries no functional meaning.
