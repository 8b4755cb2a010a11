===============================
Dollarbird-VCT protocol models
===============================

1 Models
========

The ordering and replay rules of the link and the data-bank port are checked on two Murphi models before the RTL
takes them over. The link model holds the messages between the compute die, the block and the data-array neighbor,
and its block does exactly what the interface datasheet allows and nothing more. The pipeline model holds the tag
pipeline, the pending-miss table (PMT) and the response select cycle by cycle, with the stalls of the plan. Rumur
turns each model into a C checker that explores every reachable state on four threads.

``make model`` runs the three checks listed below. The figures were measured on the project machine with four
threads while other jobs shared the machine, so the times vary by about 10%. The time includes the liveness pass,
and generation and compilation add about 10 s to each run. The two link runs take about four minutes together and
the pipeline run about a minute and a half.

==================  ==============  ====================================  ==========  =======
Run                 Model           Size                                  States      Time
==================  ==============  ====================================  ==========  =======
vct_link_sector     vct_link.m      two sectors of two lines, no reset    9,244,939   170 s
vct_link_restart    vct_link.m      two one-line sectors, three resets    4,714,545   61 s
vct_pipe            vct_pipe.m      two sets, three line slots            4,712,192   83 s
==================  ==============  ====================================  ==========  =======

Both models pass with the fixes of section 4.1 and the decisions of section 5. Each check also has a weakened variant
that must fail, and the eleven variants are the test cases of section 6.

2 Link model
============

2.1 Content
-----------

The compute die sends LOOKUP and INSERT under its request-queue and victim-buffer credits, takes every message of the
block in order, and answers each RESTART with a start word. It may write a line in the cycle in which the line
arrives, which makes the line dirty. It keeps a copy of every INSERT's line until it knows that the INSERT was
accepted, and takes the line back when a RESTART reports the INSERT lost.

The block accepts requests in arrival order and applies each one to the tag array in a single step when it leaves the
request queue, which is the rule of section 5.2 of the interface datasheet. Each request becomes a list of data-bank
commands and responses. These then leave in any order that the datasheet permits: commands to one data-array address
in request order, the reads of an INSERT's evicted lines before its write, and responses for one line in request
order. The neighbor executes a command when it accepts it and returns read data at any later time, in any order.
rst_rx_n can be asserted at any point and held for any time. While it is asserted the receive port drops words, and
after its release the receive groups discard words until they take a start word.

Data is tracked by line and by whether it is the latest value. Every copy of a line carries its line address and a
bit that is set while the copy holds the latest value. A write by the compute die clears that bit in every other
copy, memory included.

2.2 Checks
----------

The checks of the link model are listed below. A message or word that the receiving side does not expect stops the
run as an error.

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
  restart differs from the rst_rx_n restart only in the sweep and the rtag valid bit.
- rst_cfg_n, which has no effect on the link.
- Flits and beats. An INSERT carries one data word, and a read returns its line in one event.
- Replacement. With one way the victim is always way 0. A run with two ways and three one-line sectors without reset
  (5,607,935 states, 98 s) found no error, but it is not part of ``make model`` because it would take the model past
  five minutes.
- A receive reset during a two-line writeback, since the sector run has no reset and the restart run has one-line
  sectors.
- Time. Every step may take any number of cycles, so reset lengths and latencies are not checked.

3 Tag pipeline model
====================

3.1 Content
-----------

One rule is one core_clk cycle. Requests enter the request queue and read beats return between cycles, and
db_cmd_ready is chosen freely in each cycle. Within a cycle the steps below are taken in order, each from the values
that its registers held at the start of the cycle.

1. T0 decides whether the queue head issues.
2. The response select starts a LINE or WRITEBACK (header and two flits in consecutive cycles) or sends a MISS.
3. The sequencer offers the next command of the oldest job on the data-bank port.
4. W writes the row that T2 decided in the previous cycle.
5. T2 decides hit or miss, allocates the PMT entry or miss token, binds the line slots, writes the payload word of
   a hit or an INSERT and gives back what the request did not need.
6. T1 reads the set row.
7. The issued request enters T1, and PMT entries that have finished are freed.

The queue head issues when all of the following hold.

- Its set matches no request in T1 or T2, no pending row write, and no valid PMT entry (the PMT line block).
- One PMT entry, one miss token and its line slots (1 for a LOOKUP, 4 for an INSERT at full size) can be reserved,
  counting the worst case of the requests in T1 and T2.
- The request in T2 does not write its row in the next cycle, which takes the tag port.

A PMT entry is freed once all its commands are sent, its write command is accepted and the read data of its lines is
complete in their line slots. The sequencer issues an INSERT's writeback reads one line at a time in increasing line
order and then its write, and it sends no write command in the cycle that carries beat 1 of the previous write.

