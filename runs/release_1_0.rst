..
   ==============================================================
   release_1_0.rst   Clean-checkout sign-off of both blocks, 1.0
   ==============================================================

===============================================
Clean-checkout sign-off and release 1.0
===============================================

1. Run
======

Commit 5c03222 was cloned into an empty folder next to the lock, with an
empty build folder, and ``make signoff SIGNOFF_FLAGS=--record`` was run
there (8 layout threads, 12 sign-off jobs). It synthesized the RTL, built
the base block to GDS, built the reduced block from the routed base, wrote
the hand-off views of both, ran the whole sign-off of each configuration and
the project's own checks on each final netlist. The layout stages took about
6 minutes, the base sign-off 24 and the reduced one 22. The recorded
figures were committed afterwards, and ``make release``
then ran the release bars of both configurations (``signoff run
--release``) on the same build folder from a checkout of that commit,
0bbec88, whose stage inputs are those of 5c03222. The release runs took 23
and 22 minutes.

The verdicts are given in the following table.

==================  =========================================================
Configuration       Verdict
==================  =========================================================
opah_grp            SIGNOFF PASS: 29 passed; not applicable: frozen, antenna,
                    levels, faults, record (recorded in this run)
opah_grp_reduced    SIGNOFF PASS: 30 passed; not applicable: antenna, levels,
                    faults, record (recorded in this run)
Release, base       SIGNOFF PASS: 30 passed; not applicable: frozen, antenna,
                    levels, faults; release bars met
Release, reduced    SIGNOFF PASS: 31 passed; not applicable: antenna, levels,
                    faults; release bars met
==================  =========================================================

The project's own checks passed on both final netlists, and each failing
case failed as it must: scan shift through every chain with each reset
asserted, the four-state reset simulation, the synchronizer chain check,
and the layout checks (clock skew and port registers, utilization, SLVT
share, pin sides, routing layers), with the chain and east-pin comparisons
of the reduced block against the base.

2. Figures
==========

The main figures of both blocks are given in the following table. Setup is
at SS and hold at FF, with extracted parasitics and 5% OCV. Every slack is
positive, so the total negative slack is 0 in each mode and corner.

==============================  ================  ================
Figure                          Base              Reduced
==============================  ================  ================
Die (um)                        246.24 x 164.16   236.41 x 164.16
Die area (um2)                  40,423            38,809
Utilization (sign-off)          51.0%             53.1%
Utilization (project script)    51.0%             53.1%
Placed cells                    47,765            48,114
Setup, func, SS                 +23.9 ps          +23.5 ps
Hold, func, FF                  +9.4 ps           +3.9 ps
Setup, shift, SS                +582.3 ps         +593.6 ps
Hold, shift, FF                 +9.4 ps           +3.9 ps
IR drop VDD / VSS               1.01% / 0.98%     1.01% / 0.98%
Power (workload, TT)            114.2 mW          114.0 mW
DRC (deck), router              0, 0              0, 0
SLVT share                      11.2%             13.1%
==============================  ================  ================

The SRAMs have typical-only timing and power views, so the figures of paths
through them, the power and the IR drop are estimates.

3. Timing excerpts
==================

The three worst setup paths of func at SS in the base block, with the three
largest stages of each data path::

    +23.9 ps  u_gram.operand_j_im[49] -> u_gram.product_qr[3][14]
        QN (SDFHx1_L) 86.2 ps, OA332x1_R 73.6 ps, FAx1_R 54.2 ps
    +27.2 ps  u_solver.column_re[29] -> u_solver.u_cross.rr_high[24]
        QN (SDFHx1_R) 114.9 ps, FAx1_L 75.1 ps, AO222x2_L 57.4 ps
    +27.5 ps  u_solver.column_re[29] -> u_solver.u_cross.ir_high[17]
        QN (SDFHx1_R) 114.9 ps, FAx1_L 76.7 ps, AO222x2_L 59.7 ps

The three worst hold paths at FF are the same in func and shift: scan paths
from one flop's QN to the next one's SI, with only the clock-to-output delay
of about 30 ps between them::

    +9.4 ps   u_map.excess[10] -> u_seq.ctx_backoff[5]/SI
    +9.5 ps   u_solver.column_re[18] -> u_solver.column_re[4]/SI
    +10.6 ps  u_solver.slot_root[1] -> u_solver.in_diag[58]/SI

