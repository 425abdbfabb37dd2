..
   ==============================================================
   register_port_crossing.rst   Bounding the register port crossing
   ==============================================================

===================================
Bounding the register port crossing
===================================

1. Cause
========

The register port runs on clk_reg, and its request, address and data
enter clk_core. In the first constraints the register port inputs had a
40% clk_reg delay (2,000 ps) and every crossing a one-period bound of
943.3 ps (``set_max_delay -ignore_clock_latency``). OpenSTA counts the
input delay inside such a bound, so the inputs read straight by core
registers missed it by 1,128 ps::

    Startpoint: reg_addr[0] (input port clocked by clk_reg)
    Endpoint: u_reg.access_addr[0]$_DFFE_PP_
    2000.00 2000.00 ^ input external delay
    ...
            -1128.21   slack (VIOLATED)

Leaving the inputs without a delay made every core register behind them
an unconstrained endpoint for ``check_setup``, and a core-side delay with
a false path on the clk_reg launch was refused by the early sign-off::

    FAIL  constrained  18 of 19 items passed
      fail crossings/func: clk_reg to clk_core: no bound on the paths to
      u_reg.access_addr[0]$_DFFE_PP_/D, u_reg.access_addr[10]$_DFFE_PP_/D and 44 more
    FAIL  exceptions   2 of 3 items passed

The RTL then captured the request, address and data in clk_reg registers
before the crossing, while the constraints still bounded only the core to
clk_reg direction. The clk_reg to clk_core register paths were timed as
ordinary paths at the closest edges of the two clocks, and placement
missed by 138.8 ps.

2. Fix
======

Every register port pin now has its 40% clk_reg budget, and the
crossings file bounds both directions between registers, from the
registers of one clock to those of the other, with a false path for
hold. Port delays stay out of the bounds because the lists start at
registers.

3. Result
=========

The placed design before and after the fix is compared in the
following table.

======================  ===========  ==========
Figure                  Before       After
======================  ===========  ==========
Setup WNS (ps)          -138.8       +43.4
Setup TNS (ps)          -15,980.9    0.0
Hold WNS (ps)           +16.4        +16.1
Early sign-off          not run      5 PASS
======================  ===========  ==========

Both runs time ideal clocks at placement. The crossings check of the
full sign-off has not been run.
