.. ============================================================
.. release_notes.rst   Opah-GRP releases, verdicts and figures
.. ============================================================

=========================
Opah-GRP release notes
=========================

Opah-GRP is the MU-MIMO group-rate predictor of a Wi-Fi 7 access-point SoC,
a flat ASAP7 block with 20 SRAM macros at 1.06 GHz in a base and a reduced
outline. Up to release 1.5.1 each release added blocks and kept those of the
earlier releases as released. Release 1.6 changes six blocks in place and
release 1.6.1 the other two, and a block as an earlier release gave it is
rebuilt from that release's commit. The newest release comes first.

1. Release 1.6.1
================

Release 1.6.1 makes the register port change of release 1.6 in the two 1.0
blocks, opah_grp and opah_grp_reduced (the specification, sections 2.2 and
18). Their acknowledge was a synchronized copy of the core's done level, as
in every block before release 1.6, so a late clk_core start with done
powered up high and a core reset during an acknowledge gave a stale
acknowledge (DR-54, DR-21), and their masters followed two 8-cycle rules
instead. The register acknowledge patch for the release 1.0 function
(``eco/reg_ack_1_0.patch``) makes the change of the release 1.1 patch with
no request arming to gate, and the base flow now synthesizes the released
RTL with it, so rtl/ stays as released. Both 8-cycle rules are gone. The
1.0 blocks keep their power-up order rule (the integration notes, section
6.1), since they have no request arming.

Both blocks were synthesized and laid out anew, the reduced block again
from the routed base, once each. Pins, outlines and abstracts are
unchanged; netlists, chains, clock trees and timing models are new. Each
block's whole sign-off recorded its figures in the build of commit 80e2ce2,
and ``make release`` then ran on the same build. The figures and verdicts
are given in the following table (the record Register acknowledge in the
1.0 blocks (1.6.1)).

==========================  ========  ========  =======  =======  =========  ======  ================================
Configuration               Setup SS  Hold FF   IR drop  Power    Cells      Util.   make release
                            (ps)      (ps)      (%)      (mW)     (final)    (%)
==========================  ========  ========  =======  =======  =========  ======  ================================
opah_grp                    +18.4     +8.9      1.05     113.9    47,570     50.9    SIGNOFF PASS, 30 passed
opah_grp_reduced            +27.7     +9.3      1.01     114.0    48,101     53.1    SIGNOFF PASS, 31 passed
==========================  ========  ========  =======  =======  =========  ======  ================================

Hold is the worse of the functional and shift modes. The recording runs
gave SIGNOFF PASS with 29 and 30 passed, and each release run passed its
record check (18 of 18 items each), so the figures repeated. The bench
catches 29 of 30 and 19 of 20 drawn mutants in each block. Every own check
of both blocks passed (17 in all, each failing case failing as it must),
among them the power-up checks of the 1.0 netlists: of the three power-up
runs of the register acknowledge bench, the early run passes on both
netlists, and the late and idle runs fail on both at the read-back of the
enable word that a phantom write sets, which the power-up order rule
avoids. ``make reg_ack_bench`` passes on the 1.0
blocks' RTL. The frozen comparisons of the six other blocks passed again
against the new 1.0 layouts.

.. figure:: images/layout_small.png
   :width: 375

   opah_grp of release 1.6.1, 246.24 x 164.16 um (``make readme_image``)

1.1 Open items of release 1.6.1
-------------------------------

tb/pending has no row. The following limits remain.

- The 1.0 blocks keep the power-up hazard that the request arming of
  release 1.1 closes, and their integrators keep the power-up order of the
  integration notes, section 6.1. That the order is enough follows from the
  RTL and was not simulated.
- The new layouts of the 1.0 blocks have new clock trees and chains: a top
  balanced or tested with the release 1.0 views takes the new ones (the
  integration notes, sections 4, 6.2 and 8).
- In each 1.0 block the bench leaves mutant 92 of the control draw alive,
  as in every block, and mutant 14 of the full draw, the saturation limit of
  ginv_scale, which ``make mutant_cases`` catches on the same file.
- The other open items of release 1.6 (section 2.1) stand, but for its first,
  which this release closes. Those on the register-port cases hold for the
  1.0 blocks too.


2. Release 1.6
==============

Release 1.6 mends the register port of the six blocks built from the release
1.1 function: both ECO blocks, both grades, the low-power block and the
tapeout block (the specification, sections 2.2 and 18). Their acknowledge was
a synchronized copy of the core's done level, so a done that belonged to no
current request reached reg_ack. A clk_core that started after the clk_reg
reset, with done powered up high, acknowledged the first access with random
data (DR-54), and a core reset during an acknowledge made the core perform
the access again and acknowledge the master's next access with the old data
(DR-21). The register acknowledge patch in eco/ sends each request to the
core through a clk_reg register that falls on the answer, takes the
acknowledge from that answer alone, and keeps the core from acting on a
request held across its own reset. The master's 8-cycle rule is gone from the
documents for these blocks. The two 1.0 blocks were unchanged in release
1.6 and kept the 1.0 port, with that rule and a power-up rule of the same
kind for their masters, until release 1.6.1 (section 1).

The six blocks were synthesized and laid out anew by their own flows. The
ECO blocks are laid out from synthesis in both outlines, no longer by an
edit of the routed 1.0 layouts, and the tapeout block's base layers and
digest are new, since the spare flip-flops hang on the clk_core tree and
the change needs clk_reg flip-flops. Pins, outlines and abstracts are
unchanged. Each block's whole sign-off recorded its figures in the build of
commit 1248538 (the low-power and tapeout blocks at 9ae5f24, with the same
inputs), and ``make release`` then ran on the same build. The figures and
verdicts are given in the following table.

==========================  ========  ========  =======  =======  =========  ======  ================================
Configuration               Setup SS  Hold FF   IR drop  Power    Cells      Util.   make release
                            (ps)      (ps)      (%)      (mW)     (final)    (%)
==========================  ========  ========  =======  =======  =========  ======  ================================
opah_grp_eco                +17.8     +0.2      1.02     113.9    47,553     50.9    SIGNOFF PASS, 31 passed
opah_grp_reduced_eco        +32.3     +8.9      1.06     114.0    47,719     53.0    SIGNOFF PASS, 31 passed
opah_grp_fast               +21.8     +6.5      1.08     119.1    48,530     51.1    SIGNOFF PASS, 31 passed
opah_grp_fast_reduced       +24.3     +3.7      1.05     119.1    49,041     53.3    SIGNOFF PASS, 31 passed
opah_grp_lp_reduced         +24.6     +7.2      0.75     56.7     46,038     52.7    SIGNOFF PASS, 31 passed
opah_grp_lp_reduced_a0      +20.8     +7.1      0.71     57.2     47,104     53.1    SIGNOFF PASS, 31 passed
==========================  ========  ========  =======  =======  =========  ======  ================================

