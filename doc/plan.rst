.. ============================================================
.. plan.rst   Opah-GRP specification, floorplan and clocking
.. ============================================================

=====================================
Opah-GRP group-rate predictor
=====================================

1. Function
===========

Opah-GRP predicts the rate of a multi-user MIMO group for the MAC's scheduler.
The scheduler queues candidate groups of two to four single-stream users. For
each candidate the block forms the Gram matrix of the users' 8-antenna channel
vectors on each of sixteen 20 MHz subbands and finds each user's zero-forcing
loss. It subtracts the loss from the user's single-user SNR, averages over the
subbands, applies the user's backoff, thresholds and MCS cap, converts the
rate to airtime for the user's queued bytes and scores the group. One result
word per candidate, and one best-group word per batch, drain back to the
scheduler.

The SINR of user k on subband s is

    SINR(k, s) = SNR(k, s) - 10 log10( g_kk [G^-1]_kk )

where G is the Gram matrix of the stored vectors of the candidate's users on
subband s. The product g_kk [G^-1]_kk is the zero-forcing loss. It is 1 (0 dB)
for orthogonal users, and it does not change when a user's stored vector is
scaled, so the stored vectors carry only direction and relative antenna gain
and the SNR memory carries the level.

The block is flat, in ASAP7, with 20 SRAM macros. The level and the top module
are both named ``opah_grp``. The sizing parameter ``GRAM_LANES``, the number of
complex multipliers of the Gram engine, is 8. At 8 lanes a four-user candidate
takes 160 core cycles, so a 64-candidate batch ends in about 10,300 cycles
(9.7 us at 1.06 GHz) and a single candidate's result appears within 256 cycles.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The three clocks are mutually asynchronous. Their targets are given in the
following table.

========  =========  ===========  ===================  ==================  =====
Clock     Frequency  Period (ps)  Setup uncert. (ps)   Hold uncert. (ps)   Edge
========  =========  ===========  ===================  ==================  =====
clk_core  1.06 GHz   943.3        28.3                 8                   west
clk_tx    1.0 GHz    1000         30                   8                   north
clk_reg   200 MHz    5000         150                  8                   north
========  =========  ===========  ===================  ==================  =====

Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and
fast (FF) corners, with 5% on-chip variation and 10% on the SRAM macros, which
have a typical timing view only.

Signals cross between clk_core and clk_reg at the register port alone. The
request level is synchronized into clk_core by two flip-flops, and the done
level back into clk_reg the same way, with the core_ready and engaged levels
beside it in the blocks of release 1.6 (section 2.2). Read data is held
stable in clk_core registers while the request is high and is captured in
clk_reg after the synchronized done rises. Every crossing path is bounded to one core period
(943.3 ps) by a maximum-delay constraint. clk_tx shares no signal with the
other clocks.

2.2 Resets
----------

Each clock domain has its own active-low reset. The pin is sampled by a
two-stage synchronizer at every rising edge of the domain's clock, with no
asynchronous clear, so both the assertion and the release of the reset are
synchronous. The synchronized level resets the functional registers
synchronously, because no ASAP7 scan flip-flop has an asynchronous reset. It
also gates every valid, ready and acknowledge output of the domain, so that no
port accepts or offers a transfer while the logic behind it is in reset. Each of
these outputs is timed on the clock of the reset that gates it (section 1 of the
interface), so it changes only after a rising edge of that clock, on a
register-to-output path within the output budget. Every register clock gate is
enabled while its domain is in reset, so that its registers take their
synchronous reset. The SRAM clock gates of the low-power and tapeout blocks
(section 16.2) follow the macro's chip enable alone, in reset or not, so they
are closed during a core reset except in a cycle that enables the macro. The
macros have no reset and ignore an edge without chip enable, so no port
changes.

The effect of each reset alone is given in the following table.

============  ===============================================================  ===========================
Reset         Cleared                                                          Kept
============  ===============================================================  ===========================
rst_core_n    candidate queue, pipeline, contexts, result buffer pointers,     channel, SNR and user table
              best-group tracker, user enables, thresholds (to their reset     memories
              values), held low word, core side of the register port
rst_tx_n      both transmit stage valid bits                                   stage data, which follows its
                                                                               input during the reset.
                                                                               txb_out_data is free (any
                                                                               value) while txb_out_valid
                                                                               is low
rst_reg_n     register-port acknowledge and the clk_reg side of the port       all core state
============  ===============================================================  ===========================

Edges are counted from the rising edge at which the first synchronizer stage
takes the new level of the pin, called edge 1 below. That is the first edge at
which the pin meets the setup time, or the edge before it when the pin changes
inside that edge's setup and hold window. A sender that drives the pin from a
register of the same clock knows edge 1 exactly, and any other sender counts
from the edge before the first edge that meets setup.

The edges of a reset are given in the following table.

=============================================  ======================================================
Event                                          Rising edge of the domain's clock
=============================================  ======================================================
Pin falls, first taken low                     edge 1
Domain in reset: handshake outputs low         after edge 2, and until the release
Functional registers cleared                   edge 3, the first edge that sees the synchronized reset
Pin rises, first taken high                    edge 1 of the release
Domain out of reset: outputs ungated           after edge 2 of the release
First transfer on a port                       edge 3 of the release
=============================================  ======================================================

Until the domain is in reset, its outputs keep their functional values, so
transfers at edges 1 and 2 of the assertion complete on the port. What the
block holds at edge 3 is then cleared with the rest of the domain's state, and
the senders give it again after the reset:

- every candidate whose result word the scheduler has not taken by edge 2,
  including candidates accepted at edges 1 and 2, gives no result;
- the last channel word accepted before edge 3 can be dropped unwritten, since
  the port holds one word, which waits up to four cycles for its macro
  (section 2.2 of the interface); every earlier word has been written;
- transmit words taken at edges 1 and 2 are lost with the stage valid bits.

Results and best-group words taken by the scheduler at edges 1 and 2 are
valid.

Each reset must be held low for at least 4 cycles of its own clock. The
functional registers need one edge of the synchronized reset, because every
valid bit, state and pointer has a synchronous reset of its own and every
register without one is guarded as the table of registers without reset below
gives. Two more edges are kept for the
pass markers of the Gram engine, which are two registers behind the operand
pass flag when GRAM_LANES is below 8 (at 8 lanes there is a single pass). The
two synchronizer stages delay the reset by two edges but do not shorten it. A
pin edge inside a sampling window can take one edge off the reset, so a pin
held low for N cycles gives the registers at least N - 1 edges of reset, and
N = 4 gives three. In every block, with the register acknowledge of section
18, this length also clears the register port in both directions, as
described below.

A register without reset keeps or loads an arbitrary value during a reset,
since every register clock gate is open then. After the release it is
guarded in one of three ways. A valid bit or state that has a reset
qualifies every read of it. The schedule loads it for the operation that
reads it before the first read, with the margin in cycles after a core reset
where it was measured. Or the value is forced to zero where it is read. A
register with one of the last two guards can be read with no valid bit, so a
change of the read schedule, of the quiet start or of the solver's phase
counter must keep its margin. The SRAM macros keep their contents through a
reset, and a unit takes their read data only in the cycle after its own read,
or drops it, as rate_mapper does for unused users. The registers without
reset of the block at GRAM_LANES = 8, and the guard of each group, are given
in the following table, in which a name ending in * stands for every
register that begins with it.

==============  ======================================  ======================================================
Unit            Registers                               Guard
==============  ======================================  ======================================================
reg_if          we_in, addr_in, wdata_in                Valid: loaded only while req_in is low and read by the
                                                        core only at the start of an access (request_taken)
reg_if          read_data                               Valid: loaded by a read before its done rises, and taken
                                                        in clk_reg only at that read's acknowledge
reg_if          access_we, access_addr, access_wdata    Valid: state, loaded at the start of an access and
                                                        read only outside IDLE
group_seq       in_word                                 Valid: in_valid
group_seq       pf_word                                 Valid: pf_valid
group_seq       pf_invalid, pf_bytes, pf_backoff,       Valid: pf_valid and pf_step. Loaded in prefetch steps
                pf_cap                                  0 to 4 and read from step 1 and at the start (step 5).
                                                        Forced to zero at capture for unused users and for an
                                                        invalid candidate
group_seq       ctx_*                                   Valid: each start loads a slot before any read of it
                                                        for that candidate, which needs pre or run here,
                                                        s_valid, read_busy, mean_go or excess_valid in
                                                        rate_mapper, m_valid in airtime_score and a_valid
                                                        in best_tracker
group_seq       rd_bank, rd_row, rd_vreg                Valid: rd_en
group_seq       ent_idx, ent_i, ent_j, ent_zero,        Valid: ent_valid
                ent_sb, ent_slot, ent_size
chan_store      read_bank, read_vreg                    Valid: loaded with rd_en, read only while read_pending
                                                        opens the staging register's gate
chan_store      stage_data, stage_vreg                  Valid: stage_valid
gram_engine     vector_reg                              Schedule: the bank reads of each subband load the
                                                        vector registers of its users at least 2 cycles
                                                        before the first entry that reads them (measured,
                                                        first subband not forced after a core reset).
                                                        Forced to zero: the entries of unused users and of
                                                        an invalid candidate (ent_zero)
gram_engine     operand_i_re, operand_i_im,             Valid: operand_valid, product_valid, half_valid. At
                operand_j_re, operand_j_im,             8 lanes the entry sum has a single pass
                operand_tag, product_rr, product_qq,
                product_qr, product_rq, product_tag,
                half_re, half_im, half_tag
gram_engine     g_re, g_im, g_idx, g_sb, g_slot,        Valid: g_valid
                g_size
ginv_solver     in_*                                    Schedule: every matrix has all ten entries, idx 0
                                                        to 9, and each register is loaded by one of them
                                                        (in_singular restarts at idx 0) at least 1 cycle
                                                        before the matrix first reads it
