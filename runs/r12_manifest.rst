.. ----------------------------------------------------------------------------
.. r12_manifest.rst
.. Hand-off views of run r12, sizes and digests
.. ----------------------------------------------------------------------------

===================
r12: hand-off views
===================

Run r12 built the views of ``build/views`` from commit 5b32e37 with
``make views``. This file is written by ``scripts/manifest.py`` from the
files themselves and is not edited by hand.

The build is identified in the following table.

======  ===========
Item    Value
======  ===========
Run     r12
Commit  5b32e37
Views   build/views
======  ===========

The files, their sizes in bytes and their SHA-256 digests are listed in
the following table.

==============  ======================  =========  ================================================================
File            View                        Bytes  SHA-256
==============  ======================  =========  ================================================================
usrx.gds        Full layout             217292350  f96f2aff97f3bdf006425275714e706c1ead61d2490e092adca90f1e5f31594b
usrx.lef        Abstract                   129576  a92bb95946776609d515df750549b396a8ad223faf463fe3b89280903ee12841
usrx_ss.lib     Liberty at SS              262472  2419039bf0dda48114e40cf7eeed7e85e779293e6b7fc02ec19c34825046d090
usrx_ff.lib     Liberty at FF              261840  464fefc8ca0deb3b38b11f725a348bf5f09f763bca101863d43d6700eb239b9d
usrx.v          Netlist                  31072786  7caaf5f45ab7da8553fdcbccbaaaef7cc84509e16ba18a068e8d71dd9ce65017
usrx.spef       Parasitics              235951435  e62d478f259ca808b2e5e88d00ec494c47dcfe46a4483191890c987778ed12a7
usrx_func.sdc   Functional constraints     124740  8d05a64eb618af56e68889f70acbba33c471a502eb5048e1b057213c422347ef
usrx_shift.sdc  Shift constraints          126781  e09826ba4634540d3235a0f25eb4a5f9fce914aba441d7e5ac76126eb1a77e1f
==============  ======================  =========  ================================================================
