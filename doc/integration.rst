.. ============================================================
.. integration.rst   Opah-GRP integration notes for the SoC
.. ============================================================

==============================
Opah-GRP integration notes
==============================

1. Block and outlines
=====================

Opah-GRP is handed to the SoC as a flat hard block in ASAP7, cell
``opah_grp``, with 20 SRAM macros inside. It is built in two outlines from the
same scripts. The reduced outline moves the east edge in by 4% of the base
width and keeps the other three edges (the specification, section 11). The
two outlines are given in the following table.

=========  ==================  ==========  ==========================================
Outline    Size (um)           Area (um2)  Source
=========  ==================  ==========  ==========================================
Base       246.24 x 164.16     40,423      release run
Reduced    236.412 x 164.16    38,809      release run
=========  ==================  ==========  ==========================================

The signal pins are grouped by interface and edge as given in the following
table. Positions are pin centres along the edge, measured from the south-west
corner, and the two layers alternate from pin to pin. The figures are those
of the base abstract of the release run, which equals that of run V1. North,
south and west pins of the reduced outline stand at exactly the same
coordinates on the same layers, as the frozen comparison of the release run
shows. Its 142
east pins keep their order, layers and y positions on the moved edge at
x = 236.412 um.

=====================  ===================================  =====  ======  ================
Interface              Ports                                Edge   Layers  Range (um)
=====================  ===================================  =====  ======  ================
Results                sch_res_valid, sch_res_ready,        west   M4, M6  y 43.98 to 84.94
                       sch_res_data[63:0]
Scan                   scan_in[7:0], scan_out[7:0],         west   M4, M6  y 85.55 to 96.27
                       scan_en, scan_mode
Core clock, reset      rst_core_n, clk_core                 west   M4, M6  y 96.88, 97.42
Candidates             sch_cand_valid, sch_cand_ready,      west   M4, M6  y 98.12 to 120.21
                       sch_cand_data[33:0]
Channel write          chw_valid, chw_ready, chw_addr,      east   M4, M6  y 43.98 to 120.21
                       chw_data
Register port, clocks  clk_reg, rst_reg_n, reg_*,           north  M5, M7  x 14.89 to 60.20
                       rst_tx_n, clk_tx
Transmit bus in        txb_in_valid, txb_in_data[287:0]     north  M5, M7  x 61.55 to 209.29
Transmit bus out       txb_out_valid, txb_out_data[287:0]   south  M5, M7  x 61.55 to 209.29
=====================  ===================================  =====  ======  ================

Each bus bit leaves on the south edge at the x of its input bit on the north
edge. The pins total 122 west, 142 east, 372 north and 289 south, with VDD
and VSS besides, and no pin lies on the eastern tenth of the north and south
edges. On the west edge the order runs from sch_res_data[63] at the south
end to sch_cand_valid at the north end, and on the east edge from
chw_data[0] to chw_valid. The north group starts with clk_reg (M5) and
rst_reg_n (M7) and ends with rst_tx_n (M7) and clk_tx (M5).

2. Supply
=========

The block has one supply, VDD and VSS, with no switches or level shifters.
The grid has the layers given in the following table (the specification,
section 9.1). The M5 and M6 straps cross the SRAM macros and pick up their
M4 rails.

======  ==========  ==========  ============  ===================================
Layer   Width (um)  Pitch (um)  Direction     Use
======  ==========  ==========  ============  ===================================
M1, M2  0.018       0.54        east-west     cell rails
M5      0.12        5.4         north-south   straps, vias to the SRAM rails
M6      0.288       5.4         east-west     straps
M7      0.544       21.6        north-south   straps, the block's supply pins
======  ==========  ==========  ============  ===================================

The top connects to the M7 straps, which run the full height of the block.
The base abstract holds 12 VDD and 12 VSS straps over the outline,
in pairs 1.0 um apart starting at x = 5.13 um (VSS) and 6.67 um (VDD). The
reduced outline keeps the same x positions and loses the
easternmost pair, so it has 11 of each. The M1, M2, M5 and M6 ends that
reach the edges are also part of the pins, and the top connects on M7 (the
hand-off views document, section 2).

