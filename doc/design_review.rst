.. ============================================================
.. design_review.rst   Review findings and their coverage
.. ============================================================

==========================
Opah-GRP design review
==========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Each
finding is listed in the following table with its failing case, severity, the
change made, and the bench run, model case or flow run that covers it. Bench
runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 28 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Orthogonal full-scale users at 20 dB SNR came out at 65 dB, because the inverse diagonal carried the stored vector scale.
     - serious
     - SINR is SNR minus the zero-forcing loss g_kk [G^-1]_kk, which is 0 dB for orthogonal users (specification sections 1 and 4.4).
     - Model case and bench run test=mixed: orthogonal users give SINR equal to SNR, and a scaled copy of the same vectors gives the same MCS.
   * - DR-02
     - A candidate naming a never-written user read random words, got a normal SINR and could become the best group.
     - serious
     - 128 user enable flip-flops cleared by rst_core_n and set over the register port; a disabled user makes the candidate invalid.
     - test=mixed: a disabled user right after reset; gate simulation from random starts.
   * - DR-03
     - A 32-bit write of queued bytes rewrote the whole 64-bit user table entry and destroyed backoff, cap and enable.
     - serious
     - The register interface holds the low word and writes both halves on the high-word write.
     - test=regport: one field updated, every field of that user and its neighbours read back.
   * - DR-04
     - At 4 to 7 lanes a four-user result takes about 402 cycles and a batch 19.4 us.
     - serious
     - GRAM_LANES = 8; a cell count far from the plan corrects the planned size, not the lane count.
     - First synthesis count at GRAM_LANES = 8 in runs/; goals bench_latency_cycles and bench_batch_cycles.
   * - DR-05
     - The identity rows of a small group were lost to the block exponent shift, so every small group was singular.
     - minor
     - Unused rows are set to the identity after normalization (specification section 4.2).
     - Model case and test=mixed: two- and three-user groups at full scale and at small amplitude.
   * - DR-06
     - A candidate could see T6 new and T7 old during the fourteen threshold writes.
     - minor
     - Shadow threshold set, copied by a commit at a candidate boundary of the threshold stage (specification section 5.3).
     - test=regport: thresholds rewritten and committed during traffic; each result matches one whole set.
   * - DR-07
     - A core reset with unit clock gates closed left registers unreset and gave a spurious result after release.
     - serious
     - Every clock gate is enabled while its domain is in reset.
     - test=reset_core: core reset mid-candidate with no spurious result; four-state netlist simulation.
   * - DR-08
     - Rebuilding the reduced outline re-swapped and re-stitched scan, so the scan netlist was not frozen.
     - serious
     - The reduced flow starts from the base's stitched netlist and stitches nothing.
     - Reduced sign-off with its frozen table (logic, ports, pin order and pins against the routed base), the chain comparison of the reduced placed and routed netlists with the base's chain list (make reduced_chains, failing case reduced_chains_bad), and the scan shift and reset simulations on the reduced final netlist (make signoff).
   * - DR-09
     - A batch of only invalid candidates gave the previous batch's best group or a cleared word that looked real.
     - serious
     - Tracker restarted by each batch's first result, a none bit, the earlier candidate kept on ties, flagged results never taken.
     - test=mixed: an all-invalid batch and a batch of equal scores.
   * - DR-10
     - The kit's SRAM views OR each write into the old word and drive unknown data with the enable low, so the queue failed after 256 entries.
     - serious
     - Project models of the three macro types; every read word used later is captured in a register.
     - test=workload: over 256 candidates with result-port stalls, on RTL and on both netlists (gate simulation).
   * - DR-11
     - The user table was read both at prefetch and at candidate start, so a register write in between had two outcomes.
     - minor
     - Read at prefetch only (interface document, section 4).
     - test=regport: a user table write in the prefetch window.
   * - DR-12
     - The bank rows left out the end pairs' pin channels, and the rule for moving the SNR memory would fire on the reduced outline.
     - minor
     - Row lengths corrected; the rule set at 240 um and decided once from the base outline (specification section 8.2).
     - Floorplan check script on the placed base (make check) and on the routed reduced block (make reduced_checks).
   * - DR-13
     - Valid outputs kept stale or unknown values from reset assertion to the first clock edge.
     - minor
     - Valid outputs gated by the reset synchronizer like ready and acknowledge.
     - Every bench run: each valid, ready and acknowledge output low after edge 2 of an assertion, and no output change between rising edges of its clock; four-state netlist simulation (make reset_sim).
   * - DR-14
     - At the fast corner the SRAM inputs missed hold by 15 to 30 ps, with up to 7,000 hold cells unbudgeted.
     - serious
     - SRAMs clocked about 40 ps early from a buffer at each channel mouth; 3,500 hold cells in the budget.
     - SRAM clock leads and fast-corner hold into the SRAMs after the clock tree and after routing (the record SRAM clock lead of the north macro row), and the sign-off's hold slack at FF.
   * - DR-15
     - North and south pins placed at fractions of the width moved by up to 8.3 um on the reduced outline.
     - minor
     - North, south and west pins at absolute coordinates from the base outline.
     - Frozen pins and pin order of the reduced sign-off against the routed base, the east-pin comparison (make reduced_pins, failing case reduced_pins_bad), and the floorplan check on the reduced outline.

