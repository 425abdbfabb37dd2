.. ==============================================================
   fast_reduced.rst   Run record: the grade in the reduced outline, run FR1
   ==============================================================

===========================================================================
The 1.12 GHz grade in the reduced outline (opah_grp_fast_reduced), run FR1
===========================================================================

Run FR1 is the first and only layout run of the reduced grade (the
specification, section 15). It was made with ``make fast_reduced`` on commit
b7e1a1d in a working build folder, after ``make fast`` had rebuilt the grade
there, and repeated unchanged in the clean checkout of the release run (the
record Release 1.3), whose sign-off gives the sign-off figures of section 7.
Layout figures are the layout tool's own stage reports
(``build/fast_reduced/*/*.txt``); slacks at placement use placement estimates
and ideal clocks, and after routing the layout tool's extraction.

1. Inputs
=========

- The grade's routed netlist (``build/fast/final/opah_grp.v``), taken back to
  its logic by the frozen-start script of the outline change: 587,721 taps and
  fillers and 3,147 buffers taken out, none left, and 12 nets whose names the
  later stages give renamed. The scan-swapped, stitched flip-flops, the
  repaired logic and every register name are kept.
- The grade's constraints (``constraints/opah_grp_fast_func.sdc``,
  ``opah_grp_fast_shift.sdc``, ``opah_grp_fast_crossings.sdc``) and design
  description, unchanged; no constraint file was copied for the block.
- The base floorplan scripts and settings (``flow/settings.mk``) with the
  reduced east edge (``EAST_CUT_PCT = 4``), no swap or stitch
  (``SCAN_STITCH = 0``), the hook that keeps the logic in every repair, and the
  grade's two settings: SRAM channel leads from their launching registers
  (``SRAM_LEAD_REFERENCE = launchers``) and eight synchronizer stages out of
  scan (``SYNC_STAGES = 8``; with no swap it changes nothing here, and the
  eight stages stay out of scan because the grade's chains, which the block
  keeps, leave them out). All of them stand in ``fast_reduced.mk``.

2. Floorplan
============

The floorplan stage gives a core of 236.412 x 164.160 um (base width
246.240 um), the released reduced block's, with 13,376.5 um2 of macros, a
netlist area of 6,754.4 um2 and the SNR memory in the south row, as in the
released reduced block. The grade moved no macro, so the macro field is the
released reduced block's; the sign-off's frozen comparison (section 7) shows
the outline and every pin equal to that block's.

3. Placement: the paths read before any change
==============================================

The placed block has 46,558 cells at 52.6% utilization, worst setup slack
+27.7 ps and hold +9.2 ps, SLVT 15.3% of cells (the grade: +37.8 ps at 50.4%).
The 100 worst setup endpoints at SS by unit (``make fast_reduced_paths
FRED_PATHS_STAGE=place``, the project's path script) are given in the
following table.

==========  =========  ==========  ======  =====  =====  ======  ==================
Unit        Endpoints  Worst (ps)  Cells   RVT    LVT    SLVT    Launched from
==========  =========  ==========  ======  =====  =====  ======  ==================
u_solver    75         +27.7       687     17.2%  42.5%  40.3%   u_solver 75
u_gram      17         +33.5       186     27.4%  49.5%  23.1%   u_gram 17
u_air       8          +39.9       116     9.5%   30.2%  60.3%   u_air 6, u_map 2
==========  =========  ==========  ======  =====  =====  ======  ==================

The 100 paths span +27.7 to +47.1 ps, in the same three units as the
grade's: the solver's cross-product stage, the Gram engine's product stage
and the airtime score. None is a path of the best-group tracker, an SRAM read,
a clock-gate enable or a port. The 4% smaller core costs about 10 ps at
placement against the grade. Placement met the period, so nothing was changed
before the clock trees.

4. Clock trees
==============

After the trees and repair the block has 48,178 cells (315 hold cells), worst
setup +10.5 ps at SS and hold +5.2 ps at FF on global routes, SRAM-input hold
+21.4 ps at FF and SLVT 13.1%. The SRAM channel leads count from the mean FF
arrival of the registers that launch into each channel's two SRAMs
(``build/fast_reduced/cts/sram_clocks.txt``):

==================  ============  ==========  ===============  ==============================
Buffer              Arrival (ps)  Lead (ps)   Reference (ps)   SRAMs
==================  ============  ==========  ===============  ==============================
sram_clock_0        165.2         38.7        203.9            bank 0 lo, hi
sram_clock_1        154.4         49.5        203.9            bank 1 lo, hi
sram_clock_2        164.0         39.9        203.9            bank 2 lo, hi
sram_clock_3        168.0         35.9        203.9            bank 3 lo, hi
sram_clock_4        162.0         42.0        204.0            bank 4 lo, hi
sram_clock_5        152.6         51.4        204.0            bank 5 lo, hi
sram_clock_6        161.6         42.4        204.0            bank 6 lo, hi
sram_clock_7        164.6         39.4        204.0            bank 7 lo, hi
sram_clock_8        168.9         47.2        216.1            queue, user table
sram_clock_9        165.0         42.4        207.5            result, SNR
==================  ============  ==========  ===============  ==============================

The mean arrival of all clk_core registers is 208.7 ps; the channel banks'
launchers arrive 4.7 to 4.8 ps before it, and those of the queue and
user-table channel 7.4 ps after it, so leads counted from the mean would have
come out about 5 ps short against the banks' launchers, the mechanism that
cost the released reduced block its hold (the specification, section 15).
The leads span 35.9 to 51.4 ps against the 40 ps aim (the grade: 31.6 to
52.6 ps). The north row is fed ahead of the trunk buffer through BUFx24 in
RVT, the south row behind it through BUFx24 in SLVT.

5. Routing
==========

===================================  ==============  ==============
Figure                               Global route    Detailed route
===================================  ==============  ==============
Cells (fillers not counted)          48,960          48,960
Utilization                          53.3%           53.3%
Setup, func SS                       +9.1 ps         +15.2 ps
Hold, func FF                        +9.3 ps         +9.4 ps
Hold, shift FF                       +6.2 ps         +4.9 ps
Setup, shift SS                      +578.5 ps       +583.9 ps
SRAM-input hold, FF                  +26.1 ps        +24.6 ps
Global route overflow (final)        0               -
Router violations, antenna           -               0, 0
SLVT share                           12.9%           12.9%
===================================  ==============  ==============

The worst 100 setup endpoints after routing (``make fast_reduced_paths``):

==========  =========  ==========  ======  =====  =====  ======
Unit        Endpoints  Worst (ps)  Cells   RVT    LVT    SLVT
==========  =========  ==========  ======  =====  =====  ======
u_solver    81         +15.2       902     18.0%  41.8%  40.2%
u_air       11         +22.2       202     13.4%  34.7%  52.0%
u_gram      8          +22.3       136     20.6%  61.8%  17.6%
==========  =========  ==========  ======  =====  =====  ======

The launching flip-flops of the 100 paths are SDFHx1 in RVT (52), LVT (25)
and SLVT (23). Setup is positive at every stage, routing started with no
overflow, and the router left no violation.

6. Decisions
============

- The block met its period at placement and after routing, so the run went on
  with no change: no threshold or drive change by hand, no clock-tree
  setting, no placement constraint on the critical units and no timing ECO
  stage. The three-attempt rule of the specification was not needed.
- The transmit bus hold did not get thinner (section 7): at sign-off its
  capturing first-stage register is clocked 21.7 ps after the port budgets'
  reference register, against 26.1 ps in the grade, and its hold is +8.3 ps
  against the grade's +4.7 ps. No clk_tx setting was added, and no hold
  buffer was placed on the bus inputs.

7. Sign-off
===========

The block's whole sign-off ran in the clean checkout of the release run
(``make signoff SIGNOFF_CONFIGS=opah_grp_fast_reduced SIGNOFF_FLAGS=--record``
at commit 2c54bdf): SIGNOFF PASS, 30 checks passed, with antenna, levels,
faults and record not applicable (the run recorded the figures). Its views
were rebuilt equal to the committed ones (rebuilt 3 of 3), so the clean
checkout built the same layout as the working build, whose timing group had
given the same slacks. The record Release 1.3 gives the release verdicts.
The main figures, against the grade's recorded ones, are given in the
following table.

==================================  ==================  ======================
Figure (sign-off)                   Grade (F1)          Reduced grade (FR1)
==================================  ==================  ======================
Die, core                           246.24 x 164.16 um  236.412 x 164.16 um,
                                                        38,809.4 um2
Setup, func SS                      +32.6 ps            +21.1 ps
Setup, shift SS                     +579.3 ps           +585.9 ps
Hold, func FF                       +4.7 ps             +8.3 ps
Hold, shift FF                      +4.7 ps             +4.8 ps
TNS                                 0                   0
Power (func workload, TT)           118.7 mW            118.8 mW
IR drop                             1.05% (7.36 mV)     1.05% (7.36 mV)
Placed cells, reference cells       48,170, 43,313      48,960, 48,170 (the
                                                        grade's hand-off
                                                        netlist)
Cell area, utilization              7,093.8 um2, 51.0%  7,146.4 um2, 53.3%
Port register skew (worst clock)    6.1 ps              7.6 ps (clk_core, FF)
DRC, router violations, LVS         0, 0, pass          0, 0, pass
Frozen (ports, pins, pin order,     4 of 4 against the  4 of 4 against the
outline)                            base block          released reduced block
Equivalence                         6 of 6              6 of 6: 7,461 registers
                                                        and 397 outputs equal
                                                        to the grade's netlist,
                                                        scan included
Mutants killed (all, control)       29 of 30, 19 of 20  29 of 30, 19 of 20
Bench batch, latency (cycles)       10,321, 240         10,321, 240
==================================  ==================  ======================

The worst setup path at SS runs from u_solver.column_re[38] (SDFHx1 in RVT,
114.5 ps clock to output) through OA222, NAND2, XOR2, AND2, AO222, four full
adders, a majority gate and small gates in SLVT and LVT to
u_solver.u_cross.ir_low[17]: launch at 377.6 ps, capture at 328.4 ps,
20.6 ps of reconvergence pessimism given back, 26.8 ps uncertainty and
31.6 ps setup time, +21.1 ps.

The worst hold at FF in func is +8.3 ps, on txb_in_valid into
u_txb.stage1_valid: the port budgets' reference register
u_txb.stage1_data[0] is clocked at 167.2 ps on the first stage's gated branch
and the capturing register at 188.9 ps, 21.7 ps later. The worst hold at FF
in shift is +4.8 ps, on rst_reg_n into the reset synchronizer's first stage
u_rst_reg.stage1: its input delay counts from the clk_reg register
u_reg.wdata_in[24] at 63.9 ps, and the first stage is clocked at 73.6 ps on
another clk_reg leaf. Both limits are met.

8. Checks of the routed block
=============================

Run on the routed block in the working build (``bash scripts/own_checks.sh``
over ``FRED_OWN_CHECKS``), and again by the release run: the two power-up
cases of release 1.1 on its netlist (pass), scan shift simulation through all
eight chains (pass; a broken chain fails), four-state reset simulation (pass;
a floating output fails), chain check of the synchronizer stages (pass),
abstract equal to the released reduced block's beyond the first line (pass;
the grade's base-outline abstract fails), and the layout checks: placed and
routed chains against the grade's chain list, 7,453 flops in 8 chains, none
out of order; east pins, 142 on the new edge in the grade's order and layers;
clock and port register skew (clk_core ports +5.8 ps at SS and -7.8 ps at FF
from their clock's mean arrival, clk_tx +5.9 and +3.9 ps, clk_reg -1.0 and
-0.8 ps; SRAM leads 40.6 to 53.9 ps at FF); layers M1 to M7; utilization
53.3% of 38,809.4 um2; SLVT 12.9%; floorplan and scan (925 pins, 20 macros
in 10 pairs, chains of 1,359 x 4, 1,358, 289, 289 and 81 flops): all pass,
with their bad cases failing (a placed database without trees, the released
reduced block's chains, SLVT at 5%).