Static IR drop was computed with ideal supplies on the M7 pins of each net
(12 in the base, 11 in the reduced outline), on the workload at the typical
corner. The results of the release 1.6.1 run are given in the following
table.

=====  ==================  ==================  =====  ==========================================
Rail   Base                Reduced             Limit  Worst point
=====  ==================  ==================  =====  ==========================================
VDD    1.05% (7.37 mV)     1.01% (7.10 mV)     3%     base: a port buffer at the north edge;
                                                      reduced: user table macro
VSS    0.98% (6.89 mV)     0.98% (6.88 mV)     3%     user table macro
=====  ==================  ==================  =====  ==========================================

The power at which the drop was computed was 113.9 mW in the base and
114.0 mW in the reduced block, of which 89.6 mW was in the SRAMs.

3. Routing layers
=================

Signals inside the block are routed on M2 to M7. The clock trees run on M6
and M7 above the leaves and on M2 to M4 at the leaves (run C1). M1 carries
only cell pins and rails. The abstract makes each of M1 to M7
and the threshold implants one obstruction over the whole outline, so the top
reaches the block only at its pins. M8 and M9 are left to the top. The block
has no wire on them (release run), and the top may route over the whole outline
on those two layers.

4. Clocks
=========

The three clocks are mutually asynchronous (the specification, section 2.1).
Their insertion delays at a rising edge, from the layout sessions of the view
build of the release 1.6.1 run, with the 5% on-chip variation and no driver
on the clock pin, are given in the following table as the earliest and
latest clock pin.

========  ===========  ===============  ===============  ===============  ===============
Clock     Period (ps)  Base SS (ps)     Base FF (ps)     Reduced SS (ps)  Reduced FF (ps)
========  ===========  ===============  ===============  ===============  ===============
clk_core  943.3        175.2 - 328.5    113.3 - 189.2    163.3 - 322.4    109.0 - 190.3
clk_tx    1000         247.3 - 296.1    135.5 - 165.0    241.3 - 288.6    131.9 - 161.3
clk_reg   5000         70.6 - 84.5      39.0 - 47.2      74.4 - 89.8      40.9 - 49.2
========  ===========  ===============  ===============  ===============  ===============

The clk_core minimum is that of the SRAM clock pins, which lead the
registers that drive them on purpose, so that the SRAM inputs meet their
hold time. With the assumed BUFx2 driver of section 5, the sign-off of the
release 1.6.1 run gives the mean arrivals at the port registers of the
following table.

========  ==========  ==========  ============  ============
Clock     Base SS     Base FF     Reduced SS    Reduced FF
========  ==========  ==========  ============  ============
clk_core  349.9 ps    193.9 ps    337.2 ps      188.8 ps
clk_tx    326.5 ps    172.1 ps    315.3 ps      167.4 ps
clk_reg   133.8 ps    65.0 ps     148.0 ps      71.0 ps
========  ==========  ==========  ============  ============

Clocks must be propagated at the top. With ideal clocks the timer takes the
insertion delay out of every arc of the models.

5. Port budgets and assumptions
===============================

The views assume that the outside of the block takes the share of the
clock period given in the following table, for both input and output delay,
with a minimum of 0 ps (the interface document, section 1). The delays are
referred to the clock at the register nearest the mean arrival of its tree,
so they exclude the block's insertion delay.

=================  ==============  ===========  ========  ========
Interface          Clock           Period       Input     Output
=================  ==============  ===========  ========  ========
Candidates         clk_core        943.3 ps     45%       45%
Results            clk_core        943.3 ps     45%       45%
Channel write      clk_core        943.3 ps     50%       50%
Register port      clk_reg         5000 ps      40%       40%
Transmit bus       clk_tx          1000 ps      55%       55%
Scan in and out    chain's clock   its period   50%       50%
All ports, shift   each clock      10 ns        50%       50%
=================  ==============  ===========  ========  ========

The resets are asynchronous inputs. In the functional mode each reset is
bounded to one core period to the registers, without clock latency, and has
no hold check. In the shift mode each reset is a timed input of its own clock
with a two-cycle path to its handshake outputs.

