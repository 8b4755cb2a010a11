==================================
Dollarbird-VCT interface datasheet
==================================

1 Overview
==========

Dollarbird-VCT is the victim-cache tag controller of one 2 MB slice of the stacked cache die. The compute die sends it
lookups and victim inserts over four source-synchronous receive lane groups. The block resolves each request against a
1,024-set, 8-way, sectored tag array, moves line data between its victim buffer and the neighboring data-array
controllers, and answers over four transmit lane groups with the line, a miss token or a dirty writeback. Configuration
and event counters sit behind a 32-bit AXI4-Lite port.

This document gives everything that is seen at the ports and registers. A testbench written from it alone can check
every response, its data and the order rules of section 6.

2 Ports
=======

All ports are listed in the table below. Directions are seen from the block. A clock in the last column is the clock
that the port is timed against.

========================  ======  ==========================================================  =============
Port                      Dir     Function                                                    Timed against
========================  ======  ==========================================================  =============
core_clk                  in      core clock, 850 MHz                                         (clock)
rst_core_n                in      core reset, active low, asynchronous assertion and release  none
rst_cfg_n                 in      configuration reset, active low, asynchronous               none
rst_rx_n                  in      receive reset, active low, asynchronous                     none
cfg_clk_out               out     forwarded configuration clock, 425 MHz                      (clock)
rx_fclkN                  in      forwarded receive clock of group N, 800 MHz                 (clock)
rx_validN                 in      valid lane of receive group N, both edges                   rx_fclkN
rx_dataN[31:0]            in      data lanes of receive group N, both edges                   rx_fclkN
tx_fclkN                  out     forwarded transmit clock of group N, 850 MHz                (clock)
tx_validN                 out     valid lane of transmit group N, both edges                  tx_fclkN
tx_dataN[31:0]            out     data lanes of transmit group N, both edges                  tx_fclkN
db_cmd_valid              out     data-bank command valid                                     core_clk
db_cmd_ready              in      data-bank command ready                                     core_clk
db_cmd_write              out     command is a line write (1) or a line read (0)              core_clk
db_cmd_addr[14:0]         out     data-array line address {set, way, line}                    core_clk
db_cmd_id[8:0]            out     command ID {entry, line}                                    core_clk
db_wdata[255:0]           out     write data beat                                             core_clk
db_rdata_valid            in      read data beat valid                                        core_clk
db_rdata_id[9:0]          in      read data beat ID {entry, line, beat}                       core_clk
db_rdata[255:0]           in      read data beat                                              core_clk
cfg_awvalid, cfg_awready  in,out  AXI4-Lite write address handshake                           cfg_clk_out
cfg_awaddr[11:0]          in      write byte address                                          cfg_clk_out
cfg_wvalid, cfg_wready    in,out  AXI4-Lite write data handshake                              cfg_clk_out
cfg_wdata[31:0]           in      write data                                                  cfg_clk_out
cfg_wstrb[3:0]            in      write byte strobes                                          cfg_clk_out
cfg_bvalid, cfg_bready    out,in  AXI4-Lite write response handshake                          cfg_clk_out
cfg_bresp[1:0]            out     write response                                              cfg_clk_out
cfg_arvalid, cfg_arready  in,out  AXI4-Lite read address handshake                            cfg_clk_out
cfg_araddr[11:0]          in      read byte address                                           cfg_clk_out
cfg_rvalid, cfg_rready    out,in  AXI4-Lite read data handshake                               cfg_clk_out
cfg_rdata[31:0]           out     read data                                                   cfg_clk_out
cfg_rresp[1:0]            out     read response                                               cfg_clk_out
scan_clk                  in      scan shift clock, 100 MHz                                   (clock)
scan_mode                 in      1 selects scan_clk for every clock domain                   static
scan_en                   in      scan shift enable                                           scan_clk
scan_in[15:0]             in      scan chain inputs                                           scan_clk
scan_out[15:0]            out     scan chain outputs                                          scan_clk
========================  ======  ==========================================================  =============

N is 0 to 3. In functional mode scan_mode and scan_en are 0. While scan_mode is 1, tx_fclkN and cfg_clk_out are held
low and each tx_dataN and tx_validN lane shows its low-half register. The port budgets are the specification's: receive data is
valid from 300 ps after each edge of its forwarded clock until 80 ps after the next edge, each transmit lane changes
within 45 ps of its group clock's edge, the data-bank port has 470 ps of input and output delay against core_clk, and
AXI4-Lite has 1,180 ps against cfg_clk_out.

