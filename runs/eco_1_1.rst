..
   ==============================================================
   eco_1_1.rst   Functional ECO and sign-off of release 1.1
   ==============================================================

=============================================
Functional ECO and sign-off of release 1.1
=============================================

Release 1.1 adds the request arming of the specification (section 2.2,
revision 1.1, and section 13) to both routed 1.0 blocks. Every figure below
comes from the clean-checkout run of commit 69684df, cloned next to the
lock with an empty build folder, where ``make signoff SIGNOFF_FLAGS=--record``
rebuilt the two 1.0 blocks from RTL, made both ECO blocks from their routed
databases, wrote the views of all four and ran the whole sign-off of each
configuration and the project's own checks. ``signoff run --release`` of
each configuration then ran on the same build from commit 8a8749a, which
adds the recorded figures. Figures of the layout tool are marked as such, and all
others are the sign-off's.

1. Hazard
=========

The power-up rule of 1.0 orders each clock with its own reset, not the
clocks with one another. With clk_reg started only after rst_core_n was
released, u_reg.req_in powers up at 1 with random request fields, and the
core performs one access in IDLE. With clk_reg running but rst_core_n
released before clk_reg edges 1 and 2 of its first reset, the clk_reg reset
synchronizer still holds its power-up value, req_in loads reg_req from a
master that is itself in reset, and the core again performs the access.
Both power-up cases of section 5 show it on the 1.0 RTL and netlists as a
write of all ones to the first user-enable word::

    ERROR 168.764 ns: powerup_late: enable word 030 reads ffffffff, expected 00000000
    ERROR 130.610 ns: powerup_early: enable word 030 reads ffffffff, expected 00000000

2. Edit
=======

The RTL patch (eco/rtl.patch) gives reg_if the rst_reg_n pin as an input,
copies it into clk_core by u_reg.u_sync_reg_reset (two plain flip-flops
without reset) and gates the synchronized request with the copy in both
places where the access sequence reads it. Synthesis of the patched RTL with
the release script gives 42,435 cells (42,496 in 1.0) and names the stages
``u_reg.u_sync_reg_reset.stage1$_DFF_P_`` and ``...stage2$_DFF_P_``.

flow/eco.tcl edits each routed 1.0 database by instance name. The first
stage is a DFFHQx4 with a true output, so that both stages hold the RTL's
values without the inverter that synthesis puts between them, and the
second is a DFFHQNx1 like the other synchronizer stages. Its inverted
output and the request flop's inverted output feed one OR2x2, which takes
the two functional loads of the request net. The scan input of the next
flop in the chain stays on the flop's own output, so no chain changes. The
edit script printed the following lines for the base block::

    eco: request net _07379_, clock clknet_leaf_46_clk_core_trunk4746, pin net port_net_218
    eco: request loads moved to the gate: _81711_/B _47769_/A
    eco: u_reg.u_sync_reg_reset.stage1$_DFF_P_ at 40.23 131.22 um, fillers removed: 13
    eco: u_reg.u_sync_reg_reset.stage2$_DFF_P_ at 40.014 132.3 um, fillers removed: 11
    eco: u_reg.u_request_gate at 40.23 132.03 um, fillers removed: 3
    eco: legalization moved 0 new cells and no other
    eco: no slew, load, setup or hold miss on the changed nets, so repair adds no buffer

and these for the reduced block::

    eco: request net _07379_, clock clknet_leaf_90_clk_core_trunk3978, pin net port_net_220
    eco: u_reg.u_sync_reg_reset.stage1$_DFF_P_ at 42.768 123.12 um, fillers removed: 13
    eco: u_reg.u_sync_reg_reset.stage2$_DFF_P_ at 43.2 123.93 um, fillers removed: 10
    eco: u_reg.u_request_gate at 42.876 122.85 um, fillers removed: 4
    eco: legalization moved 0 new cells and no other

