=====================================
Dollarbird-VCT top-level verification
=====================================

1 Testbench
===========

The top-level testbench ``vct_tb`` checks Dollarbird-VCT at its ports against the Dollarbird-VCT interface
datasheet, and was written from that datasheet alone. It instantiates the block once, as ``dut``, with the RTL and the
project's macro models, and surrounds it with models of the compute die, the neighboring data-array controllers and
an AXI4-Lite master. A reference model of the tag array predicts every response and every data-bank command. The
bench is built with ``verilator --binary --timing`` and has twelve runs, each selected by a plusarg and each ending in
``BENCH PASS`` or ``BENCH FAIL``.

The parts of the bench are listed in the table below.

========================  ===========================================================================================
Part                      Function
========================  ===========================================================================================
``vct_tb``                ports of the block, core_clk, reset ports, checks while a reset is asserted, watchdog
``vct_rx_group`` (x4)     DDR driver of one receive group, with its own rx_fclk phase
``vct_tx_group`` (x4)     DDR sampler of one transmit group
``vct_die_model``         compute die: requests, credits, rtags, RESTART handling, start word, flit decoding
``vct_bank_model``        data-array controllers: line commands, read beats with random latency and order
``vct_axi_master``        AXI4-Lite master on cfg_clk_out
``vct_tb_pkg``            reference model, scoreboard, acceptance of requests across resets
``vct_tb_test_pkg``       the twelve runs and their helpers
========================  ===========================================================================================

2 Clocks and port timing
========================

The clocks that the bench drives are listed in the table below. scan_mode and scan_en are 0 in every run.

============  ==========================  ===========================================================================
Clock         Period                      Phase
============  ==========================  ===========================================================================
core_clk      +period_ns (1.176 ns)       from time 0
rx_fclk0-3    1.25 ns                     each group has its own offset of 100 to 1,150 ps, drawn from the seed
scan_clk      10 ns                       toggles in basic, reset_cfg, reset_all, axi and random, from 1.3 ns after
                                          the start of the run, and stands still in the other runs
cfg_clk_out   from the block              the AXI4-Lite master samples at its falling edge and drives 100 ps after
                                          its rising edge
============  ==========================  ===========================================================================

In functional mode scan_clk must have no effect. The bench therefore checks that every edge of cfg_clk_out falls
on a rising edge of core_clk and that each high and low phase lasts exactly one core_clk period. Only a core reset
may stretch a low phase, since cfg_clk_out is held low while the core is in reset.

The compute die updates its four group words every 1.25 ns. Each group takes the word at its own offset, so the four
words of one flit leave in the same forwarded-clock cycle of every group and arrive skewed. The lanes change a quarter
period before each rx_fclk edge, midway between edges, and are stable around both capture edges. Idle words carry
random data.

The transmit groups are sampled a quarter core_clk period after each tx_fclk edge. word[31:0] and the first valid bit
are taken after the rising edge and word[63:32] and the second valid bit after the falling edge. A flit is formed when
every group holds a word, and its four words must come from the same transmit cycle.

The data-bank model samples the block's outputs at the falling edge of core_clk and drives db_cmd_ready and read data
100 ps after the rising edge, so a transfer takes effect at the next rising edge.

3 Models
========

3.1 Compute die
---------------

The die sends one flit per 1.25 ns cycle at most. It spends a request-queue credit on each LOOKUP and INSERT and a
victim-buffer credit on each INSERT, and it sends a request only with credits, except in the random run, which sends
requests without a credit on purpose. Credits come back in every transmit header. After RESTART the die sets both
counts to zero, finishes a message that it has begun, and sends the start word on all four groups, with the restart
number of the last RESTART in word[7:0]. Requests waiting for credits then go in the first cycle that the returned
credits allow. rtags count up from zero.

An INSERT may pause between its header and its first data flit and between its two data flits. The die can also send
a reserved valid code or a start word on one group in an idle cycle, and a header of a reserved kind. For the late
start words of reset_rx it can hold its start word after a RESTART, and send the start word of an earlier RESTART on
all four groups without changing its own state.

3.2 Data-array controllers
--------------------------

The model keeps every line written to it. A write takes beat 0 with the command and beat 1 in the next cycle. A read
returns its two beats in either order, each at a random latency, one beat per cycle, and never ahead of an earlier read
of the same address. db_cmd_ready is random, and a run can also let the model take a set number of commands and
then hold db_cmd_ready low. The modes used by the runs are listed below.

