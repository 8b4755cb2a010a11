============================
Dollarbird-VCT design review
============================

The architecture was reviewed twice before design work, by engineers who had no part in it and who worked concrete
cases through it. Each fault that held is listed below with the fix that the specification now carries and the test or
run that covers it. The budgets that were recomputed and found to close (area, macro sizes, pins per edge, the tag
compare path, the same-set loop, the miss-token path and the access rates) are derived in the specification.
A transmit stage with register-launched lanes was reviewed in the same way after release 1.2, probed, and not adopted
(section 5).

1 First review
==============

The faults of the first review are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Both resets released together leave the cfg_clk domain without a clock edge while in reset, so its registers keep power-up values.
     - high
     - The configuration reset is generated on core_clk from both reset ports and held for two cfg_clk edges after the divider starts.
     - bench run reset_all; four-state Icarus run after reset
   * - F2
     - The divider leaves reset on either of two core_clk edges, so the AXI4-Lite budgets fail in one phase.
     - high
     - cfg_clk is forwarded on cfg_clk_out, which clocks the AXI4-Lite master, and the port budgets count from that pin.
     - signoff timing of cfg_* in func at SS and FF; the bench's AXI4-Lite master runs on cfg_clk_out
   * - F3
     - A receive reset during an insert splits framing between two resets, and a core reset alone leaves the receive side accepting words.
     - high
     - The receive reset also clears the framing and frees the insert's victim-buffer line. The core reset holds the receive groups.
     - bench runs reset_rx and reset_core
   * - F4
     - Two back-to-back requests see the same last free PMT entry.
     - high
     - Issue reserves the worst case, counting the requests in T1 and T2, and T2 returns what was not needed.
     - bench run pmt_full; pipeline model
   * - F5
     - Returned read data has no reserved space and is dropped at a full queue.
     - high
     - A line slot is taken when the data-bank sequencer loads a read command, and the sequencer waits while none is free, so no read is sent without a slot. Issue reserves only the PMT entry and the miss token. This is an architecture change from the reviewed fix, which reserved four slots at issue for every insert and so held inserts that each evict one dirty line to 0.80 flit per core cycle. Taking the slot at the read command keeps them at the full receive rate for a neighbor latency of up to 19 cycles.
     - bench runs pmt_full and workload (rx_flits_per_fclk_cycle 1.000 on inserts that each evict one dirty line)
   * - F6
     - An insert evicting four dirty lines writes five payload words in one cycle.
     - high
     - One PMT entry and one payload word per request. A sequencer issues the writeback reads one line at a time.
     - bench runs pmt_full and same_set
   * - F7
     - A 7-bit ID cannot name every flit in flight.
     - medium
     - The read data ID is {entry, line, beat} with a 7-bit entry field.
     - the bench's data-bank model returns beats in random order in every run
   * - F8
     - Data and forwarded clock built alike miss the transmit window at SS by about 4 ps.
     - high
     - Data and forwarded clock leave through identical output muxes on one leaf. The small delay on the clock path was dropped after layout (L1).
     - signoff output timing of tx_* at SS and FF; transmit window script on the routed layout
   * - F9
     - One clock tree per receive group misses receive hold by about 70 ps.
     - medium
     - The capture flops hang on a short branch after the scan mux, and each lane carries a matched delay.
     - signoff input timing of rx_* at SS and FF; receive spread script

2 Second review
===============

The faults of the second review are listed in the table below. Each held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A miss token overtakes the writeback of the same line when the line slots are full, so the compute die reads stale memory.
     - high
     - A PMT entry stays valid, and blocks its lines, until the last flit of its last line has been selected for transmission. Miss tokens go before lines, so an older token never waits behind a newer line.
     - bench run same_set; pipeline model
   * - R2
     - An insert whose data flits pause after its header updates the tags and writes the data bank with old buffer contents.
     - high
     - An insert enters the request queue only when both data flits are in the victim buffer.
     - bench run insert_gap
   * - R3
     - After a receive reset in mid-traffic the groups can stay one word apart, and a data flit is decoded as a header.
     - high
     - Each group discards words until a start word on its valid lane, which the compute die sends after RESTART.
     - bench run reset_rx; link model
   * - R4
     - Credits advertised again after a reset overfill the request queue.
     - high
     - No credit leaves between a reset and the start word. The free counts are then sent as the new total.
     - bench runs reset_rx and reset_core; link model
   * - R5
     - Sequential lines share a set, and a set-wide block serves them at about 0.2 flit per cycle.
     - high
     - A PMT entry blocks only its own lines, and the same-set check covers T1 and T2 only. T2 drives the tag write pins directly, so the row is written at the clock edge that ends T2, nothing issues into T1 in that cycle, and the next line of the sector issues in the cycle after. Sequential lines of one sector thus issue one lookup every 3 cycles.
     - bench run workload, with sequential hits in the transmit window (tx_flits_per_fclk_cycle 1.000)
   * - R6
     - One data-bank command per flit cannot carry dirty inserts at the link rate.
     - medium
     - Line commands with two beats. A read may be sent while the second beat of a write is on the port.
     - bench run workload, with dirty inserts in the receive window