Each stage is saved (edit.odb, place.odb, route.odb and the final database
in the ECO folder's route stage). The new cells stand on filler sites, and
detailed placement with every other cell locked moved nothing. The six
changed nets (the request net, the clock leaf, the buffered pin net and the
three new nets) lost their wires and were routed again by an incremental
global route and the detailed router, which ended with 0 violations.
Fillers are placed again in the gaps left over.

3. Frozen figures
=================

The frozen comparison of each ECO configuration against its block's routed
1.0 layout gave the figures in the following table. It keeps ports, pins,
pin order, outline, placement and clock tree, with the two new flip-flops
as the only exceptions, since they are sinks added to the clock tree.

==================================  ==========  ==========
Figure                              Base ECO    Reduced ECO
==================================  ==========  ==========
Cells added                         3           3
Cells removed                       0           0
Cells resized                       0           0
Cells moved                         0           0
Nets rerouted (sign-off figure)     8           8
Buffers added by repair             0           0
Fillers taken out under new cells   27          27
Frozen items                        7 of 7      7 of 7
==================================  ==========  ==========

The sign-off counts the three new nets among the eight. scripts/rerouted_nets.py
(make eco_rerouted) compares the routed DEFs net by net and finds the other
five, each a changed net or touching one::

    rerouted _07379_: changed
    rerouted _09898_: 0.00 um from a changed net
    rerouted clknet_leaf_46_clk_core_trunk4746: changed
    rerouted net1222: 0.00 um from a changed net
    rerouted port_net_218: changed

In the reduced block the two neighbours are _46682_ and net2444. Both are
nets whose wires the detailed router moved while it cleared its first three
violations around the new cells.

4. Timing
=========

4.1 Whole block
---------------

The worst slacks of the sign-off in both modes are given in the following
table, with the 1.0 figures of the same build.

=====================  ==========  ==========  ==========  ==========
Slack (ps)             Base 1.0    Base ECO    Reduced     Reduced
                                               1.0         ECO
=====================  ==========  ==========  ==========  ==========
Setup, func, SS        +23.9      +23.9      +23.5      +23.5
Setup, shift, SS       +582.3      +582.2      +593.6      +593.6
Hold, func, FF         +9.4      +9.4      +3.9      +3.9
Hold, shift, FF        +9.4      +9.4      +3.9      +3.9
Hold, func, SS         +28.0      +28.0      +10.1      +10.1
=====================  ==========  ==========  ==========  ==========

TNS is 0 in every mode and corner. The ECO leaves the worst paths of the
blocks where they were. The worst setup path of the changed cone stays far
from them, as section 4.2 shows.

4.2 Changed cone
----------------

The worst paths through the request net and through the new stages' output,
and the worst endpoints from rst_reg_n, are given in the following table
from the layout tool's reports on extracted wires (cone_before.rpt on the
1.0 route stage's SPEF, cone_after.rpt on the ECO's own extraction). SS is
the slow scene and FF the fast one.

=====================================  =========  =========  =========  =========
Path (ps)                              Base       Base       Reduced    Reduced
                                       before     after      before     after
=====================================  =========  =========  =========  =========
Setup SS through the request           +260.9     +223.4     +364.7     +333.7
Setup SS through the arming output     n/a        +267.0     n/a        +343.0
Setup SS from rst_reg_n                +815.2     +802.2     +842.7     +824.9
Hold FF through the request            +29.0      +28.1      +19.1      +15.1
Hold FF through the arming output      n/a        +65.0      n/a        +61.9
Hold FF from rst_reg_n, shift          +17.5      +23.2      +5.0       +10.9
Setup SS from rst_reg_n, shift         +4,089.4   +4,075.8   +4,197.4   +4,179.5
=====================================  =========  =========  =========  =========

