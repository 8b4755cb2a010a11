============================
Dollarbird-VCT design review
============================

The architecture was reviewed twice before design work, by engineers who had no part in it and who worked concrete
cases through it. Each fault that held is listed below with the fix that the specification now carries and the test or
run that covers it. The budgets that were recomputed and found to close (area, macro sizes, pins per edge, the tag
compare path, the same-set loop, the miss-token path and the access rates) are derived in the specification.
A transmit stage with register-launched lanes was reviewed in the same way after release 1.2, probed, and not adopted
(section 5). Spare cells in the base layout and a first metal-only ECO on it were reviewed after release 1.2 as well
(section 6).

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
     - Both resets released together, or a cfg_clk that stops before the configuration domain has seen its reset, leave that domain's registers at power-up values.
     - high
     - The divider never stops, so the configuration domain takes its reset at cfg_clk edges from any power-up state, and only the forwarded copy cfg_clk_out is gated in a core reset. The configuration reset is generated on core_clk from both reset ports and held for three or more cfg_clk edges after release.
     - bench runs reset_all and reset_core; power-up trials of the clock and reset unit bench and of the configuration port bench from random start states; four-state Icarus run from the release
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
reviews. Rows L3 to L5 come from the sign-off and the project's own checks of run R26, and row L6 from the sign-off of run R28.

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
   * - L3
     - The timing ECO repairs slew on the extracted layout of the routing stage and then routes every net again, and
       nothing repairs slew after that route. In run R26 net _16572_ (166 um, SLVT OR2x2) read 197 ps at its far load
       before the ECO's route and 359 ps after it, and two LVT drivers of short nets ended at 321.5 and 320.7 ps; the
       spare stage's route kept all three. Sign-off's electrical check failed on 3 pins at SS and 1 at TT.
     - high
     - The trim stage after the spare stage reads the final route's extraction: an LVT driver of a pin above 300 ps
       at SS becomes SLVT (no wire changes), and a net still above it has its far loads moved behind a buffer halfway
       to them (specification, section 6.4).
     - the trim stage's check at SS and FF, and its fault case (make trim-check-fault); signoff electrical
   * - L4
     - The forwarded cfg_clk copy's clock gate, new in release 1.4, is a leaf of the cfg tree, so the cfg root mux
       drives only the tree's center buffer, and cfg_clk's registers were reached at 233.1 ps at SS and 134.9 ps at FF
       in run R26, against core_clk's latest sinks at 313.9 and 227.5 ps: a span of 80.8 and 92.5 ps over both clocks,
       against 80 ps.
     - medium
     - Three BUFx2 LVT cells in series in front of the cfg scan mux's functional input (trim stage), which put
       cfg_clk's registers inside core_clk's spread at both corners; scan shift does not pass them.
     - the project's clock-tree check at SS and FF on the final database of each configuration
   * - L5
     - The lanes of a group spread wider at its ports in run R26 than in R19 (13.0 against 9.9 ps on tx_fclk3's
       falling edge at SS), and the earliest lanes set output hold at -19.6 / -7.5 / -1.0 ps at SS / TT / FF, against
       -18.2 / -6.1 / +0.4 ps in R19, while the latest set setup.
     - medium
     - The trim stage gives the port buffer, lane cell or select gate of each group's earliest lanes its LVT flavor,
       where the lane's setup slack stays at or above its group's worst at both corners; no wire changes.
     - the trim stage's check of each group at SS and FF; signoff output timing of tx_* at SS, TT and FF
   * - L6
     - scan_clk reaches the four receive scan muxes over one wire of about 70 um along the north edge, beside signal
       wires, and the receive buffers' shift-mode paths into the core domain had +1.1 ps of hold at FF in run R26. The
       first trim (run R28) rerouted a net beside that wire, which took 1.9 fF of coupling off it, and sign-off read
       -2.6 ps of shift hold at FF on 36 inputs of u_rx_align.vb_write_data.
     - medium
     - Each receive scan mux takes scan_clk through three BUFx2 LVT cells beside it, which delay the receive groups'
       scan clock in shift mode only, and the trim stage checks both modes at both corners after its route. One
       buffer ahead of all four muxes (run R29) or one beside each (run R30) sharpened the slews at the muxes, and
       with the shared net routed again left -7.3 and -8.3 ps.
     - the trim stage's shift-mode check at SS and FF; signoff hold of shift mode at SS, TT and FF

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

