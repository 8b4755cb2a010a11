===============================
Dollarbird-VCT protocol models
===============================

1 Models
========

The ordering and replay rules of the link and the data-bank port are checked on two Murphi models. The link model holds
the messages between the compute die, the block and the data-array neighbor, and its block does exactly what the
interface datasheet allows and nothing more. The pipeline model holds the tag pipeline, the pending-miss table (PMT),
the data-bank sequencer and the response select of the RTL cycle by cycle. Rumur turns each model into a C checker that
explores every reachable state.

``make model`` runs the three checks listed below on four threads. The figures were measured on the project machine
while other jobs shared it, so the times vary by about 10%. The time includes the liveness pass of the link runs and the
drain check of the pipeline run, and generation and compilation add about 10 s to each run.

==================  ==============  ====================================  ==========  ===========  =======
Run                 Model           Size                                  States      State bits   Time
==================  ==============  ====================================  ==========  ===========  =======
vct_link_sector     vct_link.m      two sectors of two lines, no reset    9,005,227   322          165 s
vct_link_restart    vct_link.m      two one-line sectors, three resets    4,714,545   287          63 s
vct_pipe            vct_pipe.m      two sets, two PMT entries, two slots  4,100,528   253          65 s
==================  ==============  ====================================  ==========  ===========  =======

All three pass. Each check also has weakened variants, built by ``make model-faults``, that must stop on an error of
their own. The fourteen variants are the test cases of section 6.

2 Link model
============

2.1 Content
-----------

The compute die sends LOOKUP and INSERT under its request-queue and victim-buffer credits, takes every message of the
block in order, and answers each RESTART with a start word that carries the RESTART's number. It may write a line in the
cycle in which the line arrives, which makes the line dirty. It keeps a copy of every INSERT's line until it knows that
the INSERT was accepted, and takes the line back when a RESTART reports the INSERT lost.

The block accepts requests in arrival order and applies each one to the tag array in a single step when it leaves the
request queue, which is the rule of section 5.2 of the interface datasheet. Each request becomes a list of data-bank
commands and responses. These then leave in any order that the datasheet permits: commands to one data-array address
in request order, the reads of an INSERT's evicted lines before its write, responses for one line in request order,
and the WRITEBACKs of one INSERT in increasing line order. The neighbor executes a command when it accepts it and
returns read data at any later time, in any order.

rst_rx_n can be asserted at any point and held for any time. While it is asserted the receive port drops words. After
its release the block sends RESTART, numbered from 1 after the core reset, and the receive groups discard every word
until they take a start word that arrives after that RESTART and carries its number (interface datasheet, section 5.4).

Data is tracked by line and by whether it is the latest value. Every copy of a line carries its line address and a
bit that is set while the copy holds the latest value. A write by the compute die clears that bit in every other
copy, memory included.

2.2 Checks
----------

The checks of the link model are listed below. A message or word that the receiving side does not expect stops the
run as an error, and so does a start word on a running group.

==========  =================================================================================================
Check       Property
==========  =================================================================================================
Data        A LINE and a WRITEBACK carry the latest value of their own line. A clean LINE equals memory. After
            a MISS, memory holds the latest value of the line.
Ownership   No line is held by the compute die while it is valid in the tag array. No LINE, MISS or WRITEBACK
            arrives for a line that the compute die holds.
Order       Every RESTART sorts each outstanding request correctly into accepted and lost. No request is
            accepted after the compute die has counted it lost.
Credits     Credits never exceed the places and lines. Outside a restart, the credits held by the compute die,
            the requests in flight, the queue, the used victim-buffer lines and the credits on their way back add
            up to the places and lines. No request arrives without a credit.
Deadlock    Every state has a move, and from every state all requests can be answered and all credits returned.
==========  =================================================================================================

2.3 Sizes
---------

The sizes of the two link runs are listed below. The file holds the sector size, and the make rule derives the
restart size from it.

===========================  ===========  ===========
Parameter                    Sector run   Restart run
===========================  ===========  ===========
request-queue places         2            2
victim-buffer lines          2            2
sets, ways                   1, 1         1, 1
sector tags                  2            2
lines per sector             2            1
data-bank operations         3            3
die to block words           4            4
block to die messages        2            2
rst_rx_n assertions          0            3
===========================  ===========  ===========