3 Clocks and resets
===================

3.1 Clocks
----------

The clocks are listed in the table below.

=================  =========  ==================================================================================
Clock              Frequency  Relation
=================  =========  ==================================================================================
core_clk           850 MHz    master clock of the core and the transmit groups
cfg_clk            425 MHz    divide-by-2 of core_clk, synchronous to it, forwarded on cfg_clk_out
tx_fclk0 to 3      850 MHz    copies of core_clk forwarded with each transmit group
rx_fclk0 to 3      800 MHz    from the compute die, asynchronous to core_clk and to each other
scan_clk           100 MHz    scan shift only
=================  =========  ==================================================================================

cfg_clk_out is held low while the core is in reset, and its phase relative to core_clk is not known outside the
block. The AXI4-Lite master must therefore run on cfg_clk_out. The forwarded transmit clocks toggle in every state,
reset included, while core_clk runs.

3.2 Resets
----------

Each reset port is asserted and released asynchronously and is synchronized inside the block. Every reset must be held
low for at least 16 core_clk cycles (18.8 ns), with core_clk and all four rx_fclk running. That length covers the
two-flop synchronizers of every domain and the cfg_clk edges that the configuration domain needs to take its reset.
The resets may be asserted in any combination and any order, and their effects are listed below. After power-up and
after scan shift, rst_core_n must be asserted before the block is used.

===========  ======================================================  ==================================================
Reset        Clears                                                  Seen at the other interfaces
===========  ======================================================  ==================================================
rst_core_n   every register of the block, the tag array (by the      tx valid low, db_cmd_valid low, every AXI4-Lite
             initialization sweep), the pending-miss table, the      ready and valid low and cfg_clk_out low from 8
             victim buffer, the receive groups and the               core_clk cycles after assertion until after
             configuration registers                                 release. Read data and receive words are ignored.
                                                                     After release, RESTART follows the sweep
                                                                     (section 5.4).
rst_rx_n     the receive groups, their elastic buffers, the flit     Queued and issued requests complete and are
             aligner and framing, and an insert that was still       answered. Credits are withheld until the link
             waiting for its data (its victim-buffer line is freed)  restarts. RESTART is sent after release.
rst_cfg_n    the AXI4-Lite interface, CONTROL and every counter      Every AXI4-Lite ready and valid low from 8
                                                                     core_clk cycles after assertion until after
                                                                     release. Requests, responses and credits go on
                                                                     unchanged, under the reset values of CONTROL.
===========  ======================================================  ==================================================

The data-array controllers share rst_core_n. Read data that returns for a command accepted before a core reset is not
expected and is ignored while the core is in reset.

After rst_core_n is released the tag pipeline writes every tag row and pseudo-LRU word to the empty state. The sweep
takes 256 core_clk cycles, and STATUS.INIT_DONE rises when it ends. No request is accepted before that, since no credit
has been advertised.

4 Link
======

4.1 Lanes and words
-------------------

Each receive group carries one 64-bit word per cycle of its forwarded clock, 32 bits on each edge. The bits captured on a
rising edge of rx_fclkN form word[31:0], and the bits captured on the following falling edge form word[63:32]. The valid
lane carries one bit on each edge, and the pair (rising, falling) codes the word as listed below.

===================  ============  ============================================================================
Valid (rise, fall)   Word          Handling
===================  ============  ============================================================================
(0, 0)               idle          discarded
(1, 1)               data          stored, when the group is running
(1, 0)               start         marks the flit boundary after a restart (section 5.4)
(0, 1)               reserved      discarded, and counted as a link error when the group is running
===================  ============  ============================================================================

The four groups together carry one 256-bit flit per cycle. Group N carries flit[64N+63:64N]. The words of one flit are
sent in the same forwarded-clock cycle on all four groups. They may arrive up to two rx_fclk cycles apart, which the
elastic buffers absorb, and a larger skew loses words. A flit is formed when all four groups hold a word.

Each transmit group has the same shape. tx_dataN[31:0] carries word[31:0] while tx_fclkN is high and word[63:32] while
it is low, and both change within 45 ps of the tx_fclkN edge at the ports. The receiver on the compute die centers its
capture clock. The transmit valid lane is (1, 1) for a flit and (0, 0) for idle, in all four groups alike. Data lanes are
undefined while the valid lane is low.