3 Model checking
================

The Murphi model of the link found one further fault in the restart handshake, listed below. The fix changes the link
protocol, so it is recorded here with the reviews.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A receive reset follows a RESTART before the compute die answers it. The start word of the first RESTART starts
       the link, credits are returned, the compute die spends one, then takes the second RESTART, zeroes its credits and
       sends a second start word, which a running group discards. The request sent under the old credit is discarded and
       the link stalls with every place free.
     - high
     - RESTART carries a restart number, which the start word echoes. A group takes only the start word of the last
       RESTART sent.
     - link model (case stale_start_word); the rx_reset run of the core unit bench; bench run reset_rx (late start
       words of an earlier RESTART).

4 Layout
========

The first clock tree and global route of the full pass, and the sign-off of run R08, showed the faults of the clocking
plan listed below. Their fixes change the transmit and forwarded clock structure, so they are recorded here with the
reviews.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The lane muxes take core_clk as data. A path that starts at a clock earns no credit for the buffers that it
       shares with the forwarded clock, so 5% OCV on each side of the shared tree is lost from the transmit window.
       With the muxes on a leaf of the register tree, about 400 ps from the core_clk pin at SS, that is about 40 ps of
       the 47 ps window, and the lanes missed setup by 42 ps and hold by 30 ps at FF after global route. The lanes
       that switch through the mux's inverter also leave up to 25 ps before or after those that switch with the
       clock's own input, so F8's delay on the clock lane cannot center them.
     - high
     - Each group's muxes take core_clk from the root mux over a chain of their own, one buffer every 80 um; the
       muxes, their inverters, the lane port buffers and the root mux are SLVT; the output registers stay on the
       register tree, and the clock lane carries no delay of its own. The shared delay cannot fall below the pin, the
       root mux and the chain, so the window stays open at SS (signoff/pending). A stage with lanes launched from
       registers on the forwarded clock's leaf was probed after release 1.2 and not adopted (section 5, T8).
     - signoff output timing of tx_* at SS and FF; transmit window script on the routed layout
   * - L2
     - In scan mode every clock root carries scan_clk, so the lane muxes, tx_fclkN and cfg_clk_out switch with it, and
       the clock leaves the block as data. Shift-mode outputs are budgeted from the registers' mean clock arrival,
       which the clock itself reaches at the ports up to 91 ps before, so the sign-off of run R08 missed shift output
       hold by 90.9 ps at FF on cfg_clk_out and by up to 47 ps on the lanes (168 endpoints at SS).
     - medium
     - In scan mode each lane mux's select is held low by a gate ahead of its inverter, so every lane shows the
       register of its low half and tx_fclkN stays low, and cfg_clk_out is gated low ahead of its buffer. The gates
       are transparent in functional mode, where scan_mode is held at 0.
     - signoff output hold of tx_* and cfg_clk_out in shift at SS, TT and FF; bench runs (functional lanes unchanged)

5 Transmit stage
================