ginv_solver     w_re, w_im, w_diag, root_reg,           Schedule: each is loaded in a phase of the matrix's
                root_shift_reg, column_re, column_im,   own schedule before the matrix reads it, within 10
                diag_short, xb*, xc*, yb*, yc*,         cycles and before the next matrix loads it again.
                schur_log, log_diff, loss               After a core reset the free phase counter also
                                                        reloads every phase group by edge 12, 8 cycles
                                                        before the first entry can reach the solver (edge
                                                        20, measured)
ginv_solver     chain_sb, chain_slot, chain_size,       Valid: chain_valid, which shifts with the matrix
                chain_log, chain_singular
ginv_solver     s_sb, s_slot, s_singular, s_loss        Valid: s_valid. Forced to zero: s_loss of unused users
                                                        and of a singular matrix
ginv_invsqrt    *                                       Schedule: a pipeline without control, whose result
                                                        the solver takes at a fixed offset after it selects
                                                        the operands for the matrix
ginv_scale      *                                       Schedule: as ginv_invsqrt
ginv_diag       *                                       Schedule: as ginv_invsqrt
ginv_update     *                                       Schedule: as ginv_invsqrt
rate_mapper     subband, slot, loss, singular           Valid: s_valid, with singular restarting at subband 0
rate_mapper     read_user, data_user, snr_rd_addr       Valid: read_busy, data_busy
rate_mapper     sum                                     Forced to zero: subband 0 takes zero for the old sum,
                                                        and the first solver result after a reset is subband
                                                        0 of a candidate started after it. The sums of unused
                                                        users are dropped by excess_live
rate_mapper     excess, excess_live, excess_singular,   Valid: excess_valid
                excess_slot
rate_mapper     m_servable, m_mcs, m_singular, m_slot   Valid: m_valid
airtime_score   a_slot, invalid, singular, last, tag,   Valid: loaded with m_valid and read under step1 to
                live, rate, mcs_field                   step4 and a_valid
airtime_score   product_low, product_high, symbols,     Valid: step1 to step4
                served, pair_max, airtime
airtime_score   divide_count, triple, score_zero,       Valid: step4 and divide_busy, and a_valid for the
                numerator, remainder, quotient          result word
result_buf      sch_res_data, spare_data                Valid: sch_res_valid, spare_valid
chw_if          word_*                                  Valid: wr_pending
txb_pipe        stage1_data, stage2_data                Valid: stage1_valid, stage2_valid
reset_sync      stage2                                  Schedule: loads stage1 at every edge, so it holds the
                                                        pin's level from edge 2 (the power-up rule below)
sync_plain_2ff  stage1, stage2                          Schedule: each stage loads at every edge, so the pair
                                                        holds its input's level from its second edge. The
                                                        copies of rst_reg_n and rst_core_n in reg_if
                                                        (u_sync_reg_reset, u_sync_core_reset) are flushed
                                                        under the power-up rule below, the request and
                                                        engaged synchronizers (u_sync_req, u_sync_engaged)
                                                        while the logic that reads them is in reset
==============  ======================================  ======================================================

``make a0_noreset_table`` lists every register of the tapeout RTL with
whether it has a reset and fails if a register without reset is missing from
the table or is in two rows, or if a row names a register that has a reset.
``make a0_reset_margin`` measures the two margins marked measured in a short
simulation of the tapeout block, after a core reset of an idle block, one in
mid-operation and one with the result port stalled. In each, the candidate
port is held valid across the release, so the first candidate is taken at
edge 3 and its first Gram entry reaches the solver at edge 20. A core reset
clears the user enables, so that candidate is invalid and every entry of it
is forced to zero, and the vector registers' margin is that of the first
subband with an entry that is not. The case fails if the solver's margin
falls below 8 cycles, or if the Gram engine reads a vector register not
loaded since the reset for an entry that is not forced to zero. Neither
target proves a guard. The solver's schedule rows rest on the schedule that
its RTL gives, which every bench run with traffic checks against the model,
since the sixteen subbands of a candidate enter the solver back to back.

The pin takes effect only at rising edges of its clock. With the clock stopped,
the domain stays as it is, and its neighbour on each port, which runs on the
same clock, is stopped too. At power-up the flip-flops start at random values,
so the outputs of a domain can show any value until edge 2 of its first reset.
The pin must therefore be low when the clock starts, the clock must run for at
least 4 cycles with the pin low, and the neighbours on each port must leave
reset no earlier than the block, so that they never sample those values.

This rule orders each clock with its own reset but not the clocks with one
another. In revision 1.0 the core acted on the synchronized register request
from edge 3 of the release of rst_core_n, whatever the state of the clk_reg
side. If clk_reg started only after that release, or if rst_core_n was released
while the clk_reg reset synchronizer still held its power-up value (clk_reg
edges 1 and 2 of its first reset), a random request register and random request
fields could make the core perform one register access that no master made.
Revision 1.1 replaces that rule. The rst_reg_n pin is copied into clk_core by
two plain flip-flops without reset (u_reg.u_sync_reg_reset), and the core acts
on the request only while the copy is high. The copy follows the pin at the
second core edge that takes its new level. The first core edge at which an
access can start is therefore the later of edge 3 of the release of rst_core_n
and core edge 3 after the first core edge that takes rst_reg_n high, and the
request itself cannot arrive earlier than clk_reg edge 3 of the release of
rst_reg_n plus two core edges. At power-up the pin is low while clk_reg runs
its first 4 cycles, so the request register is cleared before the copy rises,
and no start state of either domain can cause an access. The copy starts at a
random value but holds the pin's level within two core edges, while rst_core_n
is still low under the power-up rule. A reset of clk_reg alone drops the gated
request at core edge 2 after the pin is first taken low, where 1.0 dropped it
two clk_reg edges later. The request synchronizer, the request register and
the request fields of revision 1.1 are those of 1.0, so there a request held
across a core reset is performed again after the release, which the register
acknowledge below mends.

From release 1.6 (release 1.6.1 for the two 1.0 blocks) the request reaches
the core through a register of its own in clk_reg (request_out), and the
acknowledge answers only that request, in every block (section 18).
request_out rises while the master's request is held and has not been
answered, and only when three levels from clk_core allow it. core_ready shows that the core has seen
the request low since its last reset. engaged shows that the core has taken a
request and not yet cleared its done level, and done is low. A clk_reg copy of
the rst_core_n pin (u_reg.u_sync_core_reset, two plain flip-flops) must also be
high. request_out falls when done arrives, and reg_ack then rises and stays
high until reg_req falls. It is low again at the second clk_reg edge after
reg_req is first taken low. request_out also falls when core_ready is low, and
it rises again once the core is ready and idle, so a request that a core reset
meets is sent again. After each reset the core takes no request until it has
seen the request low, so a request held across a core reset is never
performed again by the core on its own. The request synchronizer into clk_core
has no reset, so that the core sees the request's real level in its first
cycle after its own reset. A clk_core that starts after the clk_reg reset, with
done or any other core register at a random value, raises no acknowledge,
because the copy of rst_core_n holds every request back until the core has
been out of reset, and reg_ack rises only for request_out.

A reset of one domain does not disturb the others, except at the register
port, which spans clk_core and clk_reg. Every access is acknowledged at most
once, and only while reg_req is high. An access that the master raises in the
first clk_reg cycle after a reset has ended, with reg_ack low, is performed
once and acknowledged once with its own read data. An access that a reset
meets has one of the following outcomes:

- An access that meets rst_core_n is acknowledged once. It is performed before
  the reset, after it, or both. A register that it writes then holds its reset
  value or the written value, and a read returns the register's value from
  before or after the reset. A high-word write of a user-table entry leaves the
  entry as written or with a low word of zero, because rst_core_n clears the
  held low word. The acknowledge can rise while rst_core_n is low when the core
  performed the access before the reset.
- An access that meets rst_reg_n is performed once or not at all and is never
  acknowledged. The master repeats it after the reset.

reg_rdata changes only at the acknowledge of a read, to that read's data, and
reads 0 after rst_reg_n until a read is acknowledged. The core's read data
register has no reset, so a core reset never changes it while the clk_reg side
may still take it. rst_reg_n does not clear the request's fields (reg_we,
reg_addr and reg_wdata as registered), which load only while no request is
held, so that a core just out of its own reset never captures them in the
middle of a clear.

2.3 Modes
---------

``func`` is the functional mode at the periods above. ``shift`` is scan shift
with all three clocks at 10 ns (100 MHz) and 300 ps of setup uncertainty. In
``shift`` only ``scan_mode`` is held by case analysis. It bypasses the reset
synchronizers and nothing else, so ``scan_en`` stays a timed input and its
buffer tree is checked. Clock gates are ASAP7 ICG cells in a wrapper, with
their test enable driven by ``scan_en``. The resets are held inactive while
scan_en is high, and change only with scan_en low, so that a reset reaching an
output through the bypass never races a shift edge. At scan exit the reset
switches from the pin back to the synchronizer, which follows the pin two edges
late, so each reset pin must be steady for at least 3 rising edges of its
running clock before scan_mode falls. The scan shift simulation asserts both
rules.

3. Data formats
===============

3.1 Candidate
-------------

A candidate word is 34 bits wide, with the fields given in the following
table.

=======  ========  ================================================================
Bits     Field     Meaning
=======  ========  ================================================================
6:0      user 0    user index 0..127
13:7     user 1
20:14    user 2    used when the size code is 1 or 2
27:21    user 3    used when the size code is 2
29:28    size      0, 1, 2 for two, three, four users; 3 is invalid
32:30    tag       echoed in the result word
33       last      closes the batch
=======  ========  ================================================================

A batch is every candidate up to and including one with the last flag. The
users of a candidate are users 0 to n-1 of the word, where n is the size code
plus two. A candidate is invalid when its size code is 3, when two of its used
user indices are equal, or when one of its used users is not enabled.