=========  ===============  =====================  ==============================================================
Mode       db_cmd_ready     Latency (core_clk)     Runs
=========  ===============  =====================  ==============================================================
fast       always           4 to 14                workload, latency, setup phases
normal     60 to 80 %       2 to 30                basic, same_set, insert_gap, reset runs, axi, random
slow       30 to 50 %       10 to 90               pmt_full, random, reset_rx
stalled    never            not applicable         axi (PMT_USED), random (buffer credits), pmt_full (held
                                                   table), reset_rx (held buffer lines)
=========  ===============  =====================  ==============================================================

Read data owed across a core reset is driven while the reset is asserted, where the block must ignore it, and is
dropped when the reset is released.

3.3 Reference model
-------------------

The reference model holds the 1,024 sets of eight sectors, their line-valid and line-dirty bits, the tree pseudo-LRU
bits of every set and the data of every line. It applies the requests one at a time in acceptance order, as section 5.2
of the interface datasheet states, and gives the responses that each request owes and the data-bank commands that it
causes at the addresses {set, way, line}. It also counts the events of the counter registers.

A request is taken as accepted 200 ns after its last flit was sent, unless a core or receive reset is asserted before
that. Requests still open at a reset wait for RESTART. After a receive reset, the requests up to the rtag that RESTART
names are accepted and the later ones are lost. After a core reset, the responses still owed become optional, because
the reset may cut them, and the model starts again from the empty array.

3.4 Checks
----------

The checks that every run makes are listed in the table below. A section number refers to the interface datasheet.

=======================================================  ====================================================  ========
Check                                                    Failing when                                          Section
=======================================================  ====================================================  ========
kind, rtag, dirty and data of each response              a field differs from the model                        5.2
responses of one line address in request order           a response overtakes an earlier one of its line       6
WRITEBACKs of one insert in increasing line order        a higher line leaves before a lower one               5.2
no missing or extra response                             one is owed or unmatched when the block is idle       5.2
three flits of LINE and WRITEBACK in consecutive cycles  a data flit follows a gap                             4.3
reserved header bits                                     a transmit header has a bit of 63:57 or 255:84 set,   4.2
                                                         or of 83:76 outside RESTART
data-bank command address, kind and write data           a command differs from the model's at its address     5.5
commands of one address in request order                 a command overtakes an earlier one of its address     6
reads of an insert's evicted lines before its write      the write is sent before one of the reads             6
no write command in the cycle after a write              two writes transfer back to back                      5.5
read command ID line field and uniqueness                the line differs, or an ID is reused in flight        5.5
credits held by the die                                  more than 16 or 64, or credits before the start word  5.3, 5.4
credits when idle                                        not exactly 16 and 64                                 5.3
RESTART                                                  without a reset, with credits, with a wrong rtag or   5.4
                                                         restart number, or within 256 cycles of a core
                                                         reset's release
transmit valid lane                                      (1, 0) or (0, 1), or the groups disagree              4.1
outputs while a reset is asserted                        tx valid, db_cmd_valid or an AXI4-Lite ready high     3.2
                                                         after 8 core cycles, or cfg_clk_out high after 16
cfg_clk_out against core_clk                             an edge away from a rising edge of core_clk, or a     3.1
                                                         phase other than one core_clk period outside a core
                                                         reset
counters                                                 a counter differs from the model's count              7
STATUS at the end of the run                             not INIT_DONE and LINK_RUNNING with PMT_USED 0,       7
                                                         QUEUE_USED 0 and VB_FREE 64
=======================================================  ====================================================  ========

The bench also flags an unknown tx valid, db_cmd_valid or AXI4-Lite valid or ready after reset. Verilator simulates
two states, so this check only acts in a four-state simulator.

4 Runs
======

Each run is selected by ``+test=NAME``, and ``+seed=N`` changes the random choices. The runs are listed in the table
below. F1 to F9 and R1 to R6 are the faults of the first and second design reviews.

==========  ====================================================  ============================================  ==============
Run         Drives                                                Checks beyond section 3.4                     Covers
==========  ====================================================  ============================================  ==============
basic       misses on the empty array, inserts to free ways,      way choice through the command addresses,     F7
            hits, lines added to present sectors, present lines   writeback data, counters
            inserted again, evictions of clean and dirty lines
            after pseudo-LRU touches, a way emptied by lookups,
            scan_clk toggling
