=====================================================
R21 Transmit stage probe with register-launched lanes
=====================================================

Release 1.2 (run R19) misses the transmit window at sign-off: output setup -44.2 / -32.6 / -26.4 ps and output hold
-18.2 / -6.1 / +0.4 ps at SS / TT / FF. Each lane is switched by core_clk through its mux select, and a path that
starts at a clock earns no credit for the buffers that it shares with the forwarded clock (design review, row L1).
Three attempts kept that structure or built the clock from a register pair (R06, R07, R08). This fourth attempt
probed a stage that avoids both: each lane is the XNOR of a rising-edge and a falling-edge register on one leaf
buffer, and tx_fclkN is the same leaf through the scan-mode gate and a chain to its port, so the timer credits the
whole tree up to the leaf. The stage was to be built only if the probe's worst-lane sum of setup and hold slack was
at least 0 on both edges at SS and a clock position put both checks at 0 or above.

Method
======

``make tx-probe`` (scripts/tx_probe/, mk/tx_probe.mk) writes a structural netlist of group 3 for each variant, places
its pins where the floorplan of release 1.2 puts them (west edge, 0.576 um pitch, tx_fclk3 at the upper end) and its
cells by coordinates: the 66 registers in a block of four columns beside the ports, in the order of their lanes, with
the leaf BUFx16f in its middle, each lane cell beside its own port, and the chain towards tx_fclk3's pin. Three
BUFx16f ahead of the leaf stand for the tree, whose delay the timer credits. Each corner is timed in a session of its
own with 5% derates, 35.3 ps setup and 8 ps hold uncertainty, the output delays of the functional constraints and the
multicycle paths that check each half against the edge that launched it (setup 0, hold -1). Parasitics are estimated
from the placement, and for the routed variants the group is also routed globally and in detail (2 threads, clocks on
M4 to M7) and extracted with the kit's rules. All cells of the stage are SLVT.

The cells-only budget per edge of the chosen stage is derived in the specification, section 3.5: +7.1 ps on the rising
edge and +7.6 ps on the falling edge at SS, before any wire.

Results
=======

The worst slack over the 33 lanes at SS is listed below, in ps (``build/tx_probe/summary.txt``). "Centered" is the
worse check with the clock moved to where setup and hold are equal.

=============  ========================================================  ==========  ====  ======  ======  ======  ========
Variant        Stage                                                     Parasitics  Edge  Setup   Hold    Sum     Centered
=============  ========================================================  ==========  ====  ======  ======  ======  ========
baseline       SDFHx1, SDFLx1, XOR2x2, BUFx6f port buffer, AND2x2 and    placement   rise  -50.3   +57.0   +6.7    +0.7
               three buffers, registers in a line                        placement   fall  -52.4   +50.8   -1.7    -3.4
x4_block       SDFHx4, SDFLx4, XNOR2x2 to the port, register block       placement   rise  -29.7   +40.3   +10.5   +3.5
                                                                         placement   fall  -22.1   +32.2   +10.1   +3.7
and3_chain     as x4_block, AND3x1 (clock on C) and five buffers         placement   rise  +4.5    +1.1    +5.5    +2.9
                                                                         placement   fall  +5.4    +1.1    +6.5    +3.4
                                                                         routed      rise  +1.7    +3.6    +5.3    +2.6
                                                                         routed      fall  -0.2    +1.1    +0.9    +0.4
no_buffer      as and3_chain, with every scan link                       placement   rise  +3.4    +1.9    +5.4    +2.7
                                                                         placement   fall  +3.3    +2.2    +5.5    +2.8
                                                                         routed      rise  -0.3    +5.2    +4.9    +2.3
                                                                         routed      fall  -3.1    +3.8    +0.7    +0.2
buffer_x2      as no_buffer, BUFx2 port buffer, one chain buffer more    placement   rise  -0.3    +0.5    +0.3    +0.1
                                                                         placement   fall  +1.0    -0.8    +0.2    +0.1
                                                                         routed      rise  -2.2    +1.6    -0.6    -0.4
                                                                         routed      fall  -3.3    -1.6    -4.9    -2.5