2. Second review
================

A second reading of the plan against the requirements raised four more cases,
listed in the following table in the same form.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 28 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - Two users with the same vector: marking only the user at the failing pivot gave the other a 0 dB loss and a high MCS, and swapping the users moved the mark.
     - serious
     - A singular pivot makes the whole candidate singular, and it never becomes the best group (specification section 4.4).
     - Model case (identical vectors are singular) and test=mixed: a pair that is inseparable on one subband, in two user orders and two group sizes, gives a singular result.
   * - DR-17
     - A threshold commit or a tracker clear taken at the sequencer's candidate boundary reached a candidate still in flight.
     - serious
     - The commit is copied at a boundary of the mapper's threshold stage and acknowledged after the copy; the tracker restarts on each batch's first result.
     - test=regport (commit during traffic) and test=workload (back-to-back batches).
   * - DR-18
     - One shared exponent per matrix left a weak user's pivot at about one count, so its SINR was lost.
     - serious
     - Each user is scaled by its own power of two before factoring (specification section 4.2).
     - test=mixed: groups drawn from users at full scale (amplitude 127) and at small amplitude (3), and a four-user group drawn at random from both sets; model case of doubled vectors giving the same loss.
   * - DR-19
     - An asynchronous reset changed a handshake output inside a running neighbour's setup window.
     - serious
     - Each reset pin is sampled by two plain flip-flops of its own clock with no asynchronous clear, so the reset asserts and releases at clock edges (specification section 2.2). The synchronized level gates the handshake outputs from edge 2 and resets the functional registers from edge 3. The scan_mode bypass stays for shift, and the two stages are kept out of the scan chains.
     - test=reset_core, test=reset_txreg, test=reset_all and test=reset_hs: each reset alone and together in mid-traffic, outputs low after edge 2 and changing only after rising edges, transfers at edges 1 and 2, lost words and first transfers at edge 3. test=reset_start: random power-up and 4-cycle resets alone and together. Four-state netlist simulation from X with 4- and 11-cycle resets and edge-only output changes (make reset_sim, failing cases reset_sim_bad and reset_sim_pin_bad). The sign-off's gate simulation of the bench on both netlists from random starts. Scan shift simulation with each reset asserted through the bypass and the scan exit (make scan_shift), the chain check of DR-25, and the sign-off's crossing check with the reset pins as synchronisers.

3. Reset review
===============

