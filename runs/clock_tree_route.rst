..
   ==============================================================
   clock_tree_route.rst   Clock trees, routing and GDS of the base block
   ==============================================================

==============================================
Clock trees, routing and GDS of the base block
==============================================

1. Clock trees
==============

The placed block on the freeze outline (246.24 x 164.16 um, 45,286
cells) was given its clock trees with the functional and shift
constraints loaded together, each at the slow and the fast corner. The
clk_core tree hangs below a trunk buffer at the centre of the central
band, and the clock port keeps one repeater at the west edge. clk_tx
splits at its two clock gates into one branch for each transmit stage
row, and clk_reg is a two-level tree.

The SRAM clock pins were taken off clk_core before the tree. Each pin
channel got one buffer, as near the clock pins as the channel rows
reach, and each macro row a row buffer at the trunk, first tapping the
clock ahead of the trunk buffer. There the north row led by 56.5 ps and
the south row, whose clock pins sit at the channel mouths, by 79.3 ps.
Both overshot the 40 ps aim by more than the trunk buffer's 14.5 ps and
were moved behind it. The leads at the fast corner after that step, from
global routes, are listed in the following table.

=========================  ==========  ============
Channel buffer             Row         Lead (ps)
=========================  ==========  ============
sram_clock_0 to 3          north       20.4 to 34.1
sram_clock_8 (queue)       north       21.2
sram_clock_4 to 7          south       48.4 to 58.8
sram_clock_9 (result)      south       48.0
=========================  ==========  ============

The move shifted the north row by about 30 ps, twice the trunk buffer's
own delay, so it now leads by less than the aim, and 22 hold cells sit on
north SRAM inputs. A rule that measures a row on both taps and keeps the
nearer one would avoid that; it has not been written.

A first version fed each channel buffer from the tree branch whose
arrival came nearest 40 ps ahead of the registers. Its leads ranged from
3 to 84 ps, and branches that fed several channels slowed the registers
below them by up to 40 ps, so the row buffers replaced that scheme.

2. Port buffers
===============

Every port that meets logic gets a buffer of its own (906 ports), since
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
simulation (24 of 24) then passed on the final netlist of the earlier
243 x 162 um outline.

3. Routing
==========

Global routing ended without overflow at 12.1% usage (M6 20.0%, the
highest), and detailed routing ended with no violation. The routed tree
runs on M6 and M7 above the leaves (1,687 and 954 um) and on M2 to M4
at the leaves. Every row was filled (582,811 fillers) and the taps were
kept. The GDS was merged from the routed DEF and the kit's cell layouts.

The figures from placement (ideal clocks) to the routed layout are
compared in the following table. Setup is at the slow corner and hold at
the fast corner, both in the functional mode, but placement was timed at
the slow corner alone. The routed figures are on extracted wires.

=============================  ==========  ==========  ==========
Figure                         Placement   Clock tree  Routed
=============================  ==========  ==========  ==========
Cells (without taps and fill)  45,286      47,502      48,052
Cell area (um2)                6,951.4     7,198.3     7,241.9
Utilization                    50.3%       50.9%       51.0%
Setup WNS (ps)                 +29.7       +6.1        +19.0
Setup TNS (ps)                 0.0         0.0         0.0
Hold WNS (ps)                  +18.6       +7.6        +9.8
Hold into the SRAMs (ps)       n/a         +20.4       +24.5
Shift setup WNS (ps)           n/a         +697.5      +705.0
Shift hold (ps)                n/a         +7.6        +9.8
Hold cells                     n/a         676         1,260
DRC violations (router)        n/a         n/a         0
=============================  ==========  ==========  ==========

Of the 1,260 hold cells, 795 end at D pins, mostly of the port input
registers (389 on the first transmit stage, 316 on the candidate input
word, 273 on the channel write words), whose inputs have a minimum delay
of 0 at the mean clock arrival. 268 end at scan enable pins, 152 at scan
inputs and 22 at SRAM inputs.

The clock check on the routed layout gives the following arrivals
(midway between early and late) at the register clock pins.

========  ======  ===========  ===========  =========  ===============
Clock     Corner  Mean (ps)    Skew (ps)    Ports      Worst port (ps)
========  ======  ===========  ===========  =========  ===============
clk_core  slow    344.1        10.6         473        -6.4
clk_core  fast    186.7        15.6         473        +6.1
clk_tx    slow    319.8        10.7         579        +6.5
clk_tx    fast    168.5        7.3          579        -4.3
clk_reg   slow    141.6        1.3          80         -0.7
clk_reg   fast    67.9         1.3          80         -0.8
========  ======  ===========  ===========  =========  ===============

The SRAMs lead the clk_core registers by 25.1 to 57.7 ps at the fast
corner and 87.3 to 120.5 ps at the slow one.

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

5. Sign-off and open points
===========================

The sign-off groups were run on the layout of the earlier 243 x 162 um
outline and RTL, as listed in the following table. The freeze outline
and the present RTL have not been through them in this record.

=========  ==========================================================
Group      Verdict on the earlier outline
=========  ==========================================================
timing     pass: setup +30.2 ps (func, SS), hold +7.8 ps (FF), shift
           setup +658 ps, skew 9.3 ps, port skew 5.6 ps
layout     pass: power 114.2 mW, IR drop 1.33% (9.3 mV); antenna not
           applicable (the kit has no rules)
decks      pass: DRC on 85 of 425 windows, LVS with the SRAMs as
           their LEF pins
equiv      pass (6 of 6)
gatesim    pass (24 of 24)
=========  ==========================================================

The flow's own extraction handed nothing to the timer until its SPEF was
read back; the first routed figures (clk_core at 122 ps, fast) were
read without wire parasitics and were thrown away.