workload    dirty inserts each evicting one dirty line, lookups   the three rate figures of section 5, and one  F5, R5, R6
            hitting sequential lines of one sector, a mix of      writeback per insert in the receive window
            hits, misses and inserts after the queue was filled
            with issue held
same_set    lookup right behind an insert of its line, two        WRITEBACK before MISS of one line, MISS       R1, F6
            lookups of one line, insert evicting a dirty line     after LINE, counters
            followed at once by its lookup, both also with the
            neighbor stalled until the requests are in, insert
            evicting four dirty lines then a hit and an insert
            of the set, storms on four sets
pmt_full    slow neighbor, the PMT held full by back-to-back      PMT_USED reaches at least 24 entries,         F4, F5, F6, F7
            hits and inserts, inserts evicting four dirty lines   counters, and the checks of the deep rounds
            with out-of-order returns, each followed at once by   (section 4.1)
            a hit and an insert of the same set, then eighteen
            deep rounds that hold the table to 33 to 64 entries
insert_gap  insert headers followed by pauses of 40 to 400        lookups right after return the inserted data  R2
            cycles before their data, and between the data
            flits, with a lookup of the line right after
reset_rx    rst_rx_n alone in mid-traffic, four times in the      lost requests, exact credits after a restart  F3, R3, R4,
            middle of an insert, twice back to back, late start   with issue held, no credit while the queue    M1
            words after a second receive reset (section 4.3),     is full, the checks of the late start words
            three times against a slow neighbor, then three       and of the cut-off inserts (section 4.2)
            cut-off inserts with 63, 62 and 8 to 40 buffer lines
            held by a stalled neighbor
reset_core  rst_core_n alone with receive traffic and read data   CONTROL, ID and STATUS after the reset,       F3, R4
            in flight, requests waiting for the first credits     RESTART after the sweep, counters
reset_cfg   rst_cfg_n alone during AXI4-Lite and link traffic,    link undisturbed, CONTROL at its reset value  F1
            with issue held, and with a write in flight,          releases held requests, counters from zero
            scan_clk toggling
reset_all   each of the seven combinations of the three resets    ID read in the first cycle after, CONTROL,    F1, F3
            four times, 16 core cycles long, after random         restart, counters
            traffic, released at 28 phases of rx_fclk, scan_clk
            toggling
axi         every register, byte offsets, DECERR reads and        responses, strobes of CONTROL, write-first    F2
            writes, strobes, three write orders, a read with a    order, ISSUE_EN and COUNT_EN, QUEUE_USED,
            write, ISSUE_EN and COUNT_EN, link errors, scan_clk   VB_FREE, PMT_USED, STALL_CYCLES, COUNT_CLEAR
            toggling
latency     one LOOKUP miss at a time on an idle block, twelve    the two latency figures of section 5
            times at different phases
random      long random mix on twelve sets with reserved valid    LINK_ERRORS with requests sent without a      F7
            codes, reserved kinds, start words on running         credit, counters
            groups, reserved header bits set, requests without a
            queue or buffer credit, changing neighbor modes,
            every buffer line and table entry held by inserts,
            scan_clk toggling
==========  ====================================================  ============================================  ==============

F2 is covered in part, since the master runs on cfg_clk_out, and F8 and F9 are timing faults outside the bench. M1 is
the fault of the restart handshake that the link model found. Every run has a watchdog of 400 us of simulated time.

4.1 Deep table rounds
---------------------

The deep rounds of pmt_full hold the pending-miss table while requests of the same sets go on. Each round stalls the
neighbor and sends a batch of requests to distinct sets: inserts to empty ways, lookup hits at chosen batch positions,
and in some rounds last an insert that evicts four dirty lines. The batch is held when STATUS.PMT_USED equals its
length. The datasheet leaves the choice of entry open. On the RTL the entries are handed out in batch order, as the
highest command ID printed for each round shows, so a batch position is a table entry. The rounds are listed in the
table below.

=======  =======  ===================  ==================  ==============  ==========================================
Rounds   Batch    Hits at positions    Evicting insert     Writes taken    Entries with a pending read
=======  =======  ===================  ==================  ==============  ==========================================
0 to 7   56 to    32, 40 and 48, plus  last position       first 16        32 to 62
         63       the round number
8, 9     64       63, 60 and 61, then  none                first 16        57, 58 and 60 to 63
                  62, 57 and 58
10 to    33 to    0, 8, 16 and 24,     none                none            0 to 31
17       40       plus the round
                  number
=======  =======  ===================  ==================  ==============  ==========================================

The steps of a round are listed below.