Hold is the worse of the functional and shift modes. Each recording run
gave SIGNOFF PASS with 30 passed, and each release run passed its record
check (18 of 18 items), so the figures repeated. SLVT stays between 9.0 and
15.0% of cells. Every block's own checks passed (80 in all, each failing
case failing as it must). The tapeout block's first netlist power-up check
did not compile against the release 1.1 bench, whose names the patch
changes, and passed on the bench of ``eco/powerup_ack.patch``, as the other
five did. The gating proof passed for every unit of both gated blocks
against release 1.1 with the patch, and the tapeout block's release run
reproduced its new base-layer digest (137,372 instances). The bench catches
28 of 30 and 19 of 20 drawn mutants in each block. ``make reg_ack_bench``
passes on the low-power and tapeout RTL, and ``reg_ack_bench_bad`` fails on
the 1.0, 1.1 and unpatched tapeout RTL in all four cases (the record
Register acknowledge (1.6)).

2.1 Open items of release 1.6
-----------------------------

tb/pending has no row. The following limits remain.

- The two 1.0 blocks keep the 1.0 register port, whose acknowledge can be
  stale after a reset that meets an access or after a late clk_core start,
  and their masters follow two 8-cycle rules. Release 1.6.1 (section 1)
  closes this item.
- The register-port cases start clk_core late, not clk_reg; a late clk_reg
  is covered by the release 1.1 power-up cases on the patched bench. The
  engaged guard is exercised only with clk_core slowed to a 200 ns period
  around the access, because at the block's clocks the core leaves IDLE for
  at most 6 core cycles, far inside a clk_reg reset. A copy of reg_if
  without the guard passes every other case.
- The cases watch u_reg.state and the access registers, and the power-up
  cases deposit into named flip-flops, so a change of those names breaks
  them. They run through the project's own runners only.
- The base ECO block's hold at FF is +0.2 ps and the reduced grade's +3.7
  ps, each on a transmit bus input whose hold rests on the assumed BUFx2
  driver. Neither was repaired by an ECO.
- The six blocks' new clock trees differ from their earlier views, most in
  the tapeout block, whose latest clk_core sink at SS comes 70.6 ps later
  than in release 1.5 (334.5 against 263.9 ps). A top balanced to the
  earlier views must be balanced again, and test patterns are made again
  from the new netlists and chains.
- The sign-off bench leaves two mutants of the full draw alive in each of
  the six blocks (the saturation limit of ginv_scale and the clk_core copy
  of rst_reg_n stuck high). ``make mutant_cases`` catches both, outside the
  sign-off's count.

3. Release 1.5.1
================

Release 1.5.1 is commit e028d99, on which the release run ran, and the later
commits change documents only. It changes no block: no RTL, layout or
released figure changes, and the tapeout block's base-layer digest stays as
committed. It closes three open items of the tapeout block and two faults in
the documents.

The clock gating of the low-power and tapeout blocks is proved against
release 1.1 unit by unit (the specification, section 16.6), because a proof of
the whole block at once gave no answer. Each of the nine modules that the
clock gating patch changes passed its three proofs in both blocks: its
release 1.1 netlist equals its RTL, the two netlists are equal register by
register with the resets inactive and every clock gate taken as the load
enable, and the gated netlist equals its RTL. No unit was left undecided.
The SRAM clock pins are first checked to be gated by the macro's own chip
enable and are then left out of the comparison, which rests on the macro
property that an edge without chip enable writes nothing and holds the read
data. A formal proof shows that property on each of the three macro models.
The top holds only wiring, and a token comparison shows that it differs from
release 1.1 by ten scan enable connections alone. The results of the release
run are given in the following table, with the time of each unit in the
tapeout block's proof.

===============  ======  ======  ==============================  ========
Unit             A0      LP      Reset free after the first      Time (s)
===============  ======  ======  ==============================  ========
sram_128x64      proved  proved  holds                                  4
sram_256x34      proved  proved  holds                                  4
sram_256x64      proved  proved  holds                                  5
airtime_score    proved  proved  holds                                232
chan_store       proved  proved  differs                                5
gram_engine      proved  proved  differs                               21
group_seq        proved  proved  differs                                6
reg_if           proved  proved  holds                                  7
ginv_solver      proved  proved  differs                               84
Top (wiring)     equal   equal                                           
===============  ======  ======  ==============================  ========

The fourth column is reported only. Its proof fails for the four units whose
gated registers without reset load their data input during a later reset and
are outputs of the unit, so after a reset in mid-operation only the bench's
reset runs cover them. The proof must fail on a copy of the gated RTL whose
airtime product gate lacks its second pipeline step, and on a top with one
chip enable swapped, and it does.