3.2 Channel vector and SNR
--------------------------

A channel vector holds 8 antennas of one user on one subband, 16 bits each, as
given in the following table. I and Q are two's complement.

===========================  =====================
Bits                         Field
===========================  =====================
16a+7 : 16a                  I of antenna a (0..7)
16a+15 : 16a+8               Q of antenna a
===========================  =====================

An SNR byte is unsigned, in steps of 0.25 dB (0 to 63.75 dB). The SNR word of
user u and half h holds the bytes of subbands 8h to 8h+7, subband 8h+i in bits
8i+7 : 8i.

3.3 User table entry
--------------------

A user table entry is 64 bits wide, with the fields given in the following
table.

=======  =============  ===================================================
Bits     Field          Meaning
=======  =============  ===================================================
23:0     bytes          queued bytes, unsigned
31:24    backoff        unsigned, 0.25 dB steps
35:32    cap            highest MCS allowed; 14 and 15 mean no cap
63:36    reserved       stored and read back, not used
=======  =============  ===================================================

3.4 Thresholds
--------------

Fourteen thresholds T0 to T13 are 12-bit two's complement values in 0.25 dB
steps. A user is servable when its effective SINR is at least T0, and its MCS
is the highest m for which the effective SINR is at least Tm. The reset values
are given in the following table.

=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
m      0     1     2     3     4     5     6     7     8     9     10    11    12    13
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Tm     8     20    32    44    56    72    80    88    104   112   124   132   144   152
dB     2     5     8     11    14    18    20    22    26    28    31    33    36    38
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

3.5 Result word
---------------

Each candidate gives one 64-bit result word, with the fields given in the
following table.

=======  ==========  ================================================================
Bits     Field       Meaning
=======  ==========  ================================================================
15:0     mcs         4 bits per user, user k in bits 4k+3 : 4k; 15 for an unused or
                     unservable user
32:16    airtime     group airtime in OFDM symbols
56:33    score       group score
59:57    tag         the candidate's tag
60       invalid     the candidate is invalid (section 3.1)
61       singular    the zero-forcing solver found the matrix singular (section 4.4)
62       last        the candidate's last flag
63       kind        0
=======  ==========  ================================================================

A result with invalid or singular set has bits 56:0 zero. Invalid takes
precedence, so singular is 0 on an invalid result.

After the result word of a candidate with the last flag, the block sends the
batch's best-group word, with the fields given in the following table.

=======  ============  ==============================================================
Bits     Field         Meaning
=======  ============  ==============================================================
23:0     score         score of the best candidate
31:24    index         position of the best candidate in the batch (0 for the first)
34:32    tag           tag of the best candidate
46:35    reserved      0
54:47    count         candidates in the batch, saturating at 255
61:55    reserved      0
62       none          no candidate of the batch qualified
63       kind          1
=======  ============  ==============================================================

A candidate qualifies when it is neither invalid nor singular and its score is
above zero. The best candidate is the first qualifying candidate with the
highest score, so an equal score later in the batch never replaces it. With
none set, bits 34:0 are zero. The index saturates at 255.

4. Arithmetic
=============

All operations in this section are on integers. A right shift is arithmetic
and rounds towards minus infinity. SAT18(x) limits x to the range -2^17 to
2^17 - 1. The results are bit-exact, and the reference model computes the same
values in the same order.

4.1 Gram entries
----------------

For the candidate's users i and j on subband s, with vectors h_i and h_j,

    G_ij = sum over a of h_i[a] conj(h_j[a])

    Re G_ij = sum ( I_i I_j + Q_i Q_j ),   Im G_ij = sum ( Q_i I_j - I_i Q_j )

Only i >= j is formed. The entries are exact, with real and imaginary parts within 2^18, and the
diagonal is real and non-negative. The ten entries of a subband are formed in
the order (0,0), (1,0), (2,0), (3,0), (1,1), (2,1), (3,1), (2,2), (3,2), (3,3).
Entries that involve an unused user, and every entry of an invalid candidate,
are zero.

4.2 Normalization
-----------------

Each used user k gets its own power-of-two scale, chosen from its own diagonal
d_k = G_kk. The zero-forcing loss does not change under such a scaling of row
and column k, so every user is factored at full precision whatever the level
of its stored vector. If d_k is zero the matrix is singular. Otherwise, with
n_k the position of the leading one of d_k (0 to 18),

    e_k = floor( (16 - n_k) / 2 )                         (-1 to 8)

    a_kk = d_k * 4^e_k       (a right shift by 2 when e_k = -1)

    a_ij = G_ij * 2^(e_i + e_j)   for used i > j, on Re and Im alike
           (a right shift when e_i + e_j < 0)

so that 2^15 <= a_kk < 2^17. The value 2^15 stands for 1. For an unused user
k, a_kk = 2^15 and every a_kj is zero, so the unused rows are the identity at
the block's scale and never reach the singular limit. The entry a_ij for
i < j is conj(a_ji).

4.3 Elimination step
--------------------

The solver is built from one step, ELIM(p, R), which eliminates pivot p from
the remaining index set R and updates the entries a_ij with i >= j in R.

1. The pivot v = a_pp must be above the minimum P_MIN = 32. Otherwise the
   matrix is singular.
2. With n the position of the leading one of v, z = floor( (16 - n) / 2 ) and
   m = v * 4^z, so that 2^15 <= m < 2^17.
3. y = INVSQRT(m) (section 4.5), which stands for 2^17 / sqrt(m / 2^15).
4. For each i in R, u_i = SAT18( (a_ip * y) >> (17 - z) ), on Re and Im
   alike, where a_ip is the entry of row i and column p.
5. For each i in R, a_ii = SAT18( a_ii - ((Re u_i^2 + Im u_i^2) >> 15) ).
6. For each pair i > j in R,

       Re a_ij = SAT18( Re a_ij - ((Re u_i Re u_j + Im u_i Im u_j) >> 15) )
       Im a_ij = SAT18( Im a_ij - ((Im u_i Re u_j - Re u_i Im u_j) >> 15) )

Each sum of two products is formed exactly before the shift. The step computes
the Schur complement a_ij - a_ip a_pj / a_pp, in which every entry stays
within the range of the original matrix. Because the matrix is positive
semi-definite, ``|a_ip|^2 <= a_ii a_pp``, so ``|u_i| <= sqrt(a_ii * 2^15) < 2^16`` with
a_ii < 2^17. The rounding of steps 4 to 6 and of INVSQRT moves this by a few
units at most, so the saturation of step 4, at 2^17, is never reached.

4.4 Solver
----------

The zero-forcing loss of user k is a_kk / S_k, where S_k is the Schur
complement of k after every other user is eliminated. The solver finds the
four values S_k in two paths of four steps each, both starting from the
normalized matrix A:

=====  ================================  =================================================
Path   Steps                             Result
=====  ================================  =================================================
X      ELIM(0,{1,2,3}), ELIM(1,{2,3})    gives B on {2,3}; S_3 = a_33 of ELIM(2,{3}) on B,
                                         S_2 = a_22 of ELIM(3,{2}) on B
Y      ELIM(3,{0,1,2}), ELIM(2,{0,1})    gives C on {0,1}; S_0 = a_00 of ELIM(1,{0}) on C,
                                         S_1 = a_11 of ELIM(0,{1}) on C
=====  ================================  =================================================

The matrix is singular when a used user's diagonal d_k is zero, when a pivot
of any of the eight steps is at or below P_MIN, or when a used user's S_k is
at or below P_MIN. A singular matrix on any subband marks the whole candidate
singular: every used user is unservable, the result has the singular bit set,
and the candidate never becomes the best group. Marking only the user at the
failing pivot would give the other users of an inseparable pair a false loss,
and would depend on the order of the users in the candidate.

The loss of a used user k in 0.25 dB steps is

    D_k = LOG2(a_kk) - LOG2(S_k)

    L_k = (D_k * 12330) >> 20

where 12330 is 40 log10(2) * 2^10 rounded. Because a pivot stays above P_MIN,
L_k is at most about 36 dB. The loss of an unused user is 0.

4.5 Tables
----------

INVSQRT(m), for 2^15 <= m < 2^17, takes a first value from a table and one
Newton step:

    y0 = ISQ[ (m >> 11) - 16 ]
    t  = (y0 * y0) >> 17
    q  = (m * t) >> 15
    y  = min( (y0 * (3 * 2^17 - q)) >> 18, 2^17 )

ISQ[i] = round( 2^19 / sqrt(i + 16.5) ) for i = 0 to 47. Its values, in rows
of eight, are given in the following table.

========  ======  ======  ======  ======  ======  ======  ======  ======
i         +0      +1      +2      +3      +4      +5      +6      +7
========  ======  ======  ======  ======  ======  ======  ======  ======
0         129071  125329  121894  118728  115796  113071  110530  108152
8         105922  103824  101847  99978   98208   96529   94934   93415
16        91966   90583   89261   87995   86781   85616   84497   83420
24        82384   81385   80422   79492   78594   77726   76885   76072
32        75283   74519   73778   73058   72359   71679   71019   70376
40        69750   69141   68548   67969   67405   66855   66318   65794
========  ======  ======  ======  ======  ======  ======  ======  ======

LOG2(x), for 1 <= x < 2^18 with n the position of its leading one, is

    LOG2(x) = 1024 n + LT[ ((x << (17 - n)) >> 11) & 63 ]

with LT[i] = round( 1024 log2(1 + i/64) ). Its values are given in the
following table.