======  ==========================================================================================================
Step    Traffic and check
======  ==========================================================================================================
1       The neighbor takes the writes of the first inserts and then stalls again, so that the streams of step 2
        find free entries while the rest of the batch stays pending. PMT_USED and VB_FREE must follow.
2       Two queues of 16 lookups are released at once from a full queue. Each holds a lookup of a free set and then
        lookups of other lines of 15 held sets. Each follows a control queue of the same shape to sets with nothing
        pending. Every MISS must leave while the neighbor is still stalled, STALL_CYCLES must not rise, and the
        MISS flits must span no more transmit cycles than those of the control queue.
3       A queue of back-to-back pairs, two other lines of each held set of a group of eight positions, is released
        the same way. Every MISS must leave while the neighbor is stalled.
4       Behind a lookup of a free set, lookups of the pending hit lines, of two lines that the evicting insert
        evicts and of held insert lines are queued and released together. The first waits at the queue head for
        300 cycles before the neighbor moves again. Reads then return in command order at a fixed latency, so each
        later lookup still finds its pending request. Each MISS must follow the LINE or WRITEBACK of its line, and
        each LINE must carry the inserted data.
5       The neighbor returns at 35 % ready, so the writes of low entries complete while high entries still
        wait. Once the block is idle, STATUS must read PMT_USED 0, QUEUE_USED 0 and VB_FREE 64.
======  ==========================================================================================================

4.2 Cut-off inserts with the buffer held
----------------------------------------

The last part of reset_rx holds 63, 62 and then 8 to 40 victim-buffer lines with inserts that wait for a stalled
neighbor. One more insert is then cut off by rst_rx_n, after its header in the first and third case and after its
first data flit in the second. After the restart, STATUS must read as before the cut-off, and the restart must return
the free queue places and exactly the free lines. The die then spends every remaining buffer credit, so that all 64
lines hold data at once with VB_FREE at 0. The neighbor runs again while 32 more inserts take the lines as they come
free. Every write command and a LINE of each inserted line are checked against the model.

4.3 Late start words
--------------------

A receive reset can follow a RESTART before the compute die answers it. reset_rx replays this with issue held and
eight requests queued, so that every restart must return exactly 8 places and 61 lines. rst_rx_n is pulsed, the die
holds its start word for RESTART n, and rst_rx_n is pulsed again. The die then sends the held start word, with
number n, in eight rounds: 0, 1, 2, 3, 4, 6 and 12 of its cycles after the second release, and once RESTART n+1 has
arrived. RESTART n+1 reaches the die about 6 ns after the release, so the first five rounds send it before that. In
a ninth round a LOOKUP leaves under the credits of RESTART n+1 as rst_rx_n is asserted, and after RESTART n+2 the
die sends the start word of RESTART n+1 again.

In every round the link must stay down for 300 cycles after the late start word: no credit reaches the die,
STATUS.LINK_RUNNING stays low and LINK_ERRORS does not change. The die then answers the last RESTART, and the credits
it receives must equal the 8 places and 61 lines exactly. In the ninth round RESTART n+2 must name the request before
the LOOKUP, which is lost and gets no response. After the rounds the die fills the queue on the returned credits, and
no further credit may come back. Issue is then enabled, and the queued requests, lookups of the three inserted lines
and 60 random requests are checked against the model.

4.4 Cases of the protocol models
--------------------------------

Each counterexample of the protocol models is a case of the bench. The table below gives, for each weakened variant
and for the design review's fault M1, the run that drives it at the ports and the check that fails when the rule is
missing. A section number refers to the interface datasheet.

==============================  ============  ==========================================  ==================================
Case                            Run           Sequence at the ports                       Check
==============================  ============  ==========================================  ==================================
stale_start_word and M1         reset_rx      rounds 1 to 8 of section 4.3                no credit, LINK_RUNNING low and
                                                                                          LINK_ERRORS unchanged before the
                                                                                          answer to the last RESTART, then
                                                                                          exact credits (5.4)
start_word_of_earlier_restart   reset_rx      round 9 of section 4.3                      as above, and RESTART names the
                                                                                          request before the lost LOOKUP
                                                                                          (5.4)
writeback_before_miss           same_set      an insert of a new tag evicting a dirty     responses of one line address in
                                              line, followed at once by a lookup of that  request order (6)
                                              line, 8 times at 70 % ready and 8 times
                                              with the neighbor stalled
