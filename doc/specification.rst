===================================
Dollarbird-VCT design specification
===================================

1 Design
========

Dollarbird-VCT is the tag controller of one 2 MB slice of the stacked victim-cache die. It is built on ASAP7 at
850 MHz (SS, 0.63 V, 100 C) as one flat block, ``dollarbird_vct``, of 50,574 cells at its first synthesis, eight of
them SRAM macros. Its ports, messages, registers and order rules are those of the Dollarbird-VCT interface datasheet,
and the findings of the Dollarbird-VCT design review that shaped it are cited by identifier (F1 to F9, R1 to R6).

The block is hardened flat. Eight macros and about 50,600 cells fit one placement and one clock tree, and a
partition would add port budgets, abstracts and a second tree without relieving any target. The four receive groups
are kept apart by placement regions and by clock branches of their own.

1.1 Units
---------

Each unit is one module, listed in the table below with its clock. A unit is instantiated in ``dollarbird_vct`` as
``u_`` and its module name without the ``vct_`` prefix, with the group number for the link units (u_link_rx0 to
u_link_rx3). Every SRAM, clock mux, clock buffer, output mux and synchronizer sits behind a wrapper of its own
(``vct_sram_*``, ``vct_rf_*``, ``vct_clock_*``, ``vct_ddr_out``, ``vct_sync`` and ``vct_reset_sync``).

==================  =================  ===================  ============================================================
Unit                Module             Clock                Content
==================  =================  ===================  ============================================================
Link receive, x4    vct_link_rx        clk_rx[N], clk_core  DDR capture, elastic buffer of 8 x 66 bits, Gray pointers
Flit align          vct_rx_align       clk_core             framing, flit register, header decode, credit check
Request queue       vct_req_queue      clk_core             16 decoded requests in flops, shifting towards the head
Victim buffer       vct_victim_buffer  clk_core             u_vb0 and u_vb1 (fakeram7_64x256), free list of 64 lines
Tag pipeline        vct_tag_pipe       clk_core             issue, T1, T2, sweep, u_tag_bank0 to 3 (fakeram7_256x256)
Pseudo-LRU store    vct_plru           clk_core             u_plru_rf (fakeregfile_128x64)
Pending-miss table  vct_pmt            clk_core             entry state in flops, job FIFO, payload in u_pmt_rf
Data-bank port      vct_db_port        clk_core             sequencer, victim-buffer staging, port registers
Responses           vct_resp           clk_core             miss-token FIFO, line slots, select, flit register, credits
Link transmit, x4   vct_link_tx        clk_core             output registers and 34 DDR output muxes
Configuration       vct_cfg            clk_cfg, clk_core    AXI4-Lite slave and CONTROL, event counters on clk_core
Clocks and resets   vct_clk_rst        all                  scan clock muxes, cfg_clk divider, reset synchronizers
==================  =================  ===================  ============================================================

1.2 Tag array
-------------

A set index ``set[9:0]`` (address bits 11:2, Dollarbird-VCT interface datasheet, section 4.2) selects tag bank
``set[1:0]`` and row ``set[9:2]``. One 256-bit row holds the eight ways of one set, way w at bits 32w+31:32w, so every
tag access reads or writes a whole set. A way entry holds the sector tag (address bits 35:12) in bits 23:0, the
line-valid bits in bits 27:24 and the line-dirty bits in bits 31:28, those of line l in bits 24 + l and 28 + l. The
macros have no write mask, and a write therefore carries the whole row that T2 has formed from the one it read.

The pseudo-LRU bits p[6:0] of a set (Dollarbird-VCT interface datasheet, section 5.1) are kept in one 128 x 64
register file. Word ``set[9:3]`` holds eight sets, set ``s = set[2:0]`` at bits 7s+6:7s, and bits 63:56 are unused. A
touch writes seven bits through the write mask, so no read-modify-write of the word is needed.

1.3 Pending-miss table
----------------------

Every request that uses the data bank (a lookup hit or an insert) holds one pending-miss table (PMT) entry from T2
until its data-bank work is done. The entry count is the package parameter ``PMT_ENTRIES``, and any value from 32 to
96 is accepted. It stays at the planned 64, since the first synthesis of the trial netlist gives 50,574 cells with it,
the nearest to the planned 50,000. The payload register file is a fakeregfile_64x64 up to 64 entries and a
fakeregfile_128x64 above. The entry field of every data-bank ID stays 7 bits wide, so that with the line and beat bits
the ID names every flit in flight (F7). The state of an entry is held in flops as a valid bit, the set index, a mask
of the lines that the entry blocks (a lookup's own line, or an insert's line and the dirty lines that it evicts), the
lines whose last flit has not yet been selected for transmission and, for an insert, a write-pending bit.

T2 writes one 64-bit payload word per request through the single write port, which is why an insert keeps all its
evicted lines in one word (F6). The layout is given below.

=======  =============  ===============================================================
Bits     Field          Content
=======  =============  ===============================================================
15:0     rtag           request tag
39:16    tag            the lookup's tag, or the evicted tag of an insert
41:40    line           line index of the request
44:42    way            way hit or allocated
45       dirty          dirty bit of the hit line (lookup)
51:46    vb_line        victim-buffer line holding the insert's data
55:52    evicted_dirty  evicted lines to write back (insert)
56       insert         the request is an insert
63:57    spare          written as 0
=======  =============  ===============================================================

1.4 Buffers
-----------

The buffers between the units are listed below. Sizes other than ``PMT_ENTRIES`` are fixed in the package.

=====================  ==========================  =====================================================================
Buffer                 Size                        Allocated and freed
=====================  ==========================  =====================================================================
Elastic buffer         8 words of 66 bits, x4      written on clk_rx for every non-idle word, popped on clk_core
Request queue          16 requests of 60 bits      filled at decode (an insert with its second data flit), left at issue
Victim buffer          64 lines, VB0 and VB1       taken by an accepted insert header, freed with beat 1 of its write
Job FIFO               PMT_ENTRIES x 7 bits        entry index written at T2 unless the sequencer takes it at once
Sequencer jobs         2                           payload word from the register file or from T2, held until done
Line slots             8 of header + 2 x 256 bits  taken by a read command load, freed when the last flit is selected
Miss-token FIFO        8 tokens of 52 bits         reserved at issue, written at T2 unless sent at once, freed when sent
=====================  ==========================  =====================================================================

Line slots exist because the neighbor returns read data without backpressure. A read command is loaded only while a
slot is free, so every returned flit has a place (F5), and issue reserves no slot. VB0 holds the first flit of every
line and VB1 the second, at the line index, so a write command reads both beats in one cycle.

2 Pipeline
==========

2.1 Receive framing
-------------------

