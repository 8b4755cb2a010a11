================================
R05 and R06 First clock tree
================================

Both runs build the trees with ``make cts`` and route globally with ``make global-route`` on the placed database of R04.
The tree stage takes the SRAM clock pins, the cfg_clk divider and each link group's capture and output pins off the
clock nets, builds the register tree with BUFx12 buffers and M5 clock wires, and then gives each transmit group one
leaf and each receive group a short branch after its scan mux. The SDC is read again with the tree built, and setup and
hold are repaired at both corners with a 10 ps hold margin. R05 and R06 differ in the rule that picks the register leaf
of each SRAM and each group.

The project's own checks on the tree of R06, at SS and FF with parasitics estimated from placement, are listed below.

==============================  ===========  ================  ================
Target                          Limit        SS                FF
==============================  ===========  ================  ================
core_clk insertion              350 ps       716 ps            519 ps
core_clk skew                   80 ps        362 ps            284 ps
cfg_clk insertion               420 ps       487 ps            299 ps
cfg_clk skew                    80 ps        37 ps             32 ps
receive spread (R05)            40 ps        16 to 29 ps       8 to 16 ps
transmit window                 -37 to +9.7  up to +19.1 ps    up to +11.0 ps
==============================  ===========  ================  ================

The tree builder puts the clock gates on a tree of their own and balances the ungated registers to it with a chain of
delay buffers at the root, about 190 ps at SS, and most core_clk flops then sit at 354 to 450 ps. Three of the four
transmit groups were hung on one register leaf near the west edge, which puts group 3 at 716 ps. The cfg_clk tree adds
about 400 ps through delay buffers and a clock-gate branch. The delay of design review item F8 on the forwarded clock
path is not built yet, and the receive lanes carry no matched delay yet (their data minus clock sits near 0 ps, not at
the planned 120 ps), which leaves receive hold to the repair.

Global route had no overflow in either run. In R06 the repair after global route reached -14 ps, but the second full
global route needed 12 extra congestion passes, and the detours undid it:

::

   After global route, SS alone: setup WNS -263 ps, hold WNS -225 ps
   After global route, FF alone: setup WNS -81 ps, hold WNS -178 ps (2,383 hold violators)

Timing is not nearly met, so detailed routing was not started. The next run shortens the clock-gate branches, places a
leaf buffer at each transmit group fed from a nearby level of the tree, builds the F8 delay, repairs hold at FF in a
session with that corner alone, and repairs on global-route parasitics with an incremental route rather than a new one
(the incremental route stopped with GRT-0228 in R06).