lookup_after_insert             same_set      a lookup right behind the insert of its     data of the LINE, commands of one
                                              line, 8 times, and in insert_gap after      address in request order (6)
                                              pauses in the data
lookup_behind_line_read         same_set      two lookups of one clean line back to back  MISS after LINE of its line (6)
                                              with the neighbor stalled until both are
                                              in, 8 times, and the same with dirty lines
                                              at 70 % ready
lookup_behind_new_entry         same_set      the evictions with the neighbor stalled     MISS after WRITEBACK of its line
                                              of writeback_before_miss                    (6)
same_set_back_to_back           same_set      the sequence of lookup_after_insert         LINE, not MISS, with the inserted
                                                                                          data (5.2, 6)
issue_beside_row_write          workload      the tag-port window: hits, misses and       accesses not above the cycles of
                                              inserts of distinct sets at the full        the exact tag-port count (section
                                              tag-port rate                               5), kind and data of each
                                                                                          response
last_entry_race                 pmt_full      deep rounds 8 and 9 fill all 64 entries     PMT_USED equals the batch, no
                                              with back-to-back requests against a        response or command missing,
                                              stalled neighbor, rounds 0 to 7 stop one    STATUS idle after each round
                                              to eight short
entry_freed_at_data             pmt_full,     inserts evicting four dirty lines, each     data of every WRITEBACK, LINE and
                                random        followed at once by a hit and an insert,    write command, no command missing
                                              against a neighbor at 30 % ready, and
                                              random mixes
read_without_slot               pmt_full      three inserts evicting four dirty lines     data of every WRITEBACK and LINE,
                                              each, between hits, against the slow        read IDs unique in flight (5.5)
                                              neighbor, more lines than slots
writeback_lines_out_of_order    basic,        inserts evicting four dirty lines, with     WRITEBACKs of one insert in
                                same_set,     the beats of each read returned in random   increasing line order (5.2)
                                pmt_full      order
write_after_write               workload      setup streams of back-to-back clean and     no write command in the cycle
                                              dirty inserts with db_cmd_ready always      after a write (5.5)
                                              high
insert_evicts_dirty_line        workload,     256 dirty inserts that each evict one       WRITEBACK address, dirty bit and
                                basic,        dirty line                                  data, write command address and
                                same_set                                                  data (5.2, 5.5)
==============================  ============  ==========================================  ==================================

Three cases are driven only in part, because the cycle on which they turn lies inside the block.

- writeback_before_miss. The model evicts the line that the previous insert wrote. With eight ways the pseudo-LRU
  never chooses the way that the last insert touched, so the dirty line is placed earlier and only the evicting
  insert and the lookup are back to back.
- lookup_behind_new_entry. The lookup must reach the queue head in the cycle after the insert leaves T2. The same-set
  check holds a lookup that directly follows an insert of its set until then, but the bench cannot see that cycle.
- entry_freed_at_data. The third insert must issue after the evicting insert's read data is complete and before its
  WRITEBACK's last flit, while the write is held. Neither end of that window is seen at the ports, and a request
  takes longer than the window from the receive lanes to issue, so the runs reach it only by chance.

4.5 ECO 1 bench copy
--------------------

ECO 1 changes the write response of the read-only registers from OKAY to SLVERR (interface datasheet, section 7).
The locked bench expects OKAY there, so ECO 1 is checked by a copy of it. ``make eco1-copy`` copies rtl/ and tb/ to
build/eco/src, applies eco/rtl.patch and eco/tb.patch to the copy, and writes build/eco/design.json, which names the
copy and keeps the base's twelve runs. The bench patch changes ``vct_tb_test_pkg`` only, and every check of the base
bench stays, with SLVERR expected where it expected OKAY from a read-only register. The checks that the copy adds are
listed below.

==========  ===================================================================================================
Run         Added checks
==========  ===================================================================================================
axi         SLVERR from ID, STATUS and each counter, in all three write orders, with partial strobes and at byte
            offsets 0x013 and 0x02F. Each register must read the same after the write, and also from a read
            accepted with it. This is done on the reset values, and again on the idle block after counted
            traffic, after which the counters are compared with the model. Every read-only register is also
            written during mixed traffic before the counter check. DECERR at 0x030, 0x033, 0x034, 0x100, 0x7FC,
            0x800, 0xFFC and 0xFFF, and OKAY from CONTROL and COUNT_CLEAR at byte offsets.