Every input is assumed to be driven by a BUFx2_ASAP7_75t_R, and every input
and output carries 5 fF. The timing models were written without the driving
cell and with the 5 fF loads, so the top's own driver and wire stand in for
the buffer. The hold margin of the transmit bus inputs rests on that
assumed driver. Without it, txb_in_data[155] read -2.0 ps at SS and -1.3 ps
at FF on the c08cdd6 layout (run V1), and this was not measured again on the
release layout, whose worst hold with the driver is +9.4 ps in the base and
+3.9 ps in the reduced block, both on transmit bus inputs. The top must
deliver at least the delay of the assumed driver on the bus inputs,
and the hold arcs of the FF model carry that requirement.

6. Reset and scan
=================

6.1 Reset
---------

Each clock has its own active-low reset (rst_core_n, rst_tx_n, rst_reg_n).
Each pin is sampled by a two-stage synchronizer at every rising edge of its
clock, so assertion and release are both synchronous (the specification,
section 2.2). Edge 1 is the rising edge at which the first stage takes the
new level of the pin. The handshake outputs of the domain are low after
edge 2 of the assertion and until after edge 2 of the release, and the first
transfer after the release is at edge 3. Transfers at edges 1 and 2 of the
assertion complete on the port.

The rules for the integrator are the following.

- A reset must be held low for at least 4 cycles of its own clock.
- At power-up the pin must be low when the clock starts, the clock must run
  for at least 4 cycles with the pin low, and the neighbours on each port
  must leave reset no earlier than the block.
- The 1.0 blocks need one more rule at power-up (the specification, section
  18): clk_reg must run its first 4 cycles with rst_reg_n low before
  rst_core_n is released. Otherwise the core, out of reset, can take a request
  register of random value before the clk_reg reset clears it and perform
  one register access that no master made (two power-up cases show it on
  both 1.0 netlists). That the order is enough follows from the RTL and was
  not simulated. The other blocks, which have the function of release 1.1,
  need no such order. Their core acts on a request only while a clk_core
  copy of the rst_reg_n pin is high, so the first access can start no
  earlier than core edge 3 after the first core edge that takes rst_reg_n
  high (the specification, section 2.2, revision 1.1).
- A core reset loses every candidate whose result word was not taken by
  edge 2 and possibly the last channel word accepted before edge 3, and a
  transmit reset loses the bus words taken at edges 1 and 2. The senders
  give them again after the reset.
- No block needs a rule at the register port beyond the reset length and,
  in the 1.0 blocks, the power-up order above. An access that meets a reset
  ends as the specification, section 2.2, gives, and the master may raise
  the next access in the first clk_reg cycle after the reset.

6.2 Scan
--------

In functional use scan_mode and scan_en are held low. In the shift mode all
three clocks run at 10 ns with 300 ps setup uncertainty. scan_mode bypasses
the reset synchronizers, and scan_en drives the scan inputs and the clock
gates' test enables (the specification, sections 2.3 and 10). The eight
chains are given in the following table, with their lengths in both blocks
of the release 1.6.1 run, counted by the scan shift simulation of each
routed netlist.

=====  ========  =================================  ==========
Chain  Clock     Flip-flops                          Length
=====  ========  =================================  ==========
0-4    clk_core  core flip-flops in five strips      1360 each,
                                                     1356 in 4
5      clk_tx    first transmit stage                289
6      clk_tx    second transmit stage               289
7      clk_reg   register-port flip-flops            86
=====  ========  =================================  ==========

No chain mixes clocks. Every scan flip-flop has only an inverted output, so
each stage inverts the shifted data, and the pattern generator must count
the inversions along each chain. The reset synchronizers and the clk_reg
copy of rst_core_n of the register acknowledge are not scanned.

The tester must keep every reset inactive while scan_en is high and change
a reset only with scan_en low. Before scan_mode falls, each reset pin must
be steady for at least 3 rising edges of its running clock.

7. SRAM estimates
=================

The 20 SRAM macros (fakeram_256x64, fakeram7_256x34, fakeram7_128x64) have a
typical timing view only. Both corners take it with 10% on-chip variation,
against 5% for the standard cells. Every timing figure through the macros
is therefore an estimate, and so are the SRAM power and the IR drop. In the
timing models the arcs of clk_core, whose minimum period includes the SRAM
read paths, and of sch_res_ready, which reaches an SRAM input, are marked as
estimates.

