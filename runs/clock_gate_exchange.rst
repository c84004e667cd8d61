.. ===========================================================================
.. clock_gate_exchange.rst  Clock gate feeds exchanged on full tap nets
.. ===========================================================================

======================================================
Run cts-exchange: Clock Gate Feeds on Full Tap Nets
======================================================

1. Run
======

The placed database of run clean-3 (commit f996773) went through the tree
stage of the flow up to the end of the gate feed rounds, three times, with
4 threads: with the feed of commit f996773, with the exchange on full nets
alone, and with the exchange and 12 feeds a net (commit 7a668cd). The SRAM
feeds, the ``pclk`` delay and the timing repair were not run. Arrivals are
late arrivals of ``clk`` at the slow corner on placement parasitics, as
the tree stage measures them.

2. Cause
========

In run clean-3 the register arrivals spread 34.4 ps about their mean
(target 30 ps). The arrivals of the 11,466 registers were read from the
tree stage's database: the earliest 135 registers, 28 to 34 ps before the
mean, all sit behind ``clock_gate_49``, and the latest behind five gates of
22 registers each at about (181, 91) um, 27 to 31 ps after it. For every
gate of the fourth round, the difference between the measured gate input
and the model's prediction was within 3 ps, while the difference between
the prediction and the wanted arrival reached 31 ps. Each of those gates had
a tap within 60 um whose prediction was within 4 ps of the wanted arrival,
on a net that already carried its 8 feeds. The gates are taken in name
order, so the gates taken last got the taps that were left.

3. Fix
======

A gate whose best tap lies on a full net takes the place of the gate on
that net that loses least by moving to its own best tap on a net with room,
when the first gains more than the second loses (cost: ps of error plus
0.2 ps a um of distance, as before). A tap net also takes 12 feeds in place
of 8. The extra feeds did not move the mean of the free-clock registers.

4. Figures
==========

The gate error is the mean register arrival behind a gate less the mean of
the free-clock registers, over the 191 gates on ``clk``. The figures of the
three variants are given in the following table.

=============================  ========  ========  ========  ======
Variant                        Round 1   Round 4   Sigma 4   Moved
=============================  ========  ========  ========  ======
8 feeds a net, no exchange     31.6      30.3      8.7       0
exchange, 8 feeds a net        28.6      27.2      7.2       77
exchange, 12 feeds a net       18.3      14.5      5.6       93
=============================  ========  ========  ========  ======

Round 1 and Round 4 give the largest gate error in ps, Sigma 4 its standard
deviation in ps after round 4, and Moved the feeds moved over the four
rounds. The free-clock register mean was 326.0 ps in all three. The
register arrivals of the first and the last variant are given in the
following table.

==========================  ========  ========  ========  ==========
Variant                     Earliest  Mean      Latest    About mean
==========================  ========  ========  ========  ==========
run clean-3, tree stage     294.4     328.8     359.4     34.4
exchange, 12 feeds a net    311.1     324.6     341.9     17.3
==========================  ========  ========  ========  ==========

The run clean-3 row was read from the database that its tree stage saved
before timing repair, after the SRAM feeds, the ``pclk`` delay and the
scan order by leaf; the other row was read after the gate feed rounds,
before those steps. The full run of commit 7a668cd measures the tree
stage again.
