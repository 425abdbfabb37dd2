..
   ==============================================================
   signoff_full.rst   Whole sign-off of the base block
   ==============================================================

================================
Whole sign-off of the base block
================================

The whole sign-off (``signoff run signoff/opah_grp.toml --record``) was run
on the layout that ``make final`` built from commit c08cdd6 at the freeze
outline, in both modes at the slow, typical and fast corners with
extracted parasitics and 5% OCV. Its last line was::

    SIGNOFF PASS opah_grp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first whole run on the layout before commit 71de5f5 had failed one
check, with every other check passing::

    FAIL  crossings    9 of 10 items passed, 307 s
            fail reset/rst_core_n: rst_core_n reaches u_chw.u_cg_word.u_icg.ENA, which is no flip-flop,
            rst_core_n to u_air.a_valid: stage 1 of 2 (u_air.a_valid) must feed one flip-flop of its own
            clock and nothing else ...

Synthesis had folded the reset synchronizers' scan bypass into the gates
behind it, so the raw reset reached functional flip-flops in the netlist.
The bypass became two kept cells, and the crossings check then passed.

The main figures of the passing run are given in the following table;
runs/signoff.csv holds them as the check ``record`` reads them.

=====================================  =============
Figure                                 Value
=====================================  =============
Setup slack, func, SS                  +26.6 ps
Hold slack, func and shift, FF         +9.6 ps
Setup slack, shift, SS                 +707.7 ps
Clock latency / skew (clk_core)        350.6 ps / 16.9 ps
Port register skew                     8.5 ps
Power on the workload                  114.0 mW (89.6 in the SRAMs)
Static IR drop                         1.01% (7.1 mV)
Router violations / DRC violations     0 / 0
Placed cells / utilization             48,052 / 51.0%
Mutants caught, all / control          29 of 30 / 17 of 20
Coverage, lines / branches             99.4% / 99.1%
=====================================  =============

Notes of the run that bound these figures: SRAM timing and power rest on
the macros' typical-only views and are estimates; the DRC deck ran on 85 of
the die's 425 windows, with 34,319 markers in the 14 rules that stock
blocks also break not judged; LVS traced metal and vias to the cells'
pins and took the SRAMs as their LEF pins; the multicycle paths of the
shift constraints rest on the scan shift simulation's assertion.

The project's own checks passed on the same final netlist: the scan
shift through all eight chains (3,931 bits compared), the four-state
reset check, skew and port registers, utilization, SLVT (12.8%), pins
and routing layers, each with its failing case.
