..
   ==============================================================
   rtl_freeze.rst   RTL freeze and the outline it sets
   ==============================================================

=============================
RTL freeze and its outline
=============================

The RTL was frozen at commit 474c21b, after the bench, coverage and
mutant runs had passed on it (the record First bench, coverage and mutants, and the mutant
figures in the README). From this commit on, an RTL change needs a reason
from a report, a review or a failing test, and coverage runs in CI.

The cell areas of the frozen RTL, from the CI build of that commit, are
given in the following table.

==========================================  ============  ===========
Figure                                      Cells         Area (um2)
==========================================  ============  ===========
Synthesized netlist, standard cells         42,502        5,731.7
Placed netlist, after scan swap and repair  45,148        6,939.4
Macros (20)                                 --            13,376.5
==========================================  ============  ===========

The outline is derived from the placed area, which holds the scan flip-
flops and the placement repair, at 50% utilization with the east-west
side 1.5 times the north-south side:

=============================  ==============================================
Step                           Value
=============================  ==============================================
Core area at 50%               (6,939.4 + 13,376.5) / 0.50 = 40,631.8 um2
Height                         sqrt(40,631.8 / 1.5) = 164.58, to 76 rows of
                               2.16 um: 164.16 um
Width                          1.5 x 164.16 = 246.24 um (4,560 sites)
Utilization by that area       20,315.9 / 40,422.8 = 50.3%
Reduced outline                246.24 x 0.96 = 236.39, to the site grid:
                               236.41 um wide
=============================  ==============================================

The synthesized area alone would give a core of 38,216 um2. The placed
area is used because the scan flip-flops and the repair buffers are part
of the frozen netlist that every later stage starts from.

One RTL change followed the freeze, at commit 71de5f5, with its reason
from the whole sign-off: the crossings check found the raw core reset
reaching functional flip-flops because synthesis had folded the reset
synchronizers' scan bypass into the gates behind it. The bypass is now
two kept cells. The synthesized netlist grew to 42,695 cells and the
placed area to 6,951.4 um2 (0.2%), so the outline was kept.

A second RTL change followed, with its reasons from the design review
(DR-19 and DR-22 in the design review document). Each reset synchronizer
now samples the pin in two plain flip-flops with no asynchronous clear, so
that the handshake outputs change only after a rising edge of their own
clock. The synchronizer has a second kept AO22 cell for the output gates,
because with a single output the path from the second stage through the
reset's fanout to chw_ready was the worst of the synthesized netlist
(-136 ps at synthesis, by fan-out wires). The register port's request
fields (we_in, addr_in, wdata_in) lost their reset, so that rst_reg_n
never changes them under a capture by a core just out of its own reset.
The stages stay plain flip-flops outside the scan chains. The synthesized
netlist has 42,516 cells and 7,459 registers (synthesis of commit
ad659be).

