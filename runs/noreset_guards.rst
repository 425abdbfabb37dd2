.. ==============================================================
   noreset_guards.rst   Run record: registers without reset
   ==============================================================

=========================
Registers without reset
=========================

The specification said that every register without reset sits behind a
valid bit (section 2.2), and the argument of the gating proof after a reset
(section 16.6) rested on it. Reading the units found registers that the
schedule guards instead, so section 2.2 now gives a table of every register
without reset of the tapeout block with its guard, and two targets hold the
table to the RTL and measure its schedule margins. The figures below come
from runs on the tapeout RTL as ``make a0_src`` builds it, at commit 163eca7,
which adds the table and its check. No RTL, layout or configuration changed, so
no sign-off was run. CI in a clean clone at commit 22f5f6b ran the four
targets again and gave the same figures (40 of 40 steps passed).

Listing and table
-----------------

``make a0_noreset_table`` elaborates each of the 19 RTL modules on its own
with Yosys (``scripts/noreset_regs.py``) and calls a register reset when its
data input is a constant with the module's reset inputs active and every
other input and register unknown. It found 270 registers in 18 modules (the
top holds none): 78 with a reset, 188 without and 4 arrays that Yosys keeps
as memories (the Gram engine's products). ``scripts/noreset_table.py`` then
matched the 192 registers without reset to the 34 rows of the table, each to
exactly one, with no row naming a register with a reset. A first draft of
the table named ``ent_*``, ``operand_*``, ``product_*`` and ``excess*``,
which also match the valid bits ent_valid, operand_valid, product_valid and
excess_valid, and the check failed on those four patterns until they were
written out.

``make a0_noreset_table_bad`` must fail three times, and did, with these
first lines:

.. code-block:: text

   noreset_table: group_seq rd_en (none) has no reset and is not in the table
   noreset_table: chw_if word_addr (none) has no reset and is not in the table
   noreset_table: build/a0/noreset/bad/phase.rst:200: ginv_solver phase names phase, which has a reset

The inputs were group_seq without the reset of rd_en, the table without its
chw_if row, and a row that also names the solver's phase counter. Each of
the two targets took 13 s.

Margins after a core reset
--------------------------

``make a0_reset_margin`` runs the case ``+test=reset_margin``
(``eco/margin_bench.patch`` on a copy of the tapeout bench, which leaves the
sign-off's bench unchanged) with a probe bound into ginv_solver and
gram_engine. Edges count from edge 1 of the release, as section 2.2 counts
them. The case resets an idle block, a block in mid-traffic and one in
mid-traffic with the result port stalled, each with the candidate port held
valid across the release. The probe's lines gave the figures in the
following table, the same for all three resets.

==================================================  ==========
Figure (seed 1)                                     Value
==================================================  ==========
First candidate taken                               edge 3
First Gram entry taken by the solver                edge 20
Every phase group reloaded (phase 9 last)           edge 12
Solver margin                                       8 cycles
Vector registers, load to first read not forced     2 cycles
Reads of unloaded registers, all forced to zero     320
==================================================  ==========

A core reset clears the user enables, so the candidate held across the
release is invalid. It reads no bank, and its 16 subbands of 10 entries read
two vector registers each, all forced to zero, which gives the 320 reads. The
vector registers' margin is that of the first subband whose entries are not
forced, which comes from the batch sent after the enables are written again,
on a quiet block. The probe also fails on any read of a vector register not
loaded since the release for an entry that is not forced, over the whole
run, and none occurred. The model checked all 19 results of the run.

The case requires a solver margin of at least 8 (``A0_SOLVER_MARGIN_MIN``,
the figure the table states). ``make a0_reset_margin_bad`` runs two broken
copies of the tapeout RTL, which both failed first at the probe:

.. code-block:: text

   ERROR 3672.832 ns: margin probe: start: solver margin 2 below the minimum of 8
   ERROR 2999.760 ns: margin probe: unforced read of vector register 3 at edge 551 (entry 3, subband 0), not loaded since the release

In the first copy the solver's phase counter leaves reset at 10, so the
phase groups reload by edge 18. Its results stay right, and the run has only
the three margin errors. In the second the quiet start enters the run one
phase early, before the bank read of user 3. The scoreboard then fails as
well, later in the run. Each simulation took about 1 s, and each target
under 5 s.

Not covered
-----------

- No target proves a guard. The listing shows that every register without
  reset has a row, and the case measures two margins on one seed. That each
  guard holds is reasoning on the RTL.
- The listing takes a module's reset to be its input ports whose names
  hold ``rst``, so a reset under another name would be listed as none.
- The two-pass Gram engine (GRAM_LANES below 8) is not elaborated, and its
  pass markers are not in the table.
- Only rst_core_n was pulsed. The registers without reset of the clk_tx and
  clk_reg sides (txb_pipe, reg_if) rest on the table's valid bits alone.
- The vector registers' margin is measured on the first subband that is not
  forced after each reset, not on every subband.
