..
   ==============================================================
   release_1_5_1.rst   Run record: release 1.5.1 of the tapeout block
   ==============================================================

=============================================
Release 1.5.1 of the tapeout block
=============================================

Release 1.5.1 changes no block. It adds the clock gating proof against
release 1.1 (the specification, section 16.6), the proof of the macro
models' chip-enable property (section 16.2), the decap leakage estimate
(section 17.3), the queue case of DR-52 and two document fixes. This record
gives what ran, the proof's result by unit, the decap estimate and what
failed or went unchecked.

1. The checkout and its runs
============================

The release ran in a fresh clone at commit e028d99 with an empty build
folder (a link to a new folder outside the checkout), one command after the
other.

==  ================================================================  ===========================
#   Command                                                           Outcome
==  ================================================================  ===========================
1   ``make signoff SIGNOFF_CONFIGS=opah_grp_lp_reduced_a0``: the      SIGNOFF PASS, 31 passed; record 18 of 18; 24 own checks pass
    blocks that the tapeout block needs and the block itself from
    synthesis, its views, its whole sign-off and its own checks
2   ``make release SIGNOFF_CONFIGS=opah_grp_lp_reduced_a0`` on the    SIGNOFF PASS, 31 passed; record 18 of 18; digest reproduced
    same build, with ``make a0_digest``
3   ``make lp_reduced_cg_proof``: the low-power block's gating proof  nine units proved, top equal
4   ``make a0_decap_leakage``                                         0.73 uW (section 4)
==  ================================================================  ===========================

Run 1 started at 17:00 and ended at 17:49 UTC, run 2 at 18:11, run 3 at
18:17 and run 4 a second later. Run 1 left ``git status`` clean, so every
view that ``make views`` wrote equals the committed one. The report lines of
the whole sign-off (run 1) and of the release bars (run 2) end as follows::

    PASS  clocks       22 of 22 items passed, 1222 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS opah_grp_lp_reduced_a0: 31 passed; not applicable: antenna, levels, faults

and the digest check of run 2 reads::

                instances  sha256
    committed      139915  e82cb83456ce8d1b379deb1e49b1ce71bcee7d1fbb48869fc4a4feaf4e815101
    layout         139915  e82cb83456ce8d1b379deb1e49b1ce71bcee7d1fbb48869fc4a4feaf4e815101
    base_digest: pass

The figures equal the recorded ones: setup +24.4 ps at SS, hold +7.1 ps at
FF, power 57.18 mW (macro 35.58, sequential 8.53, combinational 9.10, clock
3.96), IR drop 0.71%, 46,543 cells, 52.87% utilization, mutants 96.7% by the
design's own bench. CI passed at the same commit in another fresh clone
(``.ci/run`` with an empty HOME: 36 passed, 0 failed, 15 minutes 47 s).

2. Gating proof by unit
=======================

``make a0_cg_proof`` (an own check of run 1) and ``make lp_reduced_cg_proof``
(run 3) ran the four jobs of ``tools/cg_equiv.sh`` on each unit. The first
three must end equivalent; the fourth, the release 1.1 RTL against the gated
netlist from reset with the reset free after the first, is reported only.
The results are given in the following table, with the tapeout block's
time of each unit; the low-power block's took 3 to 180 s.

===============  ===========================  ===========================  ========
Unit             Three proofs, A0 and LP      Reset free after the first   Time (s)
===============  ===========================  ===========================  ========
sram_128x64      equivalent                   equivalent                   4
sram_256x34      equivalent                   equivalent                   4
sram_256x64      equivalent                   equivalent                   5
airtime_score    equivalent                   equivalent                   232
chan_store       equivalent                   not equivalent               5
gram_engine      equivalent                   not equivalent               21
group_seq        equivalent                   not equivalent               6
reg_if           equivalent                   equivalent                   7
ginv_solver      equivalent                   not equivalent               84
===============  ===========================  ===========================  ========

The top's line reads ``cg_top_wiring: equal to the golden token for token,
apart from 10 added connections of scan_en, test_en to scan_en`` for both
blocks. ``make a0_cg_proof_bad`` ends ``airtime_score gating: exit 1,
NOT-EQUIVALENT`` on the airtime gate without its second pipeline step (the
designs differ at a_word[16] in frame 8), and the top comparison stops at the
swapped chip enable (``golden line 222: '.ce(table_ce)' became
'.ce(queue_ce)'``).

The four units that fail the fourth proof do so with a reset asserted after
the first. In group_seq the tool's trace holds rst_n low for one cycle in
mid-run, and the context slot registers, which have no reset, load their data
input in that cycle in the gated unit and hold in release 1.1; they are
outputs of the unit, so ctx_first differs at its port. The diagnoses of
chan_store, gram_engine and ginv_solver name registers with rst_n low as
well.

3. Macro property and queue case
================================

``make macro_ce_proof`` proved each macro model with induction at depth 1
(fakeram_256x64 in 21 s, fakeram7_256x34 in 9 s, fakeram7_128x64 in 6 s),
and ``make macro_ce_proof_bad`` failed at the read-data assertion on a copy
of fakeram7_256x34 whose rd_out loads without ce_in.

A probe of the bench runs counted arrivals at an empty queue: eleven of the
thirteen runs met the prefetch register full (1 to 22 times each), and none
met queue read data pending. A copy of the RTL without ``!queue_data_valid``
in the bypass term passed all thirteen. The new case +test=queue_pending
reaches both arrivals from the ports (``queue probe: 1 arrivals with read
data pending, 7 with the prefetch full``), ``make a0_queue_bench`` passes, and
``make a0_queue_bench_bad`` fails on that copy at the scoreboard.

4. Decap leakage
================

``make a0_decap_leakage`` (run 4) read the decap stage's counts of the new
build and gave 1.0412 uA and 0.7288 uW for the 60,021 cells at TT, 0.7 V and
25 C, the same as a first run on an earlier build of the block. The
estimate, its method and its limits are in the record Leakage of the tapeout
block's decap cells.

5. What failed or went unchecked
================================

- The first CI run, at commit 61dea20, failed one of 36 steps: the sign-off's
  mutant check runs the extra benches on the design as Yosys reads it,
  flattened, where the queue case's probe has no group_seq to bind into, and
  the case then stopped with ``no queue probe bound into group_seq``. A
  release run started at the same commit was stopped. Commit e028d99 makes
  the probe required only under +queue_probe, which the own check gives.
- Comparisons of the whole block were tried and ended without an answer:
  the release 1.1 RTL against the gated netlist from reset, with the SRAM
  clock pins as they are (a difference at the first macro clock pin) and
  open (no relation between the registers found, at 1,058 s and 1,094 s of
  budgets of 1,500 s), and the two whole netlists register by register (the
  existing transmit and channel-write clock gates reported without a
  partner). A wrapper that let a unit's reset act only once left group_seq
  without an answer after 14 minutes. None of these runs is committed.
- The top with its submodules as black boxes was refused, because the
  changed submodules gain a scan enable pin and the tool needs the same pins
  in both designs, so the top is compared as text.
- After a reset in mid-operation only the bench's reset runs cover
  chan_store, gram_engine, group_seq and ginv_solver. That runs from one
  reset agree rests on the specification's rule that every register without
  reset sits behind a valid bit, not on a proof.
- Only the tapeout block's configuration ran. The low-power block's other
  own checks and the seven other configurations were not run again, as no
  block changed.