4.2 Flit formats
----------------

A header flit starts every message. Data flits follow a header with no field of their own. The header fields are listed
below. Reserved bits, and the fields that a message kind does not use (section 4.3), are sent as 0 and ignored on
receipt. The rtag of a RESTART whose valid bit is 0 is sent as 0 too.

=========  ===========  ==================================================================================
Bits       Field        Meaning
=========  ===========  ==================================================================================
3:0        kind         message kind (section 4.3)
19:4       rtag         request tag chosen by the compute die, returned in each response to that request
55:20      addr         36-bit slice-local line address
56         dirty        line is dirty (INSERT, LINE, WRITEBACK), or rtag is valid (RESTART)
63:57      reserved
68:64      qcredits     request-queue credits returned, 0 to 16 (transmit headers only)
75:69      vcredits     victim-buffer credits returned, 0 to 64 (transmit headers only)
83:76      restart      restart number (RESTART only)
255:84     reserved
=========  ===========  ==================================================================================

The line address is split as follows.

=========  =====  ==================================================================
Field      Bits   Use
=========  =====  ==================================================================
tag        35:12  24-bit sector tag
set        11:2   1,024 sets
line       1:0    line within the four-line sector
=========  =====  ==================================================================

A line is 64 bytes. Its first data flit holds bytes 0 to 31, with byte 0 in bits 7:0, and the second holds bytes 32 to
63.

4.3 Messages
------------

The messages from the compute die are listed below.

=======  ========  =======  ==========================================================================
Kind     Name      Flits    Content
=======  ========  =======  ==========================================================================
0x1      LOOKUP    1        rtag and addr of a line that the compute die misses on
0x2      INSERT    3        rtag, addr and dirty of a victim line, then its two data flits
other    reserved  1        discarded and counted as a link error
=======  ========  =======  ==========================================================================

The two data flits of an INSERT follow its header before any other header, with idle words allowed in between.

The messages to the compute die are listed below. Every header carries the credits returned since the previous header,
except RESTART, which carries none.

=======  ==========  =======  ========================================================================
Kind     Name        Flits    Content
=======  ==========  =======  ========================================================================
0x1      LINE        3        rtag, addr and dirty of a lookup that hit, then the line's two data flits
0x3      MISS        1        rtag and addr of a lookup that missed
0x4      WRITEBACK   3        address and data of a dirty line evicted by an insert, with the insert's
                              rtag, dirty set to 1
0x5      CREDIT      1        credits only
0x6      RESTART     1        restart number, rtag of the last accepted request, and dirty as its valid bit
=======  ==========  =======  ========================================================================

The three flits of a LINE or WRITEBACK are sent in consecutive cycles.

5 Operation
===========

5.1 Tag array
-------------

The array has 1,024 sets of 8 ways. Each way holds a sector entry of a 24-bit tag, 4 line-valid bits and 4 line-dirty
bits. A sector hit is a way whose tag equals the request's tag and which has at least one valid line. A line hit is a
sector hit whose line-valid bit for the request's line is set. The hierarchy is exclusive: a line is either on the
compute die or here.

Replacement uses tree pseudo-LRU with 7 bits per set, p[6:0], all 0 after reset. The victim is found by walking the
tree from the root, where 0 points to the lower half. p[0] chooses between ways 0 to 3 and ways 4 to 7, p[1] between
ways 0-1 and 2-3, p[2] between ways 4-5 and 6-7, and p[3] to p[6] between the two ways of the pairs 0-1, 2-3, 4-5 and
6-7. A touch of way w sets every bit on w's path to point away from w. A way with no valid line is chosen before the
pseudo-LRU way, the lowest-numbered one first.

5.2 Requests
------------

The block processes requests in the order in which they are accepted. The result of every request on the tag array,
and the data of every response, is that of this order applied one request at a time.

A LOOKUP with a line hit returns LINE with the line's data and dirty bit, clears the line's valid and dirty bits, and
touches the way. A LOOKUP without a line hit returns MISS and changes nothing.

