..
   ==============================================================
   clock_tree_route.rst   Clock trees, routing and GDS of the base block
   ==============================================================

==============================================
Clock trees, routing and GDS of the base block
==============================================

1. Clock trees
==============

The placed base block (45,148 cells) was given its clock trees with the
functional and shift constraints loaded together, each at the slow and
the fast corner. The clk_core tree hangs below a trunk buffer at the
centre of the central band, and the clock port keeps one repeater at the
west edge. clk_tx splits at its two clock gates into one branch for each
transmit stage row, and clk_reg is a two-level tree.

The SRAM clock pins were taken off clk_core before the tree. Each pin
channel got one buffer, as near the clock pins as the channel rows
reach, and each macro row a row buffer at the trunk. The north row taps
the clock ahead of the trunk buffer. The south row, whose clock pins sit
at the channel mouths, led by 75 ps there and was moved behind the trunk
buffer. The leads at the fast corner after that step, from global
routes, are listed in the following table.

=========================  ==========  ============
Channel buffer             Row         Lead (ps)
=========================  ==========  ============
sram_clock_0 to 3          north       59.9 to 72.5
sram_clock_8 (queue)       north       59.2
sram_clock_4 to 7          south       49.3 to 60.5
sram_clock_9 (result)      south       49.7
=========================  ==========  ============

A first version fed each channel buffer from the tree branch whose
arrival came nearest 40 ps ahead of the registers. Its leads ranged from
3 to 84 ps, and branches that fed several channels slowed the registers
below them by up to 40 ps, so the row buffers replaced that scheme. The
leads stay above the 40 ps aim because the trunk buffer is the only
step between the two taps.

2. Port buffers
===============

Every port that meets logic gets a buffer of its own (903 ports), since
the timing sign-off failed without them::

    fail port_buffers: 68 ports meet logic with no buffer or pad between:
    reg_ack, reg_addr[0], reg_addr[10], reg_addr[11], reg_addr[1] and 63 more

The first insertion moved each port to a new net and left the old net
under the port's name. Read back from the DEF, the port and that net
became one, and the final netlist failed the bench and the equivalence
check::

    fail loops: only in the final netlist: the loop through reg_ack,
    the loop through sch_cand_ready, the loop through sch_res_valid, ...

Now the cells move to a new net behind the buffer and the port keeps its
own. The port nets are held from repair, which had taken the buffer of
sch_res_ready out again. The sign-off's equivalence (6 of 6) and gate
simulation (24 of 24) passed on the corrected netlist.

3. Routing
==========

Global routing ended without overflow at 12.1% usage (M6 19.1%, the
highest), and detailed routing ended with no violation. The routed tree
runs on M6 and M7 above the leaves (1,689 and 1,043 um) and on M2 to M4
at the leaves. Every row was filled (546,901 fillers) and the taps were
kept. The GDS was merged from the routed DEF and the kit's cell layouts.

The figures from placement (ideal clocks) to the routed layout are
compared in the following table. Setup is at the slow corner and hold at
the fast corner, both in the functional mode, but placement was timed at
the slow corner alone. The routed figures are on extracted wires.

=============================  ==========  ==========  ==========
Figure                         Placement   Clock tree  Routed
=============================  ==========  ==========  ==========
Cells (without taps and fill)  45,148      46,969      47,846
Cell area (um2)                6,939.4     7,153.5     7,232.5
Utilization                    51.6%       52.2%       52.4%
Setup WNS (ps)                 +38.4       +15.6       +22.6
Setup TNS (ps)                 0.0         0.0         0.0
Hold WNS (ps)                  +12.7       +7.8        +7.8
Hold into the SRAMs (ps)       n/a         n/a         +32.1
Shift setup WNS (ps)           n/a         +654.6      +652.3
Shift hold on SI pins (ps)     n/a         n/a         +10.0
Hold cells                     n/a         389         1,316
DRC violations (router)        n/a         n/a         0
=============================  ==========  ==========  ==========

No hold cell sits on an SRAM input. Of the 1,316 hold cells, 444 serve
the first transmit stage and 350 the channel write and candidate input
registers, whose port inputs have a minimum delay of 0 at the mean clock
arrival, and 219 the scan inputs.

The clock check on the routed layout gives the following arrivals
(midway between early and late) at the register clock pins.

========  ======  ===========  ===========  =========  ===============
Clock     Corner  Mean (ps)    Skew (ps)    Ports      Worst port (ps)
========  ======  ===========  ===========  =========  ===============
clk_core  slow    342.5        9.9          475        -5.7
clk_core  fast    188.8        9.4          475        -5.4
clk_tx    slow    321.9        7.8          579        +4.3
clk_tx    fast    171.3        5.7          579        +3.3
clk_reg   slow    124.5        1.0          80         -0.5
clk_reg   fast    59.7         1.0          80         +0.5
========  ======  ===========  ===========  =========  ===============

The SRAMs lead the clk_core registers by 46.3 to 67.6 ps at the fast
corner and 109.2 to 154.6 ps at the slow one.

4. Shift constraint
===================

In shift mode each reset bypasses its synchronizer and reaches its
handshake outputs (chw_ready, sch_cand_ready, sch_res_valid,
txb_out_valid, reg_ack) through the output gates. Half a period in and
half a period out left no time for that path::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: chw_ready (output port clocked by clk_core)
                            -624.2   slack (VIOLATED)

The resets are held inactive while shifting, so these paths now take two
shift cycles. The timing sign-off notes that the multicycle paths need
the project's own proof, which has not been given.

5. Open points
==============

The flow's own extraction handed nothing to the timer until its SPEF was
read back; the first routed figures (clk_core at 122 ps, fast) were
read without wire parasitics and were thrown away.
