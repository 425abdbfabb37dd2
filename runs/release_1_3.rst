..
   ==============================================================
   release_1_3.rst   Run record: clean-checkout sign-off, release 1.3
   ==============================================================

=============================================
Clean-checkout sign-off and release 1.3
=============================================

Release 1.3 is the two 1.0 blocks, the two ECO blocks of release 1.1, the
1.12 GHz grade of release 1.2 and the grade in the reduced outline (the
specification, section 15), each signed off from one clean checkout. This
record gives what was run, in which order, the verdicts, the new block's
worst paths and report lines, and what failed or went unchecked.

1. The checkout and its runs
============================

The checkout was a fresh clone of the repository at commit 2c54bdf with an
empty build folder (a link to a build folder outside the checkout, made empty
for it) and an empty HOME, run with only PATH, FLOW_HOME and PYTHON_EXE in
the environment. In order:

==  ==========  ===========================================================  ========================
#   Commit      Command                                                      Outcome
==  ==========  ===========================================================  ========================
1   2c54bdf     ``make signoff SIGNOFF_CONFIGS=opah_grp_fast_reduced         SIGNOFF PASS, 30 passed;
                SIGNOFF_FLAGS=--record``: the base block, the reduced        9 own checks pass
                block and the grade from synthesis, the reduced grade
                from the routed grade, its views, its whole sign-off and
                its own checks
2   2c54bdf     ``make build/final/opah_grp.gds views reduced eco_base       built; no check
                eco_reduced fast`` with ``make views VIEWS_BLOCK=...`` for
                reduced, eco, reduced_eco and fast: the released layouts
                and views not yet built, beside run 1's sign-off
3   30965f3     ``make release``: the release bars of the six                section 2
                configurations, one at a time, on the same build
4   30965f3     ``scripts/own_checks.sh`` with the own checks of the five    section 3
                released configurations, beside run 3
==  ==========  ===========================================================  ========================

Commit 30965f3 adds the reduced grade's recorded figures (runs/signoff.csv)
to 2c54bdf and changes documents only; the checkout took it before run 3,
and no stage was built again. The five released configurations were not
recorded again in this checkout: their release runs' record check held each
to its row of release 1.2 in runs/signoff.csv, within the sign-off's 2%.

2. Verdicts
===========

==========================  ======================================  ======================================
Configuration               Whole sign-off (recording)              make release (30965f3)
==========================  ======================================  ======================================
opah_grp                    recorded in release 1.2                 SIGNOFF PASS, 30 passed
opah_grp_reduced            recorded in release 1.2                 SIGNOFF PASS, 31 passed
opah_grp_eco                recorded in release 1.2                 SIGNOFF PASS, 31 passed
opah_grp_reduced_eco        recorded in release 1.2                 SIGNOFF PASS, 31 passed
opah_grp_fast               recorded in release 1.2                 SIGNOFF PASS, 31 passed
opah_grp_fast_reduced       SIGNOFF PASS, 30 passed (2c54bdf)       SIGNOFF PASS, 31 passed
==========================  ======================================  ======================================

The release runs met every release bar; frozen is not applicable to the
base block, and antenna (the kit has no rules), levels (no hardened
sub-block) and faults (none listed) to all six. The record check held each
configuration to runs/signoff.csv at 30965f3 (18 of 18 items each): the
five released configurations repeated their recorded figures of release 1.2,
and the reduced grade those recorded in run 1; the only differences from the
file's values are its rounding (die and core area, wire length). In run 1,
record was not applicable to the reduced grade (the run recorded the
figures). tb/pending has no row, and there is no signoff/pending.

3. Own checks
=============