8. Views
========

The views are made from the routed layout by the view build (the hand-off
views document, section 1). Those of the reduced outline carry
``opah_grp_reduced`` in their file names and the same cell name. The views
and their use at the top are given in the following table.

======================  ===============================  ========================================
View                    Use                              Caveats
======================  ===============================  ========================================
opah_grp.lef            placement and top routing        obstruction over the whole outline on
                                                         M1 to M7; connect to VDD and VSS on M7
opah_grp_ss.lib,        top timing in the functional     propagated clocks; no derate on clock
opah_grp_ff.lib         mode, setup with SS, hold        to output or tree paths, so the top's
                        with FF                          OCV applies; resets have a setup arc
                                                         against clk_core; scan_en and scan_mode
                                                         have no arcs; no shift-mode model
opah_grp_ss.spef,       flat timing with the final       one rule set serves both corners
opah_grp_ff.spef        netlist
opah_grp_func.sdc,      constraints as timed on the      port delays refer to an internal
opah_grp_shift.sdc      layout, per mode                 register pin
opah_grp.v              flat timing, gate simulation,    fillers and taps included; simulation
                        equivalence                      needs SRAM models other than the kit's
                                                         (the specification, section 5.2)
opah_grp.gds            merge at the top                 the SRAMs are left as their LEF pins,
                                                         and the top merges their layout
======================  ===============================  ========================================

The models agree with the flat timing of the layout to within 0.01 ps on the
input checks and 0.3 ps on the outputs, except clk_core to chw_ready at SS,
which the model gives 5.4 ps (0.9%) slow. These comparisons were made on
run V1 and not repeated on the release layout. Their setup and hold arcs
include the block's own on-chip variation but no clock uncertainty, so the
top adds its own.

The committed abstracts of both blocks come from the release 1.0 run, and
their timing models from the release 1.6.1 run, whose sign-off holds both to
the views it rebuilt. The abstracts did not change with the new layouts;
the chains, clock trees, parasitics and timing models did, so a top that
was balanced or tested with the earlier views takes the new ones.

The ECO blocks have the same views under the names ``opah_grp_eco`` and
``opah_grp_reduced_eco``, with the cell name ``opah_grp``. Their abstracts
equal the 1.0 abstracts, so a top placed and routed around a 1.0 block takes
the ECO block without change. They are laid out from their own netlist (the
specification, section 18), so their chains, clock trees, parasitics and
timing models are their own, and the SoC makes the block's test patterns and
its flat timing again from its views. Their timing models have a setup arc of
rst_reg_n against clk_core, from the request arming of release 1.1.

9. Runs
=======

The figures above come from the runs given in the following table.

=======  ==========================================  ========  ======================================
Run      Content                                     Commit    Record
=======  ==========================================  ========  ======================================
release  clean-checkout build and whole sign-off of  5c03222   Clean-checkout sign-off and release
         both blocks, views rebuilt, SIGNOFF PASS              1.0
         for each
V1       view build from the freeze layout           c08cdd6   hand-off views document, section 4
C1       clock trees and routing of the freeze       c08cdd6   Clock trees, routing and GDS of the
         layout                                                base block, sections 1 to 3
1.2      clean-checkout build and whole sign-off of  d7d9749   Clean-checkout sign-off and release
         the grade (section 10), views rebuilt,                1.2; The 1.12 GHz grade, run F1
         SIGNOFF PASS
1.6      build and whole sign-off of the six blocks  1248538   Register acknowledge (1.6)
         with the register acknowledge (sections
         8, 10 to 12), views rebuilt, SIGNOFF PASS
         for each
1.6.1    build and whole sign-off of the two 1.0     80e2ce2   Register acknowledge in the 1.0
         blocks with the register acknowledge                  blocks (1.6.1)
         (sections 2, 4 and 6.2), views rebuilt,
         SIGNOFF PASS for each
=======  ==========================================  ========  ======================================

10. Speed grades and slots
==========================