========  ====  ====  ====  ====  ====  ====  ====  ====
i         +0    +1    +2    +3    +4    +5    +6    +7
========  ====  ====  ====  ====  ====  ====  ====  ====
0         0     23    45    68    90    111   132   153
8         174   194   214   234   254   273   292   311
16        330   348   366   384   402   419   436   454
24        470   487   504   520   536   552   568   584
32        599   614   629   644   659   674   689   703
40        717   731   745   759   773   787   800   813
48        827   840   853   866   879   891   904   916
56        929   941   953   965   977   989   1001  1012
========  ====  ====  ====  ====  ====  ====  ====  ====

4.6 SINR, mean and MCS
----------------------

For each used user k of a candidate that is neither invalid nor singular:

1. SINR(k, s) = SNR(k, s) - L_k(s), in 0.25 dB steps, signed.
2. M_k = ( sum over s = 0..15 of SINR(k, s) ) >> 4.
3. E_k = M_k - backoff_k.
4. The user is servable when E_k >= T0. Its MCS is the highest m in 0..13
   with E_k >= Tm.
5. If cap_k <= 13, the MCS is min(MCS, cap_k).

The thresholds are those of the active set when the candidate reaches the
mapper's threshold stage (section 5.3).

4.7 Rate table
--------------

The data bits per OFDM symbol of one spatial stream on the whole 320 MHz
channel are those of the EHT-MCS tables for a 4x996-tone resource unit in
IEEE Std 802.11be, section 36.5. The block stores them as symbols per byte,
SPB[m] = round( 2^23 / NDBPS[m] ), given in the following table.

=====  ============  ======  ======
MCS    Modulation    NDBPS   SPB
=====  ============  ======  ======
0      BPSK 1/2      1960    4280
1      QPSK 1/2      3920    2140
2      QPSK 3/4      5880    1427
3      16-QAM 1/2    7840    1070
4      16-QAM 3/4    11760   713
5      64-QAM 2/3    15680   535
6      64-QAM 3/4    17640   476
7      64-QAM 5/6    19600   428
8      256-QAM 3/4   23520   357
9      256-QAM 5/6   26133   321
10     1024-QAM 3/4  29400   285
11     1024-QAM 5/6  32666   257
12     4096-QAM 3/4  35280   238
13     4096-QAM 5/6  39200   214
=====  ============  ======  ======

4.8 Airtime and score
---------------------

For each servable user k,

    sym_k = ( bytes_k * SPB[MCS_k] + 2^20 - 1 ) >> 20

and sym_k is 0 for every other user. The group airtime is the largest sym_k.
The served bytes are the sum of bytes_k over the servable users. The score is

    score = min( floor( served * 64 / airtime ), 2^24 - 1 )

and 0 when the airtime is 0. The score is the group's queued data in units of
1/64 byte per OFDM symbol.

5. Operation
============

5.1 Candidate flow
------------------

The candidate port writes candidates into a 256-entry queue. The sequencer
takes the next candidate from the queue while the current one is in the Gram
engine, reads its users' entries from the user table, and checks its size
code, duplicates and enables. A candidate starts only when the result buffer
has room for its result word and one best-group word. A full result buffer
therefore stops the engine, which restarts when the scheduler drains a word,
and never deadlocks it.

Every candidate, of any size and valid or not, occupies the Gram engine for
exactly 160 cycles: sixteen subbands of ten entries, one entry per cycle. The
next candidate's first vector reads overlap the last subband of the previous
one, so back-to-back candidates leave no bubble.

5.2 Memories
------------

The 20 macros are listed in the following table. All are single-port with
registered read data, so a read takes one cycle of latency, and every read
word that is used later is captured in a register.

===============  ===============  =====  ============================================  ================
Memory           Macro            Count  Organisation                                  Written by
===============  ===============  =====  ============================================  ================
Candidate queue  fakeram7_256x34  1      256 candidates, circular                      candidate port
Channel banks    fakeram_256x64   16     8 banks of 2 macros, 128 bits x 256           channel port
SNR              fakeram_256x64   1      word {user, subband[3]}, byte subband[2:0]    channel port
User table       fakeram7_128x64  1      one entry per user                            register port
Result buffer    fakeram_256x64   1      256 words, circular                           tracker
===============  ===============  =====  ============================================  ================

Bank b holds subbands b and b+8 at address {subband[3], user}. During one
subband only one bank is read, so channel writes to the other seven banks
always proceed. The macros power up with unknown contents and have no reset,
so each user has an enable bit in a flip-flop, cleared by rst_core_n and set
over the register port after the user's vectors, SNR words and user table entry
are written. The simulation views shipped with the kit OR each write into the
old word and drive unknown read data while the enable is low, and the 128x64
view is empty, so the project uses its own models of the three macro types.

5.3 Threshold commit
--------------------

Thresholds are written to a shadow set. A commit write copies the whole shadow
set into the active set in one cycle, at a boundary between candidates at the
mapper's threshold stage, and the register port acknowledges the commit only
after the copy. Writes to the shadow set after that acknowledge can therefore
never reach the active set before the next commit. A candidate that reaches the
threshold stage after the copy uses the new set, and one that reached it
before uses the old set, so no candidate sees a mix of the two.

5.4 Batches and the tracker
---------------------------

The tracker takes the candidates' results in order. The first result of a
batch starts a new comparison, so a batch's best never depends on when the
next batch starts in the engine. After the result of a candidate with the last
flag, the tracker writes the best-group word. A batch whose candidates are all
invalid or singular gives a best-group word with the none bit set.

6. Pipeline and cycle budget
============================

The latency from the acceptance of a four-user candidate to its result word on
the result port, with the block idle and the result port ready, is budgeted in
the following table against the requirement of 256 cycles.

=================================================================  ======
Step                                                               Cycles
=================================================================  ======
Queue write and read, user table reads, checks, first vector read  14
Gram entries, 16 subbands of 10                                    160
Gram pipeline (operand register, two multiplier stages, sum)       4
Solver on the last subband                                         40
Mapper (SNR, SINR, mean, backoff, thresholds, cap)                 8
Airtime and score                                                  16
Tracker and result buffer                                          5
Total                                                              247
=================================================================  ======

A 64-candidate batch of four-user groups then ends after about
63 x 160 + 247 = 10,327 cycles (9.74 us), against the 10 us window.

7. Units
========

The RTL units are listed in the following table. Wrappers hold every macro,
clock gate and synchronizer: ``sram_256x64``, ``sram_256x34``, ``sram_128x64``,
``clock_gate``, ``sync_2ff`` and ``reset_sync``.

=============  ==========================================================================
Unit           Function
=============  ==========================================================================
chan_store     channel banks, write path registered once per macro row, 8-way bank mux,
               staging register
gram_engine    four vector registers, duplicated operand registers, GRAM_LANES complex
               8x8 multipliers, sum of eight products
ginv_solver    normalization, the eight elimination steps, INVSQRT and LOG2, loss per user
rate_mapper    SNR fetch, SINR, mean over subbands, backoff, thresholds, cap
airtime_score  airtime per user, group airtime, score, result word
best_tracker   score compare and replace in one cycle, best-group word at batch end
group_seq      candidate queue, user table prefetch, checks, subband and entry schedule
result_buf     result buffer and the result port
reg_if         register port handshake into clk_core, thresholds, enables, user table
chw_if         channel write port, input register, target decode
txb_pipe       two clock-gated stages of the transmit bus on clk_tx
=============  ==========================================================================

8. Floorplan
============

8.1 Outline
-----------

The core is sized from the standard-cell area and the macro area at 50%
utilization, with the east-west side 1.5 times the north-south side. The die
equals the core, so the bank rows sit flush with the die edge. The cell area
is the placed area of the RTL at its freeze, which holds the scan flip-flops
and the placement repair. The derivation is given in the following table.

=======================================  ===============  ==============================================
Item                                     Value            Derivation
=======================================  ===============  ==============================================
Macro area                               13,376.5 um2     18 x 16.72 x 42.0 + 8.93 x 42.0 + 16.72 x 21.6
Placed standard-cell area at freeze      6,939.4 um2      placement of the frozen RTL
Core area at 50%                         40,632 um2       (6,939.4 + 13,376.5) / 0.50
Height                                   164.16 um        sqrt(40,632 / 1.5) = 164.58, to 76 rows of 2.16 um
Width (base)                             246.24 um        1.5 x 164.16, 4,560 sites of 0.054 um
Width (reduced)                          236.41 um        246.24 x 0.96, to the site grid
=======================================  ===============  ==============================================

8.2 Macro rows
--------------

The eight channel banks stand in two rows of four along the north and south
edges, banks 0 to 3 in the north row and 4 to 7 in the south row, west to east,
so that bank b lies above bank b+4. Each bank is a facing pair: the west macro
is mirrored (MY) so that the pins of both macros, which lie on one edge on M4,
face a shared 10 um pin channel. Pairs stand 2 um apart back to back. The
candidate queue and the user table close the north row at its west end, and
the result buffer and the SNR memory close the south row, each end pair with
its own channel. The row lengths are given in the following table.

=========================  ==========  ===================================================
Item                       Length      Derivation
=========================  ==========  ===================================================
Bank pair                  43.44 um    16.72 + 10 + 16.72
Four bank pairs            179.76 um   4 x 43.44 + 3 x 2
East end of the banks      231.47 um   246.24 x 0.94, so 14.77 um (6%) stay clear
North row                  217.41 um   179.76 + 2 + (8.93 + 10 + 16.72)
South row                  225.20 um   179.76 + 2 + 43.44
=========================  ==========  ===================================================

The south row fits because the base core is at least 240 um wide, so the SNR
memory stays in the row. The choice is made once from the base outline, and
the reduced outline, whose banks end 4.94 um inside its east edge, moves no
macro. Rows enter a pin channel only within 30 um of its mouth, which the tap
distance allows, and the hold buffers of the SRAM inputs are placed there.

8.3 Central band
----------------

The band between the rows is 80.16 um high. Logic follows the data flow from east
to west: the channel write interface at the east edge, the bank mux and Gram
engine in the middle of the bank span, and the solver, mapper, airtime and
tracker towards the west, where the scheduler ports, the result buffer and the
register interface meet. The transmit bus stages form a register row at the
top of the band and one at the bottom.