reset_*     After a release, the first transfer writes a read-only register and reads a register of known value
            in the same cycle. It is queued ahead of every other transfer, so the master drives it from the first
            cfg_clk_out edge after the release. It must answer SLVERR, and the read must return the unchanged
            value. Writes to STATUS and a counter (SLVERR), to CONTROL and COUNT_CLEAR (OKAY) and to 0x030 and
            0xFFC (DECERR) follow, with CONTROL read before and after its write.
reset_core  Every read-only register is written while the traffic before the last counter check runs.
reset_cfg   The background writes of CONTROL must answer OKAY unless a reset cuts them off.
==========  ===================================================================================================

Every reset of reset_core and reset_all is followed by these writes. In reset_all the first write goes through the
ten read-only registers round by round. In reset_cfg they follow the four rounds in traffic, the reset with issue held
and the reset before the counters restart, while the last reset keeps the base bench's CONTROL write (OKAY) as its
first transfer. In reset_rx they follow the four resets in mid-insert, running beside the sequence to keep its timing,
and the three resets against a busy queue. The late start words and cut-off inserts of reset_rx time their checks
from the release, so no writes are added there.

The base bench reports a write cut off by a reset with response 2, which is also the code of SLVERR. The copy returns
the cut-off apart from the response, and a write check fails on a cut-off before it compares the response.

The runs made on the copy are listed below, each with ``signoff run signoff/dollarbird_vct_eco1.toml --only CHECKS
-j 4``. The fault is the ECO 1 sign-off configuration's own, which puts back the base's write response in the copy's
RTL.

=============  ==================================================================================================
Checks         Result
=============  ==================================================================================================
design,bench   design 14 of 14 and bench 20 of 20 items pass, every run ends in BENCH PASS, SIGNOFF PARTIAL
faults         fault eco1_revert caught, with axi, reset_rx, reset_core, reset_cfg and reset_all failing and the
               other seven runs passing, SIGNOFF PARTIAL
=============  ==================================================================================================

On the reverted RTL the first failure of reset_rx reads ``reset_rx round 0: write of read-only 000: response 0,
expected 2``. Writes with every strobe low are not made, and coverage, mutants and gate-level runs have not been
made on the copy.

4.6 Power-up runs of the clock, reset and configuration units
-------------------------------------------------------------

The top-level runs start from a state of zeros. Two unit benches therefore power the clock and reset unit and the
configuration port up from random start states, each in 4,000 runs with Verilator's random initialization and a
new seed each, and ``make rtl-link-ci`` runs them with the other unit benches and the fault run below in about 50 s
from a clean build. Every run has one power-up trial, whose resets are low before any clock starts, and running trials
with the resets alone and together at 16 to 24 core cycles, released in random order. The benches are listed below.

================  ==================================================================================================
Bench             Checks
================  ==================================================================================================
``clk_rst_tb``    clk_cfg toggles at every core_clk edge but the one-cycle hold after each change of the core reset.
                  The configuration domain takes its reset at a clk_cfg edge while each asserted reset port is still
                  low. cfg_clk_out is low within 8 core cycles of rst_core_n, keeps phases of one core period
                  outside a core reset, and shows reset_cfg at two or more edges after release. Every reset output
                  is low after release.
``cfg_port_tb``   vct_clk_rst and vct_cfg wired as in the top, with an AXI4-Lite master on cfg_clk_out. Every ready
                  and valid is low from 8 core cycles after the assertion of rst_core_n or rst_cfg_n until release,
                  no response comes before a request, and a write and a read of CONTROL complete after release.
================  ==================================================================================================

The worst figures of the 4,000 runs of each bench, from ``make rtl-link-ci`` on the commit that added the benches,
are listed below in core cycles from the assertion of the port.

=====================================================  ========
Figure                                                 Worst
=====================================================  ========
cfg_clk_out low after rst_core_n                       2.957
configuration domain reset taken                       5.957
AXI4-Lite readies low                                  3.957
AXI4-Lite valids low                                   5.957
fewest cfg_clk_out edges with reset_cfg after release  4
=====================================================  ========

The fault run ``make clk-rst-power-up-fault`` repeats both sweeps on a clock and reset unit whose divider stops after
an unreset shift register fills, as it did before the divider was made to run through resets. It must fail, and
print that the configuration domain did not take its reset before release and that an AXI4-Lite valid was not low in
reset. On the commit that added it, the first message came in 9 of the 4,000 power-ups and the second in 12.