The OR gate costs about 37 ps on the request path, which had more than
260 ps. In functional mode the path from rst_reg_n to the new first stage is
bounded to one core period by the release's reset bound and has no hold
check. In shift the pin is a timed clk_reg input, and the shift constraint
file of the ECO blocks takes the hold check off that one path, as for every
other crossing. The shift-mode hold from rst_reg_n to its own synchronizer
grew by 5 to 6 ps, because the pin's buffered net now has a longer wire.

5. Tests
========

The power-up cases and the port-level arming case are given in the
following table, each as its make target ran in the clean-checkout build.

===================================  ==============================  =============  =============
Case                                 Run on                          1.0            1.1
===================================  ==============================  =============  =============
powerup_late, powerup_early          RTL, four-state simulator       both fail      both pass
                                     (eco_bench_release,
                                     eco_bench_patched)
powerup_late, powerup_early          final netlists                  both fail on   both pass on
                                     (eco_powerup_netlist_release,   both blocks    both blocks
                                     eco_powerup_netlist,
                                     reduced_eco_powerup_netlist)
test=reset_txreg, write raised at    RTL (eco_arming_release; the    fails          passes
edge 2 of a clk_reg reset            sign-off bench of each ECO
                                     configuration)
===================================  ==============================  =============  =============

The power-up cases deposit values into the request flops and the clk_reg
reset synchronizer at time 0. The sign-off's bench may not reach inside the
design and has no run left of its twelve, so they run through
scripts/eco_bench.sh only, and the port-level case was added to
test=reset_txreg instead. That case caught the mutant that holds the second
arming stage at 1, which the first trial sign-off of the ECO block left
alive (28 of 30 caught there, 29 of 30 now). The four-state reset
simulation, the scan shift simulation through every chain, the chain
comparison with 1.0 (make eco_chains: the same 8 chains, 7,453 flip-flops,
0 out of order, in both outlines) and the synchronizer chain check with the
new stages all passed on both ECO netlists, each with its failing case.

6. Sign-off
===========

The verdicts of the four configurations are given in the following table.

======================  ====================================  ======================================
Configuration           make signoff (69684df)                signoff run --release (8a8749a)
======================  ====================================  ======================================
opah_grp                SIGNOFF PASS, 29 passed               SIGNOFF PASS, 30 passed
opah_grp_reduced        SIGNOFF PASS, 30 passed               SIGNOFF PASS, 31 passed
opah_grp_eco            SIGNOFF PASS, 30 passed               SIGNOFF PASS, 31 passed
opah_grp_reduced_eco    SIGNOFF PASS, 30 passed               SIGNOFF PASS, 31 passed
======================  ====================================  ======================================

Checks without anything to judge were the antenna rules (the kit has
none), the levels (no hardened sub-block), the faults (none listed) and, in
the recording run, the record itself; the base 1.0 configuration has no
frozen table. In the recording run the make target ran the four
configurations in two pairs side by side. The machine's out-of-memory
killer stopped the reduced 1.0 block's run after its frozen group, while the
reduced ECO block's ran beside it, so that run was repeated alone on the
same build with ``--record`` (SIGNOFF PASS, 30 passed), and make signoff
now runs one configuration at a time. Every own check passed on all four
final netlists, and each failing case failed as it must. The excerpts below
are from the recording run::

    SIGNOFF PASS opah_grp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS opah_grp_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS opah_grp_reduced_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS opah_grp_reduced: 30 passed; not applicable: antenna, levels, faults, record
    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 2 changes
    PASS  mutants      2 of 2 items passed
            note: survivor 14 (all): ginv_scale.sv:59: bit 4 of a constant inverted
            note: survivor 92 (control): airtime_score.sv:67: u_map.m_valid stuck at 1
    own check eco_arming_release: pass
    own check eco_powerup_netlist_release: pass
    own check reduced_eco_powerup_netlist: pass

7. Views
========