8.4 Pins
--------

Pins are grouped by interface as given in the following table. North, south
and west pins are placed at absolute coordinates taken from the base outline,
so the reduced outline keeps them in place, and east pins keep their order and
layers on the moved edge.

=====  ====  ===============================================  ===========================  ========
Edge   Pins  Interfaces                                       Span                         Layers
=====  ====  ===============================================  ===========================  ========
West   122   candidates (north end), clk_core, rst_core_n,    y 44.0 to 120.16 um          M4, M6
             scan, results (south end)
East   142   channel write                                    y 44.0 to 120.16 um          M4, M6
North  289   transmit bus in                                  x 61.56 to 209.30 um         M5, M7
North  83    register port, clk_reg, rst_reg_n, clk_tx,       x 14.88 to 59.56 um          M5, M7
             rst_tx_n
South  289   transmit bus out, at the x of its input bit      x 61.56 to 209.30 um         M5, M7
=====  ====  ===============================================  ===========================  ========

The transmit bus spans 25% to 85% of the base width, and no pin lies on the
eastern tenth of the north and south edges (east of 221.62 um).

9. Power grid and clocking
==========================

9.1 Power grid
--------------

The grid has the layers given in the following table. The M5 and M6 straps run
over the whole core, macros included, so that they reach the macros' M4 rails,
and the M7 straps are the block's supply pins. The M7 straps take about 2.1 um
of every 21.6 um, which leaves more than 85% of the M7 tracks over the bus span
for the 289 bus bits.

======  ==========  ========  ========  ====================================
Layer   Width (um)  Pitch     Offset    Use
======  ==========  ========  ========  ====================================
M1, M2  0.018       0.54      0         rails
M5      0.12        5.4       0.300     straps, vias to the SRAM rails
M6      0.288       5.4       0.513     straps
M7      0.544       21.6      5.4       straps and supply pins
======  ==========  ========  ========  ====================================

Static IR drop must stay within 3% of the supply on each rail, with each SRAM
taken at 1.5 mW. Signals are routed on M1 to M7.

9.2 Clock trees
---------------

The clk_core tree starts at a trunk buffer in the middle of the central band.
The SRAM inputs need 50 ps of hold in their only (typical) view, so the SRAM
clock pins are disconnected before the tree is built and driven after it from
a buffer at each channel mouth, fed from a higher branch, so that the macros
are clocked about 40 ps before the registers that drive them. The paths into
the macros (address, data, chip and write enables) pay for the lead at setup,
and the read paths gain it. The clk_tx tree has one branch for each stage
row. Registers at ports must lie within 5% of the period or 30 ps of their
clock's mean arrival.

10. Scan
========

There are eight chains, stitched by location after global placement, as given
in the following table. No chain mixes clocks, so no lockup latch is needed.
The reset synchronizer flip-flops are not scanned, so that they keep sampling
the pin during shift and hold its level at scan exit, and no chain ends on a
synchronizer's first stage. Every ASAP7 scan flip-flop has only an inverted
output, so each stage inverts the shifted data.

=====  ========  ==================================================
Chain  Clock     Flip-flops
=====  ========  ==================================================
0-4    clk_core  the core flip-flops in five horizontal strips of
                 equal count, each chain east along the lower half
                 of its strip and back west along the upper half
5      clk_tx    first transmit stage
6      clk_tx    second transmit stage
7      clk_reg   register-port flip-flops of clk_reg
=====  ========  ==================================================

The scan ports stand in the RTL, with scan_out tied low until stitching.
scan_en drives the clock gates' test enables and gets a buffer tree.

11. Outline change
==================

After the base block closes, the east edge moves in by 4% of the width, to
236.41 um, and utilization rises to about 53%. The reduced flow starts from the
logic of the routed base netlist, which stays frozen: taps, fill and every
buffer are taken out, and the scan-swapped, stitched flip-flops, the repaired
logic and every register name are kept. It synthesizes, swaps and stitches
nothing, and its repairs only size cells and add buffers, so that the reduced
netlist differs from the base only by sizes and buffers. The chains are traced
after placement and routing and compared with the base's chain list, flop by
flop. North, south and west pins keep their coordinates, layers and shapes,
east pins keep their order and layers on the new edge, and cells and macros
may move. The same stage scripts build both outlines, with the east edge and
the stitch as settings, and the reduced block has its own sign-off
configuration, whose frozen table compares its routed layout with the base's
for logic, ports, pin order and pins (the channel-write pins excepted, since
the east edge moves).

12. Verification
================

The reference model and the self-checking testbench are written from this
specification by a different author than the RTL. The bench runs, their
checks and the review findings they cover are listed in the review table of
the design review document. The block is flat, so the flat timing across a
hierarchy that the requirements ask for does not apply.

13. Functional ECO of release 1.1
=================================

The ECO blocks of release 1.6 carry the register acknowledge as well and
are laid out anew from synthesis (section 18). This section gives the edit
of the routed 1.0 layouts by which releases 1.1 to 1.5 made them. Its scripts
(flow/eco.tcl, eco_finish.tcl and eco_cone.tcl) stay in the tree outside the
build, and they run at commit e028d99.

Release 1.1 adds the request arming of section 2.2 to both routed 1.0 blocks
as a late functional change. The released RTL, scripts, constraints and bench
stay as they are, so that the build remakes both 1.0 databases. The RTL change
and the bench change are patches that the build applies to copies, and the
patched RTL is synthesized with the release's synthesis script; that netlist is
the reference of the ECO blocks' equivalence check. One edit script changes
each routed 1.0 database by instance name, so that the edit is the same in both
outlines:

- two flip-flops, u_reg.u_sync_reg_reset.stage1 (a flip-flop with a true output,
  so that both stages keep the RTL's polarity without an inverter) and
  u_reg.u_sync_reg_reset.stage2, clocked by the clock leaf of the request
  synchronizer's second stage, with the first stage's D on the buffered
  rst_reg_n pin net;
- one OR gate, u_reg.u_request_gate, on the inverted request net, which takes
  every load of that net but the scan input of the next flip-flop in its chain.

The new cells are placed on filler sites next to the request synchronizer, and
every other cell is locked during legalization. Only the changed nets are
routed again. Hold and slew repair may touch only those nets, and the stage
stops if a changed net misses either. The new stages stay out of the scan
chains like the other reset synchronizer stages.

The targets of the ECO are given in the following table. The run record of
release 1.1 gives the measured value of each.

===============================  =====================================================
Item                             Target
===============================  =====================================================
New logic                        two flip-flops and one gate; every buffer that repair
                                 adds counted and named
Start cells                      none removed; only cells next to the new ones moved,
                                 counted
Rerouted nets                    counted; each is a changed net or lies next to one
Scan chains                      every chain of both outlines equal to 1.0
Timing                           every release limit met in both modes at both
                                 corners; worst setup and hold of the changed cone
                                 quoted before and after
Hand-off views                   rebuilt for both ECO blocks; abstract equal to 1.0;
                                 timing model differences explained
Power-up cases                   both fail on the 1.0 RTL and pass on the patched RTL
                                 and on both ECO netlists
===============================  =====================================================

Each ECO block has its own sign-off configuration with the release's limits.
Its frozen table starts from that block's routed 1.0 layout and keeps ports,
pins, pin order, outline, placement and clock tree, with the two added clock
sinks excepted. The shift mode adds one constraint file, which takes the hold
check off the new path from rst_reg_n, and functional mode bounds that path
through the release's reset bound.


14. The 1.12 GHz grade of release 1.2
=====================================

Release 1.2 adds a second speed grade of the base block, opah_grp_fast, with
clk_core at 1.12 GHz. A 64-candidate batch of four-user groups takes 10,321
core cycles, 9.74 us at 1.06 GHz and 9.22 us at 1.12 GHz, which leaves more
of the per-TXOP window to schedulers with a tight one. The grade carries the
function of release 1.1: the 1.0 RTL with the request arming of section 2.2,
applied from the same patch to a copy, and no other change to the RTL.

The grade drops into the base block's slot. It keeps the base outline
(246.24 x 164.16 um), every pin at the same coordinates and on the same layer,
the same abstract, clk_tx, clk_reg, scan shift, both modes, the port budgets
as shares of each port's clock and every limit of the base block. What
differs is given in the following table.

=============================  =========================  =========================
Item                           Base block (1.0, 1.1)      Grade (1.2)
=============================  =========================  =========================
clk_core period                943.3 ps (1.06 GHz)        892.8 ps (1.12 GHz)
clk_core setup uncertainty     28.3 ps (3%)               26.8 ps (3%)
clk_core hold uncertainty      8 ps                       8 ps
Reset and crossing bounds      943.3 ps, both modes       892.8 ps, both modes
Scheduler port budget (45%)    424.5 ps                   401.8 ps
Channel-write port budget      471.7 ps                   446.4 ps
(50%)
Scan ports on clk_core (50%)   471.7 ps                   446.4 ps
Netlist, parasitics, layout    1.0 layout, 1.1 ECO        new layout from synthesis
                                                          at 892.8 ps
Scan chain order               1.0 chains                 re-stitched from the
                                                          grade's placement
Timing models                  views/opah_grp*.lib        views/opah_grp_fast_*.lib
=============================  =========================  =========================

The register port (clk_reg, 200 MHz) and the transmit bus (clk_tx, 1.0 GHz)
keep their budgets. The grade's constraints are files of its own: the
functional constraints of the released blocks with the core period and its
uncertainty changed, and a crossing file whose bound is the grade's core
period, which both modes source; the released blocks keep theirs unchanged.
The grade's design description names the patched RTL and clk_core at
892.8 ps, so that every bench run, gate simulation, mutant and power workload
runs at the grade's clock.

The grade's layout starts from synthesis at 892.8 ps with the release's
synthesis script and cell set, on the base floorplan: the same die, macro
field, power grid and pin placement. The eight scan chains are stitched from
the grade's own placement, with every synchronizer stage out of scan (the two
arming stages of release 1.1 among them). Each pin channel's SRAM clock leads
the registers that launch into that channel's two SRAMs, found by walking the
netlist back from their input pins, rather than the mean of all registers, so
that a channel fed from an early branch of the tree keeps its lead. Last
violations after routing would be mended by threshold swaps and sizing in
place on the routed database, as a stage of the flow; the grade's first
layout left none, so the flow has no such stage.