An INSERT with a sector hit writes its line into that way, sets the line's valid bit, sets its dirty bit to the
INSERT's dirty bit OR the old dirty bit of a valid line, and touches the way. An INSERT without a sector hit chooses a
victim way as in section 5.1. Each line of the victim sector that is valid and dirty is sent as a WRITEBACK, in
increasing line order. Clean lines are dropped. The way then holds the new tag with only the inserted line valid, dirty
as given, and is touched. An INSERT returns no message of its own.

5.3 Credits
-----------

The compute die holds two credit counts. A request-queue credit is spent on every LOOKUP and INSERT, and a
victim-buffer credit on every INSERT. The block has 16 request-queue places and 64 victim-buffer lines. A
request-queue credit is returned when the request leaves the queue for the tag pipeline, and a victim-buffer credit when
the insert's line has been sent to the data bank. Returns are carried in the next transmit header, or in a CREDIT flit
when no other header is ready. The compute die never sends a request without a credit. A request that finds the
request queue full, or an INSERT that finds no free victim-buffer line, is discarded with its data flits and counted
as a link error.

5.4 Link restart
----------------

After rst_core_n or rst_rx_n, each receive group discards every word until it receives the start word that answers
the block's last RESTART, and stores the words that follow. The start word marks the same flit boundary on all four
groups, so the flits that follow are aligned and begin with a header. A start word on a running group is discarded and
counted as a link error.

The block sends RESTART once its receive groups have left reset and, after a core reset, the initialization sweep has
ended. RESTART carries a restart number in bits 83:76, which counts the RESTARTs sent since the core reset, starting at
1 and wrapping after 255 to 0. It also carries the rtag of the last request that the block accepted, with its valid bit
clear if none has been accepted since the core reset. A request is accepted when it enters the request queue, which for
an INSERT happens once both data flits are stored. Requests sent after the accepted one and before the start word are
lost and receive no response.

On RESTART the compute die stops sending requests, sets both credit counts to zero, and sends a start word on all four
groups after its last flit, with the restart number in word[7:0] of each group. The other bits of a start word are
ignored. A receive group takes a start word only after the block has sent its last RESTART and only with that
RESTART's number. Other start words, and every other word of a group that is not running, are discarded and not
counted. The number is needed because a receive reset can follow a RESTART before the compute die answers it, and a
start word that answers the earlier RESTART would otherwise start the link while the compute die still expects the
later one.

No credit is returned between a reset and the start word. Once all four groups have received it, the block sends the
number of free request-queue places and free victim-buffer lines as returned credits, and then returns credits as in
section 5.3. Requests accepted before the reset complete normally, and their places and lines are returned when they
are freed. A restart leaves rst_cfg_n out of it, and rst_cfg_n leaves the credits unchanged.

The compute die sends rtags in an order that it can follow and keeps each rtag distinct among its requests still
outstanding, so that it can tell from RESTART which requests were lost. Since an INSERT returns no message, the compute
die keeps the line until the INSERT is known to be accepted, that is until a RESTART names it or a later request, or
until a response to a later request arrives.

5.5 Data-bank port
------------------

The data-array controllers hold each line at the address {set[9:0], way[2:0], line[1:0]}. A command moves one whole
line in two 256-bit beats, beat 0 holding bytes 0 to 31 with byte 0 in bits 7:0, as in the data flits. A command is
transferred in a cycle with db_cmd_valid and db_cmd_ready both high. Once db_cmd_valid is high, it and db_cmd_write,
db_cmd_addr and db_cmd_id stay unchanged until the transfer, as does db_wdata for a write. A write command carries
beat 0 on db_wdata in the cycle of its transfer and beat 1 on db_wdata in the next cycle, without a handshake. In that
next cycle db_cmd_valid may be high with a read command but not with a write command.

A read command returns its two beats on db_rdata with db_rdata_valid high and db_rdata_id set to the command's ID with
the beat number appended. The neighbor returns read data without backpressure, at any time after the command, the two
beats in either order, and in any order between commands. It executes the commands to one address in the order in
which it accepts them. The command ID is {entry[6:0], line[1:0]}, where entry is the pending-miss table entry of the
request and line the line's index in its sector. At most eight lines are read from the neighbor and not yet sent on
the transmit link. The block reaches its full transmit rate on a stream of lookup hits while each read returns within
16 core_clk cycles of its command.

6 Order rules
=============

Responses to different line addresses may leave in any order, except the WRITEBACKs of one INSERT, which leave in
increasing line order. The rules below hold where requests meet.