The response select sends a complete line slot before a miss token. Complete slots leave in the order in which they
completed, and miss tokens in the order in which T2 created them.

3.2 Checks
----------

The checks of the pipeline model are listed below. F4 to F6 are the faults of the design review.

==========  =================================================================================================
Check       Property
==========  =================================================================================================
F4          No PMT entry, miss token or line slot allocation fails in T2.
F5          Every returned beat finds the line slot of its {entry, line}, and no read ID is reused while a beat
            of it is in flight.
F6          At most one PMT payload word is written in a cycle.
Tag array   T1 never reads a row that T2 is about to write, and the tag port is read or written at most once a
            cycle, so requests to one set are applied in acceptance order.
Order       Every LINE, MISS and WRITEBACK is the oldest response still due for its line address.
Deadlock    Every state has a move, and from every state the pipeline can drain.
==========  =================================================================================================

3.3 Sizes
---------

The sizes of the pipeline run are listed below.

=========================  =====================================================
Parameter                  Value
=========================  =====================================================
sets                       2 (set 0 with two tags of two lines, set 1 one line)
ways                       1
PMT entries                2
line slots                 3 (an INSERT reserves 2)
miss tokens                2
request queue              1
=========================  =====================================================

A request can enter the queue in every cycle in which the head issues, so back-to-back issue is covered with one
place. A deeper queue only holds requests behind a stalled head.

3.4 Not covered
---------------

The pipeline model leaves out credits, the link and the victim buffer, data values (the order check stands in for
them), the pseudo-LRU choice, CREDIT flits in the response select, and the miss-token latency of the interface
datasheet, section 8. It allows several read beats in one cycle, which covers every order of beats that the neighbor
can give.

4 Findings
==========

4.1 A start word may answer an earlier RESTART
----------------------------------------------