The targets of the grade are given in the following table. The release
notes give the measured value of each and the build it comes from.

=================================  ===================================================
Item                               Target
=================================  ===================================================
Setup, functional mode             SS, 892.8 ps with 26.8 ps uncertainty and 5% OCV,
                                   worst slack at least 0, TNS 0
Setup, shift mode                  SS, as released (100 MHz)
Hold, both modes                   FF, 8 ps uncertainty, worst slack at least 0
Port budgets, port register skew   as the limits give
SLVT share                         at most 25% of cells
Cells and utilization              counted, in the base outline
IR drop                            at most 3% with 1.5 mW per SRAM, at the grade's
                                   power
DRC, LVS                           as released
Pins, pin order, outline           equal to the base block's (frozen comparison)
Abstract                           equal to the base block's but for its first line
Bench goals                        batch at most 10,600 cycles, latency at most 256
                                   cycles, at the grade's clock
=================================  ===================================================

Release 1.2 built the grade in the base outline only; release 1.3 adds it in
the reduced outline (section 15).


15. The 1.12 GHz grade in the reduced outline, release 1.3
==========================================================

Release 1.3 adds opah_grp_fast_reduced, the grade of section 14 laid out in
the reduced outline of section 11 (236.41 x 164.16 um), so that an SoC with
the reduced slot can take the faster clock. It is to the grade what the
released reduced block is to the base block. Its outline and all 925 pins
equal the released reduced block's, so its abstract equals that block's but
for its first line, and it drops into the reduced slot. Its function is that
of release 1.1, and its clocks, constraints, design description and limits
are the grade's, unchanged: no constraint file is copied for it.

The netlist is the logic of the grade's routed netlist, frozen, by the reduced
flow of section 11: taps, fill and every buffer are taken out, the
scan-swapped, stitched flip-flops, the repaired logic and every register name
are kept, nothing is synthesized, swapped or stitched, and repair only sizes
cells (threshold swaps included) and adds buffers. The chains are traced after
placement and after routing and compared with the grade's chain list, flop by
flop, so the chain order is the grade's and not the released reduced block's.
The floorplan is the grade's with the east edge at the reduced setting, by the
same scripts; the grade moved no macro, so the macro field and every pin come
out where the released reduced block has them. The layout settings are the
grade's: each SRAM channel's clock lead counts from the registers that launch
into that channel, and the eight synchronizer stages stay out of scan. The
clock trees are built new, and a timing ECO stage on the routed database
would follow only if routing left violations.

The sign-off configuration holds the block to the slot and the logic to the
grade. Its frozen table compares the routed layout with the released reduced
block's and keeps ports, pins, pin order and outline with no exception, which
puts the north, south and west pins at the base coordinates and the east pins
at the released reduced block's. Its reference netlist is the grade's hand-off
netlist (its final netlist without taps and fill), with the scan declared as
present at the synthesis stage, so that the equivalence compares the scan too.
Its views (abstract, SS and FF timing models) are rebuilt from the layout and
compared with the committed ones.

The netlist is frozen, so synthesis is not a lever for timing. If setup at SS
misses, the attempts are threshold and drive changes on the frozen netlist,
the clock trees, placement of the critical units and the timing ECO on the
routed database; after three different, well-founded attempts the best figure
and what limits it stay in tb/pending and the README, the release goes on
with the best routed database, and the README and the integration notes say
that the reduced grade is not signed off. A miss of the frozen pins, pin order
or outline, of the equivalence with the grade's netlist, or of a released
configuration is never left open. The transmit bus inputs' hold counts from
the port budgets' reference register on one stage branch of clk_tx while the
first stage captures on the other; should that hold get thinner in the
reduced outline, the fix belongs in the clk_tx tree (both branches balanced,
as a setting whose default keeps the released layouts), not in hold buffers
on the 288 bus inputs.

The targets of the reduced grade are given in the following table. The
release notes give the measured value of each and the build it comes from.

=================================  ===================================================
Item                               Target
=================================  ===================================================
Setup, functional mode             SS, 892.8 ps with 26.8 ps uncertainty and 5% OCV,
                                   worst slack at least 0, TNS 0
Setup, shift mode                  SS, as released (100 MHz)
Hold, both modes                   FF, 8 ps uncertainty, worst slack at least 0
Port budgets, port register skew   as the limits give; every clock's port registers
                                   within the bound of section 9.2
SLVT share                         at most 25% of cells
Cells and utilization              counted; about 53% of 38,809 um2
IR drop                            at most 3% with 1.5 mW per SRAM, at the block's
                                   power
DRC, LVS                           as released
Pins, pin order, outline           equal to the released reduced block's (frozen
                                   comparison); north, south and west pins thereby
                                   at the base coordinates
Abstract                           equal to the released reduced block's but for its
                                   first line
Logic and scan                     equivalent to the grade's netlist, scan included;
                                   chains equal to the grade's, flop by flop
Bench goals                        as the grade: batch at most 10,600 cycles, latency
                                   at most 256 cycles, at the grade's clock
=================================  ===================================================

16. Low-power block for the reduced slot, release 1.4
=====================================================

Release 1.4 adds opah_grp_lp_reduced, a block for the reduced slot with the
function of release 1.1, clk_core at 1.06 GHz and every other clock, mode,
limit, pin and the outline of the released reduced ECO block, at a much lower
power on the sustained workload. Its netlist, chains, layout and timing
models are new. Its abstract equals the released reduced block's but for its
first line, so it drops into the same slot.

16.1 Where the power goes
-------------------------

The released reduced ECO block draws 114.0 mW on the workload at the typical
corner (release 1.3 run of that configuration). The split is given in the
following table.

==============================  ========  =============================================
Part                            mW        Cause
==============================  ========  =============================================
SRAM, fixed                     30.0      1.5 mW per macro, added to all 20
SRAM, clock pins                57.0      1.345 pJ per edge, rise and fall, on every
                                          core cycle whether or not the macro is
                                          selected (2.85 mW per macro)
SRAM, other pins and leakage    2.6       from the macros' typical view
Flip-flops                      10.4      7,461 flip-flops, 6,700 or so of them clocked
                                          on every core edge
Clock network                   4.5       425 buffers
Other logic                     9.4
==============================  ========  =============================================

A channel bank is selected in about one cycle in 24 (chip-enable duty 4.2%),
the SNR memory in one in three (32.1%), the user table in 2.1% and the queue
and result buffer in 1.0% of the cycles. Apart from the channel-word gate and
the two transmit bus stages, no register is clock-gated, although many
register groups load a few times per candidate or per batch.

16.2 Change
-----------

The clocks are gated by use in one RTL patch (the clock gating patch in eco/),
applied to a copy after the release 1.1 patch. The released RTL, the testbench
and the release 1.1 patches stay as they are.

Each SRAM wrapper clocks its macro through a clock gate (the clock_gate
wrapper) enabled by the macro's chip enable of that cycle, with scan_en on its
test enable, as the block's other gates. The gating rests on one property of
the macros: at a rising clock edge with ce_in low, a macro writes no word and
its rd_out holds. With it the function at every port is unchanged and no
bench change is needed. The property holds for the macro models of the bench,
and a formal proof checks it on each of the three models as they stand
(``make macro_ce_proof``, which must also fail on a copy whose read port loads
without chip enable). A macro view that breaks the property would break the
equivalence of section 16.6. A gate held open, or enabled more widely than the chip enable, would
also change nothing at the ports and would cost about 2.8 mW per macro, so the
project's own SRAM gating check reads the sign-off's per-instance power of
the final netlist and holds each macro to its gated figure: the fixed 1.5 mW,
its leakage and pin power, and its clock-pin energy at the core clock times its
chip-enable duty, with a margin of 10% of that gated part plus one point of
duty. The check fails on the released reduced ECO block.

Register groups of 16 or more flip-flops whose load enable is low in most cycles
run on a clock gate in place of their hold multiplexer. The groups were ranked
by the saving that the per-instance power and the activity of the workload
give (flip-flop clock-pin power times one less the duty, less the gate); the
ones gated are given in the following table, with the duty of their enable.

========================================  ========  ======  ====================
Group                                     Flops     Duty    Gate
========================================  ========  ======  ====================
Solver registers written in phase 1       353       0.100   u_cg_phase1
Sequencer context, slot 0 and slot 1      2 x 180   0.003   g_ctx[c].u_cg_ctx
Active thresholds                         168       0.000   u_cg_active
Vector registers 0 to 3                   4 x 128   0.080   g_vreg[v].u_cg_vreg
Airtime products                          100       0.010   u_cg_product
Solver registers written in phase 0       117       0.100   u_cg_phase0
Solver registers written in phase 6       114       0.100   u_cg_phase6
Solver registers written in phase 2       93        0.100   u_cg_phase2
Solver registers written in phase 9       90        0.100   u_cg_phase9
Channel staging register                  130       0.319   u_cg_stage
========================================  ========  ======  ====================

Three rules hold for every register gate. The best score and the best-group
word keep their multiplexers, because they load on the tracker's compare
result, and a gate enable on that one-cycle loop would end earlier than a
flip-flop's data pin by the gate's delay, its subtree and the latch setup. The
enable includes the domain's synchronized reset (load or not reset), so the
gate is open during reset and a gated register still takes its synchronous
reset; a register without reset loads its data input during reset, which no
output reads before the register is loaded again. No port register is gated.

