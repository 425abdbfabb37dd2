..
   ==============================================================
   release_1_4.rst   Run record: clean-checkout sign-off, release 1.4
   ==============================================================

=============================================
Clean-checkout sign-off and release 1.4
=============================================

Release 1.4 is the six blocks of release 1.3 and the low-power block for the
reduced slot (the specification, section 16), each signed off from one clean
checkout. This record gives what was run, in which order, the verdicts, the
new block's power by group, worst paths and report lines, and what failed or
went unchecked.

1. The checkouts and their runs
===============================

Each checkout was a fresh clone of the repository with an empty build folder
(a link to a build folder outside the checkout, made empty for it) and an
empty HOME, run with only PATH, FLOW_HOME and PYTHON_EXE in the environment.
The low-power block was recorded in a first checkout at commit 532c814, on a
machine that was replaced before the release run, so release 1.4 was built
in a second checkout at commit ee8eb62, which adds the recorded figures
(runs/signoff.csv) and changes documents only. In order:

==  ==========  ===========================================================  ========================
#   Commit      Command                                                      Outcome
==  ==========  ===========================================================  ========================
1   532c814     ``make signoff SIGNOFF_CONFIGS=opah_grp_lp_reduced           SIGNOFF PASS, 30 passed;
                SIGNOFF_FLAGS=--record``: the blocks it needs and the        own checks pass
                low-power block from synthesis, its views, its whole
                sign-off and its own checks
2   ee8eb62     ``make build/final/opah_grp.gds``, ``reduced``,              built; views equal to
                ``eco_base``, ``eco_reduced``, ``fast``, ``fast_reduced``    the committed ones
                and ``lp_reduced``, each followed by ``make views`` for
                its block: the seven blocks from synthesis in a new build
3   ee8eb62     ``make release SIGNOFF_CONFIGS=<configuration>`` for each    section 2
                of the seven, one at a time, each once its block was built
                in run 2
4   ee8eb62     ``scripts/own_checks.sh`` with each configuration's own      section 3
                checks, after its release run
==  ==========  ===========================================================  ========================

No configuration was recorded again in the second checkout: each release
run's record check held the block to its row in runs/signoff.csv, the six
released ones to the figures of releases 1.0 to 1.3 and the low-power block
to those of run 1, within the sign-off's 2%. Run 2 left ``git status``
clean: every view that ``make views`` wrote equals the committed one.

2. Verdicts
===========

==========================  ======================================  ======================================
Configuration               Whole sign-off (recording)              make release (ee8eb62)
==========================  ======================================  ======================================
opah_grp                    recorded in release 1.2                 SIGNOFF PASS, 30 passed
opah_grp_reduced            recorded in release 1.2                 SIGNOFF PASS, 31 passed
opah_grp_eco                recorded in release 1.2                 SIGNOFF PASS, 31 passed
opah_grp_reduced_eco        recorded in release 1.2                 SIGNOFF PASS, 31 passed
opah_grp_fast               recorded in release 1.2                 SIGNOFF PASS, 31 passed
opah_grp_fast_reduced       recorded in release 1.3 (2c54bdf)       SIGNOFF PASS, 31 passed
opah_grp_lp_reduced         SIGNOFF PASS, 30 passed (532c814)       SIGNOFF PASS, 31 passed
==========================  ======================================  ======================================

The release runs met every release bar; frozen is not applicable to the
base block, and antenna (the kit has no rules), levels (no hardened
sub-block) and faults (none listed) to all seven. The record check held each
configuration to runs/signoff.csv at ee8eb62 (18 of 18 items each): the six
released configurations repeated the figures recorded in releases 1.2 and
1.3, and the low-power block those of run 1. The figures that the release
runs printed equal the recorded ones but for the file's rounding: power
114.16 mW (base and base ECO blocks), 114.03 mW (reduced and reduced ECO
blocks), 118.71 mW (grade), 118.76 mW (reduced grade) and 56.843 mW
(low-power block); setup at SS +23.9, +23.5, +32.6, +21.1 and +27.2 ps, and
hold at FF +9.4, +3.9, +4.7, +4.8 and +3.2 ps, in the same order. The
low-power block's release run has 31 checks against 30 in run 1, the one more
being record, which is not applicable to a recording run. tb/pending has no
row, and there is no signoff/pending.

3. Own checks
=============

``scripts/own_checks.sh`` ran every own check of the seven configurations
against tb/pending after each configuration's release run: 8 on the base
block, 7 on the reduced block, 16 on the base ECO block, 8 on the reduced
ECO block, 8 on the grade, 9 on the reduced grade and 11 on the low-power
block, 67 in all.

At ee8eb62, 66 passed, each failing case failing as it must, and one failed:
``lp_reduced_sram_gating`` read build/lp_reduced/signoff, the folder of a
whole ``make signoff`` run, which ``make release`` does not write, and
stopped with "missing sign-off folder", not listed in tb/pending, so the own
checks of the low-power block exited 1. Commit 3667b08 gives the check a
sign-off run of its own (``--only power``, build/lp_reduced/signoff_power),
as its failing case had on the released reduced ECO block. On the same build
the two SRAM gating checks then ran again through ``scripts/own_checks.sh``
and passed: each of the 20 macros within its gated figure, with margins of
0.031 to 0.120 mW, and the released reduced ECO block failing with 20 of 20
macros over their bound (``make lp_reduced_sram_gating_bad``). Run 1 had
passed the check on the folder of its whole sign-off.

