..
   ==============================================================
   verification_first.rst   First bench, coverage and mutant runs
   ==============================================================

==================================
First bench, coverage and mutants
==================================

The bench was run through the sign-off command on the complete RTL
(``signoff run signoff/opah_grp.toml --only lock,design,bench``). All
runs passed in about 30 s of bench time, with the figures given in the
following table.

=====================  =======  ======
Figure                 Value    Goal
=====================  =======  ======
bench_batch_cycles     10,321   10,600
bench_latency_cycles   240      256
=====================  =======  ======

The batch figure counts from the first acceptance of a 64-candidate
batch of four-user groups to the handshake of its best-group word, with
the result port ready. It equals 63 x 160 + 241, so the engine ran the
batch with no bubble, and the latency of the last candidate is one
cycle over the idle latency.

The coverage run (``--only lock,design,bench,coverage``) passed its three
items, lines and branches above 90%, with 72 points in constant
functions or switched-off code not counted.

The first mutant run (``--only lock,design,bench,mutants``, default
draw) caught 25 of 30 mutants over all modules, against a bar of 26, and
17 of 20 in control logic, against 14. It took 234 s. The survivors were:

=====  ===========================================  =============================================
No.    Mutant                                        Answer
=====  ===========================================  =============================================
14     solver scaling saturation constant, bit 4     unreachable for a Gram matrix: the scaled
                                                     column entry stays below 2^16
18     reset of the waiting channel word lost        the specification did not say whether a
                                                     waiting word survives a core reset; it now
                                                     says the word is dropped, and a test follows
22     sign of user 3's effective SINR stuck at 0    test=solver added
23     bit of the solver's cross-term operand        test=solver added
29     select of the solver's cross-term operand     test=solver added
=====  ===========================================  =============================================

The run test=solver sets each user's SNR so that its mean over the
subbands sits on a dense threshold ladder, so that a single-step loss
error on any subband changes the MCS. The mutant run is repeated after
the new tests, and its result is in the mutant record that follows it.
