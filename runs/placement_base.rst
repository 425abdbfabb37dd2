..
   ==============================================================
   placement_base.rst   First placement of the base outline
   ==============================================================

===================================
First placement of the base outline
===================================

The netlist of ``synthesis_units`` was placed in the base outline of
243.000 x 162.000 um with the 20 SRAMs in the two bank rows, the pins
by interface, the power grid, scan flops and eight chains. The two
transmit stages are held to 6 um strips at the top and the bottom of
the central band, under the bus pins. Timing is in
the functional mode at the slow corner, with 5% OCV, 10% on the SRAMs,
the clock uncertainties and ideal clocks, as the following table lists.

=======================  ==========
Figure                   Value
=======================  ==========
Cells (without taps)     45,259
Tap and end cells        5,468
Cell area (um2)          6,956.0
Utilization              51.7%
Setup WNS (ps)           +38.6
Setup TNS (ps)           0.0
Hold WNS (ps)            +15.7
Final overflow (global)  0.0940
SLVT share               15.4%
=======================  ==========

The scan chains hold 1,453 flops each on clk_core (chains 0 to 4), 289
on each transmit stage (chains 5 and 6) and 81 on clk_reg (chain 7).
The floorplan check passes, and the early sign-off passes lock, taps,
constraints, exceptions and SDC in both modes.

The stages took 7.2 s (synthesis), 3.7 s (floorplan) and 15.0 s
(placement) on eight threads. No clock tree, routing, hold repair on the
SRAM inputs or shift-mode repair has been run, so the figures are
estimates before the tree. The SRAMs have a typical view only.

With ``EAST_CUT_PCT`` = 4 the same scripts give a core 233.280 um wide,
with all 783 north, south and west pins at the same coordinates and the
142 east pins in the same order and layers on the new edge.