The same benches also run in Icarus from a four-state start with the resets low from time 0 (``make
rtl-link-four-state``, outside continuous integration). They fail, and are kept as a listed miss. The divider never
stops, and nothing changes during a steady four-state reset that could give it a defined value, so cfg_clk and the
configuration domain stay unknown until the hold at the release of the core reset. cfg_clk_out is then last unknown
2.3 core cycles after the release of rst_core_n, each AXI4-Lite ready 3.3 cycles and each valid 5.3 cycles after it.
The project's four-state check (``make check-four-state``) starts with the reset ports high, asserts them, and finds
no control output unknown from their release on.

5 Figures
=========

The figures that the runs print are listed in the table below. The specification's limit for the three rates is 1.0.
The rates are printed to six decimals, and the workload run compares the counts themselves, so one cycle short fails
the run.

===============================  ================================================================================
Figure                           Measurement
===============================  ================================================================================
tag_accesses_per_cycle           Requests leave the queue in acceptance order, and each returned queue credit marks
                                 one. A miss costs one access, and a hit or an insert two. The window runs between
                                 two direct returns (below) a whole number of twelve-request mix periods apart, the
                                 first after the 12th request of the stream and the last before the 16th from its
                                 end. The figure is the cost of the requests from the first up to the one before
                                 the last, over the core cycles between the two returns.
rx_flits_per_fclk_cycle          Flits sent by the die over rx_fclk cycles, from the first to the last cycle of a
                                 stream of 256 dirty inserts that each evict one dirty line.
tx_flits_per_fclk_cycle          Transmit flits of every kind over tx_fclk cycles, from the header of the 17th LINE
                                 to the last flit of the 240th of a stream of 256 lookups hitting sequential lines
                                 of 64 sectors.
miss_latency_cycles              Worst time, rounded up to core cycles, from the last receive edge of a LOOKUP to
                                 the tx_fclk edge that puts its MISS on the lanes.