``scripts/own_checks.sh`` ran every own check of the six configurations
against tb/pending: 8 on the base block, 7 on the reduced block, 16 on the
base ECO block, 8 on the reduced ECO block and 8 on the grade (47, run 4),
and 9 on the reduced grade (run 1), 56 in all, each passing, and each
failing case failing as it must. For the reduced grade they are the power-up
cases of release 1.1 on its netlist, the scan shift simulation through all
eight chains and its broken chain, the four-state reset simulation and its
floating output, the synchronizer chain check, the abstract against the
released reduced block's (and the grade's base-outline abstract, which must
fail), and the layout checks: chains against the grade's chain list after
placement and routing (and the released reduced block's chains, which must
fail), east pins against the grade, clock and port register skew, layers,
utilization, SLVT, floorplan and scan, with their bad cases.

4. The reduced grade's report lines
===================================

From the reduced grade's sign-off in run 1 (``build/fast_reduced/signoff``):

::

    PASS  rebuilt      3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       22 of 22 items passed
    PASS  sdc          24 of 24 items passed
    SIGNOFF PASS opah_grp_fast_reduced: 30 passed; not applicable: antenna, levels, faults, record
    frozen: ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    equiv: 397 of 397 outputs, 7461 of 7461 registers' next states proved equal to the synthesised netlist
    survivor 14 (all): ginv_scale.sv:59, bit 4 of a constant inverted in 'value > 37'sd131071'
    survivor 92 (control): airtime_score.sv:67, u_map.m_valid stuck at 1

Figures: setup +21.1 ps (func SS), +585.9 ps (shift SS); hold +8.3 ps (FF,
func), +4.8 ps (FF, shift), +14.0 ps (func SS); TNS 0; power 118.8 mW, IR
drop 1.05% (7.36 mV); 48,960 placed cells, 48,170 in the reference netlist,
7,146.4 um2, 53.3% of 38,809.4 um2; port register skew 7.6 ps; DRC 0 (33,381
stock-rule markers not judged, as in the released blocks), router
violations 0; batch 10,321 cycles, latency 240 cycles; mutants 29 of 30,
control 19 of 20.

5. The reduced grade's worst paths
==================================

Setup, func SS, +21.1 ps: u_solver.column_re[38] (SDFHx1, RVT, 114.5 ps
clock to output) to u_solver.u_cross.ir_low[17] through the solver's
cross-product stage (OA222, NAND2, XOR2, AND2, AO222, four full adders, a
majority gate, AO331); launch clock 377.6 ps, capture clock 328.4 ps,
20.6 ps reconvergence pessimism given back, 26.8 ps uncertainty, 31.6 ps
setup time. The next two are +23.5 ps (the same launch to ir_low[25]) and
+25.4 ps (u_solver.column_im[28] to u_solver.u_cross.ri_high[17]).

Hold, FF, func, +8.3 ps: txb_in_valid into u_txb.stage1_valid. The input
delay counts from the transmit bus budget's reference register
u_txb.stage1_data[0], clocked at 167.2 ps; the capturing register is clocked
at 188.9 ps, 21.7 ps later (26.1 ps in the grade). The next are +9.0 ps
(scan_in[6] into u_txb.stage2_data[0]) and the core's worst, +9.3 ps
(u_map.excess[10] into the scan input of u_seq.ctx_backoff[31]).

Hold, FF, shift, +4.8 ps: rst_reg_n into u_rst_reg.stage1, whose input
delay counts from the clk_reg register u_reg.wdata_in[24] at 63.9 ps while
the stage is clocked at 73.6 ps on another clk_reg leaf. All are met;
nothing was changed for them.

6. What failed or went unchecked
================================

- Nothing failed in the four runs.
- The five released configurations were not recorded again in this
  checkout; their release runs' record check compared them with the
  figures recorded for release 1.2.
- Their own checks ran in run 4 beside run 3, not through ``make signoff``;
  the reduced grade's ran through ``make signoff`` in run 1.
- The reduced grade was laid out once; no setup attempt, clock-tree setting
  or timing ECO stage was run, since nothing missed (the record The 1.12 GHz
  grade in the reduced outline, run FR1).
- SRAM timing, power and IR drop rest on the macros' typical-only views, as
  in the released blocks.
- The flow's layout runs and the sign-off of the reduced grade do not run in
  CI, which checks only its committed abstract (the README, section Test
  command).