buffer_x3      as buffer_x2 with BUFx3                                   routed      rise  +4.3    -5.7    -1.3    -0.4
                                                                         routed      fall  +4.5    -8.8    -4.3    -1.8
buffer_x4f     as buffer_x2 with BUFx4f                                  routed      rise  +6.6    -8.3    -1.8    -0.5
                                                                         routed      fall  +6.8    -11.4   -4.6    -1.8
=============  ========================================================  ==========  ====  ======  ======  ======  ========

With the port buffer, no other variant raised a sum after placement above +1.4 ps: BUFx6f and BUFx12f port buffers
(sums -1.5 / -0.2 and -2.1 / -1.0 ps, rise / fall), swapped XNOR pins (+1.4 / -1.0), an XOR2x2 lane (+0.3 / -6.4), an
INVx2 after the rising-edge registers (-0.4 / +0.2) or after the falling-edge ones (+0.3 / -6.1). At TT and FF every
variant from and3_chain on has sums of +8.1 to +22.9 ps.

What limits the window
======================

- **The port buffer.** Sign-off's electrical check needs a buffer at every output port that switches (its item
  ``port_buffers`` read "0 ports meet logic with no buffer or pad between" in R19). The XNOR that
  drives its port directly reaches +4.9 / +0.7 ps routed (no_buffer); a port buffer adds a stage and its own rise and
  fall difference, and the best, a BUFx2, leaves -0.6 / -4.9 ps. That is the deciding term.
- **The leaf net.** Routed, the register clock pins nearest and farthest from the leaf differ by about 5 ps at SS
  (u_b8 at +1.5 ps early and u_b25 at +6.9 ps late after the leaf, in and3_chain), about three times the placement
  estimate. It costs both sums, the falling edge's most.
- **The XNOR's other input.** The lane cell's arc depends on the value of its static input: 12.3 ps of the rising
  edge's 13.0 ps cells-only spread and 6.1 ps of the falling edge's (specification, section 3.5).
- **OCV on the unshared delays.** About 115 ps of data and clock delay on each side after the leaf cost 5% each,
  about 23 ps of the 46.7 ps window.
- **The clock's two edges.** A plain buffer chain delays the falling edge about 19 ps more than the rising edge at SS
  (design review, row T2).
  An AND3x1 with the clock on pin C brings both edges within 2.2 ps of center (and3_chain). An AND2 of the chain and a
  delayed copy of itself was not probed, since the timer takes the earliest of its inputs' rising edges for the
  early clock and so would see no delay on setup.

Decision and what else was run
==============================

The criterion is not met: with the port buffer that sign-off requires, the worst-lane sum at SS is +0.3 / +0.2 ps
after placement and -0.6 / -4.9 ps routed. The RTL, the constraints and the flow are unchanged, release 1.2 stays the
released design, and the window stays open in ``signoff/pending`` with four attempts (R06, R07, R08, R21).

Before the port buffer was found to be needed, the stage was written as RTL (vct_link_tx with rise_state and
fall_state registers, reset masking of both halves and a clear from reset and its delayed copy), with a rewritten unit
bench, a placement script and the tree and constraint changes. The unit bench passed on it with six random starts in
Verilator and in Icarus, and failed each of three weakened copies (no delayed clear, falling register cleared to 0, XOR
lane). The floorplan stage ran on the synthesized netlist and showed synthesis putting an INVx1 between every lane
register and its XNOR (design review, row T5), which the script then removed by taking both inputs from QN. None of
this is in the repository, and no full run was started. The design review of the stage is section 5 of the design
review (rows T1 to T8).

Not checked: the probe's extraction is OpenRCX with the kit's rules, not sign-off's own, and its pins, wires and
neighbors are those of a small die, not of the block; the routed variants were not repeated at other thread counts.