After release 1.2 a transmit stage was proposed in which every lane starts at a register on the forwarded clock's
leaf, so that the timer credits the shared tree (design review, row L1). It was reviewed with concrete cases and
probed on one placed and routed group (record R21). The faults are listed in the table below. Delays are read from
the SLVT Liberty tables at SS unless a run is named. The stage was not adopted (T8), so no fix below is in the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix in the probe
     - Covered by
   * - T1
     - With SDFHx1, XOR2x2 and a BUFx4 into the 10 fF port load, the rising half takes 118.1 to 128.6 ps, of which
       12.9 ps depends on the XOR's other input, and the falling half through SDFLx1 takes 119.7 to 136.1 ps. With the
       clock at its best place, setup plus hold is +10.1 ps on the rising edge and +3.3 ps on the falling edge before
       the leaf net and the port wires differ, so each picosecond of wire, size and arc counts, the falling edge's most.
     - high
     - SDFHx4 and SDFLx4 and an XNOR2x2, all SLVT, placed before global placement in a block beside the ports with
       the leaf buffer in its middle and each XNOR beside its port. Without a port buffer the routed sum at SS is
       +4.9 ps rising and +0.7 ps falling.
     - record R21
   * - T2
     - A plain chain (AND2x2, four BUFx4 and a BUFx4 at the port) is 18.8 ps slower falling than rising at SS and
       2.6 ps at FF, while the lanes' falling half is only about 4.5 ps later than their rising half. Falling hold is
       then -15.8 ps at SS with no wire. An AND2 of the chain and a delayed copy of itself would move only the late
       rising edge, since the timer takes the early edge through the undelayed input (not probed).
     - high
     - The scan-mode gate is an AND3x1 with the clock on pin C, the input farthest from the output in its stack,
       which delays the rising edge more than the falling one. Both edges were then centered within 2.2 ps at SS.
     - record R21
   * - T3
     - If reset cleared the lane registers at once, a reset_core that rises after the rising edge that sent
       word[31:0] would set fall_state at the next falling edge. The lanes would then show rise_state alone, which is
       the high half XNOR the old fall_state, while tx_valid stays (1, 1), so each group sends a valid flit with a
       wrong upper half.
     - medium
     - Both halves are masked by reset at the encoder inputs, and the registers are cleared from reset_core ANDed
       with its copy one cycle later, so the last flit leaves whole and tx_valid is (0, 0) from the next cycle.
     - unit simulation of the probed RTL (record R21)
   * - T4
     - The lane registers are scan flops, so in shift each lane is the XNOR of two chain bits and changes on both
       scan_clk edges while tx_fclkN stands low. Described as static, the lanes would be left out of the shift
       output timing.
     - low
     - The lanes are timed in shift against the tester budget of 2 ns from the mean scan_clk arrival, like the
       other data ports, and no repair adds hold delay to them.
     - none (not built)
   * - T5
     - The flow's dont-use list leaves only flops with an inverting output, and the lane XNOR is a kit cell that
       cannot absorb an inversion, so synthesis puts an INVx1 (LVT) between each lane register and its XNOR (66 per
       group). The synthesized netlist of run R19 has the same inverter between each output register and its AO22.
       With an INVx2 after each falling-edge register the probe's falling sum at SS drops from +0.2 to -6.1 ps after
       placement.
     - high
     - The stage script connects both XNOR inputs to the registers' QN outputs, since the XNOR of two inverted
       inputs equals the XNOR of the inputs, and stops when an input is not the inverted QN of its register.
     - floorplan of the probed flow (record R21)
   * - T6
     - The chains are stitched after the stage is placed, so each lane register's QN also drives the next flop's SI.
       Chained to its neighbor in the block, the worst lane's setup at SS falls by 1.1 ps rising and 2.1 ps falling
       after placement.
     - medium
     - The probe's budget includes one SI load on every register output.
     - record R21
   * - T7
     - After power-up or a scan shift, reset_held and the valid lane's fall_state can hold any value. In the first
       reset the clear can then show tx_valid (0, 1) for one cycle, or (1, 0), the start code, if reset_held already
       holds 1. Later resets leave the valid lane's falling register unchanged, because both halves of the valid
       lane are equal, and show (0, 0) from their second cycle.
     - low
     - The interface datasheet would have to state that the first reset after power-up or a scan shift can show one
       such cycle.
     - unit simulation of the probed RTL from random starts (record R21)
   * - T8
     - Sign-off's electrical check needs a buffer at every output port that switches, and the lanes of T1 leave from
       their XNOR. With a port buffer each lane gains a stage and its rise and fall spread: the best, a BUFx2 (SLVT),
       leaves a routed sum at SS of -0.6 ps on the rising edge and -4.9 ps on the falling edge, so no clock position
       centers the falling half. Inverters after the registers, XOR in place of XNOR, swapped pins and port buffers
       from BUFx2 to BUFx12f did not raise either sum above +1.4 ps after placement.
     - high
     - None. The stage was not adopted, the lane muxes of L1 stay, and the window stays open (signoff/pending).
     - record R21