The kit has no Liberty view of the decap cells, so their leakage was missing
from the tapeout block's power. A circuit simulation of each size at TT with
the kit's cell netlist and models, times the placed counts, puts it at
1.04 uA or 0.73 uW for the 60,021 cells, so the block draws 57.18 mW plus
0.73 uW (the specification, section 17.3, and the record Leakage of the
tapeout block's decap cells).

A functional review of the released function found no functional defect and
two faults in the documents. The specification, section 2.2, now gives the
reset rule for register gates and says that the SRAM gates follow chip enable
(DR-51). The interface document, section 2.1, now states when a candidate
bypasses the queue (DR-52). No bench run had met an empty queue with queue
read data pending, and a copy of the RTL without that term of the bypass
passed every run, so the tapeout block gains the bench case
+test=queue_pending as a second extra bench, which fails on that copy.

The release run ran in a fresh clone at commit e028d99 with an empty build
folder (the record Release 1.5.1). ``make signoff
SIGNOFF_CONFIGS=opah_grp_lp_reduced_a0`` built the block from synthesis with
its views, equal to the committed ones, and gave SIGNOFF PASS with 31
passed, its record check 18 of 18, so the recorded figures held (setup
+24.4 ps at SS, hold +7.1 ps at FF, 57.18 mW). All 24 own checks passed, the
gating proof, the macro proof and the queue case among them with their
failing cases. ``make release`` on the same build gave SIGNOFF PASS, 31
passed, record 18 of 18, and reproduced the base-layer digest (139,915
instances, e82cb834...e815101). ``make lp_reduced_cg_proof`` then proved the
low-power block's nine units and top, and ``make a0_decap_leakage`` gave the
estimate above. CI passed at e028d99 (36 steps, 16 minutes).

3.1 Open items of release 1.5.1
-------------------------------

tb/pending has no row. The following limits remain.

- The gating proof holds from equal states with the resets inactive. That
  runs from one reset agree rests on the guard of each register without
  reset, which the specification's table of registers without reset gives
  (section 2.2). That is reasoning, not a proof of the tool: ``make
  a0_noreset_table`` holds the table to the registers of the RTL, and ``make
  a0_reset_margin`` measures its two schedule margins, but neither shows
  that each guard holds. After a reset in mid-operation, chan_store,
  gram_engine, group_seq and ginv_solver differ at their ports, and only the
  bench's reset runs cover the block there.
- The proof synthesizes each unit itself, with RVT cells for area; the
  block's own netlists are held to their RTL by the existing equivalence
  checks. A proof of the whole block, from reset or register by register,
  ended without an answer (the tool notes in tools/).
- The top is compared as text, token for token, and not by the equivalence
  tool, which requires a black box to have the same pins in both designs.
- The macro property is proved on the bench's macro models. The macros'
  Liberty and LEF views give no function, so a macro that broke the
  property would not be caught by any check of the project.
- The queue case runs as an extra bench, outside the release bars, like the
  revision case. Its probe counts the arrivals only in ``make
  a0_queue_bench``, since the sign-off's mutant runs read the design
  flattened.
- The decap estimate is at TT and 25 C only, without layout parasitics. The
  same simulation of INVx1 reads 1.3 to 1.5 times below its Liberty leakage.
- CI does not run the gating proof, which takes about 6 minutes for each
  block, beyond CI's 20 minutes.

4. Release 1.5
==============

Release 1.5 is commit f76c38d, on which the release run ran, and the later
commits change documents only. It adds opah_grp_lp_reduced_a0, the tapeout
database of the reduced slot (the specification, section 17): the low-power
block of release 1.4 with three additions in its base layers. 87 spare groups
of 14 cells (two INVx2, BUFx4, two NAND2x1, two NOR2x1, AOI22x1, OAI22x1,
XOR2x1, two scan flip-flops, TIEHIx1 and TIELOx1) stand one on each 20 um
tile with rows, inputs tied and outputs open, every logic cell within 14.35
um of a spare of each type. 60,021 decap cells fill the row gaps before
detailed routing. A read-only REVISION register at 0x003 reads 0x00000000,
each of its eight bits a tie cell with a tie of the other value within
0.31 um, so that a metal revision can set it. Its RTL is the low-power
block's with the REVISION patch in eco/ on top, synthesized at 943.3 ps and
laid out anew by the low-power block's flow with a spare stage after global
placement and a decap stage after global routing. Its outline and all pins
equal the released reduced block's, and its abstract equals
``views/opah_grp_reduced.lef`` but for the first line. On the workload it
draws 57.2 mW at TT, 0.3 mW over the low-power block, with setup +24.4 ps at
SS and hold +7.1 ps at FF. The second layout (run A0-2) met every target
(the record The tapeout block of the reduced slot).

.. figure:: images/layout_a0_small.png
   :width: 346

   opah_grp_lp_reduced_a0, 236.41 x 164.16 um

The base-layer digest of A0's final database (139,915 instances, SHA-256
e82cb834...e815101) is committed as ``views/opah_grp_lp_reduced_a0.base_layers.txt``
with its generator, ``scripts/base_digest.py``. A metal revision starts
only from a database that reproduces it (the specification, section 17.5).

The block's figures were recorded by ``make signoff
SIGNOFF_CONFIGS=opah_grp_lp_reduced_a0 SIGNOFF_FLAGS=--record`` in a clean
checkout at commit 16bb65a (SIGNOFF PASS, 30 passed, record not applicable
to the recording run). That run's own checks ran only five of the block's
18, because a second definition of the list had replaced the first; the
fixed list (commit a4ede36) then ran whole on the same build and passed.
Release 1.5 was built in another clean checkout, a fresh clone at commit
f76c38d with an empty build folder: the eight blocks from synthesis with
their views, ``make release`` for each configuration, one at a time, with
the tapeout block's digest check, and ``scripts/own_checks.sh`` with each
configuration's own checks (the record Release 1.5). The verdicts are given
in the following table.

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
reproduced the tapeout block's base-layer digest. The project's own checks
passed on all eight final netlists (85 checks, each failing case failing as
it must). tb/pending has no row.

4.1 Open items of the tapeout block
-----------------------------------

tb/pending has no row. The following limits of the tapeout block remain.

- The revision case of eco/revision_bench.patch runs as an extra bench of
  the configuration, because the bench already holds the sign-off's twelve
  runs. The whole sign-off runs it, with coverage and mutants, and so does
  CI, but the release bars do not. The netlist revision test
  (``make a0_revision_netlist``), one of the block's own checks, shows each
  bit on its data lane after its metal edit.
- The netlist revision test edits a copy of the netlist, not the layout, so
  no metal change of A0 was routed. The spare check measures the distance
  from each logic cell to a spare of each type, not whether a route to it
  fits.
- The kit has no Liberty view of the decap cells, so their leakage is not in
  the power figure.
- There are 87 spare groups, 1,218 cells and 0.42% of the core, against the
  plan's estimate of 50 to 60 groups, because rows reach into 87 of the
  20 um tiles through the channels and along the die edges.
- The spare flip-flops are clocked on every cycle and take part of the
  0.49 mW more that the clock group draws than the low-power block's.
- The clock trees are shorter than the low-power block's (latest clk_core
  arrival 83.6 ps earlier at SS), so a top balanced to the low-power block's
  views must be balanced again to A0's (the integration notes, section 12).
- The constraint check needed no entry for the spare flip-flops, since
  their tied inputs leave no unconstrained endpoint. A spare with an open
  input was seen to fail it in a scratch run.

4.2 Verdicts of release 1.5 in the README
-----------------------------------------

The README gave the following verdicts of release 1.5, which are kept here as
they were.

The verdicts come from the release 1.5 run, ``make release`` for each of
the eight configurations in one clean checkout at commit f76c38d (the
release notes, section 1, and the record Release 1.5). They are given in the
following table.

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

The project's own checks passed on all eight final netlists (85 checks, each
failing case failing as it must), and the release run reproduced the tapeout
block's base-layer digest. The tapeout block is released
only at SIGNOFF PASS with no row of its own in tb/pending, since a setup or
power miss in its base layers could never be closed by a metal revision.

5. Release 1.4
==============

