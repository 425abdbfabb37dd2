..
   ==============================================================
   fast_grade.rst   Run record: the 1.12 GHz grade, run F1
   ==============================================================

==========================================
The 1.12 GHz grade (opah_grp_fast), run F1
==========================================

Run F1 is the first and only layout run of the grade (the specification,
section 14). It was made with ``make fast`` on commit 1932180 in a working
build folder, and repeated unchanged in the clean checkout of the release run
(runs/release_1_2.rst), whose sign-off gives the grade's sign-off figures.
Layout figures below are the layout tool's own stage reports
(``build/fast/*/*.txt``); slacks at placement use placement estimates and ideal
clocks, and after routing the layout tool's extraction.

1. Inputs
=========

- The 1.0 RTL with the release 1.1 patch, as the ECO blocks build it
  (``build/eco_src``); no other RTL change.
- The grade's constraints: ``constraints/opah_grp_fast_func.sdc`` (the
  released functional constraints with clk_core at 892.8 ps and 26.8 ps setup
  uncertainty), ``opah_grp_fast_shift.sdc`` (the 1.1 shift constraints) and
  ``opah_grp_fast_crossings.sdc`` (every crossing bound at 892.8 ps); the
  functional reset bound is the core period, 892.8 ps.
- Synthesis with the release's script (``tools/synth.tcl``) and cell set (RVT,
  LVT and SLVT), at the grade's period.
- The base floorplan scripts and settings (``flow/settings.mk``) unchanged, in
  folders of the grade's own (``fast.mk``), with two settings of its own: the
  SRAM clock leads count from each channel's launching registers
  (``SRAM_LEAD_REFERENCE = launchers``), and eight synchronizer stages stay out
  of scan (``SYNC_STAGES = 8``: the six reset stages and the two arming stages
  of release 1.1).

2. Synthesis
============

====================================  ============  ============
Figure                                Base (1.0)    Grade (F1)
====================================  ============  ============
Period                                943.3 ps      892.8 ps
Cells                                 42,516        43,333
Registers                             7,459         7,461
SLVT share (scripts/slvt_share.py)    not counted   17.7%
Worst slack, ideal clocks, wires by   -286.0 ps     -237.0 ps
fan-out, before repair
====================================  ============  ============

The base figures are those of the base synthesis of the same working build.
The grade has two more registers than the 1.0 netlist: the two arming stages
of the patched RTL.

3. Placement: the paths read before any change
==============================================

The placed grade has 46,013 cells at 50.4% utilization in the base outline,
worst setup slack +37.8 ps and hold +7.1 ps, SLVT 15.3% of cells. The 100
worst setup endpoints at SS, grouped by the unit of the endpoint by
``make fast_paths FAST_PATHS_STAGE=place`` (scripts/path_units.tcl and
scripts/path_units.py), are given in the following table. The share of each
flavor counts every cell on those paths once.

==========  =========  ==========  ======  =====  =====  ======  ==================
Unit        Endpoints  Worst (ps)  Cells   RVT    LVT    SLVT    Launched from
==========  =========  ==========  ======  =====  =====  ======  ==================
u_solver    78         +37.8       763     16.5%  34.9%  48.6%   u_solver 74,
                                                                 u_gram 4
u_air       7          +38.7       111     10.8%  24.3%  64.9%   u_air 4, u_map 3
u_gram      15         +39.6       223     15.7%  60.1%  24.2%   u_gram 15
==========  =========  ==========  ======  =====  =====  ======  ==================

The 100 paths span +37.8 to +49.1 ps and are all core-to-core paths in the
solver's cross-product stage, the Gram engine's product stage and the airtime
score. Their launching flip-flops are SDFHx1 in SLVT (55), RVT (24) and LVT
(21). No path of the best-group tracker, of an SRAM read through the bank mux,
of a clock-gate enable or of a port is among them. Since placement met the
grade's period, nothing was changed before the clock trees: no setting, no
threshold assignment and no macro move.

4. Clock trees
==============

After the trees and repair the grade has 47,651 cells (310 hold cells),
worst setup +9.1 ps at SS and hold +5.4 ps at FF on global routes, SRAM-input
hold +22.2 ps at FF and SLVT 13.5%. Each channel's lead now counts from the
mean FF arrival of the registers that launch into its two SRAMs, found by
walking the netlist back from their input pins; the stage's report
(``build/fast/cts/sram_clocks.txt``) is given in the following table.

==================  ============  ==========  ===============  ==============================
Buffer              Arrival (ps)  Lead (ps)   Reference (ps)   SRAMs
==================  ============  ==========  ===============  ==============================
sram_clock_0        156.5         36.2        192.7            bank 0 lo, hi
sram_clock_1        147.3         45.4        192.7            bank 1 lo, hi
sram_clock_2        156.8         35.9        192.7            bank 2 lo, hi
sram_clock_3        161.0         31.6        192.7            bank 3 lo, hi
sram_clock_4        148.2         44.8        193.0            bank 4 lo, hi
sram_clock_5        140.4         52.6        193.0            bank 5 lo, hi
sram_clock_6        147.5         45.5        193.0            bank 6 lo, hi
sram_clock_7        150.9         42.1        193.0            bank 7 lo, hi
sram_clock_8        159.7         38.9        198.7            queue, user table
sram_clock_9        151.1         46.4        197.5            result, SNR
==================  ============  ==========  ===============  ==============================

The mean arrival of all clk_core registers is 197.3 ps; the channel banks'
launchers arrive 4 to 5 ps before it, those of the queue and user-table
channel 1.4 ps after it. The north row is fed ahead of the trunk buffer
through BUFx24 in SLVT, the south row ahead of it through BUFx12 in RVT; of
the eight tap and drive pairs of each row, these put each row's least lead
nearest the 40 ps aim. In the same working build the base block's stage
(leads against the mean of all registers) gives 41.2 to 56.1 ps and
SRAM-input hold +19.7 ps after its tree, against +22.2 ps here.

5. Routing
==========

===================================  ==============  ==============
Figure                               Global route    Detailed route
===================================  ==============  ==============
Cells (fillers not counted)          48,170          48,170
Utilization                          51.0%           51.0%
Setup, func SS                       +22.2 ps        +28.0 ps
Hold, func FF                        +4.3 ps         +8.4 ps
Hold, shift FF                       +9.2 ps         +7.0 ps
Setup, shift SS                      +572.7 ps       +577.3 ps
SRAM-input hold, FF                  +24.2 ps        +23.5 ps
Global route overflow (final)        0               -
Router violations, antenna           -               0, 0
SLVT share                           14.7%           14.7%
===================================  ==============  ==============

The worst 100 setup endpoints after routing (``make fast_paths``):

==========  =========  ==========  ======  =====  =====  ======
Unit        Endpoints  Worst (ps)  Cells   RVT    LVT    SLVT
==========  =========  ==========  ======  =====  =====  ======
u_gram      29         +28.0       402     16.2%  60.9%  22.9%
u_solver    55         +28.9       579     14.9%  38.5%  46.6%
u_map       3          +33.4       25      28.0%  32.0%  40.0%
u_air       10         +34.3       132     11.4%  36.4%  52.3%
u_res       3          +36.2       25      12.0%  44.0%  44.0%
==========  =========  ==========  ======  =====  =====  ======

The worst path runs from the Gram engine's operand register
u_gram.operand_i_re[3] (SDFHx1 in RVT, 112.2 ps clock to output at SS) through
AO21, NOR2, AO331, eight full adders and three majority gates in LVT and SLVT
to u_gram.product_rr[0][14], with 346.2 ps launch and 295.5 ps capture clock
latency (30.9 ps of it given back as reconvergence pessimism), 26.8 ps
uncertainty and 36.4 ps setup time: +28.0 ps. The launching flip-flops of the
100 paths are SDFHx1 in RVT (63), LVT (18) and SLVT (16).

6. Decisions
============

- The grade met its period at placement, so the run went on to routing with
  no change, and routing started with no overflow and positive setup.
- No timing ECO stage was run: the routed database and its sign-off have no
  violation to mend (section 8). No threshold or drive assignment was made by
  hand, and no macro moved.
- The released blocks are unchanged by the grade's two script settings: the
  base block rebuilt in the working build with the changed clock-tree and
  scan-swap scripts gave a floorplan database, a placed DEF, a clock-tree DEF
  and a final DEF byte-equal (sha256) to those built before the change, and
  the same SRAM clock report.

7. Checks of the routed grade
=============================

Run on the routed grade in the working build (``bash scripts/own_checks.sh``
over ``FAST_OWN_CHECKS``), and again by the release run: chain check of the
synchronizer stages (pass), layout checks (clock skew and insertion, port
registers, layers M1 to M7, utilization, SLVT, floorplan and scan: pass) with
their bad cases failing, scan shift simulation through all eight chains
(3,931 bits, chain lengths 1,359 x 4, 1,358, 289, 289, 81: pass; a broken
chain fails), four-state reset simulation (pass; a floating output fails) and
the two power-up cases of release 1.1 on the grade's netlist (pass).
The grade's placed netlist is equivalent to the patched RTL (the equivalence tool, exit 0;
``make fast_equiv``).

8. Sign-off
===========

The grade's whole sign-off ran in the clean checkout of the release run
(``make signoff SIGNOFF_CONFIGS=opah_grp_fast SIGNOFF_FLAGS=--record`` at
commit d7d9749): SIGNOFF PASS, 30 checks passed, with antenna, levels, faults
and record not applicable (the run recorded the figures). Its views were
rebuilt equal to the committed ones (rebuilt 3 of 3), so the clean checkout
built the same layout as the working build. The main figures, against the
base block's recorded ones, are given in the following table.

==================================  ==================  ==================
Figure (sign-off)                   Base (1.0)          Grade (F1)
==================================  ==================  ==================
clk_core period                     943.3 ps            892.8 ps
Setup, func SS                      +23.9 ps            +32.6 ps
Setup, shift SS                     +582.3 ps           +579.3 ps
Hold, func and shift FF             +9.4 ps             +4.7 ps
Hold, func SS                       +28.0 ps            +20.0 ps
TNS                                 0                   0
Power (func workload, TT)           114.2 mW            118.7 mW (+4.0%)
IR drop                             1.01% (7.09 mV)     1.05% (7.36 mV)
Placed cells, synthesized cells     47,765, 42,496      48,170, 43,313
Cell area, utilization              7,065.4 um2, 51.0%  7,093.8 um2, 51.0%
Port register skew, clock skew      11.0 ps, 18.2 ps    6.1 ps, 10.4 ps
DRC, router violations, LVS         0, 0, pass          0, 0, pass
Mutants killed (all, control)       29 of 30, 19 of 20  29 of 30, 19 of 20
Bench batch, latency (cycles)       10,321, 240         10,321, 240
==================================  ==================  ==================

The base figures are those of its sign-off in the same clean checkout, equal
to its recorded ones. The same two mutants survive as in release 1.1 (14 and
92), so the grade adds no survivor.

The worst setup path at SS runs from u_gram.operand_j_im[113] (SDFHx1 in LVT,
87.0 ps clock to output) through an inverter, AO32, OR2, OA332, nine full
adders, two majority gates and three small gates to u_gram.product_qr[7][14]:
launch at 349.5 ps, capture at 301.0 ps, 40.0 ps of reconvergence pessimism
given back, 26.8 ps uncertainty and 36.2 ps setup time, +32.6 ps.

The worst hold at FF is +4.7 ps, on the transmit bus input txb_in_data[131]
into u_txb.stage1_data[131], in both modes. Its input delay of 0 counts from
the port budgets' reference register, u_txb.stage2_data[228] at 159.0 ps, and
the capturing first-stage register is clocked at 185.1 ps, 26.1 ps later,
on the other stage's gated branch. This is the mechanism that release 1.1
found in the reduced block (the record of release 1.1, section 8): the two
transmit stages are separate branches of clk_tx, and the reference register
lies in the earlier one. The core's worst hold is +9.0 ps, on a scan input
(u_solver.in_log[17] into u_solver.chain_log[25]). The faster clk_core does not
enter either path. The layout tool's own figure after routing was +8.4 ps,
so its transmit-bus reference register differs from the sign-off's. The
limit is met, and nothing was changed for it.
