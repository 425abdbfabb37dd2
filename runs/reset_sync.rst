..
   ==============================================================
   reset_sync.rst   Resets sampled at clock edges, and its checks
   ==============================================================

=======================================
Resets sampled at clock edges (DR-19)
=======================================

1. Cause and change
===================

Each reset used to assert through the asynchronous clear of its two-stage
synchronizer, and the synchronizer output gates the handshake outputs
(chw_ready, sch_cand_ready, sch_res_valid, reg_ack, txb_out_valid). These
outputs could therefore fall at any moment, inside a running neighbour's
setup window. Every port is timed on the clock of the reset that gates it,
so the fix samples the assertion as well as the release: the synchronizer is
two plain flip-flops of the domain's clock with no clear, the scan_mode
bypass of kept cells stays, and the outputs now change only after a rising
edge of their own clock, on a register-to-output path that the port budgets
time.

The changed specification (section 2.2 and the interface document) was
worked through the reset cases before the RTL was written, and the findings
are DR-20 to DR-27 of the design review. Two cases failed there and were
settled before the RTL change: a stale acknowledge after a short core reset
(DR-21, settled by the master's rule of section 2.2) and a capture of
request fields in the middle of their clear (DR-22, settled by taking the
reset off those three registers).

The first synthesis of the change put the second stage's fanout on the
worst path of the netlist::

    Note: [FLOW-046] the latest path runs from u_rst_core.stage2$_DFF_P_/QN to chw_ready

The gated outputs now take their own kept AO22 cell (``u_gate``), away from
the reset tree of the registers. The stages stay plain flip-flops outside
the scan chains: the flop swap leaves them by name and stops unless it finds
all six. The constraint check of placement listed the first stages as
unconstrained endpoints, although the reset pins' maximum delay bounds them,
so the check now accepts an endpoint that a maximum delay alone times, and a
case without that bound must fail it (make check_constraints_bad).

2. Checks
=========

The checks of the change are given in the following table. Each was run on
the build of commit ad659be with the flow edits of that day (all stages
to the routed block), and again in the whole sign-off of the release record.

=========================================  ===========================================  ========
Check                                      What it shows                                 Result
=========================================  ===========================================  ========
Bench, 12 runs (sign-off bench group)      outputs low after edge 2, no change           pass
                                           between edges, lost words of edges 1 and 2,
                                           first transfer at edge 3, resets over every
                                           cycle of a register transfer, random
                                           power-up at 4 cycles
Same runs on the pre-change RTL            reset_core, reset_txreg, reset_all,           fail
                                           reset_hs and reset_start fail ("output
                                           changed between clock edges")
Four-state netlist simulation              from X, 4- and 11-cycle resets, outputs       pass
                                           only after own rising edges
Same on the c08cdd6 netlist                sch_cand_ready and chw_ready fall at the      fail
                                           pin's edge
Scan shift with each reset asserted        reset values unloaded, 37,265 bits shifted,   pass
                                           scan exit unchanged at scan_mode low
Synchronizer chain check                   no stage in a chain, one load on each first   pass
                                           stage
Crossings (sign-off)                       reset pins as synchronisers, 10 of 10          pass
=========================================  ===========================================  ========

Every project check has a bad case that fails: reset_sim_bad (reg_ack cut),
reset_sim_pin_bad (sch_cand_ready gated by the raw pin), scan_shift_bad,
scan_shift_stage_bad (second stage's input tied low), chain_sync_bad (four
cases) and check_constraints_bad.

3. Mutants and the result port
==============================

The bench gained a result-port run (test=resport) and a power-up run
(test=reset_start). The old runs txb and model were folded into reset_txreg
and latency to stay within the twelve runs the sign-off allows. The mutant
survivors of the freeze record were taken as follows.

=======  ===============================================  ====================================
Mutant   Change                                           Result
=======  ===============================================  ====================================
93       '!done' stuck at 1 in the register port's idle   killed by test=regport: reg_ack still
         state                                            high five clk_reg cycles after reg_req
                                                          fell
103      read_pending stuck at 1 in the result buffer's   killed by test=resport: the spare word
         stage_full (now drawn as 105)                    did not follow a stall with no gap
18       wr_pending of the channel port without reset     killed by test=reset_core: a word left
         (drawn after the change)                         on the bus through a reset was written
92       m_valid stuck at 1 in the airtime stage's        survives every run; see below
         capture
14       a saturation constant of the solver              survives; unreachable by the bound
                                                          of specification section 4.3
=======  ===============================================  ====================================

Mutant 92 makes the airtime stage capture its inputs in every cycle, not
only with m_valid. A candidate's context slot is rewritten only when the
candidate two places later starts, after its result word has been formed,
and the mapper holds its outputs until its next valid, so no port can tell
the two apart. An equivalence run of the synthesized mutant against the
unchanged RTL gave exit 1, not equivalent, at the result memory's write data
in a trace that never writes a result, because the tool compares a macro's
inputs in every cycle, enable or not. The unchanged RTL against itself with
the same job gave exit 2, no answer, after 884 s. Neither run proves or
refutes the argument, so mutant 92 stays listed as a survivor.
