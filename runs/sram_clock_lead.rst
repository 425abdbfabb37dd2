..
   ==============================================================
   sram_clock_lead.rst   SRAM clock lead of the north macro row
   ==============================================================

======================================
SRAM clock lead of the north macro row
======================================

The runs below were made on commit 5450849 with only the clock tree
script changed. They start from the synthesis, floorplan and placement
stages of the 5450849 build, so every figure is measured on the
synthesized netlist of 5450849 (sha256 848e7172d2bd...), before the reset
synchronizer change. The figures are to be taken again on the next netlist.

1. Cause
========

The clock tree stage first timed both row buffers ahead of the trunk
buffer and moved a row behind it when the row overshot the 40 ps aim by
more than the trunk buffer's delay::

    cts: north SRAMs lead by 56.5 ps ahead of the trunk buffer (14.5 ps)
    cts: south SRAMs lead by 79.3 ps ahead of the trunk buffer (14.5 ps)

The 14.5 ps was read before the global route, while the leads come from
global routes. On global routes the trunk buffer takes 26.9 ps at the
fast corner, a row buffer behind it sees another 9.1 ps of the trunk's
output net, and two row buffers ahead of it load its input net and delay
every register by 11.6 ps. The north row therefore lost 31.5 ps by the
move and ended at 20.4 to 34.1 ps.

Neither tap suits the north row. With the south row behind the trunk
buffer, the north row leads by 56.6 ps on average ahead of it and by
25.0 ps behind it, so a rule that keeps the tap nearer the aim keeps it
behind (15.0 ps short against 16.6 ps over) and changes nothing. These
figures come from a probe session on the same placement.

2. Fix
======

Both row buffers now start behind the trunk buffer. Each row in turn is
timed on both taps with four row buffer cells (SRAM_CLOCK_BUFFER, then
BUFx24, BUFx12 and BUFx8 of the RVT library), since a weaker buffer is
slower on the long row net. The row keeps the pair whose least channel
lead on global routes is nearest SRAM_CLOCK_LEAD_PS, because the channel
with the least lead sets the hold of the row's SRAM inputs. The choice is
written at the head of sram_clocks.txt::

    # clk_core register mean 206.9 ps at the fast corner
    # north row ahead of the trunk buffer through BUFx12_ASAP7_75t_R
    # south row behind the trunk buffer through BUFx12_ASAP7_75t_R

The least leads of the trials are given in the following table (fast
corner, global routes), with the kept pairs in bold. The north row was
tried while the south row still stood behind the trunk buffer with its
first cell, so its final leads differ from the trial by a few ps.

=========  ======  ===========  ==========  ==========  ==========
Row        Tap     BUFx24 SL    BUFx24 R    BUFx12 R    BUFx8 R
=========  ======  ===========  ==========  ==========  ==========
north      ahead   51.9         43.7        **37.9**    36.8
north      behind  21.5         16.2        15.6        7.6
south      ahead   75.7         63.1        60.1        55.7
south      behind  48.9         42.3        **39.9**    35.8
=========  ======  ===========  ==========  ==========  ==========

The sixteen trials add 28 s to the stage (34.5 s against 6.4 s from the
tree report to the SRAM report). The row buffers keep dont_touch, and
both were still BUFx12_ASAP7_75t_R after routing.

A first version kept the pair whose mean lead was nearest the aim. It
chose BUFx8 for both rows and gave leads of 35.1 to 48.7 ps, but the
router's hold repair then padded 27 SRAM inputs, 25 of them on the queue
RAM (clock tree and route stages of that trial on the same 5450849 build).

3. Result
=========

The lead of every channel buffer's macros over the mean clk_core
register arrival at the fast corner is given in the following table,
from global routes after the tree and from extracted wires after routing.
The base after routing is the route stage of the 5450849 build, which
was made from a clock tree database identical to the base run here.

===============  =====  ========  ========  ========  ========
Channel buffer   Row    Tree,     Tree,     Routed,   Routed,
                        before    after     before    after