Release 1.2 adds a 1.12 GHz grade of the base block, ``opah_grp_fast`` (the
specification, section 14), with the function of release 1.1, and release
1.3 adds the same grade in the reduced outline, ``opah_grp_fast_reduced``
(the specification, section 15). The project thus delivers four blocks in two
outlines and two grades (with the ECO blocks of release 1.1 as the 1.06 GHz
blocks that carry the release 1.1 function). Each fits one slot, as given in
the following table; a block is swapped only for one of the same slot.

============================  ==============  =========  ==================================
Block                         Slot (outline)  clk_core   Views (views/) and test patterns
============================  ==============  =========  ==================================
opah_grp_eco (1.1)            base,           943.3 ps   opah_grp_eco.lef, _ss.lib, _ff.lib;
                              246.24 x                   patterns from its own netlist, on
                              164.16 um                  its own chains
opah_grp_reduced_eco (1.1)    reduced,        943.3 ps   opah_grp_reduced_eco.lef, _ss.lib,
                              236.41 x                   _ff.lib; patterns from its own
                              164.16 um                  netlist, on its own chains
opah_grp_fast (1.2)           base            892.8 ps   opah_grp_fast.lef, _ss.lib, _ff.lib;
                                                         patterns from the grade's netlist,
                                                         on the grade's chains
opah_grp_fast_reduced (1.3)   reduced         892.8 ps   opah_grp_fast_reduced.lef, _ss.lib,
                                                         _ff.lib; patterns from the grade's
                                                         netlist, on the grade's chains
============================  ==============  =========  ==================================

The two blocks of a slot have the same outline, pins, pin layers and
abstract (each abstract equal to its slot's 1.0 abstract but for its first
line), so the SoC's floorplan and routing to the block do not change with the
grade. For the SoC the grades differ as given in the following table.

============================  ============================  ============================  ============================
Item                          Base block (1.0)              Grade (1.2, base outline)     Grade (1.3, reduced outline)
============================  ============================  ============================  ============================
clk_core                      943.3 ps, 28.3 ps setup       892.8 ps, 26.8 ps setup       as the grade
                              uncertainty                   uncertainty
Scheduler ports (45%)         424.5 ps inside and outside   401.8 ps inside and outside   as the grade
Channel-write ports (50%)     471.7 ps                      446.4 ps                      as the grade
Register port, transmit bus   as in section 5               unchanged                     unchanged
Outline, pins, layers,        246.24 x 164.16 um,           equal to the base block       equal to the reduced block
abstract                      section 1                     (frozen comparison)           (frozen comparison)
Supply                        section 2                     same grid and pins; IR drop   the reduced block's grid and
                                                            in the README                 pins; IR drop in the README
clk_core insertion, SS        175.2 - 328.5 ps              134.7 - 311.2 ps              147.3 - 332.9 ps
clk_core insertion, FF        113.3 - 189.2 ps              97.9 - 184.2 ps               104.9 - 193.5 ps
clk_tx insertion, SS / FF     247.3 - 296.1 /               253.9 - 304.4 /               251.1 - 299.1 /
                              135.5 - 165.0                 140.7 - 172.0                 139.4 - 164.7
clk_reg insertion, SS / FF    70.6 - 84.5 / 39.0 - 47.2     69.7 - 82.3 / 38.7 - 46.1     73.4 - 87.9 / 39.4 - 48.5
Scan chains                   section 6.2                   same eight chains, lengths    the grade's chains, flop by
                                                            below, other order            flop
============================  ============================  ============================  ============================

The insertion delays of each grade come from the layout sessions of its view
build of release 1.6 (``make views VIEWS_BLOCK=fast`` and
``VIEWS_BLOCK=fast_reduced``), in the same form as section 4.

A grade swap takes all of the grade's views: abstract, timing models,
netlist, parasitics, constraints and GDS (the views document, sections 6
and 7). The grade's netlist, parasitics, clock trees and scan chain order
differ from the 1.06 GHz blocks', so the SoC makes the block's test patterns
and its flat timing again from the grade's views; patterns made for the 1.0
or 1.1 blocks fail on either grade. The grade's chains are those of section
6.2 in clock and content class, with the flip-flops of the register
acknowledge of release 1.6: chains 0 to 3 hold 1,360 flip-flops each, chain 4
holds 1,356, chains 5 and 6 hold 289 and chain 7 holds 86, counted by the scan
shift simulation of the grade's routed netlist (``make fast_scan_shift``).
Their order comes from the grade's own placement. Every synchronizer stage,
the two arming stages of release 1.1 and the two copies of rst_core_n in
clk_reg among them, stays out of scan.