Release 1.4 is commit ee8eb62, on which the release run ran. Commit 3667b08
gives the low-power block's SRAM gating check a sign-off power run of its own,
and the later commits change documents only. It adds opah_grp_lp_reduced, a
low-power block for the reduced slot (the specification, section 16): the
function of release 1.1 at 1.06 GHz with every clock, mode, limit, pin and the
outline of opah_grp_reduced_eco, whose SRAM and register clocks are gated by
use. Its RTL is the 1.0 RTL with the release 1.1 patch and the clock gating
patch in eco/, synthesized at 943.3 ps with the release's script and cell set
and laid out anew on the released reduced block's floorplan, with new chains,
clock trees and timing models. Each of the 20 SRAMs has a clock gate beside
its macro, enabled by the macro's chip enable of the cycle, and 14 register
groups have a clock gate in place of their hold multiplexer. Its outline and
all 925 pins equal the released reduced block's (the sign-off's frozen
comparison against that block's routed database, with no exception), and its
abstract equals ``views/opah_grp_reduced.lef`` but for the first line. On the
workload it draws 56.8 mW at TT against the released reduced ECO block's 114.0
mW, an estimate since the SRAM figures rest on the macros' typical view. The
second layout (run LP2) met every target, so no further power or setup attempt
was needed (the record The low-power block for the reduced slot).

.. figure:: images/layout_lp_reduced_small.png
   :width: 346

   opah_grp_lp_reduced, 236.41 x 164.16 um

The block's figures were recorded by ``make signoff
SIGNOFF_CONFIGS=opah_grp_lp_reduced SIGNOFF_FLAGS=--record`` in a clean
checkout at commit 532c814 (SIGNOFF PASS, 30 passed, record not applicable to
the recording run; its own checks passed). Release 1.4 was then built in
another clean checkout, a fresh clone at commit ee8eb62 with an empty build
folder and an empty HOME: the seven blocks from synthesis with their views by
their make targets, ``make release`` for each configuration, one at a time,
and ``scripts/own_checks.sh`` with each configuration's own checks (the record
Release 1.4). The verdicts are given in the following table.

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

