.. ===========================================================================
.. eco_cross_hold.rst  Change stage with the hold margin between the clocks
.. ===========================================================================

=========================================================
Run eco-4: Hold Margin Between the Clocks, on Run clean-4
=========================================================

1. Run
======

A copy of the build of run clean-4 took the change stage's shift session
again with the flow of commit 79e8856, on the database that the func
session of run clean-4 had written, and then the route of the whole block,
the finishing stage and ``signoff run --only slack,electrical``. The slew
margin of the change was still 10%: commit 4f18b29 came after this run was
started. It is not a clean run and does not replace one.

2. Figures
==========

The shift session found 42 endpoints under its hold target, against 8 in
run clean-4, and inserted 57 hold buffers (9 in run clean-4). The detailed
route took 71 minutes at 12 threads and ended with no violation. The
sign-off groups gave the results in the following table.

==================================  =================  =================
Item                                clean-4            eco-4
==================================  =================  =================
Setup, func SS                      +18.5 ps           +18.5 ps
Hold, func FF                       +5.6 ps            +4.3 ps
Hold, shift FF                      -6.4 ps, 11        +4.3 ps
Hold, shift TT                      +7.9 ps            +14.6 ps
Slew at FF, pins over 0.32 ns       0 (0.3197 worst)   7 (0.3228 worst)
==================================  =================  =================

Every item of slack passed; the group failed only because the pending
list still held the row for the shift hold miss. The worst shift hold
endpoint is now a functional path, the same as at FF in func.

3. Conclusion
=============

The hold uncertainty of 23 ps between ``clk`` and ``pclk`` in the change
stage's shift session covers the drift of the ``pclk`` delay chain in the
route that follows. The slew went over the limit at 7 pins of
``u_coord.u_setup`` scan enables, which confirms the drift of the slew
seen in run clean-4 and the need for the 30% margin of commit 4f18b29,
which this run did not carry.