6 Spare cells and metal-only ECO
================================

Release 1.2, the layout of run R19, holds no spare cells. The plan adds spare clusters to it after the setup and hold
pass and then makes ECO 1, under which a write to a mapped read-only register answers SLVERR, in the metal layers
alone (specification, sections 5.5 and 6.3). Only the next state of cfg_bresp[1] changes. The review read the plan,
the ECO's RTL patch, both sign-off configurations and their shared include, the sign-off command's documentation, the
flow, the spare stage, the ECO's cone and route scripts, the project's own checks and the kit's LEF and Liberty.
Figures were read with OpenROAD from the databases of run R22, which are byte-identical to R19's, and the changed cone
was mapped with Yosys and ABC onto the spare gate types. No spare stage, ECO or sign-off run was made for the review.
The faults are listed in the table below, with the fix as it went into the flow and the run that covers it (R23 for
the spare stage, R24 for ECO 1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Spares placed with the logic, between global and detailed placement, change the placed database. The tree,
       repair, timing ECO and setup and hold pass then run on a new placement, and R19's closure (setup +11.5 ps at
       SS, hold +3.3 ps at FF in both modes) is lost along with the byte-identical rebuilds of R20 and R22.
     - high
     - A spare stage of its own follows the setup and hold pass and uses free sites only, with every existing cell
       locked. It removes the filler, places and legalizes the spares, ties their inputs, routes every signal net
       again from its guides, fills and extracts. The 690 spare cells take 0.18% of the core, of which 41% is free of
       cells and macros.
     - md5 of every database up to the setup and hold pass against R19's (R23)
   * - E2
     - The clock-tree check fails on any register clock pin that no clock reaches, so a spare flop whose clock pin is
       tied low fails it, in the base and in the ECO, and make signoff with it. A spare scan flop would also enter the
       coverage count of the scan shift simulation.
     - high
     - Spare flops are plain DFFHQNx1 without scan. The check counts clock pins driven by a tie cell apart and still
       fails on any other pin that no clock reaches.
     - clock-tree check fault case, in which u_cfg.count_clear is clocked through an inverter from a tie cell
       (make check-clock-tree-fault)
   * - E3
     - The kit's standard-cell LEF has no MUX2 macro, so a cluster that lists one stops the spare stage at the first
       missing master.
     - medium
     - Clusters hold INV, BUF, NAND2, NOR2, AOI22, OAI22, AO22, XOR2, XNOR2 and DFFHQN in x1 sizes (BUFx2 for the
       buffer, since the flow does not use the xp and x1p sizes), with TIEHIx1 and TIELOx1. A mux is an AO22 with an
       INV, as synthesis builds its own.
     - spare stage count check (make spares)
   * - E4
     - Sign-off refuses a key that is set twice, so the ECO configuration cannot include the base one. Written alone
       it loses the project's tables (unread AXI4-Lite bits, inserted scan ports, shift-mode port budgets, pin-timing
       offsets and crossings) and fails the structure, equivalence, constraint and crossing checks. A pending row
       carries its configuration's name, so the base's transmit window rows leave dollarbird_vct_eco1 at SIGNOFF FAIL.
     - medium
     - Both configurations read one shared include of the tables beside the locked limits. The ECO lists its own
       transmit window rows and has its own committed views for the rebuilt check.
     - both configurations in make signoff, each ending SIGNOFF OPEN with only the transmit rows open
   * - E5
     - The scan stitch removes every tie cell or buffer whose output drives nothing, again and again until none is
       left, and reports no cell. Spare buffers, and tie cells that feed only spares, would vanish without a message.
     - medium
     - Spares come after the setup and hold pass (E1). The spare stage counts each type on the database that it
       writes and fails on a shortfall.
     - spare stage count check (make spares), and the same check on the ECO's final database
   * - E6
     - The spare stage ties only the pins that OpenROAD reports as SIGNAL. The kit's LEF gives the CLK pin of
       DFFHQNx1 USE CLOCK, so each of the 45 spare flops (spare_axi_dffhqn_0 among them) gets D tied low and CLK left
       unconnected, unlike the plan. The spare count check reads SIGNAL pins only and passes. The clock-tree check
       finds no tie cell on an open pin and fails with 45 unclocked sinks, and in silicon each of these clock inputs
       floats.
     - high
     - Every input pin is tied whatever its use, CLK to the cluster's low net. The spare count check fails on an open
       input of any use, and a fault case of it opens one spare flop's CLK.
     - spare count check and its fault case (make check-spares-fault); clock-tree check on the base's final
       database (46 tied clock pins, none unclocked, R23)
   * - E7
     - The detailed router also rewires nets whose pins do not change. In R22's setup and hold pass 7 existing nets
       changed pins, yet 13 existing nets changed wiring, among them u_rx_align.vb_write_data[79] and five buffer
       nets. No clock net moved. The spare stage routes 90 tie nets to about 1,300 pins in the gaps between cells, and
       ECO 1 about 30 nets. The spare stage then only writes a timing report, and the ECO prints the slack of
       cfg_bresp[1] alone, while the base holds hold at FF by 3.3 ps.
     - medium
     - Both scripts compare every net's wiring before and after the route and list the nets rerouted without a pin
       change and the clock nets among them. The spare stage fails if a worst register slack of the functional mode
       falls below zero and below its figure before the stage, at either corner. Spares stay off sites under routed
       M1 and M2 wires (specification, section 5.5), so the router has no closed wire to move. The ECO configuration
       bounds nets_rerouted by a goal at the 31 nets whose pins the patch changes. Shift mode is judged by sign-off
       only.
     - rerouted nets in the run records of the spare stage and of ECO 1; the frozen check's nets_rerouted goal;
       slack of both configurations
   * - E8
     - The ECO's scripts name a register in three forms. The cone script keys a register without Yosys's type suffix
       (``u_cfg.cfg_bresp[1]/D[0]``), while the expected sink in the make file keeps it
       (``u_cfg.cfg_bresp[[]1[]]$_DFFE_PP_/D[[]0[]]``), so the script stops with one sink outside the change. Past
       that, the patch names registers as Yosys's JSON writes them (``u_cfg.cfg_bresp[1]$_DFFE_PP_``), but the
       database holds ``u_cfg.cfg_bresp\[1\]$_DFFE_PP_``. findInst returns NULL for the sink and every leaf register,
       and the route script stops.
     - medium
     - The expected sinks are written in the cone script's key form. The route script looks a name up again with its
       brackets escaped when the plain name misses, as the setup and hold pass does, and stops on a name that matches
       nothing.
     - fixed as proposed; ECO run R24 (make eco1) on the base's final database
   * - E9
     - A unit cluster stands at the centroid of the unit's registers, and those of u_cfg are spread along the north
       edge. The AXI4-Lite cluster lands at (161.4, 163.5) um, about 135 um from cfg_bresp[1] at (27.1, 165.0) and
       the write channel's registers at x = 10 to 20 um. The nearest are a grid cluster at (15.8, 152.7), 13 um from
       the patch, and link group 0's cluster. The cone rebuilt from register outputs maps to about 13 gates (6 NAND2,
       3 NOR2, 3 INV and an AOI22), so ECO 1 takes every NAND2 of both and draws on a third cluster 40 um away. The base
       already holds write_do ANDed with write_index[9:4] equal to zero (the AND4 in front of write_mapped), from
       which the change needs four gates of one cluster on the B input of cfg_bresp[1]'s hold-feedback gate.
     - medium
     - A unit's clusters stand at the centroids of its register groups as placed: the AXI4-Lite write channel at
       (17.2, 165.3) um, the read channel and the counters. Reuse of base nets as leaves was not built, so ECO 1 maps
       the whole cone onto 13 spares of three clusters (the write channel's, the grid cluster at (15.8, 152.7) um and
       link group 0's), at most 20 um from the patch's anchor.
     - the spare stage's cluster table, with each group's farthest register; gate count of the cone script and the
       spares listed in ECO 1's run record
   * - E10
     - The base with spares is a new layout, while the committed views are release 1.2's and runs/signoff.csv holds
       its figures. The ECO configuration has no views under views/eco1 and no rows in runs/signoff.csv, so its
       rebuilt and record checks fail on its first run, and the base's rebuilt check fails wherever the spares move a
       figure of a text view such as a skew report.
     - low
     - The first full run of both configurations records its figures, and both sets of views are committed with a
       run record that names what differs from release 1.2.
     - rebuilt and record checks of both configurations
   * - E11
     - A cluster takes 114 placement sites (20 for DFFHQNx1 and 12 for each XOR type), not about 95, so the 45
       clusters take 74.8 um2, 0.17% of the core, not 0.15%. With a ninth unit cluster the plan has 46 clusters,
       76.5 um2 and 0.18%. Fill takes 35.9% of the core in R22's setup and hold
       pass (15,348 um2), and the 41% named beside it is the area free of cells and macros.
     - low
     - The spare cell plan gives the recomputed figures.
     - the spare stage's log of cells and area placed
   * - E12
     - The unit bench of the configuration registers expects OKAY for writes to ID, STATUS and LOOKUPS (offsets 0x000,
       0x008 and 0x010) and runs only on the unpatched RTL, so the top testbench's copy is the only test of ECO 1. CI
       runs that copy for lock, design and bench only, so the coverage and mutants of the patched decode, and the
       fault that reverts ECO 1, are first judged by make signoff.
     - low
     - The ECO's bench patch expects SLVERR from the three writes of run_axi and adds the checks of the verification
       document, section 4.5. Not done: the unit bench has no patch and does not run on the copy. CI runs lock,
       design and bench on the copy; coverage, mutants and the revert fault run in the ECO configuration's sign-off
       (make signoff).
     - CI run of the ECO copy (make test); ECO bench copy; faults check of the ECO configuration

The following were checked and held. The changed logic feeds the data input of cfg_bresp[1] alone, and its leaves are
registers of u_cfg (write_index[0] and [9:2], write_address_held, write_data_held and cfg_bresp[1] itself), so no port
buffer is involved. Read from R22's final database with the flow's extraction, hold at cfg_bresp[1]/D is +27.7 ps at
FF in both modes, and write_index[0] is clocked 2.2 ps after cfg_bresp[1] (early arrivals of 160.3 and 158.1 ps at
FF), so spare gates and their wires only add to a margin that needs no hold buffer. The leaves are scan flops whose
outputs also feed the next flop's scan input, and the ECO changes only their loads and the D pin of cfg_bresp[1], so
the chains are unchanged. A cluster's TIELOx1 drives 22 inputs once the flop's clock is tied, 20.8 fF of pin
capacitance at SS against its limit of 46.08 fF. The gates behind the old cone's last AOI21 also feed cfg_bresp[0], so
that gate is the only one left without a load. A metal-only route needs no filler removal, and the ECO keeps the
filler, so the frozen check's base layers hold. Spares add no clock sink and about 75 um2 of idle cells, so the base's
tree, IR drop and power figures stay. The testbench reports a cut-off AXI4-Lite write as response 2'b10, which is the
SLVERR code, but it fails the run at the same point, so a cut-off write cannot pass for SLVERR.
