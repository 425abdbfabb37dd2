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
     - Reduced sign-off with its frozen table, equivalence of both netlists and the scan shift simulation on the reduced netlist. Not built yet.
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
     - Floorplan check script on the placed design; on the reduced outline later.
   * - DR-13
     - Valid outputs kept stale or unknown values from reset assertion to the first clock edge.
     - minor
     - Valid outputs gated by the reset synchronizer like ready and acknowledge.
     - Reset runs: every valid, ready and acknowledge output low in the cycle the reset asserts; four-state netlist simulation.
   * - DR-14
     - At the fast corner the SRAM inputs missed hold by 15 to 30 ps, with up to 7,000 hold cells unbudgeted.
     - serious
     - SRAMs clocked about 40 ps early from a buffer at each channel mouth; 3,500 hold cells in the budget.
     - Fast-corner hold slack after the clock tree and after routing, in runs/, and sign-off slack. Not built yet.
   * - DR-15
     - North and south pins placed at fractions of the width moved by up to 8.3 um on the reduced outline.
     - minor
     - North, south and west pins at absolute coordinates from the base outline.
     - Pin comparison between the base and reduced databases. Not built yet.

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
     - Open. Timing the reset pin through the asynchronous clear to the gated outputs leaves no time within the input and output budgets of the specification's limits.
     - Listed as open in the README, with the integration rule: assert a domain's reset only while its neighbours on that port are idle or also in reset.