The synchronized assertion of DR-19 was worked through each reset alone and
together, on every port, at the minimum length, across a register transfer, in
four-state simulation and in scan. The cases that raised a finding are listed
in the following table in the same form.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 28 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - A channel word accepted at one of the two edges before edge 1 can still be waiting for its macro after edge 3 and is then dropped, but the sender's rule and the outcomes table count only words given from edge 1 on as lost. The sender does not write it again, and the kept channel memory holds the old vector. In the same way every candidate whose result was not taken by edge 2 is lost, not only those given after the pin fell.
     - serious
     - The senders' rule of specification section 2.2 now names what is lost: the last channel word accepted before edge 3 (the port holds one word), every candidate without a result taken by edge 2, and transmit words taken at edges 1 and 2. The outcomes table of the interface matches. The design is unchanged.
     - test=reset_core: a word accepted one or two edges before edge 1 into a bank or the SNR memory may be dropped while the word before it must be written, a word left on the bus with valid low through a reset is never written, and candidates accepted at edges 1 and 2 give no result.
   * - DR-21
     - rst_core_n alone for 4 cycles during the acknowledge of a register access fails. The reset clears done, the core leaves reset while req_in is still high and performs the access again, and this done raises reg_ack after the master has seen it rise and fall. The master's next access, even the repeat that the specification asks for after both resets, takes that acknowledge with the previous read data, and later accesses can stay one acknowledge behind. A simulation of the register interface with the planned synchronizer reproduces it. The bench does not see it, because its master waits for 8 quiet clk_reg cycles, which the specification does not require.
     - serious
     - From release 1.6 the register acknowledge patch mends the cause in reg_if in the six blocks of the release 1.1 function, and from release 1.6.1 its form for the release 1.0 function mends it in the two 1.0 blocks (specification sections 2.2 and 18, DR-54). The request reaches the core through a clk_reg register that falls on the answer, the acknowledge follows that register alone, and after a core reset the core takes no request until it has seen it low. No master rule remains.
     - test=reg_core_reset_sweep of make reg_ack_bench: a 4-cycle rst_core_n, rst_reg_n or both at every core cycle from the rise of reg_req to 16 cycles past the fall of reg_ack of a threshold read, a threshold write, a COMMIT with candidates running, a user-table high-word write and a user-table read, each followed by an access in the first clk_reg cycle after the reset, with no master rule, on the RTL of the 1.0 blocks and of the low-power and tapeout blocks. make reg_ack_bench_bad sees it fail on the released 1.0 RTL, the 1.1 RTL and the unpatched tapeout RTL.
   * - DR-22
     - rst_reg_n clears we_in, addr_in and wdata_in at the edge at which it clears req_in, although the core takes them as held until a clk_reg cycle after req_in falls. When rst_core_n ends shortly before the register domain's first reset edge, the core sees the request still high and captures the fields within a core period of their clear, inside the crossing bound. The capture can mix old and cleared bits and perform an access nobody requested, for example a write into a user table entry, which no reset restores. Once, twice or not at all does not cover this case, and it fails with the planned change. An RTL sweep of the offset between the two pins puts the capture less than 1 ns after the clear at some offsets.
     - serious
     - The reset is taken off the three field registers (an RTL change after freeze, listed in the RTL freeze record). They load only while req_in is low, so they stay stable for a clk_reg cycle after the reset clears req_in, as after a normal fall, and the core sees the request low within that cycle.
     - test=reset_hs, with writes pending at the swept offsets and every register and user-table entry read back, and the sign-off's crossing check of the fields.
   * - DR-23
     - The 4-cycle minimum is derived from the Gram engine's pass markers and from time for the far side of the register port to drop its levels. The pass markers exist only below GRAM_LANES = 8, and at 8 lanes every register without a reset sits behind a valid bit that the first reset edge clears. Three clk_core edges (2.8 ns) are shorter than one clk_reg period, so rst_core_n gives the register side no time at all (DR-21).
     - minor
     - Specification section 2.2 derives the minimum from one edge that clears every valid bit, two more kept for the pass markers of a two-pass engine, and one cycle lost to a pin edge inside a sampling window, and states that in every block, with the register acknowledge of section 18, this length also clears the register port in both directions (DR-21).
     - test=reset_start and the four-state netlist simulation, both with 4-cycle resets from random or unknown starts and traffic after them.
   * - DR-24
     - Edge 1 is the first edge at which the pin meets setup, but a pin that falls inside the window of the edge before is taken there at random. Every event of the edge table then comes one edge early, only the transfer at edge 1 completes, and a word given at the edge before edge 1 is lost. The plan counts lost words from the edge at which the pin fell and the outcomes table from the edge at which it is sampled low, and the interface document puts the gating at the second edge after that sampling edge, which reads as edge 3.
     - minor
     - Edge 1 is now the edge at which the first stage takes the new level, the first edge meeting setup or the one before it, in both documents, with "after edge 2" for the gating. A sender that drives the pin from a register of the same clock knows edge 1 exactly, and any other sender counts from the edge before.
     - Not tested: the bench never changes a pin within 5 ps of a clock edge, so edge 1 is always known there, and the one-edge uncertainty is not modelled.
   * - DR-25
     - The stages are kept out of the chains by their names in the flop swap, and the chain check fails when a stage is scanned, stitched or missing. Nothing checks that each first stage drives only its second stage, which is what keeps a metastable level away from the functional logic. A buffer or a second load on a first stage's output, from fanout repair or an RTL edit, would pass every check.
     - minor
     - The sign-off's crossing check now takes each reset pin as a synchroniser, whose structure rule is that every stage but the last feeds the next flip-flop and nothing else; the project's chain check also holds the first stage to one load.
     - The sign-off's crossing check, which holds the reset pins to the synchroniser structure, and make chain_sync on the placed and final netlists, which fails on a second load on a first stage (chain_sync_bad).
   * - DR-26
     - At scan exit the reset switches from the pin to the second stage, which follows the pin two edges late. A pin changed less than two edges before scan_mode falls, or with its clock stopped, gives a different level after the exit, which is a short reset or a missed one. The specification gives no rule for the pins at scan exit. Its rule that resets stay inactive in shift is stricter than needed, because the reset acts only on the functional data input and a reset held steady cannot disturb the chains.
     - minor
     - Specification section 2.3 now requires each reset pin to be steady for at least 3 rising edges of its running clock before scan_mode falls. The rule that resets stay inactive while scan_en is high is kept, because the shift-mode multicycle path from the resets to the handshake outputs rests on it.
     - Scan shift simulation: at scan exit with the pins steady, dropping scan_mode changes no handshake output (make scan_shift). A pin changed one or two edges before scan_mode falls is not simulated.
   * - DR-27
     - The register port promises that reg_ack falls within four clk_reg cycles after reg_req falls. From the edge that samples the fall, the crossing, the two core synchronizer stages and the done register take up to about 3.9 ns, and the crossing back up to 0.94 ns more, which leaves about 0.2 ns of the 5 ns clk_reg period before the done synchronizer. An arrival inside that stage's window makes it five cycles.
     - minor
     - Interface section 2.3 states that reg_ack falls at the second clk_reg edge after reg_req is first taken low. With the register acknowledge of specification section 18, in every block, reg_ack is held high only by the clk_reg register of reg_req, so its fall waits for no crossing and no core register.
     - test=reg_late_core_read and reg_late_core_write of make reg_ack_bench, on the RTL of the 1.0 blocks and of the low-power and tapeout blocks: every access of the run, the read-back of every register included, fails when reg_ack is still high at the third clk_reg edge that takes reg_req low, so the fall comes at the second edge at the latest. make reg_ack_bench_bad sees this check fail on the released 1.0 RTL, the 1.1 RTL and the unpatched tapeout RTL. The sweeps of make reg_ack_bench do not hold the fall. The port checks of the sign-off bench (test=regport and every other test) fail only when reg_ack is high at the sixth such edge; test=regport reports a longest fall of two edges in the sign-off runs of all eight blocks (builds of 1248538, 9ae5f24 and 80e2ce2).