The six released configurations repeated their recorded figures of releases
1.2 and 1.3, and the low-power block those recorded at 532c814 (the release
runs' record check, 18 of 18 items each), although the second checkout's
build was made on another machine, from synthesis. The low-power block's
release run gave the recorded figures to the last digit: 56.84 mW, setup
+27.2 ps at SS, hold +3.2 ps at FF. The project's own checks passed on all
seven final netlists (67 checks, each failing case failing as it must). One
failed at first: the low-power block's SRAM gating check read the folder of a
whole ``make signoff`` run, which ``make release`` does not write, and failed
on the missing folder. From commit 3667b08 it takes the power group from a
sign-off run of its own, as its failing case did, and it then passed on the
same build, with its failing case failing as it must. tb/pending, the one
list of open items, has no row: the low-power block is signed off, and
nothing is pending.

The targets of the low-power block (the specification, section 16.5) are
compared with its measured results in the following table, from its whole
sign-off at 532c814, which the release run repeated (run LP2, the record The
low-power block for the reduced slot).

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Target
     - Specification (section 16.5)
     - Low-power block (opah_grp_lp_reduced)
   * - Power on the workload, TT
     - at most 65 mW (an estimate)
     - 56.8 mW: macros 35.58, sequential 8.26, combinational 9.53, clock
       3.47 (released reduced ECO block 114.0 mW, macros 89.65)
   * - Setup, func
     - SS, 943.3 ps, 28.3 ps uncertainty, 5% OCV; TNS 0
     - +27.2 ps; TNS 0 (worst path in the Gram engine's product stage;
       released reduced block +23.5 ps)
   * - Setup, shift
     - SS, 10 ns as released
     - +688.3 ps
   * - Hold, both modes
     - FF, 8 ps uncertainty
     - +3.2 ps in func and shift (transmit bus input, as the released
       reduced block's +3.9 ps)
   * - SRAM gating
     - each macro within its gated figure (section 16.2)
     - all 20 within it, margins 0.031 to 0.120 mW (``make
       lp_reduced_sram_gating``); worst SRAM gate enable +54.4 ps at SS
       (result buffer, from sch_res_ready), worst register gate enable
       +174.0 ps
   * - Port budgets, port register skew
     - shares of each port's clock; skew within the specification's bound
     - held; port registers within 5.7 ps of their clock's mean arrival
   * - SLVT share
     - at most 25% of cells
     - 14.9% of the final netlist
   * - Cells, utilization
     - counted; about 53 to 54% of 38,809 um2
     - 46,013 placed (39,886 synthesized); 6,917.1 um2, 52.7% of
       38,809.4 um2
   * - IR drop
     - 3% with 1.5 mW per SRAM
     - 0.74% (5.17 mV) at 56.8 mW
   * - DRC, LVS
     - as released
     - 0 violations, 0 router violations; LVS by traced metal (SRAMs as LEF
       pins)
   * - Pins, pin order, outline
     - equal to the released reduced block (frozen)
     - equal (frozen 4 of 4 against the routed released reduced block)
   * - Abstract
     - equal to the released reduced block's but for its first line
     - equal (``make lp_reduced_abstract``); views rebuilt equal to the
       committed ones (rebuilt 3 of 3)
   * - Equivalence
     - with its own synthesized netlist and RTL
     - equivalent (equiv 6 of 6, rtl 7 of 7; the equivalence tool on the
       placed netlist against the patched RTL)
   * - Bench goals
     - batch at most 10,600 cycles, latency at most 256
     - 10,321 and 240 cycles; mutants 29 of 30 and 19 of 20, the same
       survivors as release 1.1 under new numbers

The summary of release 1.4 that the README gave until release 1.5, with
the targets and results of all seven blocks side by side, follows unchanged
in section 5.1, and the open items it listed at release 1.4 in section 5.2.

5.1 Release 1.4
---------------

Release 1.4 is commit ee8eb62. The low-power block was recorded by ``make
signoff`` at commit 532c814 in a clean checkout. In a second clean checkout
at ee8eb62, which adds the recorded figures and changes documents only, the
seven blocks were built from synthesis with their views, and ``make
release`` ran the release bars of all seven configurations, one at a time
(the release notes, section 1). The verdicts are given in the following
table.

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

The six released configurations repeated their recorded figures and the
low-power block those recorded at 532c814 (the release runs' record check, 18
of 18 items each), in a new build from synthesis on a different machine from
the recording run's. The project's own checks passed on all seven final
netlists (67 checks, each failing case failing as it must). The SRAM gating
check of the low-power block failed at first after ``make release``, since it
read the folder of a whole ``make signoff`` run that the release run does not
write; from commit 3667b08 it takes the power group from a sign-off run of its
own, and it then passed with its failing case (the release notes, section 1).
tb/pending has no row: the seven blocks are signed off.

The targets of the specification are compared with the measured results of
each block in the following table. Each column comes from the whole sign-off
that recorded the block, at commit 5c03222 for the two 1.0 blocks, 69684df
for the ECO blocks, d7d9749 for the grade, 2c54bdf for the reduced grade and
532c814 for the low-power block.
The other figures (utilization, SLVT share, cell counts, pins and
equivalence) are given in the release notes, in the section of the release
that added the block.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - Target
     - opah_grp
     - opah_grp_reduced
     - opah_grp_eco
     - opah_grp_reduced_eco
     - opah_grp_fast
     - opah_grp_fast_reduced
     - opah_grp_lp_reduced
   * - clk_core period at SS (ps)
     - 943.3 (1.06 GHz), grade 892.8 (1.12 GHz)
     - 943.3
     - 943.3
     - 943.3
     - 943.3
     - 892.8
     - 892.8
     - 943.3
   * - Setup slack, func, SS (ps)
     - 0 or more, TNS 0, with 3% uncertainty (grade 26.8 ps) and 5% OCV
     - +23.9
     - +23.5
     - +23.9
     - +23.5
     - +32.6
     - +21.1
     - +27.2
   * - Setup slack, shift, SS (ps)
     - 0 or more at 10 ns
     - +582.3
     - +593.6
     - +582.2
     - +593.6
     - +579.3
     - +585.9
     - +688.3
   * - Hold slack, FF, func / shift (ps)
     - 0 or more with 8 ps uncertainty
     - +9.4 / +9.4
     - +3.9 / +3.9
     - +9.4 / +9.4
     - +3.9 / +3.9
     - +4.7 / +4.7
     - +8.3 / +4.8
     - +3.2 / +3.2
   * - Port budgets
     - scheduler 45%, channel 50%, register 40%, bus 55% of the port's clock
     - held
     - held
     - held
     - held
     - held
     - held
     - held
   * - Outline (um)
     - base 246.24 x 164.16, reduced east edge in by 4%
     - 246.24 x 164.16
     - 236.41 x 164.16
     - 246.24 x 164.16
     - 236.41 x 164.16
     - 246.24 x 164.16
     - 236.41 x 164.16
     - 236.41 x 164.16
   * - Static IR drop
     - 3% per rail with 1.5 mW per SRAM
     - 1.01% at 114.2 mW
     - 1.01% at 114.0 mW
     - 1.01% at 114.2 mW
     - 1.01% at 114.0 mW
     - 1.05% at 118.7 mW
     - 1.05% at 118.8 mW
     - 0.74% at 56.8 mW
   * - Power on the workload, TT (mW)
     - low-power block 65 (estimate); no goal for the others
     - 114.2
     - 114.0
     - 114.2
     - 114.0
     - 118.7
     - 118.8
     - 56.8
   * - DRC violations
     - kit deck, no class of error beyond a stock block's
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Batch of 64 four-user candidates (cycles)
     - 10,600
     - 10,321
     - 10,321
     - 10,321
     - 10,321
     - 10,321
     - 10,321
     - 10,321
   * - Four-user latency, idle (cycles)
     - 256
     - 240
     - 240
     - 240
     - 240
     - 240
     - 240
     - 240
   * - Mutants caught
     - 85% of 30, 70% of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

5.2 Open items
--------------

The seven blocks are signed off, and tb/pending, the project's one list of
open items, has no row. The following weaknesses and limits remain, and are
written down here.

- The low-power block's power (56.8 mW) is an estimate: the SRAM figures rest
  on the macros' typical-only view, and the activity, taken without cell
  delays, leaves glitch power out. Its SRAM clock energy follows the chip
  enables' duty on the workload and grows with a busier traffic (the
  integration notes, section 11).
- The low-power block's function is held to its own patched RTL by the
  equivalence check and to release 1.1 by the locked bench, the gate
  simulations and the power-up cases; no formal comparison with the release
  1.1 RTL was run. Its register gates open during reset, so registers without
  reset load their data input there instead of holding it, which no output
  reads before the next load.
- The register gates split some packed arrays (the solver's loss words, the
  vector registers, the context slots) over several clock gates, which the
  simulator's lint reports as variables driven from blocks of different
  clocking (11 warnings); synthesis, the bench and the equivalence check
  take them as intended.
- The SRAM gates are sized up from ICGx1 to ICGx4DC in the clock tree stage.
  The netlist simulations take the larger cell's model from the ICGx1 model,
  since both have the same state table; the sign-off's gate simulation reads
  the cells from Liberty.
- The low-power block's hold at FF is +3.2 ps in both modes, on a transmit
  bus input against its port budget's reference register, as in the
  released reduced block (+3.9 ps); it was met and not changed. Register
  groups worth about 1.6 mW more were not gated (the record The low-power
  block for the reduced slot, section 3), and no further attempt was made,
  since the first layout with all gates met every target.

- The 1.12 GHz grade exists in both outlines from release 1.3 on; release
  1.2 had it in the base outline only (DR-35). The reduced grade's timing
  models differ from the base-outline grade's (the views document, section
  7), so an SoC takes the views of the block in its slot.
- The reduced grade's hold at FF in shift is +4.8 ps, on rst_reg_n into its
  reset synchronizer's first stage: the input delay counts from a clk_reg
  register on another leaf, 9.7 ps earlier than the capturing stage (the
  record of run FR1, section 7). Its transmit bus hold is +8.3 ps, thicker
  than the grade's +4.7 ps, so the clk_tx branches were not rebalanced.
- The reduced grade was laid out once and met every target, so no threshold
  or drive change, clock-tree setting, placement constraint or timing ECO
  stage was needed or tried; the three-attempt rule of its plan was not used.
- The grade's hold at FF is +4.7 ps, against +9.4 ps in the base block, on a
  transmit bus input whose port budget counts from a register of the other
  transmit stage's branch, 26.1 ps earlier than the capturing register (the
  record of run F1, section 8). The faster clk_core is not on that path. The
  SRAM lead rule against the launching registers was laid out in the grade
  only; the released blocks keep the rule against the mean.
- The grade was laid out once and met its period from placement on, so no
  timing ECO stage, threshold or drive assignment by hand, or macro move was
  needed or tried; the three-attempt rule of its plan was not used.
- Mutant 92 (the airtime stage capturing its inputs in every cycle) survives
  every bench run. A candidate's context slot is rewritten only after its
  result word has been formed, so no port can tell it apart, but the
  equivalence tool gave no proof either way (the record Resets sampled at
  clock edges, section 3). Mutant 14 is unreachable by the bound of
  specification section 4.3.