After a core or receive reset each receive group drops every word that it pops until it pops the start word that
answers the last RESTART, and then runs. ``vct_resp`` counts the RESTARTs sent since the core reset in an 8-bit
``restart_number`` under the core reset alone, and the aligner takes a start word only once its copy ``start_open`` of
"RESTART sent" is set (cleared by the receive reset) and word[7:0] equals the copy ``start_number``. Every other word of
a waiting group is dropped without being counted. The number exists because a receive reset can follow a RESTART
before the compute die answers it, and the start word of the earlier RESTART then started the link and returned
credits early (the link model's counterexample in the Murphi model document). Once all four groups run and each holds a data word, the four words are popped together into the flit register.
A running group drops a start or reserved word on its own, so the other groups keep their alignment. Idle words never
enter the elastic buffers.

The flit register is decoded in the next cycle. A LOOKUP is accepted when the request queue has a free place, and an
INSERT when a victim-buffer line is also free, which it takes at once. The INSERT enters the queue with its second
data flit (R2), and an INSERT refused for lack of room drops its two data flits too. LINK_ERRORS counts a reserved
valid code or a start word on a running group, a header of a reserved kind and a request refused for lack of room, up
to five in one cycle.

2.2 Miss token
--------------

A lookup that misses passes through the stages below, from the cycle in which its four words are popped (C0) to the
cycle in which its MISS header is on the lanes (C6). These seven cycles are counted as in the Dollarbird-VCT interface
datasheet, section 8, one fewer than the specification's limit of 8. When no token is waiting, a token from T2 is
selected in its own cycle, past the miss-token FIFO, and the flit leaves from a register.

=====  =========  =================================================================================================
Cycle  Stage      Work
=====  =========  =================================================================================================
C0     align      the words of all four running groups are popped into the 256-bit flit register
C1     decode     header decode, credit check, queue write and the issue checks for the next cycle
C2     T0 issue   issue decision and reservations, bank enable and row address to the tag macros, PLRU read
C3     T1 read    row read, compares beside each bank, bank select and victim choice, all registered
C4     T2 decide  hit detect, one-hot way select and new row on the write pins, MISS into the flit register
C5     flit       MISS in the flit register, word[31:0] loaded on the falling edge and word[63:32] at the end of C5
C6     transmit   the word on the lanes through the DDR output muxes
=====  =========  =================================================================================================

The receive crossing adds half an rx_fclk cycle for the elastic-buffer write and one to two core cycles of pointer
synchronizer, so from the last receive edge to the tx_fclk edge that starts C6 a miss takes 7.5 to 8.5 core cycles.
The testbench's latency run reports this, rounded up, as miss_latency_cycles 9.

2.3 Tag port and initialization
-------------------------------

Each bank takes one access per cycle, and the four banks are used as one port because the pipeline issues one request
per cycle. The issue decision in T0 drives the bank enable and row address, and the row appears in T1. A lookup hit or
an insert writes its new row in T2. The T2 logic drives the write pins directly, so the write takes the clock edge at
the end of T2, and nothing issues into T1 in that cycle. A lookup miss writes nothing, so it costs one access and a
lookup hit or an insert two. A lookup of the next line of a sector shares the set, waits while the one ahead is in T1
and T2, and issues in the cycle after, so sequential lines issue one lookup every 3 cycles (R5).

After the core reset the tag pipeline writes row ``init_row`` of all four banks to zero in each of 256 cycles, and
PLRU word ``init_row`` in the first 128 of them. INIT_DONE rises after the last row. Nothing issues before, and
RESTART waits for it.

2.4 Issue
---------

The queue head issues in a cycle when none of the conditions below holds. A reason cites the design review finding
that it answers, where there is one.

=============  ============================================  ====================================================
Condition      Check                                         Reason
=============  ============================================  ====================================================
same set       the head's set equals the set of the          the row in T1 or T2 is not yet written, and the head
               request in T1 or T2                           reads after the write once that request is in W
line block     a valid PMT entry, or the entry allocated in  a writeback leaves before a later lookup of its line
               the cycle before (stage W), has the head's    (R1), and only the entry's own lines are blocked, so
               set and the head's line in its mask           sequential lines of a sector still flow (R5)
reservation    a free PMT entry, and for a lookup a free     two back-to-back requests must not take the same
               miss token                                    last entry or token (F4), so T1 and T2 are counted
write slot     the request in T2 writes its row              one tag access per cycle
ISSUE_EN       CONTROL.ISSUE_EN is 0                         the queue is held by software
init           the initialization sweep is running           the tag array is not yet empty
=============  ============================================  ====================================================

T2 gives back what the request turned out not to need, through a register in the next cycle. A miss returns its PMT
entry and a hit its miss token.

The same-set and line-block checks would form a one-cycle loop through the queue head, which an issue changes. Both
are therefore computed a cycle ahead and registered for the two possible next heads (the head if it stays and the
second entry if it issues, or the request being written when the queue is short), and the issue only selects. The
entry allocated at the end of T2 was not visible to that precomputation, so it is compared live in stage W.
STALL_CYCLES counts only the cycles in which a waiting head is held by the same-set check against T1 and T2, and
counts them whether or not another condition holds the head too.

2.5 Job FIFO and data-bank sequencer
------------------------------------

T2 allocates the lowest free PMT entry for a hit or an insert, writes its payload word and pushes the entry index into
the job FIFO. The sequencer holds two jobs, pops an index while it has room for another, and receives the payload
word a cycle later. An allocation that finds the FIFO empty, no payload read under way and room in the sequencer
skips both and reaches the sequencer in its T2 cycle. Jobs are handled in allocation order. A lookup hit issues one
read command, and an insert one read for each evicted dirty line in increasing line order and then its write, so
commands to one data-array address leave in request order (Dollarbird-VCT interface datasheet, section 6).

A read command is loaded only while a line slot is free, and the load takes the slot and writes the line's header
into it. A write command is loaded once both beats are staged, or arriving, from VB0 and VB1. No write is loaded in
the cycle in which a write is accepted, since its beat 1 is on db_wdata in the next cycle, but a read may be (R6).
Staging reads the line of the job in progress if it is an insert, and otherwise that of the next job, so the next
write's data is ready ahead. A receive write to the single-port victim-buffer macros goes before a staging read.
Commands, IDs and write data leave from registers, and read data, valid and ID are registered at the port.

A PMT entry is released when its write command has been accepted and the last flit of every line it read has been
selected for transmission. Its lines stay blocked until then (R1).

2.6 Responses and credits
-------------------------

The transmit select chooses one flit per cycle in the priority order below and loads it into the flit register, from
which the four transmit groups take their words. The three flits of a LINE or WRITEBACK are sent in consecutive
cycles and are never interleaved.

========  ===================================  ===============================================================
Priority  Source                               Condition
========  ===================================  ===============================================================
1         RESTART                              pending after a reset, sweep ended, receive side out of reset
2         miss-token FIFO, oldest first        a token is waiting, or one comes from T2 to an empty FIFO
3         line slots, oldest complete first    both beats in, and no earlier slot of the same PMT entry held
4         CREDIT                               credits are pending and no other header leaves
========  ===================================  ===============================================================

Miss tokens go ahead of lines, so an older token never waits behind a newer line (R1). The slots of an insert are
taken in increasing line order, so its WRITEBACKs leave in that order whatever the order of their data.

Every header except RESTART carries the pending request-queue and victim-buffer credits, which are then cleared. A
queue credit is counted when a request issues, and a victim-buffer credit when a line is freed. Credits stay at zero
while LINK_RUNNING is 0, from a core or receive reset until all four groups have popped the answering start word. In the first
cycle with it at 1 they are set to the free queue places and victim-buffer lines, so that no credit counts twice (R4).

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks are listed below by their SDC names. Hold uncertainty is 8 ps on every clock, and the setup uncertainty is
3% of the period.

===========  ===============================  ========  =========  ===============================================
Clock        Defined on                       Period    Setup      Insertion and skew
                                                        uncert.
===========  ===============================  ========  =========  ===============================================
core_clk     port core_clk, north edge        1,176 ps  35.3 ps    350 ps at most, skew 80 ps at most
cfg_clk      divider buffer output in         2,352 ps  70.6 ps    420 ps at most from core_clk, skew to core_clk
             u_clk_rst, divide-by-2                                sinks 80 ps at most
cfg_clk_out  port, generated from cfg_clk     2,352 ps  70.6 ps    forwarded
tx_fclkN     port, generated from core_clk    1,176 ps  35.3 ps    forwarded
rx_fclkN     port, west edge                  1,250 ps  37.5 ps    per group, capture spread 40 ps at most
scan_clk     port, north edge                 10 ns     300 ps     shift mode only
===========  ===============================  ========  =========  ===============================================

The receive clocks are asynchronous to core_clk and to each other. cfg_clk is synchronous to core_clk, and paths
between them are timed as single-cycle paths.

3.2 Clock structure
-------------------

A scan clock mux (``vct_clock_mux``, an AO22x2 cell named ``u_cell`` and an inverter) sits at the root of each
domain (core, cfg and each receive group). It selects scan_clk when scan_mode is 1. scan_mode is static in every
mode, so the mux needs no glitch guard and no generated clock of its own.

The core tree is built by the tree builder from the root mux, with SLVT BUFx12 buffers on clock wires estimated on
M5, leaf clusters of up to 30 registers within 60 um and clock-gate clusters of up to 16 within 60 um. Synthesis maps
every clock gate to ICGx1 (LVT); before the tree, gates with more than 32 registers behind them become ICGx4 and the
others ICGx2, both SLVT, since a gate's delay adds to the insertion of nine in ten registers. Some sinks are held off
the builder and hung by script afterwards: the divider flop on the root net, each receive group's capture flops on a
branch after its scan mux (F9), the transmit muxes on a chain of their own (below), and the SRAM clock pins, which the
builder would put on a tree of their own well ahead of their registers. Each SRAM pin taps the ungated tree where its
arrival is about 50 ps ahead of the registers' mean at SS, counting 1 ps for each micron of wire, so that write data
meets the macros' hold and the tag read gains time for its compare.

cfg_clk is divided from the muxed core clock by one flop. The flop drives a named buffer (``u_divider_buf``), whose
output carries the generated clock, then the cfg scan mux. cfg_clk_out is buffered from the muxed cfg clock
(``u_cfg_out_buf``) and drives the AXI4-Lite master, so the AXI4-Lite budgets count from that pin whatever phase the
divider takes after reset (F2). The divider never stops, so the cfg_clk domain takes its reset from any power-up
state. Each change of the core reset, seen as reset_core differing from its one-cycle copy reset_core_q, holds the
divider low for one core cycle. That fixes its phase from then on (the rising edge after the hold loads reset_cfg),
and gives a four-state simulation a defined cfg_clk from the first change.

In a core reset only the forwarded copy stops. An ICGx1 clock gate (``u_cfg_out_icg``) passes cfg_clk to the AND gate
that holds cfg_clk_out low in scan mode, and its enable is the inverse of reset_core_q. The enable changes only at an
edge that holds the divider low, so the gate's latch is open whenever it changes, whatever the power-up state. The
copy stops from the hold at the start of a core reset and runs again from the rising edge after the hold at its end.
Like every clock gate, its test enable is tied to scan_en by the scan stage.

Each transmit lane, the valid lane and the forwarded clock are driven by the same DDR output mux (``vct_ddr_out``, an
AO22x2 and an inverter). It selects word[31:0] while clk_core is high and word[63:32] while it is low, from registers
loaded on the falling and the rising edge, so each register is stable while selected. The clock lane has constant
inputs 1 and 0. The 34 muxes of a group hang on one leaf buffer, so data and clock are built alike (F8). Their clock
is the data of the lanes, and a path that starts at a clock earns no credit for the buffers that it shares with the
forwarded clock, so 5% OCV on every buffer between the core_clk pin and the muxes is lost from the window (L1). Each
group's muxes therefore take core_clk from the root mux over a chain of their own, one buffer every 80 um, and not
over the register tree, and the muxes, their inverters, the lane port buffers and the root mux are SLVT, but for the
cells of the earliest lanes that the trim stage makes LVT (section 6.4). The output
registers stay on the register tree, about 150 ps after their muxes at SS, so each changes well inside the half cycle
in which its mux input is deselected; the signoff output timing of the register paths checks that margin.

The 66 capture flops of a receive group hang on a short branch right after the group's scan mux, and its elastic
buffer on a branch of its own (F9).

3.3 Resets
----------

Every reset port is asynchronous and is synchronized by two flops in each domain that it resets. Inside the block all
resets are synchronous and active high. Only control state is reset (valid bits, pointers, counters and state
machines), and wide data registers are left without reset. The internal resets are listed below.

==============  =========  =====================================================================================
Reset           Clock      Source
==============  =========  =====================================================================================
reset_core      clk_core   rst_core_n through two flops
reset_cfg_core  clk_core   reset_core or rst_cfg_n through two flops, held seven core cycles after both end, and
                           registered, so that the cfg_clk domain still sees it at three or more cfg_clk edges after
                           release (F1)
reset_cfg       clk_cfg    reset_cfg_core registered on clk_cfg
reset_rx_core   clk_core   reset_core or rst_rx_n through two flops, registered
reset_rx[N]     clk_rx[N]  rst_rx_n or rst_core_n, each through two flops on clk_rx[N]
==============  =========  =====================================================================================

What each reset port does alone is listed below. The external view is given in the Dollarbird-VCT interface datasheet,
section 3.2.

===========  ==========================================================================================================
Reset        Effect inside the block
===========  ==========================================================================================================
rst_core_n   every unit. cfg_clk runs on and resets the cfg_clk domain, and only cfg_clk_out stops. The receive groups,
             elastic buffers and aligner are reset through reset_rx and reset_rx_core, so no word is accepted behind a
             core in reset (F3). Transmit valid drops within one cycle. After release the sweep runs, RESTART is sent,
             and the link restarts at the start word.
rst_rx_n     write pointers (reset_rx), read pointers, aligner framing, flit register and the aligner's link-error
             count of the current cycle (reset_rx_core). LINK_ERRORS keeps its value. An insert waiting for its data
             frees its victim-buffer line, since framing and buffer must restart together (F3). Credits are held at
             zero and RESTART is made pending. Queued and issued requests go on.
rst_cfg_n    AXI4-Lite channels and CONTROL (reset_cfg), counters (reset_cfg_core). ISSUE_EN and COUNT_EN return to
             1. The core, the link and the credits are untouched.
===========  ==========================================================================================================

Every reset is held for at least 16 core_clk cycles (18.8 ns) with all clocks running (Dollarbird-VCT interface
datasheet, section 3.2). The longest chain that a reset must clear sets that length, as follows.

- A synchronizer asserts its reset within three cycles of its clock: 3.5 ns on clk_core and 3.75 ns on clk_rx.
- The cfg_clk domain, from rst_cfg_n, needs three core cycles of synchronizer, one register, up to two core cycles to
  the next cfg_clk edge, which loads reset_cfg, and one more cfg_clk edge to clear its flops. That is eight core
  cycles. The seven-cycle stretch then gives it at least three more cfg_clk edges after release.
- The Gray pointer synchronizers are not reset. A pointer is zero within 5.9 ns of the port falling on clk_core and
  5.0 ns on clk_rx, and its copy follows two cycles of the other domain later. The other side leaves reset at least
  two of its own cycles after the port rises, so 6 ns restart the elastic buffers with both copies at zero.
- From the core reset, the cfg_clk domain needs three core cycles of synchronizer, one of divider hold, one to the
  edge that loads reset_cfg and two more to the edge that clears its flops, seven in all. cfg_clk_out is low from the
  hold, four core cycles after the port.

The longest of these is eight core cycles, so 16 cycles leave eight cycles of margin.

3.4 Modes
---------

There are two modes, ``func`` and ``shift``. In func, scan_mode and scan_en are 0 by case analysis and every clock
above except scan_clk is defined. In shift, scan_mode and scan_en are 1, every domain runs on scan_clk through its
mux, and scan_clk alone is defined at 100 MHz. cfg_clk_out and the forwarded transmit clocks are then held low, and
every transmit lane shows the register of its low half, so that no clock leaves the block as data (design review L2).
Scan capture is not a timed mode.

3.5 Transmit window budget
--------------------------

Each edge of tx_fclkN is budgeted from the last pin that the lanes of a group share with its forwarded clock, the
output of their leaf buffer. Dd is the delay from that pin to a lane port and Dc the delay to the tx_fclkN port. The
45 ps window less 35.3 ps of setup and 8 ps of hold uncertainty, with 5% OCV, gives the two slacks below (ps).

- Setup slack is 9.7 - (1.05 Dd,max - 0.95 Dc,min).
- Hold slack is 37 - (1.05 Dc,max - 0.95 Dd,min).

Their sum is 46.7 ps less the data spread (Dd,max - Dd,min), less the clock's own spread, which comes from pin
capacitances that the Liberty tables give as ranges, and less 5% of the four delays. Apart from the 5% on its own
delay, the clock's position only shares the sum between setup and hold. Both are equal when the clock trails the
lanes by about 14 ps at SS.

A stage with register-launched lanes was probed after release 1.2 and not adopted (record R21). Each lane is the
XNOR2x2 of the QN outputs of a rising-edge SDFHx4 and a falling-edge SDFLx4 and leaves through a BUFx2 port buffer.
The forwarded clock is taken from the same leaf BUFx16f through an AND3x1, with the clock on pin C and the other
inputs static, and then five BUFx4f and a BUFx6f to the port. All these cells are SLVT. The timer then credits the
shared clock path, about 14.5 ps at SS. The budget of this stage is listed below, read from the Liberty tables of its
cells without wire. Each register's QN drives the lane XNOR, one XNOR2x1 (LVT) of next-state logic and one scan-in
pin, the port buffer drives the 10 fF port load, and each clock stage drives the next, the last one the 10 fF load.

======  ======  =========  =========  =========  =========  =========  =========  =========
Corner  Edge    Dd,max     Dd,min     Dc,min     Dc,max     Setup      Hold       Sum
                ps         ps         ps         ps         ps         ps         ps
======  ======  =========  =========  =========  =========  =========  =========  =========
SS      rise    114.6      101.7      111.0      115.5      -5.3       +12.3      +7.1
SS      fall    113.3      101.4      113.8      118.6      -1.1       +8.8       +7.6
TT      rise    83.4       74.5       82.6       85.3       +0.6       +18.2      +18.8
TT      fall    82.1       74.5       82.5       85.8       +1.8       +17.7      +19.5
FF      rise    65.8       58.4       67.1       69.0       +4.4       +20.1      +24.5
FF      fall    65.1       59.5       65.1       67.5       +3.2       +22.6      +25.8
======  ======  =========  =========  =========  =========  =========  =========  =========

With this chain the clock is early at every corner, at SS by 8.8 ps on the rising edge and 5.0 ps on the falling
edge. A sixth BUFx4f adds 13.3 ps rising and 14.8 ps falling at SS and fails hold instead (-2.1 and -7.2 ps), so the
center lies between five and six BUFx4f. The chain length moves the clock, but only the sum decides whether a
position exists at which both slacks are positive.

The data spread at SS is set by three arcs. On the rising edge the lane XNOR takes 31.6 ps from pin A when pin B is 0
and 19.3 ps when pin B is 1, which is 12.3 ps of the 13.0 ps spread. The SDFHx4's QN rises and falls within 1.6 ps
of each other, and the capacitance ranges of its loads add 1.7 ps. The BUFx2 falls in 34.9 ps and rises in 35.8 ps,
and it takes 1.0 ps back because the slow XNOR arc ends falling. On the falling edge the SDFLx4's QN falls 3.0 ps
slower than it rises and the capacitance ranges add 2.0 ps (49.6 ps late fall, 44.5 ps early rise), the XNOR from
pin B adds 6.1 ps (27.2 ps when pin A is 0, 21.0 ps when it is 1), and the BUFx2's rise adds 0.7 ps of capacitance
range. The clock chain's own spread is 4.5 ps rising and 4.8 ps falling. Wire adds to these figures. The probe's
routed leaf net alone adds about 5 ps between the nearest and the farthest register (record R21).

The probe placed one group beside its ports and was timed with 5% derates and the transmit section of the ``func``
constraints (record R21). Its worst slack over the 33 lanes at SS is listed below. Every variant carries the scan-in
load.

===========  ===================  ======  =========  =========  =========
Port buffer  Layout               Edge    Setup      Hold       Sum
                                          ps         ps         ps
===========  ===================  ======  =========  =========  =========
none         placement estimate   rise    +3.4       +1.9       +5.4
none         placement estimate   fall    +3.3       +2.2       +5.5
none         routed               rise    -0.3       +5.2       +4.9
none         routed               fall    -3.1       +3.8       +0.7
BUFx2        placement estimate   rise    -0.3       +0.5       +0.3
BUFx2        placement estimate   fall    +1.0       -0.8       +0.2
BUFx2        routed               rise    -2.2       +1.6       -0.6
BUFx2        routed               fall    -3.3       -1.6       -4.9
===========  ===================  ======  =========  =========  =========

At TT and FF the sums of every variant lie between +8.1 and +25.0 ps, so there the window is a matter of the clock's
position only.

Sign-off's electrical check requires a buffer at every output port that switches. With that port buffer the worst
lane's sum at SS is negative once routed, so no clock position can center the register-launched stage. The built stage
of section 3.2 stays, and the transmit window remains an open item (design review, row L1).

4 Derived sizes and margins
===========================

Figures in this section that rest on the macro models are estimates, because the SRAM Liberty views have one typical
table (access 218 ps) for every corner. They are replaced by the flow's reports as these appear.

4.1 Area
--------

The macro sizes come from their LEF views, and the standard-cell area from the first synthesis of the trial netlist
(ASAP7 LVT and SLVT cells). That synthesis reports 50,574 cells and 21,911 um2 in total, of which 14,547 um2 are the
eight macros at their Liberty areas, a little below their LEF outlines. The remaining 50,566 standard cells
include 13,603 flops and 294 clock gates, and 7.9% of them are SLVT. The flow sizes the core from the synthesized
cell area as in the table below, and the die is 2.7 um larger on each side.

========================================================  ==========  ===========================
Item                                                      Area (um2)  Basis
========================================================  ==========  ===========================
4 tag banks, fakeram7_256x256, 33.25 x 84 um              11,172      LEF
2 victim-buffer macros, fakeram7_64x256, 33.25 x 46.8 um  3,112       LEF
fakeregfile_128x64, 8.36 x 33.6 um                        281         LEF
fakeregfile_64x64, 8.36 x 28 um                           234         LEF
standard cells                                            7,364       first synthesis
scan flops, 10% of the standard cells                     736         allowance
total                                                     22,899
core at 54% utilization                                   42,407      260.5 x 162.8 um, 1.6:1
========================================================  ==========  ===========================

4.2 Tag read and compare
------------------------

The T1 path runs from the tag macro clock through the read, the wire to the compares in the bank's channel, the
24-bit compare and the 4:1 bank select into the T2 register. Of the 1,176 ps period, 35 ps of setup uncertainty, up
to 80 ps of skew and 30 ps of register setup leave 1,031 ps. The path takes about 480 ps.

- Access 240 ps, which is the typical 218 ps with 10% added for SS and OCV.
- Wire 40 ps from the read pins, which occupy the lower 37 um of the 84 um pin edge, into the channel.
- Compare 100 ps, an XNOR and a 24-input AND tree in four levels.
- Bank select 100 ps, by set[1:0] from the T1 register, with the wire out of the channel.

The row of the addressed bank reaches the T2 row register through a 4:1 select and up to 100 um of wire about 150 ps
after the read, and the victim choice that follows it ends about 540 ps after the clock. In T2 the new entry of each
way is formed beside it from registers and picked by a one-hot way select, which is the line hits for a lookup, the
sector hits for an insert that has one, and the decoded victim otherwise. The write data thus waits for no encoded
way, and its path to the macro pins, with about 200 um of wire along the banks, takes about 450 ps against 1,011 ps
(the macro's setup is 50 ps).

4.3 Issue loop and transmit path
--------------------------------

The issue enable is the one-cycle loop of the pipeline. It starts at the T2 registers, passes the line-valid select,
the hit detect and an 8-input OR (the write slot), joins the registered same-set, line-block and reservation results,
and fans out to the queue shift (about 1,000 flops), the T1 register and the tag macro pins, about 13 levels at 25 ps
and 100 ps of wire or 450 ps against 1,031 ps. The precomputation beside it compares the two candidate heads with 64
entries each and with T1, ending in a 64-input OR and a select by the issue enable. It starts at the flit register
when the queue is short and takes about 700 ps.

For a fresh miss token the transmit select runs in T2's cycle, through the hit detect, the select and the header mux
into the flit register, about 14 levels and 100 ps of wire or 500 ps. The transmit groups load word[31:0] from the
flit register on the next falling edge. Of that half cycle of 588 ps, 35 ps of uncertainty, 80 ps of skew, 30 ps of
setup and 65 ps of clock-to-output leave about 380 ps for the wire, so the flit register is placed beside the
transmit groups (section 5.1).

4.4 Clock insertion and skew
----------------------------

The core tree drives about 11,100 flops, the macro clock pins and the 136 transmit output muxes, each with two clock
pins (the AO22x2 and its inverter), from the middle of the north edge. Its estimated insertion at SS is listed below.

===========================================================  ==============
Part                                                         ps, estimate
===========================================================  ==============
core_clk pin and scan mux                                    40
trunk to the quadrants, up to 150 um on M5                   90
three branch levels                                          120
leaf buffer and wire                                         50
core_clk insertion (limit 350)                               300
branch to the divider flop, its clock-to-Q and buffer        145
cfg scan mux and a tree of 66 flops                          130
cfg_clk insertion (limit 420)                                315
===========================================================  ==============

The cfg_clk limit is 70 ps higher than core_clk's because its path contains the divider flop. The cfg tree is built to
end within 80 ps of the core sinks, since paths between the two domains are timed as single-cycle paths.

The table is the plan's estimate. In the first full pass (run R07) the tree builder balanced the free registers against
the clock-gate branches with a chain of delay buffers at the root, and the registers arrived between about 300 and
530 ps at SS. The tree is therefore built by the flow's own script with the same stages for every register of a
domain, and the budget of the 350 ps insertion at SS is counted by stage in the table below. The stage delays were
read from the latest registers' clock paths in the tree sessions on the placed design, with clock wires estimated on
M5, and the insertion row is the tree report of run R08.

===========================================================  ===========  =============================
Stage                                                        ps at SS     Cell
===========================================================  ===========  =============================
core_clk pin and root scan mux, which drives one buffer      38           AO22x2, SLVT
trunk buffer beside the mux                                  26           BUFx16f, SLVT
wire to the center and the center buffer                     53           BUFx16f, SLVT
first branch level (quarters of the core)                    60 to 80     BUFx12, SLVT
second branch level                                          35 to 55     BUFx12 to BUFx24, SLVT
tap, at most 24 leaf drivers within 50 um                    35 to 50     BUFx6f to BUFx24, SLVT
leaf driver, at most 20 registers within 30 um               40 to 50     ICGx1 to ICGx5 or BUFx2 to x24
register insertion (limit 350)                               260 to 327
===========================================================  ===========  =============================

Each branch level cuts the box of its leaf drivers at the middle, so that the branches of one level span equal areas,
and most of the spread is in the wires of the first two levels. A clock gate whose registers lie apart is split into
one copy for each cluster of registers, sharing its enables, so that a gated register passes exactly as many stages as
a free one. Taps and leaf drivers are then sized by the measured arrival of their registers. The SRAM clock pins take
buffers of their own from the level above the taps, one leaf stage ahead of the registers. The routed, extracted
figures decide the targets.

The divider flop takes the clock from the root mux itself, ahead of the trunk buffer, and cfg_clk's 68 registers sit
below a shallow tree: the cfg scan mux, one buffer at the center of the leaf drivers, and a leaf driver (a clock gate or
a buffer). That tree alone reached them at 233.1 to 253.7 ps at SS and 134.9 to 151.5 ps at FF in run R26, while
core_clk's sinks spread over 250.9 to 313.9 ps and 171.4 to 227.5 ps, so the span over both clocks was 80.8 and
92.5 ps. Three BUFx2 LVT cells in series therefore drive the cfg scan mux's functional input, beside the mux (trim
stage, section 6.4). Scan shift does not pass them, since the mux takes scan_clk there. In run R31 cfg_clk's registers
arrive at 294.8 to 314.1 ps at SS and 171.0 to 186.5 ps at FF, inside core_clk's spread, and the span over both clocks
is 63.2 and 56.4 ps.

4.5 Transmit window
-------------------

The transmit lanes must change within 45 ps of the forwarded clock edge at the ports. With 35.3 ps of setup and 8 ps
of hold uncertainty, data minus clock at the ports must lie between -37 ps (hold, -45 + 8) and +9.7 ps (setup, 45 -
35.3). The plan counted 5% OCV only on the unshared paths after the common leaf (mux, output wire and port buffer),
about 130 ps on each side, and aimed the nominal offset at -14 ps with a delay of about 14 ps on the clock lane (F8).

Sign-off gives a path that starts at a clock no credit for the buffers that it shares with the forwarded clock, so
5% OCV applies on each side of the whole path from the core_clk pin (L1). The lanes' own arcs differ as well: a lane
that switches with its high half passes the AO22's A2 input, as the clock lane does, while one that switches with its
low half passes the inverter and the B2 input, which at SS leaves about 15 ps after the clock on a falling edge and
about 15 ps before it on a rising edge. The lanes thus spread over about 30 ps before any OCV, in a window of 46.7 ps,
and the OCV on the shared path (the pin, the root mux and each group's chain, about 200 ps at SS) takes about 20 ps
more. The shared path is kept as short as the floorplan allows (section 3.2), no delay is added to the clock lane,
and the remaining miss stands in ``signoff/pending`` with the figures of run R07.

4.6 Receive window
------------------

Receive data is valid from 300 ps after each forwarded clock edge until 80 ps after the next, a window of 405 ps
around the capture edge 625 ps later. With the capture edge in the middle of the window, data must be delayed 122.5 ps
more than the capture clock, so the data lanes are built about 120 ps later than the clock (section 3.2). Of the
202 ps on each side, uncertainty takes 38 ps for setup and 8 ps for hold, the flop 15 ps and 10 ps, 5% OCV on about
280 ps of paths 14 ps, and half the 40 ps spread 20 ps, which leaves an estimated 115 ps of setup margin and 150 ps of
hold margin. A single tree per group, with about 175 ps of insertion and 35 ps of data delay, would miss hold by about
70 ps (F9).

4.7 Rates
---------

The transmit link carries one flit per tx_fclk cycle, which is one per core cycle, and the receive link one per
rx_fclk cycle, 800/850 = 0.94 per core cycle. The tag port serves one access per core cycle. A lookup miss costs one
tag access, one receive flit and one transmit flit, a hit two accesses, one receive flit and three transmit flits, and
an insert two accesses, three receive flits and three transmit flits for each dirty line that it evicts. The rates
per core cycle of some sustained streams are listed below.

====================================  ========  =======  ========  ==============================
Stream                                Tag port  Receive  Transmit  Bound by
====================================  ========  =======  ========  ==============================
lookup misses                         0.94      0.94     0.94      receive link
lookup hits, different sets           0.67      0.33     1.0       transmit link
lookup hits, sequential lines         0.67      0.33     1.0       transmit link and same set
inserts with one dirty eviction each  0.63      0.94     0.94      receive link
hits and clean inserts, 3 to 2        1.0       0.90     0.90      tag port
====================================  ========  =======  ========  ==============================

Two hits to different sets issue in four cycles (read, read, write, write), so hits could use the tag port fully, but
their flits hold them to one hit per three cycles. Sequential hits of one sector issue every third cycle, as given in
section 2.3, which exactly fills the transmit link. Misses cannot fill the tag port for long, as each needs a receive
flit, so only a mix that uses both links reaches 1.0. A backlog of misses in the request queue also issues in every
cycle. For the inserts the data-bank port carries the read in the cycle of the write's beat 1, and is busy in 0.63
cycles per core cycle.

4.8 Line slots and elastic buffer depth
---------------------------------------

When the sequencer is idle, a lookup hit that issues in cycle 0 reaches T2 in cycle 2. Its read command is loaded,
taking a slot, in cycle 3 and is on the port in cycle 4. For a neighbor latency of L cycles the last beat returns in
cycle 4 + L and is registered in cycle 5 + L. The header is selected in cycle 6 + L and the last flit in cycle 8 + L,
which frees the slot for a load in cycle 9 + L, so each line occupies 6 + L slot-cycles. Eight slots sustain one line
per three cycles while L is at most 18, against the 16 promised in the Dollarbird-VCT interface datasheet, section 5.5.

An insert takes slots only for its evicted dirty lines. Inserts that each evict one dirty line need a slot every 3.19
core cycles at the full receive rate, which eight slots sustain while 6 + L is at most 25.5 (L at most 19). The hits
of the mix with clean inserts (0.3 per core cycle) fit while L is at most 20. Slower reads hold these streams below
the rates of section 4.7.

A word written into an elastic buffer is seen on clk_core within two core cycles and popped by the end of the third
(3.5 ns). Its entry is seen free at a write on clk_rx within three more rx_fclk cycles, 7.3 ns or about six words
after it was written. The remaining two entries absorb a skew of up to two rx_fclk cycles (2.5 ns) between the
earliest and the latest group, and the compute die must keep the skew between groups within that.

5 Floorplan
===========

5.1 Placement
-------------

The floorplan follows the data flow from the link on the west edge, through the tag pipeline in the middle, to the
data-bank port on the east edge. The sketch below shows it with north at the top. It is drawn roughly to scale for a
core of 260 x 163 um, and the flow's figures replace these numbers.

::

                  rst_*  cfg_*  scan_*     core_clk      cfg_*  cfg_clk_out
     +----------+--------+------+--------+-------+--+----+--+--------------+
     | rx/tx 0  |  VB0   | flit |  VB1   | clock |PL| rf |PM|              |
     |          |  (MY)  | chan |  (R0)  |  gap  |RU| ch |T |              |
     +- - - - - +--------+      +--------+       +--+    +--+              |
     | rx/tx 1  |  line slots, aligner, request queue, tag pipeline        | db_*
     |          |  control, PMT, sequencer, response select                |
     +- - - - - +--------+------+--------+--------+------+--------+        |
     | rx/tx 2  |  TB0   |      |  TB1   |  TB2   |      |  TB3   |  data- |
     |          |  (MY)  | ch0  |  (R0)  |  (MY)  | ch1  |  (R0)  |  bank  |
     +- - - - - +        |      |        |        |      |        |  port  |
     | rx/tx 3  |        |      |        |        |      |        |        |
     +----------+--------+------+--------+--------+------+--------+--------+

The four tag banks stand in a row on the south edge as two facing pairs. A fakeram's pins lie on one vertical edge on
M4, so TB0 and TB2 are mirrored and each pair's pin edges face one channel of about 24 um, while TB1 and TB2 stand
back to back. Each channel holds the compares of its two banks. The victim-buffer macros stand on the north edge and
face each other across the channel that carries flits from the aligner towards the data-bank port. The PLRU and PMT
register files face each other east of the clock entry, above the tag pipeline control. Macros sit flush with the core
edge with 2 um halos, soft blockages keep logic out of each channel mouth, and only R0, MX, MY and R180 are used. A
channel is either closed or at least 14 um wide, since a shorter row beside a macro gets no tap cell.

The line-slot flops (about 4,750) and the flit register are placed toward the west edge. The returned flits then
cross the block on the full-cycle path from the read data register at the east port, and the half-cycle path from the
flit register to the transmit registers stays short (section 4.3). core_clk enters at the middle of the north edge,
near the middle of the register population.

5.2 Pins
--------

The pins are placed by edge as listed below, on M4 on the west and east edges and on M5 on the north edge, whose
tracks have a pitch of 48 nm. Group 0 is northmost. The south edge carries no pins, and every edge has room to spare.

=====  ==============================================================  =====  =============================
Edge   Ports                                                           Pins   Average spacing
=====  ==============================================================  =====  =============================
west   rx_fclkN, rx_validN, rx_dataN, tx_fclkN, tx_validN, tx_dataN    272    0.61 um (13 tracks)
east   db_*                                                            550    0.30 um (6 tracks)
north  core_clk (middle), rst_*, cfg_clk_out, cfg_*, scan_*            146    1.8 um (38 tracks)
=====  ==============================================================  =====  =============================

5.3 Placement regions
---------------------

Each link group has an exclusive placement region in its quarter of the west edge, beside its own pins. It holds the
receive capture flops with the cells in front of them and the transmit output registers with their DDR output muxes,
at low density. A gap of 3 um between regions and the rest of the west column are left for clock and repair buffers,
which join no region.

5.4 Power grid and IR drop
--------------------------

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1 and M2 rails along the rows, M5 and M6
straps over the core and the macros, and M8 and M9 straps, with via stacks from M6 through M7 to M8. The M9 straps are
the block's supply pins. The macro supply pins are M4 bars across each macro, and the M5 straps over a macro take vias
down to them. The M5 and M6 straps over the core have a pitch of 10.8 um, and the M7, M8 and M9 straps a pitch of
10.8 um too. The M5 straps over an SRAM have a pitch of 3.2 um, and over a register file 0.8 um.

The static drop is held within 3% of the supply on each rail, 18.9 mV at 0.63 V. The macros draw 17.6 mW at the
specification's figures (3.0 mW per tag bank, 2.0 mW per victim-buffer macro and 0.8 mW per register file), and the
standard cells and clock tree about 25 mW by estimate. The 43 mW are 68 mA on each rail, or about 1.6 uA per um2 of
core. The drop budget of each part of the grid is given below, with a hand estimate at the present pitches that
assumes the supply is fed along the whole length of each M9 pin.

========================================================  ==========  ============
Part                                                      Budget, mV  Estimate, mV
========================================================  ==========  ============
M8 and M9 straps and the via stacks to M6                 6           1
M6 straps and M5 straps between the fed M6 straps         8           4
M2 to M5 vias and the M1 and M2 rails                     3           1
margin                                                    1.9
total                                                     18.9        6
========================================================  ==========  ============

The tag banks draw about 1.7 uA per um2, close to the average, so they form no hot spot at these figures. The sign-off
IR run at the workload's activity replaces every estimate here.

The sign-off of run R07 found the peak of both rails elsewhere: at the PMT and PLRU register files, which draw about
5.5 mW each in sign-off on a tenth of a tag bank's area with two M5 straps per net over them, and in the north rows,
whose current ran through up to 11 um of M6 to the next M7 strap at the former 21.6 um pitch of M7 to M9. That grid
dropped 2.98% on VDD and 1.94% on VSS. The present grid, with M7 to M9 at 10.8 um and the register files' own 0.8 um
M5 grid, dropped 0.74% on VDD and 0.95% on VSS on the same routed placement (``signoff --only ir``).

5.5 Spare cells
---------------

The base layout holds clusters of spare cells, so that a later change of the logic can be made in the metal layers
alone. The changes that such a block can expect are small fixes near the units that software and the link touch: a
register bit or response code of the AXI4-Lite port, a counter's enable or increment, a link group's valid, credit or
error condition, and a tag-pipeline compare or hazard term. A typical fix of that kind needs a flop, a 2:1 mux, a
decode of two to four terms, an inversion and one compare or count bit, and each cluster holds one such set.

The kit has no MUX2 cell, so a mux is built from an AO22 and an INV, as the synthesized logic builds its own. Only
x1 sizes are used (BUFx2 is the smallest buffer outside the xp sizes, which the flow does not use), all LVT. The
cluster below takes 114 placement sites, or 1.66 um2.

===========  =====  ==========================================================
Cell         Count  Use
===========  =====  ==========================================================
INVx1        2      inversion, the select of a mux
BUFx2        1      a repeater or a delay on a hold path
NAND2x1      2      decode terms
NOR2x1       2      decode terms
AOI22x1      1      mux with inverted output, two-term decode
OAI22x1      1      two-term decode
AO22x1       1      mux
XOR2x1       1      compare or count bit
XNOR2x1      1      compare or count bit
DFFHQNx1     1      a new state bit
TIEHIx1      1      ties the cluster's inputs high
TIELOx1      1      ties the cluster's inputs low, and the flop's clock
===========  =====  ==========================================================

The clusters stand on a grid of 10 columns and 6 rows over the core, a pitch of 26.2 by 27.3 um, so that any cell of
the core lies within about 19 um of a grid point. The 23 grid points that fall on a macro, its 2 um halo, a placement
region or a channel mouth blockage are left out, which leaves 37. Nine more clusters stand at the register centroids
of the units that the expected fixes touch: the AXI4-Lite write channel (write address and data, the write response,
CONTROL and COUNT_CLEAR) beside the north-west cfg pins, the read channel beside the north-east ones, the counters,
the control logic of each of the four link groups beside the west edge, the tag pipeline and the request queue. Such
a point is moved to the nearest point off every keepout. That makes 46 clusters and 690 cells, 76.5 um2 or 0.18% of
the core, while 35.9% of the core holds filler.

Each cell goes to the nearest run of free sites that fits it with one free site on either side, so that no spare
abuts a routed cell and takes its pin access. Sites under a routed signal wire on M1 or M2 are not free either: a
spare placed there shorts the wire through its own M2 shapes (DFFHQNx1, XOR2x1) or leaves its pins with no access,
and the detailed router then has to move closed wires and did not converge in trial runs (design review, section
6). About three quarters of the row sites lie under a cell or such a wire, so the cells of a cluster spread over up
to 23 um around its point.

Spare gate inputs are tied to the cluster's TIEHI or TIELO cell, their outputs are left open, and the gates are
marked dont_touch. The inputs of INV, BUF and NAND2 are tied high and all others low. The spare flop is a plain
DFFHQNx1 with D and CLK tied low. It takes no scan, so that it stays off
the chains and out of the shift simulation, and it is not marked dont_touch, since the tree tools stop on a
dont_touch flop. The project's clock-tree check lists clock pins driven by a tie cell apart from the clocked sinks,
and still fails on any other register clock pin that no clock reaches.

The spares are added after the setup and hold pass, in a stage of its own (section 6.3). Added any earlier, for
example between global and detailed placement, they would change every database from the placement on, so the tree,
repair, ECO route and hold pass of release 1.2 would run again on a new placement and its closure would be lost. The
scan stitch also removes every tie cell or buffer whose output drives nothing, which is one more reason to add spares
only after it. The spare stage therefore finds free sites with every existing cell locked, and then routes every
signal net again from its guides, since a route of the tie nets alone can leave shorts against the wires around the
clusters that it cannot clear.

6 Test and sign-off
===================

6.1 Scan and cells
------------------

Every flop becomes a scan flop after synthesis, as an odb script swaps each rising-edge flop for an SDFH cell and
each falling-edge flop for an SDFL cell. Flops are stitched by location after global placement into 16 chains between
scan_in[15:0] and scan_out[15:0]. A chain holds flops of one clock domain only, so no lockup latch is needed. The
chains are shared out as 11 for core_clk, one for cfg_clk and one for each receive group, which keeps every chain near
or below 1,000 flops. The falling-edge flops of a domain come first in its chain, so that every stage shifts once per
scan_clk cycle. No chain ends on the first stage of a synchronizer.

Clock gates are ICG cells inserted in synthesis, with their SE pin on scan_en, so every gated register shifts. The RTL
declares the scan ports, with scan_out tied low, and the flow connects them.

Standard cells are LVT, and SLVT is used where timing needs it, on at most 28% of the cells. DFFHQx4, which has no
scan twin, is not used.

6.2 Sign-off and figures
------------------------

The block is signed off with the installed ``signoff`` command in both modes, at SS and FF, against the specification's
limits. The workload run of the top-level testbench prints ``FIGURE tag_accesses_per_cycle``,
``FIGURE rx_flits_per_fclk_cycle`` and ``FIGURE tx_flits_per_fclk_cycle``, each over a window in which its resource
is backlogged, and each must reach 1.0. Section 4.7 gives the streams that reach them.

The project's own scripts measure what the command does not, as listed below.

=================================================  ===========================================================
Target                                             Measured on
=================================================  ===========================================================
miss-token latency, 8 cycles                       the testbench's latency run, link to link (section 2.2)
receive spread, 40 ps                              each group's capture flops on the routed layout, SS and FF
transmit window, +/-45 ps                          each group's ports on the routed layout, SS and FF
insertion and skew                                 the clock trees at SS and FF, both modes
SLVT share, 28%                                    the final netlist
utilization, regions, pins, orientation, layers    the placed design and the flow settings
scan chains                                        a shift simulation through every chain
no unknown control output                          a four-state Icarus run from the release of the resets
resets from a random start state                   4,000 random power-ups of each of two unit benches
spare cells by type (section 5.5)                  the spare stage's database and the final database
=================================================  ===========================================================

6.3 Spare stage and metal-only ECO
----------------------------------

The spare stage (``make spares``) reads the database of the setup and hold pass. It removes the filler, places each
cluster's cells on free sites by query with every existing cell locked, connects each cell's inputs to the cluster's
TIEHI or TIELO output, routes every signal net again from its guides, fills again and extracts. It fails if the
count of any spare type on the written database falls short of the plan in section 5.5, or if a register path's
slack falls below zero and below its value before the stage. The trim stage (section 6.4) follows it, and the final
stage, the GDS and the views come from the trim stage.

A functional change is then made on the final database in the metal layers only. Its RTL and bench patches are
applied to a copy of the RTL and testbench in the build folder, and the patched RTL is synthesized with the base's
settings. The ECO script compares every input of a register, clock gate or macro, and every output port, between
that netlist and the base's, by a random simulation of its cone over the register outputs and ports that feed it.
Registers are matched by name without the type suffix that Yosys appends, which a change of their set or enable
logic renames. The script fails unless exactly the inputs that the change names differ, and then checks its mapped
result against the patched cone in the same simulation. The changed cone is mapped by Yosys and ABC onto the spare
gate types of section 5.5 alone, and each mapped gate takes the unused spare of its type nearest to the centroid of
the registers that the cone joins. The script leaves out spare_g50, whose NAND2 on release 1.4's base could not be
reached past a VDD via on M3. It then disconnects the used spares from their tie nets, connects them, moves the
register's data input to the new cone, routes only the nets whose pins changed, and extracts. No cell is added,
removed, moved or resized, and the filler stays as it is. The old cone's gates that no longer drive anything stay in place, as spares do.

ECO 1 is the first such change (interface datasheet, section 7). It changes only the next state of cfg_bresp[1], so a
write to a mapped read-only register answers SLVERR.

6.4 Trim stage
--------------

The trim stage (``make trim``, ``flow/scripts/5_5_trim.tcl``) reads the spare stage's routed, extracted database and
changes four things, each after a measurement on that database. Only its new cells are placed and only the nets whose
pins changed are routed; every other cell keeps its place and every other net its wires.

- **cfg_clk latency.** Three BUFx2 LVT cells go between the divider buffer and the cfg scan mux's functional input
  (section 4.4).
- **Signal slew.** The timing ECO repairs slew on the extracted layout of the routing stage and then routes the whole
  design again, which moves the slews: in run R26 one net of 166 um from an SLVT OR2x2 read 197 ps at its far load
  before that route and 359 ps after it, against 320 ps. Every pin above 300 ps at SS gets its LVT driver made SLVT,
  which changes no wire since the two flavors differ only in the implant. A net still above 300 ps has the loads above
  it moved to a BUFx4f SLVT halfway between the driver and them.
- **Receive scan clock.** scan_clk reaches the four receive scan muxes over one wire of about 70 um along the north
  edge and one net of about 19 fF down the west edge, whose far pins saw up to 140 ps of slew. In run R26 the receive
  buffers' shift-mode paths into the core domain had +1.1 ps of hold at FF, and in run R28 the stage's own route beside
  that wire took 1.9 fF of coupling off it and that hold to -2.6 ps at 36 inputs. Each receive scan mux therefore takes
  scan_clk through three BUFx2 LVT cells in series beside it, in shift mode only, about 9 ps each at FF and 16 ps at
  SS. They also sharpen the slew at the mux, which moves each group by several picoseconds once the shared net is
  routed again (runs R29 and R30, with one buffer for all four muxes and one for each, kept -7.3 and -8.3 ps). In run
  R31 the receive groups' crossings into and out of the core domain have 8.9 ps or more of shift-mode hold at FF.
- **Transmit lanes.** The earliest lanes of a group set its output hold and the latest its setup (section 4.5). The
  stage times every lane at SS and at FF, each corner in a session of its own, as routed and with each of its port
  buffer, lane cell (the AO22x2) and select gate (the AND2x2) made LVT in turn, which delays that lane alone by 1 to
  6 ps. Group by group, the earliest lane at either corner then takes the cell that gains it most hold there, as long
  as the lane's setup slack stays at or above the group's worst as routed at both corners, until neither corner's
  earliest lane has such a cell. The changes of one lane's cells are added as measured one by one.

Its last four sessions time the result at SS and at FF alone, in each mode. In func mode they list each group's worst
setup and hold slack before and after, and fail if any pin is over the slew or capacitance limit, or if the worst
register setup or hold slack falls below zero and below its value before the stage. In shift mode they fail if any
register misses setup or hold. The shift-mode check failed as it should on run R28's database (-2.6 ps at FF). ``make
trim-check-fault`` runs that check on the spare stage's database of run R26, whose three slew misses it must fail on.

