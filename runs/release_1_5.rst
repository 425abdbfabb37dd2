..
   ==============================================================
   release_1_5.rst   Run record: clean-checkout sign-off, release 1.5
   ==============================================================

=============================================
Clean-checkout sign-off and release 1.5
=============================================

Release 1.5 is the seven blocks of release 1.4 and the tapeout block of the
reduced slot (the specification, section 17), each signed off from one clean
checkout. This record gives what was run, in which order, the verdicts, the
reproduction of the tapeout block's base-layer digest, its report lines and
power by group, and what failed or went unchecked.

1. The checkouts and their runs
===============================

Each checkout was a fresh clone of the repository with an empty build folder
(a link to a new folder outside the checkout). The tapeout block was
recorded in a first checkout at commit 16bb65a, and release 1.5 was built in
a second checkout at commit f76c38d, which adds the recorded figures
(runs/signoff.csv), the fixed list of the block's own checks and documents.
In order:

==  ==========  ===========================================================  ========================
#   Commit      Command                                                      Outcome
==  ==========  ===========================================================  ========================
1   16bb65a     ``make signoff SIGNOFF_CONFIGS=opah_grp_lp_reduced_a0        SIGNOFF PASS, 30 passed;
                SIGNOFF_FLAGS=--record``: the blocks it needs and the        5 own checks pass
                tapeout block from synthesis, its views, its whole
                sign-off and its own checks
2   a4ede36     ``scripts/own_checks.sh`` with the block's 18 own checks,    18 pass
                on run 1's build
3   f76c38d     ``make build/final/opah_grp.gds``, ``reduced``,              built; views equal to
                ``eco_base``, ``eco_reduced``, ``fast``, ``fast_reduced``,   the committed ones
                ``lp_reduced`` and ``a0``, each followed by ``make views``
                for its block: the eight blocks from synthesis in a new
                build
4   f76c38d     ``make release SIGNOFF_CONFIGS=<configuration>`` for each    section 2
                of the eight, one at a time, each once its block was built
                in run 3; for the tapeout block also ``make a0_digest``
5   f76c38d     ``scripts/own_checks.sh`` with each configuration's own      section 3
                checks, after its release run
==  ==========  ===========================================================  ========================

Run 1's own checks were only five of the tapeout block's 18, because
a0_checks.mk defined the list a second time, after a0.mk, and make took the
later one. Commit a4ede36 keeps one list, and run 2 ran all 18 on run 1's
build. Run 3 left ``git status`` clean, so every view that ``make views``
wrote equals the committed one.

2. Verdicts
===========

==========================  ======================================  ======================================
Configuration               Whole sign-off (recording)              make release (f76c38d)
==========================  ======================================  ======================================
opah_grp                    recorded in release 1.2                 SIGNOFF PASS, 30 passed
opah_grp_reduced            recorded in release 1.2                 SIGNOFF PASS, 31 passed
opah_grp_eco                recorded in release 1.2                 SIGNOFF PASS, 31 passed
opah_grp_reduced_eco        recorded in release 1.2                 SIGNOFF PASS, 31 passed
opah_grp_fast               recorded in release 1.2                 SIGNOFF PASS, 31 passed
opah_grp_fast_reduced       recorded in release 1.3 (2c54bdf)       SIGNOFF PASS, 31 passed
opah_grp_lp_reduced         SIGNOFF PASS, 30 passed (532c814)       SIGNOFF PASS, 31 passed
opah_grp_lp_reduced_a0      SIGNOFF PASS, 30 passed (16bb65a)       SIGNOFF PASS, 31 passed
==========================  ======================================  ======================================

Every release run passed its record check (18 of 18 items), so each
configuration repeated its recorded figures, and ``make a0_digest``
reproduced the tapeout block's base-layer digest. tb/pending has no row.

3. Own checks
=============

``scripts/own_checks.sh`` ran every own check of the eight configurations
against tb/pending after each configuration's release run: 8 on the base
block, 7 on the reduced block, 16 on the base ECO block, 8 on the reduced
ECO block, 8 on the grade, 9 on the reduced grade, 11 on the low-power block
and 18 on the tapeout block, 85 in all. All 85 passed, each failing case failing as it must.

For the tapeout block the own checks are those of the low-power block
(power-up cases, scan shift and its broken chain, four-state reset and its
floating output, synchronizer chains, abstract, layout checks with their bad
cases, SRAM gating with its failing case), the floorplan and scan check's
case of an unchained flip-flop outside the spares, the spare check with its
three faulty copies (a group removed, a spare input left open, a REVISION
partner removed), the base-layer digest with a copy in which one cell moved
by one site, and the netlist revision test with its copy in which the loads
of bits 0 and 1 are exchanged.

4. Base-layer digest
====================

The digest of the tapeout block's final DEF (``scripts/base_digest.py``)
was written in the working build from the layout inputs of 16bb65a and
committed there. It was reproduced three times from clean builds at the
pinned thread count (8): in run 1's checkout, by ``make a0_digest`` in
run 2, and in run 4 after the release run.

::

    instances 139915
    sha256 e82cb83456ce8d1b379deb1e49b1ce71bcee7d1fbb48869fc4a4feaf4e815101
    base_digest: pass

5. The tapeout block's report lines and power
=============================================

From the release run (``build/a0/release``): SIGNOFF PASS
opah_grp_lp_reduced_a0, 31 passed; record 18 of 18. The figures equal the
recorded ones: power 57.18 mW (macro 35.58, sequential 8.53,
combinational 9.10, clock 3.96), setup +24.4 ps at SS, hold +7.1 ps at FF,
IR drop 0.71%, 46,543 cells, 52.87% utilization (the record The tapeout
block of the reduced slot, section 5).

6. What failed or went unchecked
================================

- Run 1 ran five of the tapeout block's 18 own checks (section 1). All 18
  passed in run 2 on the same build and in run 5.
- No configuration was recorded again in the second checkout; the release
  runs' record check compared each with its recorded figures.
- The tapeout block's revision case runs as an extra bench of the
  configuration, which the whole sign-off judges but the release bars do
  not, since the bench holds the sign-off's twelve runs already.
- The whole ``make signoff`` ran only for the tapeout block, in run 1; the
  own checks of release 1.5 ran after each release run through
  ``scripts/own_checks.sh``.
- No metal change of A0 was routed. The netlist revision test edits a copy
  of the netlist, and the spare check measures distance only.
- The decap cells have no Liberty view, so their leakage is not in the power
  figure. SRAM timing, power and IR drop rest on the macros' typical-only
  views, as in the released blocks.
- Routing and the whole sign-off of the reduced grade, the low-power block
  and the tapeout block do not run in CI (the README, section Test command).
