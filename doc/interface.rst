.. ============================================================
.. interface.rst   Opah-GRP ports, registers and outcomes
.. ============================================================

==============================
Opah-GRP interface
==============================

1. Ports
========

The ports are grouped by interface. Each group's prefix carries its timing
budget, which is the external share of the period of its clock, as given in
the following table.

==================  =====================================================  ====  ========  ======  =====
Interface           Ports                                                  Bits  Clock     Budget  Edge
==================  =====================================================  ====  ========  ======  =====
Candidates          sch_cand_valid, sch_cand_ready, sch_cand_data[33:0]    36    clk_core  45%     west
Results             sch_res_valid, sch_res_ready, sch_res_data[63:0]       66    clk_core  45%     west
Channel write       chw_valid, chw_ready, chw_addr[11:0], chw_data[127:0]  142   clk_core  50%     east
Register port       reg_req, reg_we, reg_addr[11:0], reg_wdata[31:0],      79    clk_reg   40%     north
                    reg_ack, reg_rdata[31:0]
Transmit bus in     txb_in_valid, txb_in_data[287:0]                       289   clk_tx    55%     north
Transmit bus out    txb_out_valid, txb_out_data[287:0]                     289   clk_tx    55%     south
Core clock, reset   clk_core, rst_core_n                                   2               async   west
Other clocks        clk_tx, rst_tx_n, clk_reg, rst_reg_n                   4               async   north
Scan                scan_en, scan_mode, scan_in[7:0], scan_out[7:0]        18    each      50%     west
==================  =====================================================  ====  ========  ======  =====

Every valid, ready and acknowledge output is low while its domain is in reset,
after edge 2 of the reset's assertion until after edge 2 of its release, where
edge 1 is the rising edge at which the block takes the new level of the pin
(section 2.2 of the specification). These outputs change only after a rising edge of their port's
clock. In functional use scan_mode and scan_en are held low.

2. Protocols
============

2.1 Valid/ready ports
---------------------

The candidate, result and channel-write ports transfer one word in each rising
edge of clk_core at which valid and ready are both high. Valid must not wait
for ready. The sender holds the word and valid until the transfer. The block
never makes an output ready or valid depend on the same cycle's input valid or
ready, except chw_ready, which depends on the block's own memory schedule only.

sch_cand_ready is low while the candidate queue holds 256 candidates, and for
one cycle whenever the sequencer reads a candidate out of the queue macro,
which is single-port. A candidate goes from its input register straight to
the sequencer's prefetch register, with no queue write or read, only when the
queue is empty, the prefetch register is free and no queue read is in flight.
Otherwise it is written into the queue macro and read back in order, and that
read takes sch_cand_ready low for one cycle as above. A candidate that arrives
at an empty queue while the prefetch register still holds the one before it
therefore takes this round trip, and no candidate is lost or reordered. The
result port offers result words in the order of the candidates, and the
best-group word of a batch right after the result word of its last
candidate. The result buffer is a single-port memory, read into two holding
registers, the port's output word and one spare, with a read latency of one
cycle. A word is read in each cycle in which the buffer holds an unread word,
no word is written, and at most one of the output word, the spare and a read
in flight is occupied, or the output word leaves in that cycle. With
sch_res_ready held high the words held therefore leave at one word in each
clk_core cycle, less one cycle for each word written (result and best-group
words alike), and a word written into an empty buffer is offered in the third
cycle after its write, or in the fourth for the result word of a candidate with
the last flag, whose best-group word is written in the next cycle. After a
stall the spare word follows the next transfer with no gap. The block holds at
most 256 words, the output word and the spare included. A candidate starts
only while at least two places are free, and it takes one place, or two with
the last flag. A stalled result port therefore stops the engine with 255 words
held, or with 256 when the last candidate to start had the last flag and found
exactly two places free. STATUS then reads 255 or 256 in bits 24:16. Queued
candidates wait, and none is lost.

2.2 Channel write
-----------------

A channel write address selects its target with bit 11, as given in the
following table.

=========  =================  =================================================================
addr[11]   Target             Fields
=========  =================  =================================================================
0          channel vector     bits 10:4 user, bits 3:0 subband; chw_data holds the vector
1          SNR word           bits 10:4 user, bit 3 half h, bits 2:0 ignored; chw_data[63:0]
                              holds subbands 8h..8h+7, chw_data[127:64] is ignored
=========  =================  =================================================================

The port holds one accepted word, which is written in the next cycle unless
its target macro is read by the engine in that cycle. A word that waits keeps
chw_ready low, and is written in the first cycle its macro is free. A bank is
read in four of every ten cycles during its subband, and the SNR memory in at
most four of every ten cycles, so a word never waits more than four cycles.

2.3 Register port
-----------------

The register port is a four-phase handshake on clk_reg. The master raises
reg_req with reg_we, reg_addr and, for a write, reg_wdata stable. The block
performs the access in clk_core and raises reg_ack, with reg_rdata valid for a
read. The master drops reg_req, and the block then drops reg_ack. The master
keeps address, write enable and data stable while reg_req is high, and raises
reg_req again only after reg_ack has fallen, in the next cycle at the
earliest. reg_rdata changes only at the acknowledge of a read and holds its
value until the next read.

In every block (the specification, section 18) reg_ack rises only for the
current request, once, after the block has performed it, and it falls at the
second clk_reg edge after reg_req is first taken low. A request raised before
the core has ended the previous access waits for it.

