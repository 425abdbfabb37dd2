..
   ==============================================================
   release_1_2.rst   Run record: clean-checkout sign-off, release 1.2
   ==============================================================

=============================================
Clean-checkout sign-off and release 1.2
=============================================

Release 1.2 is the two 1.0 blocks, the two ECO blocks of release 1.1 and the
1.12 GHz grade of the base block (the specification, section 14), each signed
off from one clean checkout. This record gives what was run, in which order,
the verdicts, the grade's worst paths and report lines, and what failed or
went unchecked.

1. The checkout and its runs
============================

The checkout was a fresh clone of the repository with an empty build folder
(a link to a build folder outside the checkout, made empty for it) and an empty HOME, run with
only PATH, FLOW_HOME and PYTHON_EXE in the environment. In order:

==  ==========  ===========================================================  ========================
#   Commit      Command                                                      Outcome
==  ==========  ===========================================================  ========================
1   e1f6c27     ``make signoff SIGNOFF_FLAGS=--record``: the four released   four SIGNOFF PASS; 39
                blocks from synthesis, their views, four whole sign-offs     own checks pass
                one at a time, their own checks
2   fab1057     ``make signoff SIGNOFF_CONFIGS=opah_grp_fast                 SIGNOFF FAIL: no design
                SIGNOFF_FLAGS=--record``: the grade from synthesis, its      description (below); 8
                views, its sign-off and own checks                           own checks pass
3   d7d9749     the same command, after ac55fdb                              SIGNOFF PASS, 30 passed;
                                                                             8 own checks pass
4   5c90f8c     ``signoff run signoff/NAME.toml -D build=build -j 14         section 2
                --release`` for the five configurations, one at a time
==  ==========  ===========================================================  ========================

Run 2 failed at every group that reads the design description: ``make
fast`` built the grade's layout but not ``build/fast/design.json``, which the
grade's configuration names (``error run: design: there is no file
build/fast/design.json``). Commit ac55fdb makes ``make fast`` write it, and
run 3 repeated the command; its layout stages were up to date and were not
run again. Commit 5c90f8c adds the grade's recorded figures to
runs/signoff.csv; its message names fab1057 for the released blocks' run,
which was in fact run 1 at e1f6c27.

The released blocks were built and signed off in run 1 and not built again.
Between runs 1 and 3 the checkout took two changed scripts that the released
blocks use (the clock-tree script's SRAM_LEAD_REFERENCE and the scan swap's
SYNC_STAGES, whose defaults keep the released behaviour); in the working build
the base block rebuilt with them byte-equal at every stage (the record of run
F1, section 6). The released configurations' recorded figures from run 1
equal those of release 1.1: run 1 left runs/signoff.csv unchanged.

2. Verdicts
===========

======================  ==============================  ==============================
Configuration           make signoff --record           signoff run --release
======================  ==============================  ==============================
opah_grp                SIGNOFF PASS, 29 passed (1)     SIGNOFF PASS, 30 passed
opah_grp_reduced        SIGNOFF PASS, 30 passed (1)     SIGNOFF PASS, 31 passed
opah_grp_eco            SIGNOFF PASS, 30 passed (1)     SIGNOFF PASS, 31 passed
opah_grp_reduced_eco    SIGNOFF PASS, 30 passed (1)     SIGNOFF PASS, 31 passed
opah_grp_fast           SIGNOFF PASS, 30 passed (3)     SIGNOFF PASS, 31 passed
======================  ==============================  ==============================

The release runs met every release bar; frozen is not applicable to the
base block, and antenna, levels and faults to all five. The record check
held each configuration to runs/signoff.csv at 5c90f8c.

Not applicable in the recording runs: frozen (base block only), antenna (the
kit has no rules), levels (no hardened sub-block), faults (none listed) and
record (the run recorded the figures). tb/pending has no row, and there is no
signoff/pending.

3. Own checks
=============

``scripts/own_checks.sh`` ran every own check of the five configurations
against tb/pending: 8 on the base block, 7 on the reduced block, 16 on the
base ECO block, 8 on the reduced ECO block and 8 on the grade (47), each
passing, and each failing case failing as it must. For the grade they are
the power-up cases of release 1.1 on its netlist, the scan shift simulation
through all eight chains (3,931 bits) and its broken chain, the four-state
reset simulation and its floating output, the synchronizer chain check with
the arming stages, and the layout checks with their bad cases.

4. The grade's report lines
===========================

From the grade's sign-off in run 3 (``build/fast/signoff``):

::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  sdc          24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    SIGNOFF PASS opah_grp_fast: 30 passed; not applicable: antenna, levels, faults, record
    survivor 14 (all): ginv_scale.sv:59, bit 4 of a constant inverted in 'value > 37'sd131071'
    survivor 92 (control): airtime_score.sv:67, u_map.m_valid stuck at 1

Figures: setup +32.6 ps (func SS), +579.3 ps (shift SS); hold +4.7 ps (FF,
both modes), +20.0 ps (func SS); TNS 0; power 118.7 mW, IR drop 1.05%
(7.36 mV); 48,170 placed and 43,313 synthesized cells, 7,093.8 um2, 51.0%;
port register skew 6.1 ps, clock skew 10.4 ps; DRC 0 (35,078 stock-rule
markers not judged, as in the released blocks), router violations 0; batch
10,321 cycles, latency 240 cycles; mutants 29 of 30, control 19 of 20.

5. The grade's worst paths
==========================

Setup, func SS, +32.6 ps: u_gram.operand_j_im[113] (SDFHx1, LVT, 87.0 ps
clock to output) to u_gram.product_qr[7][14] through the Gram engine's
product stage (AO32, OR2, OA332, nine full adders, two majority gates);
launch clock 349.5 ps, capture clock 301.0 ps, 40.0 ps reconvergence
pessimism given back, 26.8 ps uncertainty, 36.2 ps setup time.

Hold, FF, +4.7 ps in func and shift: txb_in_data[131] into
u_txb.stage1_data[131]. The input delay of 0 counts from the reference
register of the transmit bus budget, u_txb.stage2_data[228], clocked at
159.0 ps; the capturing register is clocked at 185.1 ps on the first stage's
gated branch. The core's worst hold is +9.0 ps, on the scan input of
u_solver.chain_log[25]. Both are met; nothing was changed for them.

6. What failed or went unchecked
================================

- Run 2 failed for want of the grade's design description (section 1).
- The layout of the grade was made once; no timing ECO stage was run, since
  nothing missed (the record of run F1).
- The released blocks' own checks ran at e1f6c27, before the changed
  scripts; the grade's ran at d7d9749.
- The grade in the reduced outline was not built (DR-35).
- SRAM timing, power and IR drop rest on the macros' typical-only views, as
  in the released blocks.