===============  =====  ========  ========  ========  ========
sram_clock_0     north  24.5      44.3      29.6      43.5
sram_clock_1     north  34.1      53.5      37.1      51.4
sram_clock_2     north  25.0      44.5      30.0      43.4
sram_clock_3     north  20.4      40.2      27.0      40.2
sram_clock_4     south  50.8      42.8      49.6      42.2
sram_clock_5     south  58.8      50.8      56.4      48.9
sram_clock_6     south  51.5      43.5      50.7      43.0
sram_clock_7     south  48.4      40.3      47.9      40.3
sram_clock_8     north  21.2      40.8      25.0      38.8
sram_clock_9     south  48.0      39.9      47.1      39.7
===============  =====  ========  ========  ========  ========

The stage reports before and after the change are compared in the
following table. Setup is at the slow corner and hold at the fast corner,
both in the functional mode. Hold cells are the repair's hold buffers in
the netlist, each counted by the pins that its chain ends at. Counted in
this way, the base route gives the 795 D, 268 scan enable, 152 scan input
and 22 SRAM cells of the run record Clock trees, routing and GDS of the
base block (section 3).

==============================  =========  =========  =========  =========
Figure                          Tree,      Tree,      Routed,    Routed,
                                before     after      before     after
==============================  =========  =========  =========  =========
Cells (without taps and fill)   47,502     47,381     48,052     47,726
Setup WNS (ps)                  +6.1       +16.3      +19.0      +13.8
Setup TNS (ps)                  0.0        0.0        0.0        0.0
Hold WNS (ps)                   +7.6       +7.6       +9.8       +9.7
Hold into the SRAMs (ps)        +20.4      +26.4      +24.5      +28.1
Hold cells                      684        677        1,260      1,126
Hold cells at SRAM inputs       4          0          22         4
Shift setup WNS (ps)            +697.5     +697.0     +705.0     +703.7
Shift hold (ps)                 +7.6       +7.6       +9.8       +9.7
DRC violations (router)         n/a        n/a        0          0
==============================  =========  =========  =========  =========

The four SRAM cells left after routing are on the queue RAM's write data
(wd_in), which comes from u_seq.in_word through one inverter. On global
routes before the router's hold repair no SRAM input missed the 5 ps hold
margin in either run (worst +18.2 ps before, +26.4 ps after), so the SRAM
cells at routing, before and after, are padding that the repair adds to
ends that meet hold narrowly.

The routed setup WNS is on a solver register path in both runs
(u_solver.g_scale[1].u_scale.re_low[25] before, u_solver.u_root.check_low[23]
after), and the mean-lead version gave +22.2 ps on the same netlist. The
paths into the SRAMs keep +123.8 ps at the slow corner (+114.1 before) and
those out of them +216.0 ps (+230.8 before), so the lead does not approach
the setup budget there.

The clock check of ``make checks`` passed on the routed layout, as did the
DEF, SLVT (12.2%) and floorplan checks. Its SRAM leads are given in the
following table.

========  =============  =============
Corner    Before (ps)    After (ps)
========  =============  =============
fast      25.1 to 57.7   39.0 to 52.7
slow      87.3 to 120.5  83.7 to 113.1
========  =============  =============

4. Open points
==============

The whole sign-off and its timing group were not run on this layout, and
every figure above is the layout tool's. The scan shift, reset and
equivalence checks and ``checks_bad`` were not run. The figures belong to
the netlist of 5450849, and the trials choose the taps and cells anew on
each run, so the choice can differ on the next netlist.

5. On the netlist of the release
================================

The same rule ran in the clean-checkout build of commit 5c03222, on the
netlist with the sampled resets (the record Clean-checkout sign-off and
release 1.0). It kept the north row ahead of the trunk buffer through
BUFx24_ASAP7_75t_R and the south row behind it through BUFx12_ASAP7_75t_R
in the base block, and BUFx8 and BUFx12 in the reduced block. The leads on
global routes after the tree, and the hold buffers that end at SRAM inputs
after routing (scripts/hold_ends.tcl on the routed database), are given in
the following table.

=====================  ================  ================
Figure                 Base              Reduced
=====================  ================  ================
North leads (ps)       41.4 to 56.1      41.0 to 56.1
South leads (ps)       41.2 to 51.8      41.4 to 54.7
SRAM-input hold cells  1                 51 (31 queue, 20 user table)
Hold into the SRAMs    +22.9 ps          +30.4 ps
=====================  ================  ================

The leads and the SRAM hold are the layout tool's, at FF. The 51 cells of
the reduced block sit on the write data of the queue and user-table
memories, as the four cells of section 3 did, and no SRAM input misses hold
there. Why the reduced repair padded more of them was not analysed.