The reduced grade keeps the grade's netlist and chains: its chains equal the
grade's flop by flop (``make fast_reduced_chains``, after placement and after
routing), with the same lengths (1,360 in chains 0 to 3, 1,356 in chain 4,
289 in chains 5 and 6, 86 in chain 7, counted by the scan shift simulation of
its routed netlist, ``make fast_reduced_scan_shift``), and its logic is
equivalent to the grade's netlist with the scan compared (the sign-off's
equivalence check). Patterns made from the grade's netlist therefore load the
same flip-flops in the same order in both outlines; each block's timing
models, parasitics and clock trees are its own, so the SoC's flat timing and
the patterns' timing are made from the views of the block in the slot.

11. Low-power block for the reduced slot
========================================

Release 1.4 adds ``opah_grp_lp_reduced`` (the specification, section 16), a
1.06 GHz block for the reduced slot with the function of release 1.1 whose
SRAM and register clocks are gated by use. It has every clock, mode, limit,
pin and the outline of ``opah_grp_reduced_eco``, so it takes that block's
place without a change to the SoC's floorplan or routing. Its abstract equals
the released reduced block's but for its first line, and its netlist, chains,
clock trees, parasitics and timing models are its own. The SoC therefore takes
all of its views (``opah_grp_lp_reduced.lef``, ``_ss.lib``, ``_ff.lib``, with
the netlist, parasitics, constraints and GDS that ``make views
VIEWS_BLOCK=lp_reduced`` writes) and makes the block's test patterns and its
flat timing again from them.

The power on the workload is an estimate, as every SRAM figure of the project,
because the macros have a typical view only. The figures of the sign-off's
power check at TT in release 1.6 are given in the following table.

=========================  ==================  ==================
Item                       Reduced ECO block   Low-power block
=========================  ==================  ==================
Power on the workload      114.0 mW            56.7 mW
SRAMs                      89.6 mW             35.6 mW
Logic and clock tree       24.3 mW             21.0 mW
IR drop, worst rail        1.06% (7.43 mV)     0.75% (5.23 mV)
=========================  ==================  ==================

The SRAM figure keeps the specification's 1.5 mW per macro, so 30.0 mW of it
does not depend on use. A macro is clocked only in cycles with its chip enable,
so its share of the clock energy follows its duty in the SoC's traffic: on the
workload a channel bank is clocked in 4.2% of the cycles and the SNR memory in
32.1%. A traffic with more candidates per batch raises the SNR memory's and
the banks' duty and the power with them, up to 2.85 mW per macro at a duty of
one. The figure does not include glitch power, which the sign-off's
activity, taken without cell delays, leaves out.

The port budgets, the port register skew bound and the scan ports are those of
sections 5 and 6. The clock insertion delays from the view build are given in
the following table in the form of section 4, rise to rise, with the reduced
ECO block's beside them.

=============================  ======================  ======================
Clock and corner               Reduced ECO block       Low-power block
=============================  ======================  ======================
clk_core, SS                   186.8 - 334.1 ps        190.9 - 339.6 ps
clk_core, FF                   113.5 - 193.4 ps        120.6 - 199.6 ps
clk_tx, SS / FF                251.1 - 300.7 /         256.0 - 307.2 /
                               138.3 - 167.4           140.6 - 169.6
clk_reg, SS / FF               71.6 - 85.5 /           71.9 - 85.2 /
                               39.0 - 47.2             39.1 - 46.9
=============================  ======================  ======================

The earliest clk_core sinks are SRAM clock pins in both blocks; in the
low-power block their clock passes the SRAM gate (ICGx4DC), so the earliest
arrival is later. The chains are those of section 6.2 in clock and content
class: chains 0 to 3 hold 1,360 flip-flops each, chain 4 holds 1,356, chains 5
and 6 hold 289 and chain 7 holds 86, counted by the scan shift simulation of
the block's routed netlist (``make lp_reduced_scan_shift``).
Their order comes from the block's own placement, so patterns made for the
1.0 or 1.1 reduced blocks fail on it. Every clock gate has scan_en on its test
enable, so shift clocks every flip-flop and every SRAM as before. Every
synchronizer stage, the two arming stages of release 1.1 and the two copies
of rst_core_n in clk_reg among them, stays out of scan.