Both runs start at the end of the core reset sweep, before the first RESTART, so the restart with a clear rtag valid
bit is part of both.

2.4 Not covered
---------------

The link model leaves the following out.

- rst_core_n in mid-traffic. It clears the tag array, so the lines held by the block are lost by definition. Its
  restart differs from the rst_rx_n restart in the sweep, the rtag valid bit and the restart number, which starts
  again at 1. A start word from before the core reset cannot reach the receive groups after the sweep, which lasts
  256 cycles, but the model does not show it.
- rst_cfg_n, which has no effect on the link.
- Flits and beats. An INSERT carries one data word, and a read returns its line in one event.
- Replacement. With one way the victim is always way 0. A run with two ways and three one-line sectors without reset
  (5,607,935 states, 97 s) finds no error, but it is not part of ``make model``, which would then take
  more than five minutes.
- A receive reset during a two-line writeback, since the sector run has no reset and the restart run has one-line
  sectors.
- The wrap of the restart number after 255, which three resets do not reach.
- Time. Every step may take any number of cycles, so reset lengths and latencies are not checked.

3 Tag pipeline model
====================

3.1 Content
-----------

One rule is one core_clk cycle. Every decision is taken from the registers at the start of the cycle, and the updates
are those of the clock edge at its end. A request enters the request-queue head between cycles, which stands for the
push at the edge that frees the place. db_cmd_ready and the read beat in the port's read-data register are chosen
freely in each cycle, one beat per cycle and at the earliest in the second cycle after its read command is accepted.

The queue head issues in a cycle when none of the conditions below holds. They are those of the RTL.

=============  ===================================================================================================
Condition      Check
=============  ===================================================================================================
same set       The head's set equals the set of the request in T1 or T2.
line block     A PMT entry that was valid in the previous cycle has the head's set and the head's line in its mask.
W compare      The entry allocated at the end of the previous cycle has the head's set and line in its mask.
reservation    No PMT entry is free, or for a lookup no miss token, counting the requests in T1 and T2, the
               reservations that T2 returns through a register and the entries released in the previous cycle.
write slot     The request in T2 writes its row, which takes the tag port at the end of this cycle.
=============  ===================================================================================================

The mask of an entry holds the line of a lookup hit, or the line of an insert and the dirty lines that it evicts. An
issued request reads its set row at the end of its T0 cycle, and T1 registers it. T2 decides hit or miss and, for a hit
or an insert, allocates the lowest free PMT entry, writes its single payload word and drives the row write. A miss
pushes a miss token and returns its entry, and a hit returns its token.

An allocation goes straight to the sequencer when the job FIFO is empty, no payload read is under way and the
sequencer holds fewer than two jobs. Otherwise the entry enters the job FIFO, from which the sequencer takes it while
it holds fewer than two jobs with the one being fetched, and its payload arrives a cycle later. The sequencer loads the
reads of its oldest job in increasing line order, each only while a line slot is free, and the load takes the slot and
writes its header. An insert then loads its write, but not in a cycle in which a write is accepted. The command leaves
from its register when db_cmd_ready is high.

The response select takes, in each cycle in which no LINE or WRITEBACK is in progress, the oldest miss token, or a token
that T2 makes in that cycle when none is waiting. Only when there is no token does it take the oldest complete line
slot whose PMT entry holds no older slot. A LINE or WRITEBACK then takes three cycles, and its slot is freed with the
last flit. A PMT entry is released at the edge after its write has been accepted and the last flit of every line it
read has been selected, and it still blocks its lines in the cycle after.

3.2 Checks
----------

The checks of the pipeline model are listed below. F4 to F6 are the faults of the design review.

==========  =================================================================================================
Check       Property
==========  =================================================================================================
F4          No PMT entry or miss-token allocation fails in T2, and the job FIFO and sequencer never overflow.
F5          Every read command is loaded with a free line slot, every returned beat finds the slot of its
            {entry, line}, and no read ID is given out while a slot or a beat of it remains. No PMT entry is
            allocated while a slot holds one of its lines.