- Responses for one line address leave in the order of their requests. A WRITEBACK of a line leaves before the MISS or
  LINE of any later LOOKUP of that line, and a LINE leaves before the response to any later request for that line.
- A LOOKUP accepted after an INSERT of the same line hits and returns the inserted data.
- Requests to one set are applied to the tag array in acceptance order, whatever their lines.
- Commands to one data-array address are sent to the neighbor in the order of the requests that caused them. Within
  one INSERT, the reads of its evicted lines are sent before its write.
- A MISS may leave before a LINE or WRITEBACK of another address that was requested earlier.

7 Registers
===========

The registers are 32 bits wide at word addresses on the AXI4-Lite port. Byte address bits 1:0 are ignored. The register
map is listed below.

=======  =============  ======  =========  =====================================================================
Offset   Name           Access  Reset      Content
=======  =============  ======  =========  =====================================================================
0x000    ID             RO      5643_5401  block identifier
0x004    CONTROL        RW      0000_0003  bit 0 ISSUE_EN, bit 1 COUNT_EN
0x008    STATUS         RO      (live)     bit 0 INIT_DONE, bit 1 LINK_RUNNING, bits 14:8 PMT_USED,
                                           bits 20:16 QUEUE_USED, bits 30:24 VB_FREE
0x00C    COUNT_CLEAR    WO      0          writing 1 to bit 0 clears every counter, reads as 0
0x010    LOOKUPS        RO      0          LOOKUP requests that entered the tag pipeline
0x014    LOOKUP_HITS    RO      0          LOOKUPs that returned LINE
0x018    INSERTS        RO      0          INSERT requests that entered the tag pipeline
0x01C    EVICTIONS      RO      0          sectors replaced that held at least one valid line
0x020    WRITEBACKS     RO      0          WRITEBACK messages
0x024    LINK_ERRORS    RO      0          reserved valid codes and start words on a running group, reserved kinds,
                                           and requests refused for lack of room
0x028    STALL_CYCLES   RO      0          core cycles in which the queue head waited on the same-set check,
                                           whether or not another condition also held it
0x02C    TX_FLITS       RO      0          flits sent, idle excluded
=======  =============  ======  =========  =====================================================================

ISSUE_EN set to 0 holds the request queue, so requests wait and no request-queue credit is returned for them until
it is set again. Victim-buffer credits are still returned as the lines of inserts that issued earlier are freed.
COUNT_EN set to 0 stops every counter. Counters are 32 bits and wrap. An event in the cycle in which a clear is
written is not counted. CONTROL and COUNT_CLEAR honour cfg_wstrb[0], and a write to either with that strobe low
changes nothing. The other strobes select bytes with no writable bit.

The port accepts one write and one read at a time. A write completes when both its address and data have been
received, in either order. A read answers OKAY (0) at a mapped offset and DECERR (3) at any other, where it returns 0.
A write to an unmapped offset answers DECERR and does nothing. Writes to read-only registers are ignored, with OKAY in
the base design and with SLVERR (2) in ECO 1. A read and a write accepted in the same cfg_clk cycle are ordered write
first.

The write responses of the base design and of ECO 1 are listed below.

=============================  ==============================  ==================  ==================
Offset                         Registers                       Base                ECO 1
=============================  ==============================  ==================  ==================
0x004, 0x00C                   CONTROL, COUNT_CLEAR            OKAY                OKAY
0x000, 0x008, 0x010 to 0x02C   ID, STATUS and the 8 counters   OKAY, ignored       SLVERR, ignored
0x030 to 0xFFC                 unmapped                        DECERR, ignored     DECERR, ignored
=============================  ==============================  ==================  ==================

8 Performance
=============

The tag port serves one read or one write per core cycle. A LOOKUP miss takes one access, and a LOOKUP hit or an INSERT
two, the read and the write of the set row. A stream of requests with enough different sets keeps the tag port busy in
every cycle. The link carries one flit per forwarded-clock cycle in each direction while outstanding operations fit the
pending-miss table, the line slots and the credits. Four lines of one sector share a set, and a stream of lookups that
hit sequential lines still fills the transmit link.

A MISS leaves 7 core_clk cycles after the four receive words of its LOOKUP are taken from the elastic buffers, counted
to the cycle in which its first word is in the transmit output flops, when nothing else is waiting.
