.. ==============================================================
   lp_reduced.rst   Run record: the low-power block, runs LP1 and LP2
   ==============================================================

==============================================================================
The low-power block for the reduced slot (opah_grp_lp_reduced), runs LP1, LP2
==============================================================================

The low-power block (the specification, section 16) was laid out twice. Run
LP1 has the SRAM clock gates alone, and run LP2 adds the register gates, which
were chosen from LP1's figures and the released block's. Both were made with
``make lp_reduced`` in a working build folder, LP1 on commit 3351efb and LP2
on commit ab94e3a. LP2 was signed off whole there (30 checks pass, the record
check waiting for its row) and repeated unchanged in the clean checkout of the
release run (the record Release 1.4). Layout figures are the layout tool's own
stage reports (``build/lp_reduced/*/*.txt``). Power figures are the sign-off's
power check on the workload at TT: ``--only power`` for LP1 and the whole
sign-off for LP2. The reference is the release 1.3 run of the released reduced
ECO block (configuration opah_grp_reduced_eco, commit 30965f3).

1. The released reduced ECO block
=================================

The power of the released block by group is given in the following table
(release 1.3 run, ``report.json`` of configuration opah_grp_reduced_eco).
Internal, switching and leakage add up to 84.0 mW, the sum of the per-instance
table; the other 30.0 mW is the 1.5 mW per macro that the sign-off adds to the
macro group.

=============  =========
Group          mW
=============  =========
Total          114.0
Sequential     10.42
Combinational  9.44
Clock          4.53
Macro          89.65
Internal       71.97
Switching      9.43
Leakage        2.64
=============  =========

Every macro's internal power is its clock pin's 1.345 pJ per edge at
2.119e9 edges per second (2.85 mW), whether or not it is selected, so the
macros take 57.0 mW of clock energy, 2.58 mW of leakage and 0.07 mW of
switching. The largest other instances are the ten SRAM channel buffers
(BUFx24, 43 to 50 uW each) and the top of the clk_core tree (20 to 27 uW per
buffer). The flip-flops take 10.42 mW, of which the solver holds 4.26 mW and
the Gram engine 3.10 mW, and the 425 clock buffers 4.52 mW.

The chip-enable paths into the macros have the setup slacks at SS in func
mode given in section 5 (the sign-off's endpoint list of that run). The worst
is the result buffer's, 141.5 ps from the sch_res_ready input; every other
macro has 201.8 ps or more, from the sequencer's bank and word registers.

2. Run LP1: SRAM clocks gated
=============================

Each SRAM wrapper clocks its macro through a clock gate enabled by its chip
enable. The first clock tree stage took the gates' clock pins off clk_core
and fed them from the channel buffers, but left the synthesized ICGx1, and
every channel lost its lead: the macros came 0.5 to 27.8 ps late against their
launching registers instead of 40 ps early, with 1,587 hold cells. A probe of
one gate on that database gave its delay into the macro's 25 fF clock pin at
the fast corner for each ICG cell, given in the following table.

=====================  ==================  ==================
Cell                   CLK to GCLK, FF     GCLK at SS
=====================  ==================  ==================
ICGx1_ASAP7_75t_R      about 70 ps         370 to 417 ps
ICGx4_ASAP7_75t_R      about 27 ps         259 to 294 ps
ICGx4DC_ASAP7_75t_R    about 18 ps         239 to 272 ps
ICGx8DC_ASAP7_75t_R    about 21 ps         240 to 274 ps
=====================  ==================  ==================

The tree stage now sizes each SRAM gate to ICGx4DC (setting SRAM_GATE_CELL)
and places it beside its channel buffer. The leads then came out at 25.3 to
58.6 ps after the tree, with 535 hold cells. The base and reduced blocks' tree
stages give the same DEF with the changed script.

The routed LP1 has 47,359 cells at 53.1%, setup +13.9 ps at SS and hold
+7.5 ps at FF (layout figures), and 59.6 mW on the workload. Every macro holds
its gated figure (``scripts/sram_gating_check.py``: SRAM GATING PASS 20
macros), and the macro group falls from 89.65 to 35.58 mW.

3. Choice of the register gates
===============================

Register groups of 16 or more flip-flops were ranked by flip-flop clock-pin
power (0.567 fJ per clock toggle, fitted over 7,202 SDFHx1 flip-flops of the
per-instance table, 1.20 uW for an idle core flip-flop) times one less the
duty of their load enable (the static probability of the enable net in the
workload's activity), less the gate (0.37 uW plus 2.6 uW times its duty, from
the three released gates) and less the extra toggles that a data pin sees
without its multiplexer. The flip-flops' power is the same in LP1 (10.44 mW
against 10.42 mW). The 14 gates of the table in the specification,
section 16.2, cover 2,037 flip-flops and were estimated at 2.2 mW of the
3.8 mW that all eligible groups could give. The next groups, each under
0.08 mW (the result buffer's spare word, solver phases 3, 4, 5, 7 and 8, the
divider, the rate mapper's excess registers), were left out. The result data
register drives its port and the tracker's best score, index and tag load on
the compare result, so neither is gated.

4. Run LP2: SRAM and register clocks gated
==========================================

The stage figures of LP2 are given in the following table, the layout
figures of LP1 beside them.

===============================  ===========  ===========
Figure                           LP1          LP2
===============================  ===========  ===========
Synthesized cells                42,568       39,886
Placed cells, placement          45,152       42,134
Setup at placement (ps)          +31.5        +41.2
Hold cells at the tree           535          835
Setup after the tree, SS (ps)    +14.2        +15.9
Global route overflow            1 edge       1 edge
Setup after routing, SS (ps)     +13.9        +22.0
Hold after routing, FF (ps)      +7.5         +3.8
Cells after routing              47,359       46,013
Utilization after routing        53.1%        52.7%
SLVT share after routing         not read     14.9%
Detailed route violations        0            0
===============================  ===========  ===========

Each route left one track of overflow on one gcell edge at the south edge
(155.0, 1.1 um), as the released blocks left 1 to 42, and detailed routing
ended with no violation. The 100 worst setup endpoints at SS by unit
(``make lp_reduced_paths``) lie in the solver (61), the Gram engine (28), the
airtime unit (9), the result buffer and the mapper, from +22.0 to +43.4 ps
after routing; at placement they were from +41.2 ps, 67 of them in the solver.
The gate enables are not among them. Port register skew is within 5.7 ps of
each clock's mean (``make lp_reduced_checks``), and clk_core's 6,798 sinks
span 14.2 ps at SS.

The power by group before and after each change is given in the following
table, in mW.

=============  ===============  ==========  ==========
Group          Released block   LP1         LP2
=============  ===============  ==========  ==========
Total          114.0            59.6        56.8
Sequential     10.42            10.44       8.26
Combinational  9.44             9.27        9.53
Clock          4.53             4.33        3.47
Macro          89.65            35.58       35.58
Internal       71.97            17.80       15.64
Switching      9.43             9.19        8.55
Leakage        2.64             2.63        2.65
=============  ===============  ==========  ==========

The register gates save 2.2 mW of flip-flop power and 0.9 mW of clock tree,
and the combinational group grows by 0.3 mW, since a gated flip-flop's data
pin now sees its data net toggle. The largest non-macro instances of LP2 are
the channel buffers and the north row buffer (28 to 34 uW each).

The gating efficiency of each new gate on the workload, enabled edges over
all edges (``scripts/gate_activity.py`` on the sign-off's activity), is given
in the following table with the gate's own power.

==========================================  =============  =========  ===========
Gate                                        Cell           Enabled    Power (uW)
==========================================  =============  =========  ===========
u_chan.g_bank[b].u_ram_lo/hi.u_cg_macro     ICGx4DC        0.0416     1.30-1.35
u_snr_ram.u_cg_macro                        ICGx4DC        0.3209     6.13
u_utab_ram.u_cg_macro                       ICGx4DC        0.0207     0.95
u_queue_ram.u_cg_macro                      ICGx4DC        0.0100     0.75
u_result_ram.u_cg_macro                     ICGx4DC        0.0101     0.75
u_solver.u_cg_phase0, 1, 2, 6, 9            ICGx1          0.1004     0.66-0.74
u_seq.g_ctx[0], g_ctx[1].u_cg_ctx           ICGx1          0.0029     0.37
u_reg.u_cg_active                           ICGx1          0.0004     0.36
u_gram.g_vreg[0..3].u_cg_vreg               ICGx1          0.0803     0.60-0.65
u_air.u_cg_product                          ICGx1          0.0104     0.39
u_chan.u_cg_stage                           ICGx1          0.3199     1.03
==========================================  =============  =========  ===========

Each SRAM's power against its gated figure (``make lp_reduced_sram_gating``)
is within 0.0001 mW of it, with margins of 0.031 to 0.120 mW; the released
reduced ECO block fails the same check with every macro 2.7 mW or more over
its bound (``make lp_reduced_sram_gating_bad``).

5. Chip enables and gate enables
================================

The setup slack at SS in func mode of each macro's chip-enable path before the
change (released reduced ECO block), the same path in LP2, and LP2's gate
enable, all from the sign-off's endpoint lists, is given in the following
table in ps; for a macro pair each column gives the worse of the two.

============================  ==========  =========  ===========
Macro                         Before      LP2 CE     LP2 gate
============================  ==========  =========  ===========
u_result_ram                  141.5       129.0      54.4
u_chan.g_bank[5] hi, lo       201.8       286.1      154.6
u_chan.g_bank[0] hi, lo       209.9       315.2      181.2
u_chan.g_bank[6] hi, lo       225.2       251.9      120.4
u_utab_ram                    227.3       361.4      224.5
u_chan.g_bank[4] hi, lo       229.5       264.5      132.8
u_chan.g_bank[1] hi, lo       255.8       333.5      201.0
u_chan.g_bank[7] hi, lo       257.4       298.3      164.1
u_chan.g_bank[3] hi, lo       266.6       267.2      133.8
u_chan.g_bank[2] hi, lo       287.5       300.7      164.8
u_snr_ram                     299.0       330.7      203.8
u_queue_ram                   300.2       337.0      212.2
============================  ==========  =========  ===========

The gate enable keeps 75 to 137 ps less than the chip enable at the macro,
which is the gate's delay, its setup at SS (about 70 ps against the macro's
chip-enable setup) and the difference in lead between the two. The worst is
the result buffer's, 54.4 ps from sch_res_ready at its 45% input budget.
The worst register gate enable is that of vector register 0
(u_gram.g_vreg[0].u_cg_vreg) at 174.0 ps, from the core reset synchronizer,
and the worst clock gate enable overall is the transmit stage 1 gate of release 1.0 at
48.5 ps.

6. Sign-off of LP2
==================

The worst paths at SS and FF in the sign-off are given in the following
table.

=======================  ========  ===============================================
Check                    Slack     Path
=======================  ========  ===============================================
Setup, func, SS          +27.2 ps  u_gram.operand_i_re[121] to product_qq[7][15]
Setup, func, SS          +28.6 ps  u_gram.operand_i_re[121] to product_qq[7][14]
Setup, func, SS          +30.7 ps  sch_res_ready to u_res.res_room[8]
Setup, shift, SS         +688.3    u_reg.read_data[9] to reg_rdata[9]
Hold, func and shift FF  +3.2 ps   txb_in_data[221] to u_txb.stage1_data[221]
Hold, func and shift FF  +5.9 ps   txb_in_data[265] to u_txb.stage1_data[265]
=======================  ========  ===============================================

The tracker's worst setup path at SS is +182.6 ps, into u_best.batch_count
from the sequencer's context (released block: +186.6 ps). The transmit bus
input hold is the release 1.0 path against its port budget's reference
register. The other sign-off figures of LP2 are: power 56.8 mW, IR drop
5.17 mV (0.74%), 46,013 placed cells with 6,917.1 um2 of cells at 52.7% of
38,809.4 um2, equivalence 6 of 6 and RTL comparison 7 of 7 (1,670 of 24,273
compare points on random cycles), frozen 4 of 4 against the released reduced
block, DRC and LVS passed, mutants 29 of 30 and 19 of 20 (survivors 15 and 92,
the released two under new numbers), bench batch 10,321 cycles and latency
240. The chains hold 1,359 flip-flops in chains 0 to 3, 1,358 in chain 4, 289
in chains 5 and 6 and 81 in chain 7.

7. Left alone
=============

- The transmit bus hold (+3.2 ps) is thinner than in the released reduced
  block (+3.9 ps at FF), with the same mechanism; it is met and was not
  changed.
- The register gates that were not taken (section 3) would save about
  1.6 mW more; the power goal is met without them.
- Setup at SS and the power goal were met by LP2, so no further attempt was
  made and tb/pending has no row.
- The SRAM power rests on the typical-only view, as for every block.