F6          At most one PMT payload word is written in a cycle.
Tag array   The tag port is read or written at most once a cycle, and T2 decides on the row as it stands in the
            array, so requests to one set are applied in acceptance order.
Order       Every LINE, MISS and WRITEBACK is the oldest response still due for its line address, and the
            WRITEBACKs of one insert leave in increasing line order.
Data bank   No write command is accepted in the cycle that carries beat 1 of the previous write.
Deadlock    Every state has a move, and every state drains (section 3.3).
==========  =================================================================================================

3.3 Drain check
---------------

The drain check replaces a liveness property, whose proof took Rumur's single-threaded final pass about 200 s on this
model. Work is counted as the responses due, the line slots, the PMT entries in use and their reads still to be loaded,
and a request not yet decided counts more than all the work that T2 can make of it. From every reachable state the
check runs the pipeline with no new request, db_cmd_ready high and each beat returned in the first cycle it may, and
requires the work to fall within 6 cycles. Every state then reaches the empty pipeline. Five cycles are not enough,
since a job that has just reached the sequencer with one read spends a cycle each on the load, the accept, the cycle
in which the neighbor cannot answer and the two beats, and its LINE or WRITEBACK is selected in the sixth.

3.4 Sizes
---------

The sizes of the pipeline run are listed below, beside those of the RTL.

=========================  =====================================================  ============
Parameter                  Model                                                  RTL
=========================  =====================================================  ============
sets                       2 (set 0 with two tags of two lines, set 1 one line)   1,024
ways                       1                                                      8
lines per sector           2                                                      4
PMT entries                2                                                      64
sequencer jobs             2                                                      2
line slots                 2                                                      8
miss tokens                2                                                      8
request queue              1                                                      16
=========================  =====================================================  ============

A request can enter the queue in every cycle in which the head issues, so back-to-back issue is covered with one
place. A deeper queue only holds requests behind a stalled head. Two line slots are fewer than the lines of two jobs,
so the sequencer's wait for a free slot is reached.

3.5 Not covered
---------------

The pipeline model leaves out the following.

- The link, the credits and the victim buffer. The victim-buffer staging delay before a write load is not modeled, as
  a delayed load holds the sequencer exactly as a write waiting for db_cmd_ready does.
- RESTART and CREDIT in the response select. A CREDIT is sent only when nothing else is ready and takes no following
  cycle, and a RESTART delays the select by one cycle once after each reset, so neither changes the order of
  responses.
- Data values, for which the order check stands in, the pseudo-LRU choice, the sweep and ISSUE_EN.
- The purpose of the token priority. A select that takes complete line slots before miss tokens also passes at this
  size (4,308,400 states), because a MISS can be passed by the LINE of a later request for its line only after more
  than a dozen cycles of back-to-back lines, which two PMT entries cannot produce. At the RTL's size it can, so the
  priority is kept.
- The miss-token latency of the interface datasheet, section 8.

4 Findings
==========

4.1 A start word must answer the last RESTART
---------------------------------------------

The first link model showed that a start word that did not say which RESTART it answers could start the link after a
later reset. The shortest failing sequence (test case stale_start_word) is listed below.

====  ===========================================================================================================
Step  Event
====  ===========================================================================================================
1     After the core reset the block sends RESTART 1 with the rtag valid bit clear.
2     rst_rx_n is asserted and released before the compute die answers.
3     The compute die sends its start word for RESTART 1.
4     The receive groups take it, and the block returns 2 request-queue and 2 victim-buffer credits in a CREDIT
      flit. The RESTART for rst_rx_n has not left yet.
5     The compute die spends one credit on a LOOKUP.
6     The block sends RESTART 2. The compute die zeroes its credits, counts the LOOKUP as lost and sends a second
      start word.
7     The LOOKUP reaches the running groups, where no credit is outstanding for it. The second start word is
      discarded on a running group. No credit is returned again, and the link stalls with every place free.
====  ===========================================================================================================

