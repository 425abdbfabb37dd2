.. ==============================================================
   a0.rst   Run record: the tapeout block, runs A0-1 and A0-2
   ==============================================================

==========================================================================
The tapeout block of the reduced slot (opah_grp_lp_reduced_a0), A0-1, A0-2
==========================================================================

The tapeout block (the specification, section 17) was laid out twice with
``make a0`` in a working build folder. Run A0-1 placed each spare group at
the centre of its tile's logic cells and missed the spare reach. Run A0-2
places each group at the centre of its tile's row area, and it was signed off
whole there with the layout inputs of commit 16bb65a: 30 checks pass, and the
record check waits for its row. Layout figures are the layout tool's stage
reports (``build/a0/*/*.txt``), spare and decap figures the spare stage's and
decap stage's reports and ``make a0_spares``, and sign-off figures the
``report.json`` of that run. The low-power block's figures come from its
release 1.4 run (``make release`` at commit ee8eb62).

1. Run A0-1: groups at the centre of the tile's logic cells
===========================================================

The spare stage cut the core into 20 um tiles and gave each tile that held
logic cells after global placement one group, placed at the centroid of
those cells. The block routed with no router violation, but the spare check
failed on reach: 230 logic cells had no spare of some type within 15 um, and
the worst was 26.6 um away. 226 of them were port buffers, which the clock
tree stage adds along the die edges after the spares are placed, in edge
tiles whose groups stood at the centroid of a few logic cells further in.
The other cells were two clock roots and seven logic cells in tile corners.
Even on the placed database one cell lay 16.2 um from every group, because a
centroid pulled towards the dense side of a tile leaves its far corner out
of reach.

2. Run A0-2: groups at the centre of the tile's row area
========================================================

Every tile with rows holds standard cells, taps at least, so each now gets a
group at the centre of its row area, moved onto the nearest row. That is the
tile's centre where rows cover the tile, within 14.1 um of any point of it,
and the middle of the strip where rows meet the die edge beside the macros,
where the port buffers go. The group starts as two short lines of cells
around that point, so legalization spreads a type by about 2 um instead of
half a group's length. The number of groups is unchanged (87: the tiles
with rows are exactly those that held logic cells), and every logic cell is
now within reach. The worst reach by type is given in the following table.

==============  =====  =============
Spare type      Count  Worst reach
==============  =====  =============
INVx2           174    13.83 um
BUFx4           87     14.15 um
NAND2x1         174    13.94 um
NOR2x1          174    13.96 um
AOI22x1         87     14.14 um
OAI22x1         87     14.09 um
XOR2x1          87     14.26 um
SDFHx1          174    14.35 um
TIEHIx1         87
TIELOx1         87
==============  =====  =============

The 1,218 spare cells take 161.1 um2 (0.42% of the core), and the eight
REVISION partner ties 0.3 um2. Each partner lies 0.16 um from its bit's tie
(0.31 um for bit 7). The specification's estimate of 50 to 60 groups counted
the central band of logic only; rows reach into 87 tiles, through the
channels between the macros and along the die edges.

3. Decap
========

The first decap stage gave the row gaps to the placer's filler command with
the five decap cells. It stopped with DPL-0002 on a gap of 69 sites, since no
sum of decap widths (4, 6, 10, 14 and 22 sites) fills it exactly. The stage
now fills each gap itself, widest cell first, and leaves the rest of under
four sites to the fillers after detailed routing. Its first version also
filled past the end of row segments that share a height with others and
failed the overlap check. Clipped to each segment, it placed the decap cells
given in the following table, and detailed routing ended with 0 violations
and no antenna violation.

=============  ======  ==========
Cell           Count   Area (um2)
=============  ======  ==========
DECAPx10       37,322  11,971.4
DECAPx6        4,924   1,005.1
DECAPx4        4,867   709.6
DECAPx2        7,349   642.9
DECAPx1        5,559   324.2
Total          60,021  14,653.2
=============  ======  ==========

27,811 fillers take the gaps left. The sign-off counts neither in the cell
area, and the kit has no Liberty view of the decap cells, so their leakage
is not in the power figure.

4. Bench
========

The revision case first joined the bench's runs, and the sign-off's design
check failed on 13 runs, one over its limit of twelve. The case now runs as
an extra bench of the configuration on the same files, which the bench,
coverage and mutant checks count but the release bars do not. It passed,
and the netlist revision test reads each of the eight bits after its metal
edit.

5. Results beside the low-power block
=====================================

The tapeout block's sign-off figures (run A0-2) and the low-power block's
(release 1.4) are given in the following table. Setup at SS is 2.8 ps lower
and hold at FF 3.9 ps higher. Power rises by 0.33 mW, 0.49 mW of it in the
clock group, which now drives the 174 spare flip-flops.

=========================  ===============  ===============
Figure                     A0 (A0-2)        Low-power block
=========================  ===============  ===============
Setup, func, SS            +24.4 ps         +27.2 ps
Setup, shift, SS           +565.0 ps        +688.3 ps
Hold, func and shift, FF   +7.1 ps          +3.2 ps
Power, workload, TT        57.18 mW         56.84 mW
Macro                      35.58 mW         35.58 mW
Sequential                 8.53 mW          8.26 mW
Combinational              9.10 mW          9.53 mW
Clock                      3.96 mW          3.47 mW
Leakage                    2.65 mW          2.65 mW
Static IR drop             0.71%            0.74%
Placed cells               46,543           46,013
Cell area                  6,981.4 um2      6,917.1 um2
Utilization                52.87%           52.71%
Wire length                434,244 um       434,604 um
DRC, router violations     0, 0             0, 0
=========================  ===============  ===============

The worst setup path at SS runs inside the solver's root stage
(``newton_term[12]`` to ``final_high[21]``), and the worst hold at FF is on
SRAM write data (``u_chw.word_north[3]`` into bank 3). The chains have the
low-power block's lengths (five of 1,358 or 1,359 flip-flops on clk_core,
two of 289 on clk_tx and one of 81 on clk_reg), and the 174 spare flip-flops
are in none.

6. Not checked here
===================

The figures of this record come from a working build. The recorded figures
and the base-layer digest come from the recording run in a clean checkout,
and the release run repeats them. A real metal change was not routed: the
netlist revision test edits the netlist only, and the spare check measures
distance, not routability to a spare.