In the reduced block the three worst setup paths of func at SS run from one
solver slot register into the cross-product stage::

    +23.5 ps  u_solver.slot_cross[8] -> u_solver.u_cross.rr_low[21]
        OA332x1_L 63.1 ps, QN (SDFHx2_SL) 61.8 ps, FAx1_L 50.3 ps
    +24.2 ps  u_solver.slot_cross[8] -> u_solver.u_cross.rr_low[26]
        OA332x1_L 63.1 ps, QN (SDFHx2_SL) 61.8 ps, FAx1_L 50.3 ps
    +24.7 ps  u_solver.slot_cross[8] -> u_solver.u_cross.rr_low[23]
        FAx1_L 75.4 ps, OA332x1_L 63.1 ps, QN (SDFHx2_SL) 61.8 ps

Its worst hold paths at FF are port inputs with a minimum input delay of 0
into the first transmit stage and, in shift, the clk_reg reset pin into its
synchronizer, each through its port buffer alone::

    func   +3.9 ps  txb_in_data[266] -> u_txb.stage1_data[266]
           +4.8 ps  txb_in_data[41]  -> u_txb.stage1_data[41]
           +5.3 ps  txb_in_data[261] -> u_txb.stage1_data[261]
    shift  +3.9 ps  txb_in_data[266] -> u_txb.stage1_data[266]
           +4.5 ps  rst_reg_n        -> u_rst_reg.stage1
           +4.8 ps  txb_in_data[41]  -> u_txb.stage1_data[41]

These are thinner than the base's +9.4 ps. The layout tool's hold repair
aims at a 5 ps margin (HOLD_MARGIN_PS) on its own extraction, and the
reduced route stage reported a worst hold of +1.9 ps at FF after global
routing and +6.5 ps after detailed routing. Why the reduced ends come out thinner than the base's was not
analysed.

4. Supply, DRC and LVS lines
============================

The base block's report gives::

    drop/VDD   1.0131 % (at most 3), 7.09 mV at u_utab_ram.u_macro (41.192, 153.36)
    drop/VSS   0.98214 % (at most 3), 6.88 mV at u_utab_ram.u_macro (41.192, 152.976)
    drc deck   ran 258 rules; 0 wires, vias or pins of the database missing from the GDS
    lvs        0 shorts; 0 of 53099 nets open; 0 of 927 ports lack their label on their pin

The reduced block's report gives::

    drop/VDD   1.0133 % (at most 3), 7.09 mV at u_utab_ram.u_macro (41.192, 153.36)
    drop/VSS   0.98229 % (at most 3), 6.88 mV at u_utab_ram.u_macro (41.192, 152.976)
    drc deck   ran 258 rules, on 82 of 408 windows; 32,641 stock-rule markers not judged
    lvs        0 shorts; 0 of 53448 nets open; 0 of 927 ports lack their label on their pin
    frozen     logic 0 changes; ports 0; pin_order 0; pins 0 (the except list allows
               the 142 chw_* pins to move with the east edge)

5. What the command left out or estimated
=========================================

The notes of the base run, each printed once (the reduced run printed the
same, with its own counts where they differ):

- paths that touch the three SRAM macros are estimates, since their timing
  views are typical only; their power is only what Liberty states, so power
  and IR drop are estimates;
- the DRC deck ran on 85 of the die's 425 windows, and 34,842 markers lie
  in 14 rules that stock blocks break too and are not judged; the SRAMs are
  black boxes taken as their LEF pins;
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and no device was extracted;
- one set of RC rules serves the slow and the fast corner;
- the IR drop is static, with ideal supplies on the 12 M7 pin shapes of
  each net, and the activity comes from a run without cell delays, so glitch
  power is left out;
- the netlist comparison with the RTL is not a full proof: 1,630 of 24,247
  compare points rest on 20,000 random cycles (the airtime products among
  them), compared only with scan_en = 0 and without the scan outputs;
- crossings: scan_en and the scan inputs are taken as 0, so paths along the
  chains are not searched; the shift-mode entry of the reset pins is listed
  with a reason and not verified; Gray coding, pulse widths and data
  stability are left to the bench;
- the multicycle paths of the shift constraints (lines 86 and 88) are not
  proved by the command; the scan shift simulation asserts that no reset
  changes while scan_en is high, which is their condition;
- nets with a non-default rule were held to the LEF's spacing; neither
  Liberty nor the SDC limits fanout; 72 coverage points in constant code are
  not counted;
- mutant survivors 14 and 92 (the record Resets sampled at clock edges,
  section 3).