Taking a start word only after the new RESTART has been sent is not enough (test case start_word_of_earlier_restart).
The compute die answers RESTART 1 and, after rst_rx_n, RESTART 2, so two start words are on their way. The groups take
the first one as the answer to RESTART 2 and return credits, and the compute die sends a LOOKUP behind its second start
word. A second rst_rx_n follows, the block sends RESTART 3, and the groups take the second start word, which answers
RESTART 2. The LOOKUP sent under the old credits then reaches the running groups.

Section 5.4 of the interface datasheet now numbers the RESTARTs and requires the start word to carry the number of the
last RESTART, and the RTL follows it (vct_resp sends the number, vct_rx_align compares it). With that rule the restart
run with three resets finds no error, and no start word ever reaches a running group.

4.2 WRITEBACK line order
------------------------

The neighbor returns read data in any order, so the WRITEBACKs of one insert leave in increasing line order only
because the response select holds a complete slot while an older slot of the same PMT entry remains, and the sequencer
takes the slots of one insert in increasing line order. Without that hold the WRITEBACK of line 1 leaves first when its
data returns first (test case writeback_lines_out_of_order). Sections 5.2 and 6 of the interface datasheet state the
order, and both models check it.

4.3 Rules the compute die needs
-------------------------------

RESTART names the last accepted request by its rtag, so the compute die can place it only if rtags follow the sending
order and no two requests that it still tracks share an rtag. An INSERT gets no response, and the compute die must
keep its line until it knows that the INSERT was accepted. The link model takes an INSERT as accepted when a RESTART
says so, when a later LOOKUP is answered, or when as many later requests as there are request-queue places have been
sent, since no more can wait for acceptance. Both rules are now in section 5.4 of the interface datasheet.

4.4 The miss-token reservation never holds a request
----------------------------------------------------

Tokens wait in the FIFO only while a LINE or WRITEBACK sends its two data flits, or for the one cycle of a RESTART,
since the select takes a token in every other cycle and takes a line slot only when no token is waiting. The FIFO thus
holds at most two tokens, three after a reset, and with the lookups in T1 and T2 and a returned reservation at most six
of the eight tokens are ever reserved. In the model, where each lookup also reserves one of the two PMT entries,
removing the token reservation leaves the state space unchanged at 4,100,528 states. The reservation is kept as the
guard that section 2.4 of the design specification gives, but it never stalls issue.

5 Decisions
===========

The decisions below are those of the RTL, and the pipeline model follows them. Each names the test case that shows
what happens without it.

- Response select. RESTART goes first, then miss tokens in FIFO order, then complete line slots oldest first, then
  CREDIT. A token from T2 is selected in its own cycle when none is waiting. A slot waits while an older slot of its
  PMT entry remains (writeback_lines_out_of_order).
- PMT entry life. An entry is released once its write command has been accepted and the last flit of every line it read
  has been selected, and it blocks its lines until then. Released when its data is complete, it can be allocated again
  while a slot still sends its line, whose last flit then clears a line of the new request (entry_freed_at_data).
- Line slots. Issue reserves no slot. The sequencer takes a slot when it loads a read command and waits while none is
  free, so every returned beat has a place (read_without_slot).
- Reservations. Issue reserves one PMT entry and, for a lookup, one miss token, counting the requests in T1 and T2.
  T2 returns what the request did not need through a register (last_entry_race).
- Line block. The block is checked on set and line, against the entries valid in the previous cycle, which the RTL
  registers a cycle ahead, and against the entry allocated at the last edge in stage W (lookup_behind_line_read,
  lookup_behind_new_entry).
- Tag port. The same-set check covers T1 and T2 (same_set_back_to_back), and nothing issues in a cycle in which T2
  writes its row (issue_beside_row_write).
- Data-bank port. No write is loaded in a cycle in which a write is accepted (write_after_write), and an insert keeps its
  evicted lines in its one payload word (insert_evicts_dirty_line).
- Restart. RESTARTs are numbered from 1 after the core reset, and the receive groups take only a start word that
  arrives after the last RESTART and carries its number (stale_start_word, start_word_of_earlier_restart).
- In the link model rtags are kept as the number of requests sent after them, capped at the queue places, which is
  an exact picture of a counter that does not wrap among the requests that can still be lost. The compute die writes a
  line only in the cycle in which it receives it, since a later write cannot be told apart by any check.