16.3 Implementation
-------------------

The patched RTL is synthesized at 943.3 ps with the release's script and cell
set, with the instantiated gates kept. The floorplan is the released reduced
block's (east edge at 236.41 um, the same macro field and every pin at its
coordinates and layer), built from synthesis by the same scripts with the
reduced east edge. The flip-flops are swapped and stitched into eight new
chains, with the eight synchronizer stages out of scan.

Before the clock trees are built, each SRAM gate's clock pin, not the macro's,
is taken off clk_core, and the gate is moved beside its channel buffer at the
channel mouth. After the trees, each channel's dedicated buffer drives the two
gates of its macro pair. The synthesized gate (ICGx1) delays the macro clock by
about 70 ps at the fast corner on the macro's 25 fF clock pin, which would turn
the lead negative, so the tree step sizes each SRAM gate to ICGx4DC (about
18 ps). The lead is measured at the macro's clock pin, gate delay included, and
counted from the mean arrival of the registers that launch into the channel.
The register gates are placed with their registers and balanced with the rest
of the tree by the tree builder.

The gate's enable is the macro's chip enable, captured by the gate's clock,
which arrives the lead plus the gate's delay before the launching registers.
Its setup slack is therefore the chip-enable path's slack at the macro less
the gate's delay and the difference of the two setup times. In the released
reduced ECO block the worst chip-enable slack at SS is 142 ps (result buffer,
from the sch_res_ready input) and every other macro's is 202 ps or more, while
the gate's setup time at SS is about 70 ps, so the gate enables are expected to
keep more than 50 ps of slack.

The frozen table compares the routed layout with the released reduced block's
routed database and keeps ports, pins, pin order and outline with no exception.
Equivalence compares the final netlist with the block's own synthesized
netlist, scan inserted at the layout stage, and with the patched RTL; the clock
gates are proved as enables.

16.4 Power estimate
-------------------

The gated SRAM clock energy is 2.85 mW per macro times its chip-enable duty:
16 x 0.042 x 2.85 = 1.9 mW for the channel banks, 0.9 mW for the SNR memory and
0.1 mW for the other three, 2.9 mW in all against 57.0 mW. The SRAMs then take
30.0 + 2.9 + 2.6 = 35.5 mW. The register gates remove about 2 mW of flip-flop
clock power and some of the leaf clock buffers' switching, so the logic takes
about 22 mW. The estimate is 56 to 61 mW, and the target is at most 65 mW on
the same workload and window as the released blocks, a cut of 43%. It rests on
the SRAMs' typical-only view and is an estimate, as is every SRAM power figure
of the project.

16.5 Targets
------------

The targets of the low-power block are given in the following table. The
README gives the measured value of each and the build it comes from.

=================================  ===================================================
Item                               Target
=================================  ===================================================
Power on the workload              at most 65 mW at TT (estimate, section 16.4)
Setup, functional mode             SS, 943.3 ps with 28.3 ps uncertainty and 5% OCV,
                                   worst slack at least 0, TNS 0
Setup, shift mode                  SS, as released (100 MHz)
Hold, both modes                   FF, 8 ps uncertainty, worst slack at least 0
Port budgets, port register skew   as the limits give; every clock's port registers
                                   within the bound of section 9.2
SLVT share                         at most 25% of cells
Cells and utilization              counted; about 53 to 54% of 38,809 um2
IR drop                            at most 3% with 1.5 mW per SRAM
DRC, LVS                           as released
Pins, pin order, outline           equal to the released reduced block's (frozen
                                   comparison)
Abstract                           equal to the released reduced block's but for its
                                   first line
Logic                              equivalent to its own synthesized netlist and to
                                   the patched RTL
SRAM gating                        each macro within its gated figure (section 16.2)
Bench goals                        batch at most 10,600 cycles, latency at most 256
                                   cycles
=================================  ===================================================

If the power goal or setup at SS misses, each may take three different,
well-founded attempts. After that the best figure and what limits it stay in
tb/pending and the README, the release goes on with the best routed database,
and the README and the integration notes say that the block is not signed off.
A miss of the frozen slot, of equivalence or of a released configuration is
never left open.

16.6 Equivalence with release 1.1
---------------------------------

The gated RTL is proved equal to the release 1.1 RTL unit by unit, with the
register acknowledge of section 18 in both from release 1.6, in
functional mode (scan_en and scan_mode at 0), with every register clock gate
taken as the load enable of its registers (``make a0_cg_proof`` for the
tapeout block and ``make lp_reduced_cg_proof`` for the low-power block). A
proof of the whole block at once ended without an answer (the tool notes in
tools/), so each module that the clock gating patch changes is proved against its
release 1.1 version: the three SRAM wrappers, airtime_score, chan_store,
gram_engine, group_seq, reg_if and ginv_solver. Each unit takes three proofs
of the equivalence tool, and each must end equivalent:

=========  =================================================================
Proof      Claim
=========  =================================================================
golden     the release 1.1 unit's netlist equals its RTL, from reset
gating     that netlist equals the gated unit's netlist register by
           register, with every reset input held inactive and each clock
           gate taken as the enable of its registers
candidate  the gated unit's netlist equals its RTL, from reset
=========  =================================================================

The gating proof shows that the two netlists, once in the same state, stay
in the same state and give the same outputs in every cycle without reset.
After a reset the registers with a reset agree, and a register without one
may differ, since the gated unit loads it during reset. The table of
registers without reset in section 2.2 gives the guard of each, a valid bit,
a load by the schedule before the first read, or a value forced to zero, so
no such register changes what the block's ports show, and runs that start
with one reset agree there. This step is reasoning on the design, not a
proof of the tool. ``make a0_noreset_table`` holds the table to the
registers of the RTL and ``make a0_reset_margin`` measures its schedule
margins, but neither proves a guard. A fourth proof compares
the release 1.1 RTL with the gated netlist from reset, with the reset free
after the first, and is reported but not required. It holds for the SRAM
wrappers, airtime_score and reg_if. It fails for chan_store, gram_engine, group_seq and ginv_solver,
whose gated registers without reset load their data input during a later
reset, as section 2.2 allows. Such a register is an output of the unit, so
the difference shows at the unit's port, and only the bench's reset runs
cover the block after a reset in mid-operation.

The SRAM clock pins differ by design. Before the proofs a script checks that
every macro of the gated unit is clocked through one clock gate whose enable
is the net on the macro's ce_in and whose test enable is the held scan
enable, and that every macro of the release 1.1 unit runs on the clock. The
clock pins are then left open in both, so that ce_in, we_in, addr_in and
wd_in are compared in every cycle and rd_out is the same box output. This
rests on the macro property of section 16.2. The top holds only instances and
wiring, and a token comparison shows that it differs from release 1.1 only
by the scan enable connections of the changed units. The check must fail on
a copy of the gated RTL whose airtime product gate lacks its second pipeline
step, and on a top with one chip enable swapped. The tapeout block's REVISION
read returns 0 at 0x003, as release 1.1 does at an unlisted address, and
reg_if is proved with it.

17. Tapeout block of the reduced slot
=====================================

Release 1.5 adds opah_grp_lp_reduced_a0, the database of the reduced slot
that goes to tapeout. It is named A0 for base layers A and metal revision 0.
Its function, clocks, modes, limits, pins and outline are those of the
low-power block of section 16, and its abstract equals the released reduced
block's but for its first line, so it drops into the same slot. It differs
from the low-power block by three additions in the base layers, which let a
later revision in metal alone fix a logic error and report itself to
software:

- groups of spare cells spread over the core (sections 17.1 and 17.2),
- decap cells in the row gaps (section 17.3),
- the read-only REVISION register, whose bits are tie cells, each with a tie
  of the other value beside it (section 17.4).

The RTL is the low-power block's patched RTL with the REVISION patch in eco/
applied on top. It is synthesized at 943.3 ps with the release's script and
cell set and laid out anew on the released reduced block's floorplan by the
low-power block's flow, with two more steps. The spare groups and the
REVISION partner ties are added after global placement and the scan stitch,
ahead of repair and legalization, and the decap cells after global routing
and antenna repair, ahead of detailed routing. The chains, clock trees and
timing models are new.

17.1 Spare cells
----------------

Every group holds the cells given in the following table. The mix gives
inverters, a buffer, two-input and complex gates and two scan flip-flops for
small logic fixes. One TIEHIx1 and one TIELOx1 tie every input of the group.
The NAND2 and AOI22 inputs are tied high and all other inputs low, so each
spare output sits at a defined level and each spare flip-flop is in
functional mode with its scan enable low. The outputs are left open.

=============  =====  ==========  =====================
Cell           Count  Width (um)  Inputs tied
=============  =====  ==========  =====================
INVx2          2      0.216       low
BUFx4          1      0.378       low
NAND2x1        2      0.324       high
NOR2x1         2      0.324       low
AOI22x1        1      0.540       high
OAI22x1        1      0.540       low
XOR2x1         1      0.648       low
SDFHx1         2      1.350       low (D, SI, SE)
TIEHIx1        1      0.162
TIELOx1        1      0.162
Group          14     6.858
=============  =====  ==========  =====================

The cells of a group stand in one row, 6.858 um x 0.27 um = 1.85 um2
(127 sites). The spare flip-flops are clocked by clk_core from the clock
tree and are kept out of the scan chains. A revision that takes one into use
therefore needs no clock wiring, and the tree has already been balanced with
it.

17.2 Spare placement and reach
------------------------------

The core is cut into tiles of 20 um, counted from its lower-left corner.
Every tile with rows holds standard cells (taps at least, and port buffers
along the die edges once the clock tree stage has added them), so each gets
one group after global placement. The group is placed at the centre of the
tile's row area, moved onto the nearest row: the tile's centre where rows
cover the whole tile, and the middle of the strip where rows leave a strip
beside the macros or along the die edge. Its cells start as two short lines
of about 3 and 4 um around that point and are then legalized with the rest
of the design.

