..
   ==============================================================
   reduced_outline.rst   Reduced outline built from the frozen base
   ==============================================================

==========================================
Reduced outline built from the frozen base
==========================================

The reduced block has its east edge 4% of the base width further in, at
236.412 um (4,378 sites), with the height of 164.16 um unchanged. It
holds the base's scan-inserted netlist and its eight chains, rebuilt on
the new outline by the base's own stage scripts. The trial build
starts from a copy of the finished base build of commit c08cdd6 (all
stages to the routed base). The reduced stages ran with
the flow scripts and constraints of commit d90f244 and the stage's own
changes, on four threads.

1. Stage
========

``make reduced`` runs the steps in the following table, each in its own
folder under ``$(BUILD)/reduced`` and with the same checks and reports as
the base stage of the same name. The floorplan, placement, clock-tree and
routing steps are the base's scripts, run with the reduced folders,
``EAST_CUT_PCT`` = 4 and ``SCAN_STITCH`` = 0 in their environment.

===========  ========================================  ===============================
Step         Work                                      Output
===========  ========================================  ===============================
start        routed base netlist without buffers,      floorplan/start.v
             clock trees, taps and fill
floorplan    outline, macros, taps, grid and pins; no  floorplan/opah_grp.odb
             scan swap; logic kept from here on
place        placement and repair; the chains are      place/opah_grp.def, chains.txt
             traced and listed, not stitched
cts          port buffers, trees, SRAM clocks, repair  cts/opah_grp.odb
             in both modes
route        global and detailed routing, fill         route/opah_grp.def
final        DEF, netlist and merged GDS               final/opah_grp.gds
===========  ========================================  ===============================

The macros stand where the base puts them, since the bank rows are placed
from the base width. The north, south and west pins are placed at the
base's coordinates, and the 142 east pins in the same order and on the
same layers on the new edge.

2. Start netlist
================

The first trial started from the base's placed netlist. It reached the
GDS, but the frozen comparison with the routed base failed on logic::

    fail logic: 1984 changes: u_air.airtime[0] (its logic differs from
    _51929_.Y on), u_air.airtime[10] ...

The repairs after the clock tree rebuild cones of logic. The routed base
holds 745 such cells (678 from its clock-tree stage and 67 from routing,
named remap*), where the placed netlist has the original gates, for
example an OA22 and an OA21 in place of the OA222 _51929_. The reduced
stages had rebuilt 456 other cones of their own. Both layouts are
equivalent to the RTL, but they cannot match gate for gate.

The reduced stage now starts from the routed base netlist, which is the
reference of the frozen comparison. All 3,684 buffers are removed, the
clock trees, port buffers and hold cells among them, together with
588,331 taps and fill cells, which leaves 44,388 cells. Eight nets that
kept the name of a port buffer's net are renamed, because the clock-tree
stage creates nets of those names. The floorplan stores a setting in the
design that stops every later repair from rebuilding logic, swapping
pins or removing inverters. The reduced layout then carries the base's
745 rebuilt cells and no others.

3. Results
==========

The figures of the base (route stage of the c08cdd6 build) and of the
reduced block (the trial's route stage) are
compared in the following table. Setup is at the slow corner and hold at
the fast corner in the functional mode, except at placement, which is
timed at the slow corner alone with ideal clocks. Routed figures are on
extracted wires. The base's clock trees were built by the script of
commit c08cdd6, and the reduced block's by that of d90f244, which taps
the SRAM clocks differently.

==============================  ===========  ===========  ===========  ===========
Figure                          Base placed  Red. placed  Base routed  Red. routed
==============================  ===========  ===========  ===========  ===========
Core width (um)                 246.24       236.412      246.24       236.412
Cells (without taps and fill)   45,286       45,989       48,052       48,198
Cell area (um2)                 6,951.4      6,990.5      7,241.9      7,244.4
Utilization                     50.3%        52.5%        51.0%        53.1%
Setup WNS (ps)                  +29.7        +30.9        +19.0        +19.9
Setup TNS (ps)                  0.0          0.0          0.0          0.0
Hold WNS (ps)                   +18.6        +16.3        +9.8         +10.0
Hold into the SRAMs (ps)        n/a          n/a          +24.5        +20.4
Shift hold (ps)                 n/a          n/a          +9.8         +10.0
Global route overflow           n/a          n/a          0            0
DRC violations (router)         n/a          n/a          0            0
SLVT share                      15.0%        14.0%        n/a          14.6%
==============================  ===========  ===========  ===========  ===========

The reduced clock-tree stage gave 47,692 cells at 53.0%, setup +16.3 ps
and hold +7.7 ps, with 916 port buffers and 391 hold cells. Global
placement ended at an overflow of 0.0945, and global routing at 12.6%
usage with no overflow in the final congestion report. Routing left no
antenna violation, and 526,926 fill cells were placed. From the start
netlist to the GDS the stage took 4 minutes 11 seconds.

4. Checks
=========

The checks of the reduced block and their results are listed in the
following table. The sign-off ran by group, with the reduced block's own
configuration, on the trial build of the reduced stages.

=========================  ================================================================
Check                      Result
=========================  ================================================================
sign-off, frozen           pass: logic, ports, pin_order and pins 0 changes; 142 chw_*
                           pin changes allowed by the exception
sign-off, timing           pass (8 of 8): setup +26.2 ps, hold +9.6 ps, 40,956 endpoints
make reduced_chains        pass: 7,453 flops in 8 chains in the base's order, placed and
                           routed
make reduced_pins          pass: 142 pins, same order and layers, on the edge at 236.412 um
floorplan check            pass: 925 pins, none on the eastern tenth of the north and
                           south edges; 20 macros in 10 pairs; 8 chains
clock check                pass: clk_core skew 9.9 ps (slow) and 12.0 ps (fast); SRAMs
                           lead by 38.9 to 53.7 ps (fast)
layers and utilization     pass: M1 to M7, 53.1%
make reduced_chains_bad    fails as it must: two flops of chain 3 swapped
make reduced_pins_bad      fails as it must: chw_data[64] on M6 instead of M4
=========================  ================================================================

The frozen comparison counted 2,401 cells added, 2,255 removed, 7,029
resized and 45,740 moved against the routed base. Without the exception
the pins check fails on the 142 channel-write pins alone, for example::

    chw_addr[0] (was M4 246.156 113.136 246.24 113.16,
                 is M4 236.328 113.136 236.412 113.16)

With the scripts of this stage and default settings, the base floorplan
and placement of commit c08cdd6 were rebuilt from that build's
synthesized netlist. Their DEF, netlist, chain list and summaries are
byte for byte those of the c08cdd6 build.

5. Not run and open
===================

The other sign-off groups (layout, decks, equivalence, gate simulation,
crossings, bench) have not been run on the reduced block, and its GDS
has been through no DRC or LVS deck. The scan shift and reset
simulations have not been run on the reduced netlist. The base of this
trial predates the present RTL. The stage starts from whatever routed
base the build holds, so the reduced block must be rebuilt once the base
is.