miss_token_cycles                Worst number of core cycles, both ends included, from the cycle in which a LOOKUP
                                 can first leave the receive crossing (the second core_clk edge after the last
                                 group's elastic-buffer write) to the cycle that begins with its MISS header in the
                                 transmit output registers, both found from the ports.
===============================  ================================================================================

A credit rides in the next transmit header, which may wait one or two cycles behind the data flits of a LINE or
WRITEBACK. A header that returns one credit and does not follow a data flit was not held, so it leaves a fixed time
after its request issued. A direct return dates its request exactly. Both ends of the window are at the same phase of
the mix, so the row writes of the requests just before each end, which fall in the cycles after it, cancel. The
count is then exact, and more accesses than cycles would mean that a request issued beside a row write, which also
fails the run. With seeds 1 to 5 the windows hold 920, 900, 920, 920 and 940 accesses in exactly as many cycles.

The mix of the tag-port window has five hits, four misses and three inserts in every twelve requests. It keeps the
tag port busy while the receive link runs at about 0.9 flit per cycle and the transmit link at about 0.95, so that
neither link limits the rate.

The latency is bounded from outside by the specification's 8 core cycles plus the crossing, which takes at most one
rx_fclk cycle to write the elastic buffer and three core_clk cycles of pointer synchronizer. At 1.176 ns this gives 13
core cycles.

6 Trace check
=============

With ``+trace`` the bench prints one line for each request, response, credit return, reset and start word. The Python
model checks such a trace on its own. It tracks the die's credits, decides from them which requests were sent without
a credit, resolves the requests around each reset from the RESTART rtags, checks the restart numbers, and applies the
accepted requests to its own tag array. Only a start word that carries the number of the last RESTART, with no reset
since, starts the link in the model. Each response must then match in kind, rtag, dirty bit and data, in request order for its line address.
The case ``tests/cases/bad_trace.txt`` is the first part of a basic run with one data bit of a LINE flipped, which the
check must reject.

7 Make targets
==============

The targets of the bench are listed in the table below. The bench builds under build/tb.

===================================  ============================================================================
Target                               Action
===================================  ============================================================================
``make bench``                       builds the bench and runs all twelve runs, with a table of verdicts and times
``make tb-run RUN=NAME SEED=N``      one run
``make tb-model``                    traced runs of basic, same_set, pmt_full, reset_rx, reset_core and random,
                                     each checked by the Python model
``make tb-model-bad``                passes only when the Python model rejects the corrupted trace
===================================  ============================================================================

8 Readings of the datasheet
===========================

Where the interface datasheet leaves room, the bench takes the readings listed below.

================================================  ===============================================================
Point                                             Reading of the bench
================================================  ===============================================================
time for a reset to act at the ports              Outputs must be quiet 8 core cycles after a reset is asserted.
                                                  cfg_clk_out may run on for up to the minimum reset length of
                                                  16 cycles, since the configuration domain takes its reset on
                                                  cfg_clk edges.
link errors                                       A reserved valid code or a start word counts once per group
                                                  word, so the bench sends them on one group at a time.
requests without a credit                         Sent only when the queue is full with issue held, or when every
                                                  buffer line is held by a stalled neighbor, so that the block
                                                  has no room either way.
header bits 63:57                                 The header table leaves them out, and they are taken as
                                                  reserved.
dirty bit of MISS, CREDIT and RESTART rtag        Not checked, except that RESTART carries no credit.
a read accepted after a write completes           Returns the written value, as a read accepted in the same cycle
                                                  does.
PMT_USED                                          Counts one entry for each request that holds the data bank.
STALL_CYCLES                                      Zero for requests to distinct sets that no pending request
                                                  holds a line of, and not zero after back-to-back requests of
                                                  one set at the queue head.
requests that meet a pending request of their     A request waits for a pending request of its set only where
set                                               their lines meet, since section 8 has a stream of lookups
                                                  hitting sequential lines of one sector fill the transmit
                                                  link. Lookups of other lines neither wait for the neighbor nor
                                                  leave more slowly than lookups of sets with nothing pending.
                                                  How long a request waits behind the tag pipeline is not
                                                  checked.
scan_clk in functional mode                       Toggles at 10 ns with scan_mode low and changes no clock of
                                                  the block.
neighbor timing                                   db_cmd_ready may stay low and read data may return at any
                                                  time after its command (section 5.5), so the bench holds the
                                                  neighbor still for as long as a run needs.
STATUS.LINK_RUNNING                               Low from a core or receive reset until the groups take the
                                                  start word that answers the last RESTART.
choice of a pending-miss table entry              Not checked. The deep rounds depend on it only for the entries
                                                  that they reach, which each round prints.
================================================  ===============================================================

9 Status
========

The runs were made on the RTL with Verilator 5.046 at a core_clk period of 1.176 ns. Every run passes, and the
WRITEBACK order failures of the earlier RTL are mended. The results are listed in the table below, with the wall
time of each run on one thread.

==============  ==========  ======  ===========================================================================
Run             Result      Time    Note
==============  ==========  ======  ===========================================================================
basic           pass        0.2 s
workload        pass        0.2 s   the three rates at 1.000000, also with seeds 2 to 5
same_set        pass        0.2 s
pmt_full        pass        1.3 s   table held to 64 entries, highest command ID 63
insert_gap      pass        0.2 s
reset_rx        pass        0.5 s
reset_core      pass        0.2 s
reset_cfg       pass        0.2 s
reset_all       pass        0.8 s
axi             pass        0.1 s
latency         pass        0.1 s   miss_latency_cycles 9 against a bound of 13, miss_token_cycles 7
random          pass        1.1 s
==============  ==========  ======  ===========================================================================

The Python model agrees with the traced runs of basic, same_set, pmt_full, reset_rx, reset_core and random, and
rejects the corrupted trace. The sign-off coverage check finds every line (708) and branch (301) of the RTL reached.
Its mutant check catches 30 of 30 mutants over all modules and 20 of 20 in control logic in the default draw. In the
draw of seed 2 it catches 26 of 30 and 18 of 20, and the survivors are listed in the table below.

===================================================  ========================================================
Mutant                                               Why no run fails
===================================================  ========================================================
pseudo-LRU clear address bit 1 inverted              The initialization sweep still clears every word, in
                                                     another order.
scan_mode stuck at 0 at the rx0 clock mux            Acts only with scan_mode high, which no run drives.
slot 7 counted as eligible ahead of slot 0           Reorders lines of different addresses only, which
                                                     section 6 leaves free.
lowest-free bit 5 of entries 40 to 47 forced         Changes only which free entry is taken, unless the
                                                     lowest free entry is 42 or 43 while entry 45 is free
                                                     and entry 47 is busy. No run builds that pattern.
slot 0 taken as valid in the read-data match         A free slot captures stale data, which its next
                                                     allocation clears.
elastic-buffer full of group 0 stuck at 0            The buffer fills only with a skew beyond the two
                                                     rx_fclk cycles of section 4.1.
===================================================  ========================================================

The sign-off bench check needs the 10 ns period of scan_clk in the design description, since five runs toggle it.
No gate-level run has been made.