For the low-power block the own checks are the power-up cases of release 1.1
on its netlist, the scan shift simulation through all eight chains and its
broken chain, the four-state reset simulation and its floating output, the
synchronizer chain check, the abstract against the released reduced block's,
the layout checks (chains, east pins, clock and port register skew, layers,
utilization, SLVT, floorplan and scan) with their bad cases, and the SRAM
gating check with its failing case.

4. The low-power block's report lines and power
===============================================

From the low-power block's release run (run 3, ``build/lp_reduced/release``):

::

    PASS  rebuilt      3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS opah_grp_lp_reduced: 31 passed; not applicable: antenna, levels, faults
    frozen: ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    equiv: 389 of 389 outputs, 7481 of 7481 registers' next states proved equal to the synthesised netlist
    rtl: 5815 of 7485 registers' next states proved equal to the RTL; 0 differences in 64 random runs of 20000 cycles
    goals: power_mw 56.843 (at most 65)
    survivor 15 (all): ginv_scale.sv:59, bit 4 of a constant inverted in 'value > 37'sd131071'
    survivor 92 (control): airtime_score.sv:70, u_map.m_valid stuck at 1

The power on the workload at TT by group, from the same run, against the
released reduced ECO block's release 1.3 run (configuration
opah_grp_reduced_eco), is given in the following table in mW.

=============  ====================  ===================
Group          Reduced ECO block     Low-power block
=============  ====================  ===================
Total          114.0                 56.8
Sequential     10.42                 8.26
Combinational  9.44                  9.53
Clock          4.53                  3.47
Macro          89.65                 35.58
Internal       71.97                 15.64
Switching      9.43                  8.55
Leakage        2.64                  2.65
=============  ====================  ===================

Other figures: IR drop 0.74% (5.17 mV) on VDD and 0.66% (4.64 mV) on VSS;
46,013 placed cells, 6,917.1 um2, 52.7% of 38,809.4 um2; 39,866 cells in the
sign-off's count of the synthesized netlist; wire length 434,604 um, router
violations 0, DRC 0 (33,747 stock-rule markers not judged, as in the
released blocks); batch 10,321 cycles, latency 240 cycles; mutants 29 of 30,
control 19 of 20; views rebuilt equal to the committed ones.

5. The low-power block's worst paths
====================================

Setup, func SS, +27.2 ps: u_gram.operand_i_re[121] (SDFHx1, RVT, 119.0 ps
clock to output) to u_gram.product_qq[7][15] through the Gram engine's
product stage (two AO21 in SLVT, NOR2, AO32, four inverters, OA22, seven
full adders and two majority gates); launch clock 393.4 ps, capture clock 336.6 ps after the
period, 45.7 ps reconvergence pessimism given back, 28.3 ps uncertainty,
30.6 ps setup time. The next two are +28.6 ps and +30.7 ps; the record The
low-power block for the reduced slot, section 6, names them from run 1, and
this run repeats their slacks.

Setup, shift SS, +688.3 ps: u_reg.read_data[9] to u_reg.reg_rdata[9], the
register port's bounded crossing.

Hold, FF, func and shift, +3.2 ps: txb_in_data[221] into
u_txb.stage1_data[221]. The input delay counts from the transmit bus
budget's reference register u_txb.stage1_data[24], clocked at 167.8 ps
through the stage 1 gate; the capturing register is clocked at 193.0 ps on
another branch of the same gate, 25.2 ps later. The core's worst hold at FF
is +9.9 ps, u_seq.rd_bank[2] into the scan input of
u_solver.u_cross.rr_high[23]. All are met; nothing was changed for them.

6. What failed or went unchecked
================================

- The low-power block's SRAM gating check failed once after ``make
  release`` on the missing folder of a whole sign-off (section 3); it passed
  from 3667b08 on the same build. Nothing else failed in the runs.
- No configuration was recorded again in the second checkout; the release
  runs' record check compared each with its recorded figures.
- The own checks ran after each release run through
  ``scripts/own_checks.sh``, not through ``make signoff``; the whole
  ``make signoff`` of the low-power block ran only in run 1.
- The first checkout's build was lost with its machine, so its reports are
  not kept beyond what the record The low-power block for the reduced slot
  and runs/signoff.csv hold.
- The low-power block was laid out twice (runs LP1 and LP2); no further power
  or setup attempt was run, since LP2 met every target.
- SRAM timing, power and IR drop rest on the macros' typical-only views, as
  in the released blocks; the low-power block's power is an estimate, and
  its activity leaves glitch power out.
- The flow's layout runs, own checks and whole sign-offs of the reduced grade
  and the low-power block do not run in CI (the README, section Test
  command).