``make views VIEWS_BLOCK=eco`` and ``VIEWS_BLOCK=reduced_eco`` rebuilt the
views of both ECO blocks, and the rebuilt check held them to the committed
ones. Both abstracts equal the 1.0 abstracts but for their first line. The
timing models gain a setup arc of rst_reg_n against clk_core, and the
rst_reg_n arc against clk_reg moves by up to 18.8 ps, since the pin's
buffered net reaches the new stage too. The clk_core minimum pulse width
rises by 6.3 ps (base) and 8.1 ps (reduced) at SS, because a DFFHQx4 has a
high-pulse limit of 73.1 ps against 55.6 ps for SDFHx1. The hand-off views
document (section 5) lists every difference above 0.5 ps.

8. Thin hold of the reduced block
=================================

The release record left open why the reduced block's hold at FF is +3.9 ps
against +9.4 ps in the base, and why its repair put 51 hold cells on the
queue and user-table SRAM write data (1 in the base). ``make hold_probe``
read the clock arrivals at those endpoints and at the transmit stage
registers in both 1.0 layouts, in sessions that write nothing to the
databases. The figures below are the layout tool's at FF in functional mode.

The SRAM clock rule of the clock tree stage sets each macro row about 40 ps
ahead of the mean of all 6,796 clk_core registers, and both layouts meet it
(queue RAM 41.9 ps in the base and 42.1 ps in the reduced block on global
routes). In the reduced block, however, the clk_core tree feeds the west
quarter of the die, where both RAMs and every register that writes them
lie, from two small buffers about 90 um from the trunk, and that quarter is
clocked 10 to 12 ps before the mean (3.4 ps after it in the base). The
RAMs therefore lead their own launching registers by 31.3 and 32.1 ps
instead of 45.6 and 46.4 ps, which leaves their write-data hold about 15 ps
thinner, as the following table shows.

===============================================  ==========  ==========
Figure (global routes, FF)                       Base        Reduced
===============================================  ==========  ==========
Queue RAM lead over the register mean (ps)       41.9        42.1
Queue RAM lead over its launching registers      45.6        31.3
User-table RAM lead over its launching registers 46.4        32.1
Worst queue write-data hold without hold cells   +25.1       +4.9
Hold cells at these inputs after the tree stage  0           35
Hold cells at these inputs after routing         1           51
===============================================  ==========  ==========

The 51 cells are therefore the hold repair's answer to a real 15 ps loss of
lead, not padding, and 35 of them came from the clock tree stage. The
transmit-bus hold has a second cause. clk_tx arrives within 1 ps at the
stage registers of both layouts, but the port budgets take their reference
register when each stage reads the constraints. The base's stages took a
register about 5 ps earlier than the one sign-off takes, so its repair
padded nearly every bus input, while the reduced block's reference was close
to sign-off's, and its repair closed the inputs to its 5 ps margin, which
sign-off reads as +3.9 ps.

Neither cause lies in the reduced flow's own settings. The next layout of
the reduced outline should time each SRAM channel in flow/cts.tcl against
the registers that launch into its macros rather than against the mean of
all registers. Trials in memory on the reduced clock tree database chose
BUFx24 ahead of the trunk buffer for the north row, for 38.3 and 39.1 ps
over the launching registers. Their setup cost on the paths out of the
SRAMs (7 to 10 ps estimated) was not timed. For more than 5 ps of bus hold
at sign-off, the routing stage's hold margin would have to cover the 1 to
2 ps by which its view differs.

9. Not run or open
==================

- The power-up cases run only outside the sign-off, in the four-state
  simulator with zero delays, one seed and one clock phase each.
- The port-level case checks one pin phase and one reset length.
- The arming flip-flops start at X in four-state simulation and at random
  values in the bench's Verilator runs. Their metastability is not
  simulated.
- Mutants 14 and 92 of the 1.0 listing still survive in the ECO blocks.
- The reduced block's clock rule change of section 8 was not laid out.
- The 1.0 blocks keep the power-up hazard, which the integration notes
  describe.