- SRAM timing, power and IR drop rest on the macros' typical-only views and
  are estimates.
- The bench never changes a reset pin within 5 ps of a clock edge, so the
  one-edge uncertainty of a pin inside a sampling window (DR-24) and the
  extra synchronizer cycle of DR-27 are not modelled. A reset pin changed one
  or two edges before scan_mode falls is not simulated (DR-26).
- In the 1.0 blocks, if clk_reg starts only after rst_core_n is released,
  or rst_core_n is released before clk_reg edges 1 and 2 of its first reset,
  the core performs one register access that no master made. Both power-up
  cases of release 1.1 show it on the 1.0 RTL and netlists. The case is
  closed in the ECO blocks of release 1.1 and stays open in 1.0, whose users
  must start clk_reg with rst_reg_n low for 4 cycles before releasing
  rst_core_n (the integration notes, section 6.1).
- The power-up cases deposit values inside the design, which the sign-off
  bench may not do, so they run only through the project's own runner;
  the sign-off bench of the ECO blocks holds a port-level case of the
  arming instead.
- The timing models drop exceptions with ``-to``, so each reset has a setup
  arc against clk_core in place of its one-period bound, and the hold of the
  transmit bus inputs rests on the assumed BUFx2 driver (the integration
  notes, section 5).
- The reduced block's hold at FF is +3.9 ps, against +9.4 ps in the base, on
  transmit bus inputs, and its repair put 51 hold cells on the queue and
  user-table SRAM write data (1 in the base). The cause is in the SRAM clock
  rule and the port reference registers, not in the reduced settings (the
  record of release 1.1, section 8), and the rule change it proposes was
  not laid out.
- The solver is 19,300 cells against the plan's 15,000, and the four-user
  latency can be up to 10 cycles longer when a candidate arrives soon after
  the previous one, within the 256-cycle limit.


6. Release 1.3
==============

Release 1.3 is commit 30965f3, on which the release run ran and which holds
the reduced grade's recorded figures (recorded at 2c54bdf; the later commits
change documents only). It adds opah_grp_fast_reduced, the 1.12 GHz grade of
release 1.2 laid out in the reduced outline, so that an SoC with the reduced
slot can take the faster clock (the specification, section 15). It is the
grade's routed netlist, frozen (the release 1.1 function, clk_core at
892.8 ps, the grade's constraints, design description and limits), laid out
again with the released reduced block's east edge by the reduced flow: taps,
fill and buffers taken out, nothing synthesized, swapped or stitched, repairs
that only size cells and add buffers, new clock trees. Its outline and all
925 pins equal the released reduced block's (the sign-off's frozen
comparison against that block's routed database, with no exception), its
abstract equals ``views/opah_grp_reduced.lef`` but for the first line, its
logic and scan are equivalent to the grade's hand-off netlist, and its
chains equal the grade's flop by flop. The first layout met every target, so
no setup attempt, clock-tree setting or timing ECO stage was needed.

.. figure:: images/layout_fast_reduced_small.png
   :width: 346

   opah_grp_fast_reduced, 236.41 x 164.16 um

Every figure of this section comes from one clean checkout, a fresh clone
with an empty build folder and an empty HOME (the record Release 1.3). At
commit 2c54bdf, ``make signoff SIGNOFF_CONFIGS=opah_grp_fast_reduced
SIGNOFF_FLAGS=--record`` built the base, reduced and grade blocks and the
reduced grade from synthesis, the reduced grade's views, its whole sign-off
and its own checks; the remaining released layouts and views were then made
in the same build by their make targets. At commit 30965f3, which adds the
recorded figures, ``make release`` ran the release bars on all six
configurations, one at a time, and ``scripts/own_checks.sh`` ran the own
checks of the five released configurations on their final netlists. The
verdicts are given in the following table.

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

