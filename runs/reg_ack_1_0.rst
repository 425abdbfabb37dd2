.. ==============================================================
   reg_ack_1_0.rst   Run record: register acknowledge in the 1.0 blocks
   ==============================================================

=============================================
Register acknowledge in the 1.0 blocks (1.6.1)
=============================================

Release 1.6 mended the register port's acknowledge in the six blocks built
from the release 1.1 function (the record Register acknowledge (1.6)). The
two 1.0 blocks, opah_grp and opah_grp_reduced, kept the 1.0 port, whose
acknowledge is a synchronized copy of the core's done level, and their
masters followed two 8-cycle rules instead. This record gives the runs that
made the same change in the two 1.0 blocks.

Change
------

``eco/reg_ack_1_0.patch`` is the register acknowledge patch in its form for
the release 1.0 function. It makes the change of the release 1.1 patch in
reg_if (request_out, core_ready, engaged, the clk_reg copy of the rst_core_n
pin, the request synchronizer and read data without reset), and adds the
module of two plain flip-flops, which the release 1.1 patch adds. It has no
request arming to gate, because the release 1.0 function has none. The
reg_if of the 1.0 blocks then differs from that of the release 1.1 blocks
only in the clk_core copy of rst_reg_n and the gate it drives (a diff of the
two patched files, at 80e2ce2).

The base flow synthesizes a copy of the released RTL with the patch
(``build/base_src``, ``make base_src``), and the reduced block follows from
the routed base block as before, so rtl/ stays as released. The copy of
rst_core_n stays out of the scan chains, so eight synchronizer stages are
kept out (``BASE_SYNC_STAGES``), and the chain check names it. Both sign-off
configurations take the copy as their design and list the new crossings as
the release 1.1 blocks' do.

Layout
------

Each block was laid out once, at commit 80e2ce2 with 8 threads, from
synthesis for the base block (3 minutes) and from the routed base for the
reduced block (3 minutes). The figures of the flow's own stage reports and
of the whole sign-off are given in the following table.

==========================  ==========  ==========
Figure                      opah_grp    reduced
==========================  ==========  ==========
Synthesized cells           42,486      42,486
Final cells                 47,570      48,101
Utilization (%)             50.9        53.1
Setup, stage report (ps)    +13.3       +20.1
Hold, stage report (ps)     +9.6        +9.4
Routing violations          0           0
Setup, func, SS (ps)        +18.4       +27.7
Setup, shift, SS (ps)       +701.4      +720.9
Hold, func, FF (ps)         +9.3        +9.3
Hold, shift, FF (ps)        +8.9        +9.3
Static IR drop, VDD (%)     1.05        1.01
Power, workload, TT (mW)    113.9       114.0
SLVT share (%)              11.4        11.4
==========================  ==========  ==========

Pins and outline are those of the released blocks: the PINS section and die
area of each new DEF equal the released ones byte for byte, and the
committed abstracts equal the new ones (``make views``, ``make views
VIEWS_BLOCK=reduced``). The timing models changed and were committed. The
frozen comparisons of the six other blocks, which read the 1.0 blocks'
routed DEFs, passed again on the new ones (``signoff run ... --only frozen``
for each, 4 of 4 items each). The east pins of the reduced grade, the
low-power block and the tapeout block also passed against the new reduced
block (``make fast_reduced_pins``, ``lp_reduced_pins``, ``a0_pins``), and
``make eco_chain_sync_bad`` still fails on the new base netlist, which has no
request arming.

The chains hold 1,360 flip-flops in chains 0 to 3, 1,356 in chain 4, 289 in
chains 5 and 6 and 86 in chain 7 in both blocks (the scan shift simulation of
each routed netlist), as in the release 1.1 blocks; the 1.0 layouts had 1,359,
1,358 and 81.

Cases
-----

The four register-port cases of ``make reg_ack_bench`` passed on the 1.0
blocks' RTL with 0 port failures each (reg_late_core_read and _write,
reg_core_reset_sweep, reg_reg_reset_busy). The sign-off bench of release
1.0 passed on it unchanged (17 of 17 items).

The three power-up runs of the register acknowledge bench
(``eco/powerup_ack.patch``) were run on the new netlists (``make
base_powerup_netlist`` and ``reduced_powerup_netlist``):

- powerup_early passes on both: the request is high from before the core
  reset until the clk_reg reset clears it, and the core, which takes no
  request until it has seen the request low, never takes it.
- powerup_early_idle fails on both, as it must: the clk_reg side powers up
  looking ready and idle while the master holds a write of every user's
  enable, and at 125.6 ns enable word 030 reads ffffffff.
- powerup_late fails on both, as it must: clk_reg starts after the core
  reset, and the request register of unknown value reaches the core's
  access state in the four-state netlist simulation, so from 133.8 ns
  reg_ack is unknown and the enable words read unknown.

On the RTL the late run passes, because the RTL simulation takes an unknown
condition as false, so only the netlist runs judge it. Both failures are the
power-up hazard of release 1.0 that the request arming of release 1.1
closes, and the 1.0 blocks keep the power-up order of the integration notes,
section 6.1. The check of the release 1.1 power-up runs on the 1.0 netlists
that the ECO blocks' own checks held (eco_powerup_netlist_release) is
replaced by these two targets, which are the 1.0 blocks' own checks.

Sign-off
--------

``make signoff SIGNOFF_CONFIGS=opah_grp SIGNOFF_FLAGS=--record`` and the
same for opah_grp_reduced, side by side with 7 jobs each, gave SIGNOFF PASS
with 29 and 30 passed (the reduced block has the frozen comparison with the
base block) and their own checks passed (8 and 7; the power-up targets were
added after these runs started and ran by themselves). The bench caught 29 of
30 drawn mutants and 19 of 20 in each. The survivors are mutant 92 of the
control draw, as in every block, and mutant 14 of the full draw, the
saturation limit of ginv_scale that ``make mutant_cases`` catches on the same
file. ``make release SIGNOFF_CONFIGS=opah_grp`` and the same for
opah_grp_reduced then ran side by side on the same build, after the records
were committed, with 6 jobs each: SIGNOFF PASS with 30 and 31 passed, the
record check 18 of 18 items each. ``make own_checks`` for both blocks then
passed 17 of 17, the two power-up targets among them, and ``make
reg_ack_bench`` passed on the RTL of the 1.0, low-power and tapeout blocks.

Continuous integration
----------------------

``.ci/run`` in a clean clone of commit 32bd2eb, with an empty build folder
and an empty HOME, passed 45 of 45 steps in 14 minutes 39 seconds. Its base
steps (bench with coverage and mutants, synthesis and placement with their
checks, equivalence with the patched copy, early sign-off, scan, reset and
chain checks) ran on the 1.0 blocks' patched RTL, and ``reg_ack_bench``
passed on the RTL of the 1.0, low-power and tapeout blocks.

Seen and left alone
-------------------

- The flow's scan swap script still says in a comment that designs with
  neither the arming nor the acknowledge keep 6 stages, and no design has
  that any more. Changing the script would make every block's floorplan
  stage run again, so it was left as it is.
- The base block's worst VDD point moved from the user table macro to a
  port buffer at the north edge (1.05%, limit 3%).
