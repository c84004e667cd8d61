.. ===========================================================================
.. cts_probe.rst  Where the register clock spread comes from
.. ===========================================================================

============================================================
Run cts-probe: Register Clock Spread on the Placement full-4
============================================================

1. Run
======

The tree was built alone on the placed database of run full-4, with the
commands of ``flow/cts.tcl`` up to and including the SRAM clock hookup.
The constraints were read again with propagated clocks and
``estimate_parasitics -placement`` was run. Nothing was repaired. Arrivals
are the late rising arrivals at the slow corner.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 192 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1962 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 84.0 um.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 73 delay buffers
   report_clock_skew -setup -scenes slow
     420.0 source latency u_search.segment_last2$_DFF_P_/CLK ^
    -178.5 target latency clock_gate_76/CLK ^
     246.1 setup skew

The 192 sinks that the builder treats as macros are the clock pins of the
inferred clock gates. They get a coarse tree of their own, in clusters of
four up to 84 um across, and each gated net a small tree below its gate.

2. Arrivals
===========

The 11,449 register clock pins of ``clk`` are grouped in the following
table. All times are in ps at the slow corner.

=====================================  ======  =====  =====  =====  =====
Group                                  Pins    Min    Mean   Max    Sigma
=====================================  ======  =====  =====  =====  =====
all registers                          11,449  340.5  398.6  458.6  22.3
free clock                             1,972   383.0  400.1  427.5   7.1
behind a clock gate (192 gates)        9,477   340.5  398.3  458.6  25.9
mean for each gate                     192     344.7  411.0  454.2  24.4
range inside one gate                  192       0.1    3.4   22.3   3.5
gate output arrival                    192     240.1  355.2  398.3  29.9
gate delay, clock to gated clock       193      32.8   36.5   64.6   3.8
subtree below the gate, mean           192      44.1   55.8  137.4  11.3
=====================================  ======  =====  =====  =====  =====

The mean arrival is flat from the clock pin to the far edge of the die (389
to 406 ps in bands of 40 um), and the free-clock registers keep a sigma of
7 ps in every band, so distance is not the cause.

3. Diagnosis
============

The spread comes from the moment at which each clock gate receives the
clock on the coarse tree that feeds the gates. A gate's mean register
arrival follows its input arrival (correlation 0.92) and not the depth of
its own subtree (correlation -0.32). The balancing step matches the gate
tree and the register tree up to the gate inputs, and leaves the 44 to
137 ps below each gate unmatched. The latest registers sit behind
clock_gate_85 (gated clock at 378.8 ps, registers at 458.6 ps) and the
earliest behind clock_gate_62 (260.7 ps and 340.5 ps), with subtrees of
about 80 ps under both. The gates are ICGx1, which drive their trees with
slews up to 110 ps, and no repair step resizes them because ICG cells are
excluded from synthesis and repair.

4. Next step
============

After the tree, each gate's clock pin is to be fed from the register tree
at the arrival that it needs, which is the free-clock mean less its own
delay and subtree, through a clock buffer beside it, in the way the SRAM
clock pins are hung. That is estimated to bring the spread near 25 ps. The
gates should also be larger. Neither has been tried.

Two changes of the tree build options did nothing or failed, as listed in
the following table.

=============================================  ==============================
Tree build                                     Registers at the slow corner
=============================================  ==============================
``flow/cts.tcl`` options                       340.5 / 398.6 / 458.6 ps
with ``-balance_levels``                       the same
with macro clusters of one, 10 um across       crashed in writeClockNetsToDb
=============================================  ==============================