A point of a full tile lies at most 20 / sqrt(2) = 14.1 um from the tile's
centre, so the reach bound is 15 um, centre to centre and Euclidean, which
leaves about 1 um for legalization. Each logic cell of the final database
must have a spare of each type within that distance, and the spare check
measures it per cell and per type.

The reduced core is 236.41 x 164.16 um, or 12 x 9 = 108 tiles with the last
column and row cut short, and rows reach into 87 of them, through the
channels between the macros and along the die edges. The block therefore
has 87 groups, 1,218 spare cells and 161.1 um2 (0.42% of the 38,809 um2
core), against an estimate of 50 to 60 groups that counted the central band
of logic only. The measured reach and the counts are given in the README.

17.3 Decap
----------

Decap cells are placed after global routing and antenna repair and before
detailed routing, so the router sees their M1 shapes as blockages. Each row
gap takes the widest of DECAPx10, DECAPx6, DECAPx4, DECAPx2 and DECAPx1 that
fits, widest first, and the supply connections are then made again. Gaps
under 4 sites, the width of DECAPx1 (0.216 um), are left to the fillers,
which are placed after detailed routing as in the released blocks.

The kit has no Liberty view of the decap cells, so their leakage is not in
the sign-off's power figure. It is estimated instead (``make
a0_decap_leakage``): each size is simulated at a DC operating point with the
kit's cell netlist and BSIM-CMG models at the power figure's corner (TT,
0.7 V, 25 C), and its supply current is multiplied by the count that the decap
stage placed. The estimate for the layout of release 1.6 is given in the
following table.

====================  ======  ================  ==========  ==========
Cell                  Count   Per cell (pA)     Total (nA)  Power (nW)
====================  ======  ================  ==========  ==========
DECAPx10              37,645  23.53             885.9       620.1
DECAPx6               4,805   14.21             68.3        47.8
DECAPx4               4,593   9.32              42.8        30.0
DECAPx2               6,610   4.66              30.8        21.6
DECAPx1               5,074   2.39              12.1        8.5
Total                 58,727                    1,039.9     728.0
====================  ======  ================  ==========  ==========

The decap cells add about 0.73 uW, almost all of it gate current, to the
57.21 mW of the recorded sign-off, or 0.0013%. The same simulation of
INVx1 reads 1.3 to 1.5 times below its Liberty leakage, so the figure may be
low by that factor, which leaves it near 1 uW. It is an estimate outside the
sign-off, at TT and 25 C only, without layout parasitics.

17.4 REVISION register
----------------------

REVISION is a read-only register at address 0x003 of the register port (the
interface document, section 3). Its fields are given in the following table.

=====  ====================  ========
Bits   Field                 A0 value
=====  ====================  ========
31:8   zero                  0
7:4    base-layer revision   0 (A)
3:0    metal revision        0
=====  ====================  ========

A0 reads 0x00000000. Each of the eight bits comes from a kit tie cell
(TIEHIx1 or TIELOx1) behind the wrapper rev_tie, which synthesis keeps, so
no constant enters the read multiplexer and each bit is set by one wire.
Each bit's tie gets a tie of the other value, rev_partner_<k> for bit k,
which must lie within 5 um of it. A metal revision changes bit k by moving
the load of the bit's tie to rev_partner_<k>.

A read path wired to the wrong tie, or to none, also reads 0, as an unlisted
address does, so neither the bench nor the equivalence check can tell it
from a correct one. The netlist revision test therefore makes eight metal
edits on a copy of the final netlist, one bit at a time, and a read of
REVISION after edit k must return 1 << k. The bench case of the revision
register reads REVISION after reset and after writes, which it must ignore.

17.5 Metal-only change
----------------------

A metal revision of A0, A1 first, changes the metal layers only and follows
these steps:

1. It starts only from an A0 database whose base-layer digest matches the
   committed one.
2. Only wires, vias and the connections of existing cells change. Spare
   cells and partner ties are taken into use by rewiring, and no cell is
   added, removed, moved, resized or swapped, fill included.
3. The revision's sign-off runs the frozen comparison with ``base_layers``
   against A0's final database, which must hold the same cells in the same
   places.
4. The base-layer digest is checked again after the change.
5. Bit k of REVISION is changed by moving its load from the bit's tie to
   rev_partner_<k>, so A1 sets bit 0 and reads 0x00000001.

The digest of A0's base layers covers every cell and macro of the final
database with its master, place and orientation, fill included. It is
committed with the script that writes it, and the release run must
reproduce it at the pinned thread count. A
difference means the database is not the one that was released.

17.6 Targets
------------

The targets of the tapeout block are given in the following table. The
README gives the measured value of each and the build it comes from.

=================================  ===================================================
Item                               Target
=================================  ===================================================
Setup, functional mode             SS, 943.3 ps with 28.3 ps uncertainty and 5% OCV,
                                   worst slack at least 0, TNS 0
Setup, shift mode                  SS, as released (100 MHz)
Hold, both modes                   FF, 8 ps uncertainty, worst slack at least 0
Port budgets, port register skew   as the limits give; every clock's port registers
                                   within the bound of section 9.2
IR drop                            at most 3% with 1.5 mW per SRAM
SLVT share                         at most 25% of cells
DRC, LVS                           as released
Power on the workload              at most 65 mW at TT (estimate, section 16.4)
Cells and utilization              counted; about 53 to 55% of 38,809 um2
Pins, pin order, outline           equal to the released reduced block's (frozen
                                   comparison)
Abstract                           equal to ``views/opah_grp_reduced.lef`` beyond its
                                   first line
Logic                              equivalent to its own synthesized netlist and to
                                   its RTL
Clock gating                       every changed unit equal to release 1.1 from reset
                                   (section 16.6); the top's wiring as release 1.1
                                   but for scan enables; the macro property of
                                   section 16.2 proved on each model
Decap leakage                      estimated at TT (section 17.3); no limit
Bench goals                        as released: batch at most 10,600 cycles, latency
                                   at most 256 cycles
Spare cells                        one group in every tile that holds logic cells,
                                   with the mix of section 17.1; every logic cell
                                   within 15 um of a spare of each type
REVISION read path                 reads 1 << k after the edit of bit k, for each of
                                   the eight bits; each partner within 5 um
Base-layer digest                  reproduced by the release run
=================================  ===================================================

Every limit holds at both corners in both modes. A setup or power miss of
A0 lies in the base layers and could never be closed by a metal revision, so
A0 keeps no row in tb/pending at release, setup and power included, and a
block that cannot close is not released. A miss of the frozen slot, of
equivalence or of a released configuration is never left open either.

18. Register acknowledge, releases 1.6 and 1.6.1
================================================

Release 1.6 changes the register port of every block built from the release
1.1 function: both ECO blocks, both grades, the low-power block and the
tapeout block. reg_ack then answers only the current request, from power-up
in any clock order and after any reset of either domain at its minimum
length. The change is the register acknowledge patch in eco/, which applies
to the release 1.1 RTL, and section 2.2 describes the port as it then works.
The ECO blocks and both grades take the patched RTL as it is, and the
low-power and tapeout blocks take it under their own patches. Each of the six
blocks is synthesized and laid out anew by its own flow, so its netlist,
chains, clock trees and timing models are new, and so is the tapeout block's
base-layer digest. The ECO blocks are laid out from synthesis in the base
and the reduced outline by the base's stage scripts, with the 1.0 blocks'
pins and outline. The metal-only path of section 17.5 cannot carry the
change, because it needs seven new clk_reg flip-flops and the spare
flip-flops hang on the clk_core tree. Pins, outlines, abstracts, limits and
REVISION (A0 reads 0x00000000) are unchanged, and so is every target of
sections 13 to 17. The copy of rst_core_n in clk_reg stays out of the scan
chains like the other copies of reset pins, so ten synchronizer stages are
kept out.

Release 1.6.1 makes the same change in the two 1.0 blocks. Their RTL is the
released RTL with the form of the patch for the release 1.0 function, which
eco/ holds beside the first. It differs only in that the release 1.0
function has no request arming, so there is no clk_core copy of rst_reg_n to
gate the request with. Both blocks are synthesized and laid out anew by the
base flow, the reduced block again from the routed base block, so their
netlists, chains, clock trees and timing models are new. Pins, outlines,
abstracts and limits are unchanged. The copy of rst_core_n in clk_reg stays
out of the scan chains, so eight synchronizer stages are kept out. No block
asks its master for a rule at the register port beyond the reset length.

Without the request arming the 1.0 blocks keep one power-up rule, which the
integration notes give in their section on reset: clk_reg runs its first 4
cycles with rst_reg_n low before rst_core_n is released. Otherwise the
request register and the levels it depends on in clk_reg can take random
values while a core out of reset watches the request, and the core can see
the request low and then high before the clk_reg reset clears it, and
perform an access that no master made. Of the three power-up cases of the
register acknowledge, the one whose request is high from before the core
reset until the clk_reg reset clears it passes on both 1.0 netlists. The
one whose clk_reg starts after the core reset and the one whose clk_reg
side powers up looking ready and idle with the master's write held fail on
both, as they must. That the order rule is enough follows from the RTL and
was not simulated.

``make reg_ack_bench`` runs the register port's reset and power-up cases on
the RTL of the 1.0 blocks and of the low-power and tapeout blocks, and
``make reg_ack_bench_bad`` runs them on the released RTL of release 1.0, the
release 1.1 RTL and the tapeout RTL without the patch, each of which must
fail. The ECO blocks and the grades share the release 1.1 RTL with the patch,
which the low-power RTL contains under its clock gating, and the gating
proof of section 16.6 takes that RTL as its golden.