6 Test cases
============

Each counterexample is a testbench case, listed below by the name of its variant in ``make model-faults``. The
sequence is that of the counterexample, and the expected result is that of the RTL.

==============================  =======================================================================================
Case                            Sequence and expected result
==============================  =======================================================================================
stale_start_word                After RESTART, hold the start word, pulse rst_rx_n for 16 cycles, then send the start
                                word. No credit may be returned before the new RESTART, the start word carrying the
                                old number is discarded without a link error, and the link starts on the answer to the
                                new RESTART.
start_word_of_earlier_restart   As above with two rst_rx_n pulses and a LOOKUP sent between them under the credits of
                                the first restart. The LOOKUP is lost, RESTART names the last request before it, and
                                LINK_ERRORS does not change.
writeback_before_miss           INSERT a dirty line, INSERT another tag of its set so that it is evicted, then LOOKUP
                                the evicted line at once. The WRITEBACK leaves before the MISS.
lookup_after_insert             INSERT a line and LOOKUP it in the next cycle. The neighbor sees the write before the
                                read, and the LINE returns the inserted data.
lookup_behind_line_read         INSERT a clean line, then LOOKUP it twice back to back, with db_cmd_ready low once the
                                first LOOKUP's read is loaded. The second LOOKUP waits in the queue until the LINE's
                                last flit is selected, and its MISS leaves after the LINE.
lookup_behind_new_entry         INSERT a dirty line, INSERT another tag of its set so that it is evicted, and have the
                                LOOKUP of the evicted line at the queue head in the cycle after the second INSERT
                                leaves T2, with db_cmd_ready low. The LOOKUP waits for the WRITEBACK's last flit, and
                                its MISS leaves after the WRITEBACK.
same_set_back_to_back           INSERT a line and LOOKUP it in the next cycle. The LOOKUP issues only after the row
                                write and hits.
issue_beside_row_write          INSERT into one set and LOOKUP another set two cycles later. The LOOKUP does not issue
                                in the cycle in which the INSERT writes its row, and issues in the next.
last_entry_race                 INSERT a line with db_cmd_ready low, then two INSERTs to other lines back to back. The
                                third INSERT waits until the first releases its entry, and no allocation fails.
entry_freed_at_data             INSERT a dirty line, INSERT another tag of its set to evict it, return both beats while
                                db_cmd_ready is low on the write, then INSERT into another set as the WRITEBACK leaves.
                                The evicting INSERT keeps its entry until the WRITEBACK's last flit, and the third
                                INSERT gets another one.
read_without_slot               Make two dirty lines of a sector, INSERT another tag to evict both, then LOOKUP a line
                                of another set that hits, with the neighbor slow. The LOOKUP's read waits until a
                                WRITEBACK frees a slot, and every beat lands in its slot.
writeback_lines_out_of_order    Make two dirty lines of a sector, INSERT another tag to evict both, and return line
                                1's beats first. The WRITEBACK of line 0 leaves before that of line 1.
write_after_write               INSERT clean lines into two sets back to back with db_cmd_ready high. The second write
                                command is accepted two cycles after the first, never in the cycle of its beat 1.
insert_evicts_dirty_line        INSERT a dirty line and then another tag of its set. One PMT payload word holds the
                                insert and its evicted line, and the WRITEBACK carries the evicted line's address.
==============================  =======================================================================================

7 Running the models
====================

``make model`` generates, compiles and runs the three checks under build/model on four threads and fails if any of
them finds an error, crashes or runs past 300 s. It needs the rumur package and is not part of CI. It took 5 min 21 s
on the project machine. ``make model-faults`` builds the fourteen weakened variants of section 6, each with one rule
switched off, and fails unless each stops on its own error within the limit. The variants run on one thread, so the
search, and with it the first error and its trace, is the same in every run. The slowest, read_without_slot, takes
83 s, and the whole target took 5 min 33 s. Each run leaves its checker source, binary and log, with the
counterexample trace, in build/model. A pipeline trace may end before the error, when the error lies on the path of
the drain check from its last state.
