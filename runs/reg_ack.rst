.. ==============================================================
   reg_ack.rst   Run record: register acknowledge of release 1.6
   ==============================================================

==========================
Register acknowledge (1.6)
==========================

In every released block the register port's acknowledge was a synchronized
copy of the core's done level, so a done that belonged to no current request
reached reg_ack. Two cases showed it. A clk_core that starts after the
clk_reg reset, with done powered up high, gave reg_ack before any request,
and the first access took it with random read data (DR-54). A core reset
during the acknowledge of an access let the core perform the access again
from the request still synchronized high, and its done then acknowledged the
master's next access with the old read data (DR-21, which the specification
had answered with an 8-cycle rule for the master).

The register acknowledge patch (``eco/reg_ack.patch``) mends the cause in
reg_if, on the release 1.1 RTL. A clk_reg register, request_out, takes the
request to the core only while the core shows core_ready (it has seen the
request low since its last reset), is neither engaged nor done, and a clk_reg
copy of the rst_core_n pin is high. It falls on the answer, or when
core_ready falls, and reg_ack follows the answer alone. The core's request
synchronizer has no reset, so the core sees the request's real level in its
first cycle after its own reset, and its read data keeps its value through a
core reset. The specification, sections 2.2 and 18, gives the port as it now
works. The six blocks built from the release 1.1 function carry the patch and
were synthesized and laid out anew: both ECO blocks, both grades, the
low-power block and the tapeout block. The two 1.0 blocks keep the 1.0 port.

Cases
-----

``make reg_ack_bench`` and ``make reg_ack_bench_bad`` run four cases
(``eco/reg_ack_bench.patch``, ``scripts/reg_ack_bench.sh``) on the low-power
and tapeout RTL, which must pass, and on the 1.0, release 1.1 and unpatched
tapeout RTL, which must fail on a register-port check. A watch on the port
checks that every access is acknowledged once, only while reg_req is high,
after it was performed, and that reg_rdata changes only at a read's
acknowledge. The results at commit ebf0d67 are given in the following table.

======================  ==================  ======================================================
Case                    Patched RTL         Released and unpatched RTL (first failure)
======================  ==================  ======================================================
reg_late_core_read      pass                fail, 45 port failures; 60.4 ns, reg_ack before any
                                            request
reg_late_core_write     pass                fail, 45; 60.4 ns, reg_ack before any request
reg_core_reset_sweep    pass                fail, 556; rst_core_n at core cycle 5 of a read,
                                            reg_ack falls with reg_req high
reg_reg_reset_busy      pass                fail, 12; 4178.1 ns, the follow-up read acknowledged
                                            by the unfinished COMMIT's done
======================  ==================  ======================================================

The sweep puts a 4-cycle rst_core_n, rst_reg_n or both at every core cycle
from the rise of reg_req to 16 cycles past the fall of reg_ack of five kinds
of access (about 2,100 trials) and follows each reset with an access in the
first clk_reg cycle after it. On the released RTL its rst_core_n trials fail
between core cycles 5 and 37, and its rst_reg_n and both-resets trials pass.
reg_reg_reset_busy was added because a copy of the patched reg_if without
the engaged guard passed the first three cases. At the block's clocks an
access keeps the core out of IDLE for 6 core cycles at most, far inside a
clk_reg reset, so the case slows clk_core to a 200 ns period around the
COMMIT that the reset meets and checks that the core is still busy when the
reset ends. The copy without the guard fails it.

The release 1.1 power-up cases deposit a held request into req_in, which no
longer reaches the core, so they failed their own setup check on the patched
RTL, and on the netlists they did not compile (the request synchronizer's
flops have new names). ``eco/powerup_ack.patch`` deposits the request where
it now reaches the core, and the six blocks' netlist power-up checks and
``make ack_bench_patched`` run on that bench.

Layouts and sign-off
--------------------

Each block was laid out by its own flow from synthesis in the working build
(``make a0 lp_reduced``, ``fast_reduced``, ``eco``), and its views were
rebuilt and committed (9ae5f24 and 1248538). Every abstract is unchanged.
``signoff run --record`` then ran on each configuration, one at a time, and
the project's own checks ran beside the next sign-off. The results are given
in the following table.

======================  ========  ========  =======  =======  =========  ======  ======  =========
Configuration           Setup SS  Hold FF   IR drop  Power    Cells      Util.   Own     Sign-off
                        (ps)      (ps)      (%)      (mW)     (final)    (%)     checks
======================  ========  ========  =======  =======  =========  ======  ======  =========
opah_grp_eco            +17.8     +0.2      1.02     113.9    47,553     50.9    12/12   PASS, 30
opah_grp_reduced_eco    +32.3     +8.9      1.06     114.0    47,719     53.0    10/10   PASS, 30
opah_grp_fast           +21.8     +6.5      1.08     119.1    48,530     51.1    8/8     PASS, 30
opah_grp_fast_reduced   +24.3     +3.7      1.05     119.1    49,041     53.3    9/9     PASS, 30
opah_grp_lp_reduced     +24.6     +7.2      0.75     56.7     46,038     52.7    13/13   PASS, 30
opah_grp_lp_reduced_a0  +20.8     +7.1      0.71     57.2     47,104     53.1    28/28   PASS, 30
======================  ========  ========  =======  =======  =========  ======  ======  =========

Hold is the worse of the functional and shift modes. Every block keeps a
batch of 64 candidates at 10,321 cycles and an idle latency of 240 cycles,
and the bench catches 28 of 30 and 19 of 20 drawn mutants in each. The two
mutants of the full draw that it leaves, the saturation limit of ginv_scale
and the clk_core copy of rst_reg_n stuck high, are caught by ``make
mutant_cases`` (a unit testbench of ginv_scale from the specification's
SAT18 step, 678 mismatches on the mutant, and the power-up run
powerup_early_idle, which reads ffffffff from enable word 030 on the
mutant). The tapeout block's own checks include the gating proof against
release 1.1 with the patch (nine units and the top, none undecided), the
spare check (87 groups, worst reach 14.58 um), the new base-layer digest
(137,372 instances) and the registers-without-reset table, which now holds
193 registers without reset in 35 rows (273 registers in all). The first
run of its netlist power-up check failed to compile, because the release
1.1 bench names the request synchronizer's flip-flops with a reset. It
passed on the bench of ``eco/powerup_ack.patch`` with all three runs, as the
other five blocks' did. ``make a0_decap_leakage`` puts the 58,727 decap
cells at 0.73 uW.

``make release`` then ran on the same build for each of the six, two at a
time with 7 jobs each: SIGNOFF PASS with 31 passed and the record check 18
of 18 for every block, and the tapeout block's digest reproduced. CI in a
clean clone at commit 2bf1044 with an empty HOME (``.ci/run``) passed 45 of
45 steps in 16 minutes, among them both register-port targets, the power-up
cases on the patched RTL and both mutant targets.

Not run or not covered
----------------------

- The two 1.0 blocks were not changed and keep the 1.0 port and its rules.
- The base ECO block's hold at FF is +0.2 ps and the reduced grade's
  +3.7 ps, each on a transmit bus input. They meet the limit and were not
  repaired.
- The register-port cases start clk_core late, not clk_reg, and reach the
  engaged guard only with clk_core slowed. The mutant and power-up cases run
  on the tapeout RTL and netlists; the ginv_scale and arming code they test
  is the same in the other five blocks.
- The earlier layouts of the six blocks are no longer built; they are
  rebuilt at commit e028d99, where the ECO blocks' edit scripts run too.
