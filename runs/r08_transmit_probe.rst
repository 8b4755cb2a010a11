==================================================
R08 Transmit output stage, register-launched probe
==================================================

The transmit window misses at sign-off by -53.7 ps (setup, SS, R07) because the lanes are switched by core_clk through
the AO22's select, and a path that starts at a clock earns no credit for the buffers that it shares with the forwarded
clock (design review L1). This probe tried a structure that the timer credits: each lane and the forwarded clock as an
XOR of a rising-edge and a falling-edge flop (A takes the rising half XOR B at the rising edge, B the falling half XOR
A at the falling edge, the lane is A XOR B, so only one input of the XOR changes at each edge), all 68 flops of the
group on one leaf buffer. The probe is the transmit unit alone, synthesized, swapped to scan flops, placed by
OpenROAD, with a hand-built chain of BUFx16f for about 180 ps of shared clock, 5% derates and the transmit constraints
of the func SDC, parasitics estimated from placement, each corner in a session of its own. It was not committed.

Findings
========

- The forwarded clock must be created with ``-edges {1 2 3}``. With ``-divide_by 1`` the timer traced the clock's fall
  from the core_clk rise, gave no credit and read -81.6 ps.
- With the XOR stage the timer credits the shared path: 24.1 ps of clock reconvergence pessimism at SS, 14.1 ps at FF.
- What is not shared (leaf net, clock-to-output, XOR, port buffer) is 120 to 160 ps, whose 5% OCV costs 24 to 33 ps of
  the 46.7 ps window. The XOR's delay depends on its other input (22 against 33 ps on a rising output, SLVT), which the
  forwarded clock meets on alternate edges as well, and the falling-edge flop's falling output is 12 to 15 ps slower.

Worst output slack, ps. The lane sum is the best setup plus hold of one lane, which a perfectly centered clock would
reach.

=============================================  =======  =======  =========  =======  =======  =========
Output stage                                   SS       SS       SS lane    FF       FF       FF lane
                                               setup    hold     sum        setup    hold     sum
=============================================  =======  =======  =========  =======  =======  =========
AO22 select by core_clk (as built)             -41.3    -21.2    -46.6      -24.8    -1.9     -12.2
XOR2x2, LVT                                    -42.6    -1.2     -29.6      -17.0    +17.6    +9.3
XOR2x2, SLVT cells and flops                   -33.7    +7.6     -14.2      -14.4    +19.9    +14.4
XNOR2x2, SLVT cells and flops                  -30.9    +6.7     -14.2      -14.5    +16.9    +10.6
=============================================  =======  =======  =========  =======  =======  =========

No placement of the forwarded clock can close SS, since the lane sum is negative: the best register-launched stage
misses by about 14 ps before routing. The XOR stage also needs a forced start state for the clock lane, which either
stops tx_fclk during reset or stretches one low phase when reset ends, against the interface's rule that the clock
toggles in every state. The RTL was therefore not changed, and the window stays open in ``signoff/pending`` with
three attempts: the register tree's leaf (R06), the chain of its own with SLVT cells (R07), and this stage.