4. Review of the release 1.1 ECO
================================

The findings of the review of the plan of the functional ECO of release 1.1
(specification section 13) are listed in the following table in the same
form.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 28 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - An arming flag set by any low request: clk_reg starts late, the core arms on req_in at 0, then at clk_reg edges 1 and 2 the clk_reg reset synchronizer still holds its power-up value, req_in loads a random reg_req of 1, and the core performs a random access. The stray access of the release stays.
     - serious
     - Revision 1.1 (specification sections 2.2 and 13): the core acts on the request only while a clk_core copy of the rst_reg_n pin (two plain flip-flops without reset) is high. The pin is low until clk_reg has run four cycles, so req_in has been cleared first. No arming flag is used.
     - Power-up case powerup_early (make eco_bench_release, eco_bench_patched and eco_powerup_netlist): req_in at 0, reg_req high at the first two clk_reg edges and the clk_reg reset synchronizer at 1; fails on the 1.0 RTL, passes on the patched RTL and on both ECO netlists (runs/eco_1_1.rst).
   * - DR-29
     - Taking the reset off the request synchronizer changes the D logic of two existing flip-flops that the planned cone does not include, so the equivalence of the ECO netlist with the patched RTL fails; keeping the reset and counting edges adds flip-flops that the frozen except list does not name.
     - serious
     - The request synchronizer, req_in and the request fields are unchanged; a request held across a core reset is still repeated, as the specification allows. The edit is two new flip-flops and one gate.
     - Sign-off checks equiv and rtl of both ECO configurations, and frozen with the two added clock sinks as its only exceptions (runs/eco_1_1.rst).
   * - DR-30
     - A new scan flop stitched into the nearest chain by location lands in different chains or positions in the base and reduced outlines, which were placed apart, so the two 1.1 blocks would ship different scan netlists with no check to see it.
     - serious
     - The new stages stay out of scan like the other reset synchronizer stages, and the edit is made by instance name; both outlines keep the 1.0 chains.
     - make eco_chains (chain lists of both ECO blocks against 1.0), eco_chain_sync and reduced_eco_chain_sync (new stages out of scan, first stage feeds only its second), and the scan shift simulation on both ECO netlists.
   * - DR-31
     - A power-up case with random request fields fails on the 1.0 RTL in about 0.2% of seeds, since most stray accesses leave no trace, so the fix would go untested.
     - serious
     - Both power-up cases set the fields to a write that leaves a trace (all users enabled by the first enable word) and read every enable word back after both resets.
     - Power-up cases powerup_late and powerup_early, each seen failing on the 1.0 RTL and passing on the patched RTL (make eco_bench_release and eco_bench_patched; runs/eco_1_1.rst).