12. Tapeout block of the reduced slot
=====================================

Release 1.5 adds ``opah_grp_lp_reduced_a0`` (the specification, section 17),
the database of the reduced slot that goes to tapeout, A0 for base layers A
and metal revision 0. It is the low-power block of section 11 with spare cell
groups, decap cells and the REVISION register added in the base layers, and
it has the low-power block's clocks, modes, limits, pins and outline. It takes
the place of the other reduced-slot blocks without a change to the SoC's
floorplan or routing. Its netlist, chains, clock trees, parasitics and timing
models are its own, so the SoC takes all of its views and makes the block's
test patterns and its flat timing again from them. The committed files are
given in the following table.

===========================================  ==============================================
File (views/)                                Use
===========================================  ==============================================
opah_grp_lp_reduced_a0.lef                   abstract, equal to opah_grp_reduced.lef beyond
                                             its first line
opah_grp_lp_reduced_a0_ss.lib                timing model, SS
opah_grp_lp_reduced_a0_ff.lib                timing model, FF
opah_grp_lp_reduced_a0.base_layers.txt       digest of A0's base layers
===========================================  ==============================================

The netlist, parasitics, constraints and GDS are written by ``make views
VIEWS_BLOCK=lp_reduced_a0`` into the build folder, as for the other blocks.
The digest names the released base layers, those of release 1.6. A
metal revision is made only from an A0 database that reproduces it, and it
must reproduce it again after the change (the specification, section 17.5).
Software tells A0 from the released blocks only by the slot's integration,
since both read 0 at the REVISION address, and A1 onwards by the value (the
interface document, section 3).

The port budgets, the port register skew bound and the scan ports are those
of sections 5 and 6. The chains are those of section 6.2 in clock and
content class, counted by the scan shift simulation of the block's routed
netlist: 1,360 flip-flops in chains 0 to 3, 1,356 in chain 4, 289 in chains
5 and 6 and 86 in chain 7, as in the low-power block. The REVISION ties add
no flip-flop, and the 174 spare flip-flops stay out of scan. The order comes
from the block's own placement, so patterns made for another block do not
apply to it. Every synchronizer stage stays out of scan.

The clock insertion delays from the view build are given in the following
table in the form of section 4, rise to rise, with the low-power block's
beside them. The spare flip-flops, two in each group, are clk_core sinks of
their own.

=============================  ======================  ======================
Clock and corner               Low-power block         Tapeout block
=============================  ======================  ======================
clk_core, SS                   190.9 - 339.6 ps        194.2 - 334.5 ps
clk_core, FF                   120.6 - 199.6 ps        112.3 - 187.2 ps
clk_tx, SS / FF                256.0 - 307.2 /         238.9 - 291.8 /
                               140.6 - 169.6           131.8 - 167.2
clk_reg, SS / FF               71.9 - 85.2 /           72.6 - 87.3 /
                               39.1 - 46.9             39.5 - 48.6
=============================  ======================  ======================

The tapeout block's latest clk_core arrival at SS comes 5.1 ps before the
low-power block's and its earliest 3.3 ps after, and each block's trees are
its own, so a top that was balanced to the low-power block's views must be
balanced again to A0's.

The figures of the sign-off's power check at TT are given in the following
table against the low-power block's. The power is an estimate, as every SRAM
figure of the project. The kit has no Liberty view of the decap cells, so
their leakage is not included. A circuit simulation of each decap size at TT
puts it at about 0.73 uW for the 58,727 cells (the specification, section
17.3), which does not change the figure.

=========================  ==================  ==================
Item                       Low-power block     Tapeout block
=========================  ==================  ==================
Power on the workload      56.7 mW             57.2 mW
SRAMs                      35.6 mW             35.6 mW
Logic and clock tree       21.0 mW             21.6 mW
IR drop, worst rail        0.75% (5.23 mV)     0.71% (4.95 mV)
=========================  ==================  ==================