This is a fault in the interface datasheet, section 5.4. The receive groups start on the first start word after a
reset, and the block returns its free places once they have. A start word does not say which RESTART it answers, so
one that the compute die sent for an earlier RESTART starts the link after a later reset. The shortest failing
sequence (test case stale_start_word, restart size with the datasheet's rule) is listed below.

====  ===========================================================================================================
Step  Event
====  ===========================================================================================================
1     After the core reset the block sends RESTART with the rtag valid bit clear.
2     rst_rx_n is asserted and released before the compute die answers.
3     The compute die sends its start word for the first RESTART.
4     The receive groups take it, and the block returns 2 request-queue and 2 victim-buffer credits in a CREDIT
      flit. The RESTART for rst_rx_n has not left yet.
5     The compute die spends one credit on a LOOKUP.
6     The block sends RESTART. The compute die zeroes its credits, counts the LOOKUP as lost and sends a second
      start word.
7     The LOOKUP reaches the running groups, where no credit is outstanding for it, and is discarded. The second
      start word is discarded on a running group. No credit is returned again, and the link stalls with every place
      free.
====  ===========================================================================================================

If the block accepted the LOOKUP instead, its MISS would arrive for a request that the compute die counts as lost and
sends again.

Taking a start word only after the new RESTART has been sent is not enough (test case start_word_of_earlier_restart).
The compute die answers RESTART 0 and, after rst_rx_n, RESTART 1, so two start words are on their way. The groups take
the first one as the answer to RESTART 1 and return credits, and the compute die sends a LOOKUP behind its second
start word. A second rst_rx_n follows, the block sends RESTART 2, and the groups take the second start word, which
answers RESTART 1. The LOOKUP sent under the old credits then reaches the running groups.

The models use numbered start words, which are proposed for section 5.4. RESTART carries a restart number that the
block increments with each RESTART (header bits 83:76, now reserved). The compute die repeats the number of the last
RESTART it has read in the start word's data lanes (word[7:0] in every group). The receive groups take only a start
word that arrives after the block's last RESTART and carries its number, and they discard every other word without
counting it. With this rule the restart run with three resets finds no error, and no start word ever reaches a
running group, so such a word stays a link error. The number wraps after 256 restarts, which the model, with three
resets, never reaches. The same rule is needed after rst_core_n, since a start word sent before the core reset can
arrive during the sweep. That case was not run.

4.2 WRITEBACK line order
------------------------

Section 5.2 of the interface datasheet sends the WRITEBACKs of a victim sector in increasing line order, and section
6 lets responses for different line addresses leave in any order. The neighbor returns read data in any order, and
the response select sends line slots in the order in which they complete, so the WRITEBACK of line 1 can leave before
that of line 0 (test case writeback_lines_out_of_order). The design follows section 6. The reads are issued in
increasing line order, and the sentence in section 5.2 should say so and leave the order of the WRITEBACK messages
free. The testbench must accept either order.

4.3 Rules the compute die needs
-------------------------------

Two rules that the compute die must follow are not in the interface datasheet.

- RESTART names the last accepted request by its rtag, so the compute die can place it only if rtags follow the
  sending order and no two requests that it still tracks share an rtag. The models give rtags in sending order.
- An INSERT gets no response, and the compute die must keep its line until it knows that the INSERT was accepted.
  The models take an INSERT as accepted when a RESTART says so, when a later LOOKUP is answered, or when as many
  later requests as there are request-queue places (16) have been sent, since no more can wait for acceptance.

5 Decisions
===========

The choices below were made while writing the models. Those of the pipeline model are the ones that the RTL must
follow.

- Response select. A complete line slot goes before a miss token, slots in completion order and tokens in creation
  order. Without the slot priority a MISS passes an older WRITEBACK of its line (test case miss_passes_writeback).
- PMT entry life. An entry is freed only when the read data of its lines is complete in their slots. Freed at the
  read command, the line block ends early and a later request for the line is answered first (test case
  entry_freed_at_read), and the read ID {entry, line} could be given out again with beats in flight.
- Reservations are made at issue for the worst case and count the requests in T1 and T2. T2 gives back the unused
  part. Without counting T1 and T2 two back-to-back requests take the last miss token (test case last_token_race).
- The hit vector is registered in T1, so T0 knows in T2's cycle whether T2 writes its row in the next cycle and
  leaves that tag-port slot free.
- Stage order. The response select sees slots and tokens as they stood at the start of the cycle, so a miss token
  made in T2 leaves in the next cycle, and PMT entries freed in a cycle can be allocated from the next one.
- rtags are kept in the link model as the number of requests sent after them, capped at the queue places, which is
  an exact picture of a counter that does not wrap among the requests that can still be lost.
- The compute die of the link model writes a line only in the cycle in which it receives it. Because the line is then
  held by the compute die alone, a later write cannot be told apart by any check.

6 Test cases
============

Each counterexample is a testbench case, listed below by the name of its variant in ``make model-faults``. The
expected result is that of the checked design.

==============================  =======================================================================================
Case                            Sequence and expected result
==============================  =======================================================================================
stale_start_word                After RESTART, hold the start word, pulse rst_rx_n for 16 cycles, then send the start
                                word. No credit may be returned before the new RESTART, the start word carrying the
                                old number is discarded, and the link starts on the answer to the new RESTART.
start_word_of_earlier_restart   As above with two rst_rx_n pulses and a LOOKUP sent between them under the credits of
                                the first restart. The LOOKUP is lost, RESTART names the last request before it, and
                                LINK_ERRORS does not change.
writeback_before_miss           INSERT a dirty line, INSERT another tag of its set so that it is evicted, then LOOKUP
                                the evicted line at once. The WRITEBACK leaves before the MISS.
lookup_after_insert             INSERT a line and LOOKUP it in the next cycle. The neighbor sees the write before the
                                read, and the LINE returns the inserted data.
lookup_behind_line_read         INSERT a line, LOOKUP it twice back to back with a slow neighbor. The second LOOKUP
                                waits until the first LINE's data is in its slot, and its MISS leaves after the LINE.
same_set_back_to_back           INSERT and LOOKUP the same set in consecutive cycles. The LOOKUP issues only after the
                                row write, and it hits.
last_token_race                 Hold the transmit side with two-line writebacks while lookups of two sets miss back to
                                back until every miss token is reserved. Issue stalls, and no allocation fails.
miss_passes_writeback           Evict a sector with two dirty lines, return the line 1 read first, keep misses of
                                another set coming, then LOOKUP the evicted line 0. Its WRITEBACK leaves before its
                                MISS.
entry_freed_at_read             As lookup_behind_line_read with the neighbor's ready low after the read command. The
                                PMT entry stays until both beats are in, and the MISS waits for the LINE.
insert_evicts_dirty_line        INSERT a line that evicts a sector with dirty lines (four at full size), then a LOOKUP
                                hit and another INSERT at once. Every WRITEBACK carries its own address and data.
writeback_lines_out_of_order    Evict a sector with two dirty lines and return line 1 first. The WRITEBACKs may leave
                                in either order, and the reads are issued in increasing line order.
==============================  =======================================================================================

7 Running the models
====================

``make model`` generates, compiles and runs the three checks under build/model and fails if any of them finds an
error, crashes or runs past 300 s. It needs the rumur package and is not part of CI. ``make model-faults`` builds
the eleven weakened variants of section 6 and fails unless each one stops on an error of its own within the limit.
Each run leaves its checker source, binary and log, with the counterexample trace, in build/model.