5. Review of the release 1.2 grade
==================================

The findings of the review of the plan of the 1.12 GHz grade (specification
section 14) are listed in the following table in the same form.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 28 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-32
     - The grade's limits hold the longest maximum delay of every mode to 892.8 ps, but the shift constraints sourced the released crossing file, whose bound is a fixed 943.3 ps, so the grade's shift mode would fail the constraint check although nothing in shift changed; editing that file would change the released blocks.
     - serious
     - The grade has its own crossing file with the bound at 892.8 ps, sourced by its own functional and shift constraints, whose reset bound is its core period too. The released constraint files are unchanged.
     - Sign-off groups sdc, constrained and exceptions of the grade in func and shift (make fast_early in CI, and the grade's whole sign-off); the record check of the four released configurations in their release runs (runs/release_1_2.rst).
   * - DR-33
     - The patched design description keeps clk_core at 943.3 ps, and the sign-off passes that period to every bench run, so the power workload would run 5.7% slow, the power check's period item would fail, and the bench and mutants would test the register crossing at 5.30 instead of 5.60 core cycles per clk_reg cycle.
     - serious
     - The grade has its own design description, written by scripts/grade_design.py from the patched one with clk_core's period and target at 0.8928 ns.
     - The grade's sign-off bench (make fast_bench_ci in CI), and its gatesim, mutants and power groups in the whole sign-off at 892.8 ps (runs/release_1_2.rst).
   * - DR-34
     - The locked pending row ``*`` lets the project list any miss of any configuration, so a failing frozen pin comparison could be listed and shipped as not signed off; and misses planned for signoff/pending would sit beside the locked tb/pending, which the sign-off refuses.
     - serious
     - tb/pending is the project's one list of open items: the own checks read it (scripts/own_checks.sh), and there is no signoff/pending. At release 1.2 only the grade's setup at SS may stand there, after three attempts; frozen pins, pin order, outline and every released configuration are never left open.
     - The release 1.2 run of all five configurations and tb/pending as committed (runs/release_1_2.rst).
   * - DR-35
     - Once the outline change is approved, an SoC with the reduced slot cannot place the base-outline grade, whose east edge and 142 ``chw_*`` pins lie 9.83 um inside the grown neighbour.
     - serious
     - The grade is built in the base outline first, and the README and the integration notes say so; the grade in the reduced outline, by the reduced flow from the grade's routed base, is not part of release 1.2.
     - The release notes' section on release 1.2 and the integration notes (section on speed grades).
   * - DR-36
     - The plan said only the timing models differ between grades, but the grade's netlist, parasitics and scan chain order differ too, so an SoC that keeps the 1.1 patterns fails every scan pattern of the block on the tester.
     - minor
     - The integration notes say that a grade swap takes all of the grade's views and regenerates the block's patterns and flat timing, and give the grade's chain lengths.
     - The integration notes; the chain list of the grade's routed netlist (make fast_chain_sync and the scan shift simulation, make fast_scan_shift).

6. Review of the release 1.3 reduced grade
==========================================

The findings of the review of the plan of the grade in the reduced outline
(specification section 15) are listed in the following table in the same
form.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 28 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-37
     - With the frozen table against the grade's routed base, the channel-write pins excepted and no outline kept, an east edge left at 246.24 um or computed as 236.39 um still passes: logic, ports, pin order and the kept pins are unchanged, and the die goal (at most 40,423 um2) holds either way. The block then fails the reduced slot with SIGNOFF PASS.
     - serious
     - The frozen table compares with the released reduced block's routed database and keeps ports, pins, pin order and outline with no exception. The logic is held to the grade by equivalence against the grade's hand-off netlist (its final scan-inserted netlist without taps and fill, scan compared) and by the chain trace against the grade's chain list.
     - The frozen and equiv groups of the reduced grade's sign-off (configuration opah_grp_fast_reduced); make fast_reduced_chains (placed and routed chains against the grade's, flop by flop; its failing case make fast_reduced_chains_bad); make fast_reduced_abstract (committed abstract equal to the released reduced block's beyond the first line, in CI; its failing case make fast_reduced_abstract_bad). Figures in the record Release 1.3.
   * - DR-38
     - After three attempts the reduced grade misses setup by a few ps, so its row stays in tb/pending and the verdict is SIGNOFF OPEN, which the release bars refuse, and section 14 did not say how release 1.3 then goes on.
     - minor
     - As for the grade: the release goes on from the best routed database, and the README and integration notes say that the reduced grade is not signed off (specification section 15).
     - The release 1.3 run of all six configurations and the release notes' section on release 1.3. The first layout met setup (+21.1 ps at sign-off), so no attempt was needed and tb/pending has no row.
   * - DR-39
     - Section 14 named the setup levers of section 13.3, the first of which is synthesis at the new period, which the frozen netlist forbids, so a resynthesis attempt would fail the logic comparison and could not count as an attempt.
     - minor
     - The reduced grade's attempts are threshold and drive changes on the frozen netlist, clock trees, placement of the critical units and the timing ECO (specification section 15).
     - The record The 1.12 GHz grade in the reduced outline: one layout run, no attempt needed.
   * - DR-40
     - The plan said the SRAM rows were clocked 10 to 12 ps early against their launching registers, but an earlier SRAM clock gives more hold at its inputs, so that cannot explain the loss from +9.4 to +3.9 ps.
     - minor
     - Reworded: the leads were timed against the mean of all registers, the launchers arrive earlier than the mean, so the leads came out 10 to 12 ps short against them. One term, the SRAM channel, is used for the rule.
     - The clock-tree stage's SRAM clock report of the reduced grade (leads counted from the launchers), quoted in the record The 1.12 GHz grade in the reduced outline.
   * - DR-41
     - Taking the released reduced block's floorplan would undo any macro move that the grade had made for a read path.
     - minor
     - The reduced grade's floorplan is the grade's with the east edge at the reduced setting; the grade moved no macro, so the field equals the released reduced block's.
     - The frozen outline and pins against the released reduced block in the sign-off, and the floorplan check of the routed block (make fast_reduced_checks: macro pairs, orientation, keep-outs, pin sides, chains, layers).

7. Review of the release 1.4 low-power block
============================================

The findings of the review of the plan of the low-power block for the reduced
slot (specification section 16) are listed in the following table in the same
form.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 28 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-42
     - An SRAM clock gate held open (a stuck enable, or an enable wider than the macro's chip enable) changes nothing at any port, since the macro ignores an edge without chip enable, so every bench run passes. It costs about 2.85 x (1 - duty) = 2.8 mW for the user table, which leaves the estimate under the 65 mW target, so the gating would be unverified. A survivor whose only effect is on an idle RAM's pins is set aside by the sign-off's mutants and does not block the release.
     - serious
     - An own check reads the sign-off's per-instance power of the final netlist and holds each SRAM to its gated figure (1.5 mW fixed, its leakage and pins, and 2.85 mW times its chip-enable duty, with a margin of 10% of the gated part plus one point of duty). It fails on the released reduced ECO block. A survivor that is not set aside gets a better test in a bench patch that only adds cases or checks.
     - make lp_reduced_sram_gating (scripts/sram_gating_check.py on the power group of the block's sign-off) and its failing case make lp_reduced_sram_gating_bad on the released reduced ECO block's sign-off (20 of 20 macros over their bound); the mutants of configuration opah_grp_lp_reduced (in CI by make lp_reduced_bench_ci). Figures in the record The low-power block for the reduced slot.
   * - DR-43
     - The first plan of the change named the tracker's best-group registers as gating candidates. The best-group word loads on the same compare result as the best score, and with a gate that result ends at the gate's enable pin, clocked earlier than the flip-flops by the gate's delay and subtree, plus the latch setup, which is longer than the one-cycle loop that cannot be pipelined.
     - minor
     - Every register that loads on the compare result keeps its multiplexer. Register gate enables also include the domain's synchronized reset, so a gated register still takes its synchronous reset.
     - The clock gating patch (best_tracker unchanged); setup at SS of the low-power block with the tracker's worst path in its record; the bench's reset runs on the final netlist in the sign-off's gate simulation and the four-state reset simulation make lp_reduced_reset_sim.
   * - DR-44
     - The specification, section 9.2, said the read paths pay for the SRAM clock lead, but a macro clocked L early gives its read paths L more setup and takes L from the paths into it. The plan cited the read slack for the new gate enable, which is an input path that loses L, the gate's delay and its latch setup.
     - minor
     - Section 9.2 corrected. The gate enable's slack is the chip-enable path's slack at the macro less the gate's delay and the difference of the setup times; each macro's chip-enable slack at SS is read from the released reduced block first and given in the run record.
     - The record The low-power block for the reduced slot: chip-enable slack per macro at SS of the released reduced ECO block, and the gate enable slack after routing.
   * - DR-45
     - The plan of release 1.3 let it ship with the reduced grade's setup in tb/pending, while the plan of release 1.4 required every released configuration to repeat its figures and allowed only the low-power rows at release 1.4, so release 1.4 could never close after such a release.
     - minor
     - Release 1.3 left no row, so the case does not arise. A row released earlier would be carried with its recorded figure.
     - The release 1.4 run of all seven configurations and tb/pending as committed (the record Release 1.4).

8. Review of the release 1.5 tapeout block
==========================================

The findings of the review of the plan of the tapeout block of the reduced
slot (specification section 17) are listed in the following table in the
same form.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 28 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-46
     - A setup or power miss of A0 released with the base layers could never be closed by a metal revision, since every cell and its place is fixed in the base layers.
     - serious
     - A0 keeps no row in tb/pending at release, setup and power included. If it cannot close, it is not released (specification section 17.6).
     - The release 1.5 run of A0 at SIGNOFF PASS and tb/pending as committed.
   * - DR-47
     - No committed file said which A0 was released, so a metal revision could start from a database whose base layers differ from the ones taped out.
     - serious
     - A digest of A0's base layers is committed with its generator, and the release run must reproduce it at the pinned thread count. A metal revision starts only from a database that matches it (specification section 17.5).
     - The own base-layer digest check (make a0_digest) in the release run, with its failing case make a0_digest_bad, in which one cell is moved.
   * - DR-48
     - REVISION reads 0 like an unlisted address, so a read path wired to the wrong tie, or to none, passes the bench and the equivalence check.
     - serious
     - Each bit's read is tested after a metal edit that sets it: eight edits on a copy of the final netlist, one bit each, and each read must return 1 << k (specification section 17.4).
     - The netlist revision test make a0_revision_netlist and its failing case make a0_revision_netlist_bad; the bench case +test=revision in eco/revision_bench.patch, run as an extra bench of the configuration since the bench holds the sign-off's twelve runs already.
   * - DR-49
     - Decap placed after detailed routing adds M1 obstructions that the router never saw.
     - minor
     - Decap goes in after global routing and before detailed routing, and the fillers after detailed routing (specification section 17.3).
     - A0's routing check and DRC in the release run; decap count and area in the record The tapeout block of the reduced slot.
   * - DR-50
     - The release rule must keep rows released earlier with their figures.
     - minor
     - Release 1.4 left no row, so the case does not arise.
     - tb/pending at release 1.5.

9. Functional review of the released function
=============================================

A functional review read the RTL with its four patches against the
specification, the interface document and the requirements, and worked the
candidate queue, prefetch, schedule, arithmetic ranges, airtime, tracker,
result buffer, every register address and each reset alone through it. It
found no functional defect and two faults in the documents, which are listed
in the following table in the same form.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 28 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-51
     - Specification section 2.2 said that every clock gate is enabled while its domain is in reset, but the SRAM gates of the low-power block (section 16.2) follow chip enable alone and are closed during a core reset. No port changes, since the macros have no reset.
     - minor
     - Section 2.2 states the rule for register gates and says that the SRAM gates follow chip enable, with that reason.
     - The document alone; the macro property it rests on is proved on the macro models (make macro_ce_proof, with its failing case make macro_ce_proof_bad), and the SRAM clock pins are checked in the gating proof (specification section 16.6).
   * - DR-52
     - Interface section 2.1 said that a candidate arriving at an empty queue passes its input register without a queue read. With the prefetch register still full or the queue's read data pending, the sequencer writes it into the queue macro and reads it back, with ready low for one cycle, so a verification engineer working from the document would flag the round trip.
     - minor
     - Interface section 2.1 states the condition of the bypass: queue empty, prefetch register free and no queue read in flight.
     - Eleven of the thirteen bench runs of the tapeout block reach an arrival at an empty queue with the prefetch register full. None reached one with read data pending, and a copy of the RTL without that term passed every run, so the case +test=queue_pending (eco/queue_bench.patch, an extra bench of the tapeout block) reaches it from the ports, and make a0_queue_bench_bad shows that it fails on that copy.

10. Review of release 1.5.1
===========================

A review of release 1.5.1 read the gating proof, the SRAM clock pin check,
the macro chip-enable proof, the queue case, the decap estimate and the
documents. The one step of the gating argument that is not proved, the claim
that a register without reset is not read before it is loaded again after a
reset, was then tested by reading chan_store, gram_engine, group_seq and
ginv_solver with the units they feed, through the first cycle after a reset,
a core reset alone, and a reset in mid-candidate, in mid-computation and with
the result port stalled. No failing case was found, and one fault of the
documents is listed in the following table in the same form.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 28 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-53
     - Specification sections 2.2 and 16.6 said that every register without reset sits behind a valid bit, as DR-21 had recorded. Several are guarded by the schedule instead: the Gram engine's vector registers are loaded by the subband's bank reads before their first entry, with the entries of unused users and invalid candidates forced to zero, and the solver's phase groups are loaded by the matrix's own schedule. A reader checking the design against section 2.2 finds registers that are read with no valid bit, and a later change of the read schedule, the quiet start or the solver's phase counter could break the argument of section 16.6 without breaking any stated rule.
     - minor
     - Section 2.2 states the rule as the design keeps it and gives a table of every register without reset of the block at GRAM_LANES = 8, a row per group, with its guard: a named valid bit, a load by the schedule with its margin to the first read after a core reset, or a named value forced to zero. Section 16.6 cites the table.
     - make a0_noreset_table lists the registers of the tapeout RTL with their resets and fails on a register without reset that the table lacks or names twice, or on a row that names a register with a reset (make a0_noreset_table_bad: group_seq without the reset of rd_en, the table without its chw_if row, a row naming the solver's phase counter). make a0_reset_margin measures the two schedule margins after three core resets (eco/margin_bench.patch, an own bench of the tapeout block) and make a0_reset_margin_bad shows that it fails on a solver whose free phase counter starts at 10 and on a quiet start that skips the last bank read (the record Registers without reset).

11. Register port after release 1.5.1
=====================================

Two failing cases of the register port were reported after release 1.5.1,
from simulations of the released RTL. The second is the case of DR-21 without
the master's rule, and the first is new. It is listed in the following table
in the same form.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 28 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-54
     - clk_reg at 5 ns starts with rst_reg_n low for 7 cycles, and clk_core at 931 ps starts at 137.1 ns with rst_core_n low since power-up. The core's done level, which powers up high, reaches reg_ack from clk_reg edge 3 of the release on, with no request and clk_core not running. The first access, raised in the first clk_reg cycle after both resets, takes that level as its acknowledge: a read of THRESH_SHADOW[2] returns a random word in place of 0x00000020, and a write is acknowledged before it is performed, whose own acknowledge then rises with reg_req low and is taken by the next access.
     - serious
     - The register acknowledge patch of release 1.6 (specification sections 2.2 and 18): a clk_reg copy of the rst_core_n pin holds every request back until the core has been out of reset, and reg_ack rises only for a request that the clk_reg side has sent. Release 1.6.1 makes the same change in the two 1.0 blocks, in the patch's form for the release 1.0 function.
     - test=reg_late_core_read and test=reg_late_core_write of make reg_ack_bench, with done deposited high at power-up and the first access in the first clk_reg cycle after both resets, on the RTL of the 1.0 blocks and of the low-power and tapeout blocks; make reg_ack_bench_bad sees both fail on the released 1.0 RTL, the 1.1 RTL and the unpatched tapeout RTL, first at 60.4 ns with reg_ack high before any request.