The five released configurations repeated their recorded figures of release
1.2 (the release runs' record check, 18 of 18 items each). The project's own
checks passed on all six final netlists (56 checks, each failing case failing
as it must). tb/pending, the one list of open items, has no row: the reduced
grade is signed off, and nothing is pending.

The targets of the reduced grade (the specification, section 15) are
compared with its measured results in the following table, from its whole
sign-off in the clean checkout (run FR1, the record The 1.12 GHz grade in the
reduced outline, run FR1).

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Target
     - Specification (section 15)
     - Reduced grade (opah_grp_fast_reduced)
   * - Setup, func
     - SS, 892.8 ps, 26.8 ps uncertainty, 5% OCV; TNS 0
     - +21.1 ps; TNS 0 (worst path in the solver's cross-product stage; the
       grade +32.6 ps)
   * - Setup, shift
     - SS, 10 ns as released
     - +585.9 ps
   * - Hold, both modes
     - FF, 8 ps uncertainty
     - +8.3 ps in func (transmit bus input; core +9.3 ps), +4.8 ps in shift
       (rst_reg_n into its synchronizer's first stage)
   * - Port budgets, port register skew
     - shares of each port's clock; skew within the specification's bound
     - held; port registers within 7.6 ps of their clock's mean arrival
       (clk_core at FF), clk_tx 6.0 ps, clk_reg 0.9 ps, against the
       specification's 30 ps and the limits' 5% of the period (44.6 ps on
       clk_core)
   * - SLVT share
     - at most 25% of cells
     - 12.9% of the final netlist (15.3% at placement)
   * - Cells, utilization
     - counted; about 53% of 38,809 um2
     - 48,960 placed (reference netlist 48,170); 7,146.4 um2, 53.3% of
       38,809.4 um2
   * - IR drop
     - 3% with 1.5 mW per SRAM, at the block's power
     - 1.05% (7.36 mV) at 118.8 mW
   * - DRC, LVS
     - as released
     - 0 violations, 0 router violations; LVS by traced metal (SRAMs as LEF
       pins)
   * - Pins, pin order, outline
     - equal to the released reduced block (frozen)
     - equal (frozen 4 of 4 against the routed released reduced block);
       north, south and west pins at the base coordinates, 142 east pins on
       the new edge in the grade's order and layers
   * - Abstract
     - equal to the released reduced block's but for its first line
     - equal (``make fast_reduced_abstract``); views rebuilt equal to the
       committed ones (rebuilt 3 of 3)
   * - Equivalence, chains
     - equal to the grade's netlist, scan included; chains equal to the
       grade's
     - equivalent: 7,461 registers and 397 outputs (equiv 6 of 6, scan
       compared); chains equal after placement and routing, 7,453 flops in
       8 chains
   * - Bench goals at the grade's clock
     - batch at most 10,600 cycles, latency at most 256
     - 10,321 and 240 cycles; mutants 29 of 30 and 19 of 20, the same
       survivors as release 1.1

7. Release 1.2
==============

Release 1.2 is commit 5c90f8c, which holds the grade's recorded figures. It
adds the grade opah_grp_fast: clk_core at 892.8 ps (1.12 GHz) with 26.8 ps
setup uncertainty, every reset and crossing bound at 892.8 ps in both modes,
and clk_tx, clk_reg, scan shift, the port budget shares and every other limit
as in the base block (the specification, section 14). A 64-candidate batch of
four-user groups takes 10,321 core cycles, 9.22 us at the grade's clock
against 9.74 us at 1.06 GHz. The grade is the 1.0 RTL with the release 1.1
patch, synthesized at its own period and laid out anew on the base floorplan,
with the base block's outline, pins, pin order and abstract; the sign-off's
frozen comparison against the routed base block shows the pins equal. It
exists in the base outline only: an SoC with the reduced slot needs the grade
in the reduced outline, which this release does not contain.

.. figure:: images/layout_fast_small.png
   :width: 360

   opah_grp_fast, 246.24 x 164.16 um

Every figure of this section comes from one clean checkout, a fresh clone
with an empty build folder and an empty HOME. ``make signoff
SIGNOFF_FLAGS=--record`` built and signed off the four released blocks at
commit e1f6c27; the checkout was then brought to commit d7d9749, where
``make signoff SIGNOFF_CONFIGS=opah_grp_fast SIGNOFF_FLAGS=--record`` built
and signed off the grade without rebuilding a released block, and to commit
5c90f8c, where ``signoff run --release`` ran on all five configurations on
the same build (the record Release 1.2). Two scripts that the released
blocks use changed in between, each with a setting whose default keeps the
released behaviour; with them the base block rebuilds byte-equal (the record
of run F1, section 6). The verdicts are given in the following table.

======================  ====================================  ======================================
Configuration           make signoff --record                 signoff run --release (5c90f8c)
======================  ====================================  ======================================
opah_grp                SIGNOFF PASS, 29 passed               SIGNOFF PASS, 30 passed
opah_grp_reduced        SIGNOFF PASS, 30 passed               SIGNOFF PASS, 31 passed
opah_grp_eco            SIGNOFF PASS, 30 passed               SIGNOFF PASS, 31 passed
opah_grp_reduced_eco    SIGNOFF PASS, 30 passed               SIGNOFF PASS, 31 passed
opah_grp_fast           SIGNOFF PASS, 30 passed               SIGNOFF PASS, 31 passed
======================  ====================================  ======================================

The recorded figures of the four released configurations came out equal to
those of release 1.1, so their rows in runs/signoff.csv are unchanged. The
project's own checks passed on all five final netlists (47 checks, each
failing case failing as it must). tb/pending, the one list of open items,
has no row: the grade is signed off, and nothing is pending.

The targets of the grade are compared with its measured results in the
following table, from its whole sign-off in the clean checkout (run F1,
the record The 1.12 GHz grade, run F1).

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Target
     - Specification (section 14)
     - Grade (opah_grp_fast)
   * - Setup, func
     - SS, 892.8 ps, 26.8 ps uncertainty, 5% OCV; TNS 0
     - +32.6 ps; TNS 0 (worst path in the Gram engine's product stage)
   * - Setup, shift
     - SS, 10 ns as released
     - +579.3 ps
   * - Hold, both modes
     - FF, 8 ps uncertainty
     - +4.7 ps in func and shift (transmit bus input; core +9.0 ps)
   * - Port budgets, port register skew
     - shares of each port's clock; skew within the limit
     - held; port registers within 6.1 ps of the mean arrival
   * - SLVT share
     - at most 25% of cells
     - 14.7% of the final netlist (17.7% at synthesis)
   * - Cells, utilization
     - counted, base outline
     - 43,313 synthesized, 48,170 placed; 7,093.8 um2, 51.0% of 40,423 um2
   * - IR drop
     - 3% with 1.5 mW per SRAM, at the grade's power
     - 1.05% (7.36 mV) at 118.7 mW (base 114.2 mW, +4.0%)
   * - DRC, LVS
     - as released
     - 0 violations, 0 router violations; LVS by traced metal (SRAMs as LEF pins)
   * - Pins, pin order, outline
     - equal to the base block (frozen)
     - equal (frozen 4 of 4 against the routed base block)
   * - Abstract
     - equal to the base block's but for its first line
     - equal; views rebuilt equal to the committed ones (rebuilt 3 of 3)
   * - Bench goals at the grade's clock
     - batch at most 10,600 cycles, latency at most 256
     - 10,321 and 240 cycles; mutants 29 of 30 and 19 of 20, the same survivors as release 1.1
   * - Equivalence
     - placed and final netlists equal to the patched RTL
     - equivalent (the equivalence tool on the placed netlist; sign-off equiv 6 of 6, rtl 7 of 7)

8. Release 1.1
==============

Release 1.1 is commit 8a8749a, which holds the figures recorded by the
clean-checkout sign-off of commit 69684df; the two commits build the same
blocks. In the two ECO blocks, opah_grp_eco and opah_grp_reduced_eco, the
core acts on a register request only while a clk_core copy of the rst_reg_n
pin is high (the specification, section 2.2, revision 1.1, and section 13),
so no start state can make it perform an access that no master made. The
change is two flip-flops and one gate, added by name to each routed 1.0
database, with no cell moved or removed and no buffer added. The verdicts
of the four configurations are given in the following table (the record
Functional ECO and sign-off of release 1.1).

======================  ====================================  ======================================
Configuration           make signoff (69684df)                signoff run --release (8a8749a)
======================  ====================================  ======================================
opah_grp                SIGNOFF PASS, 29 passed               SIGNOFF PASS, 30 passed
opah_grp_reduced        SIGNOFF PASS, 30 passed               SIGNOFF PASS, 31 passed
opah_grp_eco            SIGNOFF PASS, 30 passed               SIGNOFF PASS, 31 passed
opah_grp_reduced_eco    SIGNOFF PASS, 30 passed               SIGNOFF PASS, 31 passed
======================  ====================================  ======================================

The targets of the ECO are compared with the results of both ECO blocks in
the following table, from the same run. Every release limit of the 1.0
targets below holds for the ECO blocks too, with the figures given here.

.. list-table::
   :header-rows: 1
   :widths: 24 28 24 24

   * - Target
     - Specification
     - Base ECO block
     - Reduced ECO block
   * - New logic
     - two flip-flops and one gate; repair buffers counted
     - 2 flip-flops, 1 OR gate; 0 buffers
     - the same
   * - Start cells
     - none removed; only neighbours moved
     - 0 removed, 0 moved, 0 resized (frozen 7 of 7)
     - the same
   * - Rerouted nets
     - counted, on or next to the changed nets
     - 8: 3 new, 3 changed, 2 touching a changed net
     - 8: the same split
   * - Scan chains
     - equal to 1.0
     - 8 chains, 7,453 flip-flops, 0 out of order
     - the same
   * - Setup, func SS / shift SS
     - 943.3 ps and 10 ns, TNS 0
     - +23.9 / +582.2 ps
     - +23.5 / +593.6 ps
   * - Hold at FF, func and shift
     - 8 ps uncertainty
     - +9.4 ps
     - +3.9 ps
   * - Power-up cases
     - fail on 1.0, pass on 1.1
     - fail on the 1.0 RTL and netlist, pass on the patched RTL and the ECO netlist
     - the same on the reduced netlists
   * - IR drop, DRC, LVS
     - as 1.0
     - 1.01% (7.09 mV) at 114.2 mW; DRC 0; LVS 0 shorts, 0 opens
     - 1.01% (7.09 mV) at 114.0 mW; DRC 0; LVS 0 shorts, 0 opens
   * - Hand-off views
     - rebuilt; abstract as 1.0; model changes explained
     - abstract equal to 1.0; models add one arc and move two (the hand-off views document, section 5)
     - the same

9. Release 1.0
==============

Release 1.0 is commit 0bbec88, which holds the figures recorded by the
clean-checkout sign-off of commit 5c03222; the two commits build the same
blocks. Both blocks are signed off. Their verdicts are given in the following
table (the record Clean-checkout sign-off and release 1.0).

==================  ==================================  ==================================
Configuration       make signoff (5c03222)              signoff run --release (0bbec88)
==================  ==================================  ==================================
opah_grp            SIGNOFF PASS, 29 passed             SIGNOFF PASS, 30 passed
opah_grp_reduced    SIGNOFF PASS, 30 passed             SIGNOFF PASS, 31 passed
==================  ==================================  ==================================

Checks without anything to judge are the frozen table of the base, the
antenna rules (the kit has none), the levels (no hardened sub-block) and
the faults (none listed); the record check had no row to compare with in
the run that recorded the figures. The project's own checks passed on both
final netlists. The main figures are setup +23.9 and +23.5 ps at SS, hold
+9.4 and +3.9 ps at FF, IR drop 1.01%, DRC 0, and utilization 51.0% and
53.1% of 40,423 and 38,809 um2 (base and reduced). No item is pending.

.. figure:: images/layout_reduced_small.png
   :width: 346

   opah_grp_reduced, 236.41 x 164.16 um

The targets of the specification are compared with the measured results of
both blocks in the following table. Every figure comes from the whole
sign-off of the clean checkout of commit 5c03222 (the record Clean-checkout
sign-off and release 1.0), which the run column calls "release".

.. list-table::
   :header-rows: 1
   :widths: 18 26 22 22 12

   * - Target
     - Specification
     - Base block
     - Reduced block
     - Run
   * - Core clock, setup
     - 943.3 ps (1.06 GHz) at SS, 0.63 V, 100 C, 3% uncertainty, 5% OCV
     - +23.9 ps in func, +582.3 ps in shift; TNS 0
     - +23.5 ps in func, +593.6 ps in shift; TNS 0
     - release
   * - Hold
     - 8 ps uncertainty, slow and fast corners
     - +9.4 ps at FF in func and shift
     - +3.9 ps at FF in func and shift
     - release
   * - Transmit bus and register port
     - 1000 ps and 5000 ps, asynchronous
     - inside the slack above; crossings bounded to 943.3 ps
     - as the base
     - release
   * - Resets
     - sampled at clock edges, outputs change only after their own clock's edges (DR-19)
     - bench, four-state and scan simulations pass; crossings take the pins as synchronisers
     - same checks on its final netlist pass
     - release
   * - Port budgets
     - scheduler 45%, channel 50%, register 40%, bus 55%
     - held; port registers within 11.0 ps of the mean arrival
     - held; within 9.5 ps
     - release
   * - Batch of 64 four-user candidates
     - 10,600 cycles (10 us)
     - 10,321 cycles
     - same RTL
     - bench test=workload, release
   * - Four-user latency, idle
     - 256 cycles
     - 240 cycles
     - same RTL
     - bench test=latency, release
   * - SLVT share
     - at most 25% of cells
     - 11.2% of the final netlist
     - 13.1%
     - make checks, make reduced_checks, release
   * - Outline
     - base 40,423 um2 at most (246.24 x 164.16 um); reduced east edge in by 4%
     - 246.24 x 164.16 um, 40,423 um2
     - 236.41 x 164.16 um, 38,809 um2; three edges unchanged
     - release
   * - Utilization
     - 50% at RTL freeze; about 52 to 55% reduced
     - 51.0% (sign-off and project script)
     - 53.1% (sign-off and project script)
     - release
   * - Pins
     - by interface and edge, none on the eastern tenth of north and south
     - pass
     - frozen pins and pin order unchanged but the 142 chw_* pins, which keep their order and layers on the new edge
     - release
   * - Signal layers
     - M1 to M7
     - pass, no wire on M8 or M9
     - pass
     - release
   * - Static IR drop
     - 3% per rail, 1.5 mW per SRAM
     - 1.01% (7.09 mV) VDD, 0.98% VSS at 114.2 mW
     - 1.01% VDD, 0.98% VSS at 114.0 mW
     - release
   * - DRC and LVS
     - kit deck, no class of error beyond a stock block's
     - 0 violations, 0 router violations; LVS by traced metal (SRAMs as LEF pins)
     - the same
     - release
   * - Size
     - about 50,000 cells and 20 SRAM macros, GRAM_LANES 8
     - 42,496 synthesized, 47,765 placed, 20 macros
     - 48,114 placed
     - release
   * - Bench quality
     - mutants 85% of 30 and 70% of 20; coverage 90%
     - 29 of 30 and 19 of 20; lines and branches 100%
     - same RTL
     - release
   * - Equivalence
     - final netlist equal to synthesis and RTL
     - equivalent (equiv 6 of 6, rtl 7 of 7)
     - equivalent; frozen logic 0 changes against the routed base
     - release
   * - Hand-off views
     - GDS, netlist, abstract, SS and FF timing models, SPEF, SDC
     - built; abstract and models equal the committed ones (rebuilt 3 of 3)
     - the same
     - release
