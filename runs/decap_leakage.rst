.. ==============================================================
   decap_leakage.rst   Run record: decap leakage of the tapeout block
   ==============================================================

========================================================
Leakage of the tapeout block's decap cells (an estimate)
========================================================

The kit has no Liberty view of the decap cells, so the recorded power of the
tapeout block (57.18 mW) leaves out its 60,021 decap cells. ``make
a0_decap_leakage`` runs ``scripts/decap_leakage.py`` on
``build/a0/route/decap.txt``, the counts of the decap stage. Each size is
simulated at a DC operating point in ngspice with the kit's BSIM-CMG models,
and its supply current is multiplied by the placed count. The figures below
come from the release 1.5.1 run, in a clean checkout at commit 61dea20 whose
tapeout block was built from synthesis (the record Release 1.5.1), and equal
those of a first run on an earlier build of the same block.

The sign-off computes power at its typical corner, since the block's limits
set no power corner, and its power script reads the TT Liberty files, whose
nominal conditions are 0.7 V and 25 C. The decks use the TT model card at that
voltage and temperature, and the kit's CDL netlist. The extracted netlist is
the same DC circuit, but its sub-ohm resistors upset the operating point at
these currents (DECAPx2 gave 53.7 nA), so the script stops when a decap's
supply current departs from its gate current by more than 0.25 pA plus 5 %.

The following table gives the result of each size at 0.7 V and 25 C.

====================  ======  =============  =========  ========  ========
Cell                  Count   Per cell (pA)  Gate (pA)  Total uA  Power uW
====================  ======  =============  =========  ========  ========
DECAPx10_ASAP7_75t_R  37,322  23.53          23.48      0.8783    0.6148
DECAPx6_ASAP7_75t_R   4,924   14.21          14.09      0.0700    0.0490
DECAPx4_ASAP7_75t_R   4,867   9.32           9.39       0.0454    0.0318
DECAPx2_ASAP7_75t_R   7,349   4.66           4.70       0.0343    0.0240
DECAPx1_ASAP7_75t_R   5,559   2.39           2.35       0.0133    0.0093
Total                 60,021                            1.0412    0.7288
====================  ======  =============  =========  ========  ========

The decap cells add an estimated 0.73 uW, almost all of it gate tunnelling,
so the block's power becomes 57.1807 mW (0.0013 % more).

INVx1_ASAP7_75t_R was simulated in the same way as a cross-check against the
TT Liberty, with the results in the following table.

=======  ==============  ============  ===========
Input    Simulated (pW)  Liberty (pW)  Liberty/sim
=======  ==============  ============  ===========
A = 1    38.8            49.0          1.26
A = 0    35.4            53.3          1.51
Mean     37.1            51.2          1.38
=======  ==============  ============  ===========

The simulation is lower than the Liberty by a factor of 1.3 to 1.5, whose
cause was not traced. If the decap figure is low by the same factor, it is
still near 1 uW. Layout parasitics are left out, and only TT at 25 C was run,
so a hotter die or the FF corner will leak more. The simulator ignores the
model card's ``version``, ``coremod``, ``capmod`` and ``nseg``, and resolves
the supply current in steps of about 0.11 pA. The figure is not part of the
sign-off.
