..
   ==============================================================
   synthesis_units.rst   First synthesis count by unit
   ==============================================================

=============================
First synthesis count by unit
=============================

The complete RTL was synthesized at the slow corner (SS, 0.63 V, 100 C)
with ``GRAM_LANES`` = 8, RVT, LVT and SLVT cells, every register kept and
the instantiated clock gates kept. The flat netlist that the layout uses
holds 42,536 cells, 7,459 of them registers, with 6,022 um2 of standard
cells by their LEF sizes. SLVT cells are 14.4% of the standard cells
(limit 25%).

The count by unit comes from a second build of the same RTL that keeps
the unit borders, so its total differs from the flat netlist by less
than 1%. It is listed in the following table against the plan's budget.

==============  ========  =======  ==========  ===========
Unit            Cells     Flops    Area (um2)  Plan cells
==============  ========  =======  ==========  ===========
ginv_solver     19,301    2,724    2,715.5     15,000
gram_engine     9,466     1,707    1,354.9     16,000
airtime_score   3,540     311      455.7       4,000
group_seq       2,365     668      362.5       1,800
reg_if          2,200     660      341.6       1,500
rate_mapper     1,597     188      226.4       3,500
top level       1,248     0        59.7        --
chan_store      1,124     137      145.3       3,500
txb_pipe        873       578      182.1       1,200
result_buf      539       167      85.3        500
chw_if          273       269      79.0        500
best_tracker    143       44       23.8        600
wrappers        132       6        15.8        --
Total           42,801    7,459    6,047.5     48,100
==============  ========  =======  ==========  ===========

The total is 11% under the plan's 48,100 cells, within the plan's
margin, so the outline keeps its estimate of 6,300 um2 of standard
cells after scan. Scan flops add about 0.07 um2 each (7,453 flops,
about 540 um2), so the placed netlist holds about 6,600 um2 before
repair. The solver is 29% over its budget and the Gram engine 41%
under it.

The solver RTL changed twice while these runs were made; the counts
above are of the last version (sha256 of the sorted RTL file sums
``8b493c49d79c``). An earlier version gave 48,441 cells and 7,884
registers.

Not yet run: the equivalence check of this netlist against the RTL.
The reference netlist (``make synth_ref``) and the synthesis stages are
written for it.