From revision 1.1 the block acts on reg_req only after the clk_reg side has
been reset. The core takes a request no earlier than core edge 3 after the
first core edge that takes the rst_reg_n pin high, so no start state of the
request register or of the fields can cause an access at power-up, whatever
order the clocks start in (specification section 2.2). A master that follows
the power-up and reset rules sees no other change. The two 1.0 blocks have
no request arming and keep the power-up order of the integration notes
(section 6.1) instead. Section 2.2 of the specification gives the outcome of
an access that meets a reset.

3. Registers
============

Addresses are word addresses on reg_addr. Reads of unlisted addresses return
zero, and writes to them are acknowledged and ignored. The registers are given
in the following table.

=============  ====================  ======  =====================================================
Address        Name                  Access  Contents
=============  ====================  ======  =====================================================
0x000          ID                    R       0x4F475250
0x001          COMMIT                R/W     write with bit 0 set: copy the shadow thresholds to
                                             the active set; the acknowledge follows the copy.
                                             Reads 0.
0x002          STATUS                R       bits 8:0 candidates accepted and not yet taken for
                                             prefetch, bits 24:16 words not yet taken by the
                                             scheduler (at most 256), best-group words, the
                                             port's output word and the spare included
0x003          REVISION              R       tapeout block only: bits 7:4 base-layer revision
                                             (A = 0), bits 3:0 metal revision, bits 31:8
                                             read 0; A0 reads 0x00000000
0x010 + m      THRESH_SHADOW[m]      R/W     bits 11:0 shadow threshold Tm (m = 0..13), two's
                                             complement; bits 31:12 read 0
0x020 + m      THRESH_ACTIVE[m]      R       bits 11:0 active threshold Tm
0x030 + w      USER_EN[w]            R/W     bit b enables user 32w + b (w = 0..3)
0x800 + 2u     USER_LOW[u]           R/W     write: held as the low half of the next high-word
                                             write; read: bits 31:0 of user u's entry
0x801 + 2u     USER_HIGH[u]          R/W     write: writes {reg_wdata, held low word} to user u's
                                             entry; read: bits 63:32 of user u's entry
=============  ====================  ======  =====================================================

The held low word is a single register for all users. A write to USER_HIGH[u]
writes whatever low word was last written, to any user, so software writes the
low word and then the high word of the same user. A user table entry is
therefore always written whole, and no field of another user changes.
Reset values are zero except ID and the thresholds (section 3.4 of the
specification, in both sets).

Software reads REVISION to tell revisions of the tapeout block apart. A0
reads 0x00000000, and each metal revision sets its number in bits 3:0 (A1
reads 0x00000001). The released blocks also read 0 at 0x003, as an unlisted
address, so software tells A0 from them only by the slot's integration, and
A1 onwards by the value. Writes to REVISION are acknowledged and ignored.

4. Meeting requests
===================

The following table gives the outcome wherever two requests can meet on one
address or resource, or says that the order is free.

==========================================  ===========================================================
Requests                                    Outcome
==========================================  ===========================================================
Channel write and a read of the same bank   The read proceeds, the write waits one or more cycles with
in one cycle                                chw_ready low (section 2.2).
Channel write to a vector that a queued     The order is free. Each Gram entry uses the vector as stored
or running candidate uses                   in the cycle of its read, so a candidate may see old vectors
                                            on some subbands and new ones on others. Software changes a
                                            user's vectors only while no queued candidate names it, or
                                            accepts such a mixed result.
SNR write and an SNR read in one cycle      The read proceeds, the write waits (section 2.2).
SNR write to a word that a queued or        A write accepted before the candidate starts in the Gram
running candidate uses                      engine is always seen, because the mapper reads the word
                                            only after the solver. For a running candidate the order
                                            is free, per subband as for vectors.
User table write and the prefetch read of   The order is free for the whole entry: the candidate uses
the same entry                              either the old or the new entry, never a mix of halves.
                                            A write acknowledged before the candidate is accepted is
                                            always seen. The entry is read once, at prefetch, and not
                                            again when the candidate starts.
User table access and a prefetch read in    The prefetch read proceeds, the register access waits; its
one cycle                                   acknowledge is later.
USER_EN write and the prefetch check        The order is free for that candidate. A write acknowledged
                                            before the candidate is accepted is always seen.
Threshold commit and a candidate in the     The copy happens at a candidate boundary of the threshold
mapper                                      stage. Candidates whose results arrive before the commit
                                            request is made use the old set, candidates accepted after
                                            its acknowledge use the new set, and every candidate uses
                                            one whole set (section 5.3 of the specification).
Shadow threshold write while a commit is    Not possible: the commit is acknowledged only after the
pending                                     copy, and the master makes one access at a time.
Last channel word accepted before edge 3    The word can be dropped and never written; the sender writes
of rst_core_n                               it again after the reset.
Candidate without a result taken by edge 2  The candidate is lost with the queue and pipeline and gives no
of rst_core_n                               result; the scheduler offers it again after the reset.
Transmit word taken at edge 1 or 2 of       The word is lost with the stage valid bits.
rst_tx_n
Register access raised during rst_core_n    The request waits until the core is out of reset, and is
                                            then performed and acknowledged once.
Register access overlapping a reset         Acknowledged at most once and only while reg_req is high.
                                            With rst_core_n it is acknowledged once and performed before
                                            the reset, after it or both. With rst_reg_n it is performed
                                            once or not at all, never acknowledged, and repeated by the
                                            master (section 2.2 of the specification).
Register access in the first cycle after a  Performed once and acknowledged once with its own read data.
reset
Candidate offered with the queue full       sch_cand_ready is low; the candidate waits.
Result buffer full                          The engine stops before the next candidate; no word is lost.
A batch of only invalid or singular         Result words with their flags, then a best-group word with
candidates                                  the none bit set.
Equal scores in one batch                   The earlier candidate stays the best.
==========================================  ===========================================================
