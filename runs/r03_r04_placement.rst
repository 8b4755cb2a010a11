==========================================
R03 and R04 Placement of the trial netlist
==========================================

R03 ran timing-driven global placement with the placer keeping its own buffering between passes. It stopped inside the
timer on an assertion in ``RequiredCmp::requiredsSave`` on the second timing pass, because the kept buffers left stale
arrivals. R04 runs the same placement with ``-keep_resize_below_overflow 0``, so the placer's buffering is used only to
weight nets, and repair_design and repair_timing buffer the placed netlist afterwards.

R04 is the flow's ``make place`` on the designed floorplan: 54% starting utilization in a 261.6 x 163.6 um core, the tag
banks in facing pairs on the south edge, the victim buffers and register files on the north edge, link fences on the
west edge and 16 scan chains stitched after global placement. The repair at placement gave the lines below.

::

   [INFO RSZ-0094] Found 1048 endpoints with setup violations.
          0* |  ... | -282.210 |   -46173.0 |   -88917.4 |   1048 | u_req_queue.entries\[0\]\[211\]$_DFFE_PP_/D
       final |  ... |    1.469 |   -43660.0 |        0.0 |      0 | u_db_port.db_wdata\[208\]$_DFFE_PP_/D
   Design area 24128 um^2 56% utilization.

The worst paths before and after repair are listed below, in ps of setup slack at SS with ideal clocks.

=====================================================  ======================================  ======
Start                                                  End                                     Slack
=====================================================  ======================================  ======
before repair: u_tag_pipe.allocate_payload             u_req_queue.entries[0][211]             -282.2
after: db_cmd_ready                                    u_db_port.head[49]                      +7.0
after: db_cmd_ready                                    u_resp.have_second[4]                   +7.8
after: u_rx_align.vb_write_data[0]                     u_tag_pipe.line_block                   +7.9
after: u_tag_pipe.allocate_payload[41]                 u_req_queue.entries[0][42]              +8.9
=====================================================  ======================================  ======

WNS is +7.0 ps and TNS 0, inside the bar of 5% of the period (-59 ps). A global route of the placed database, run as
a probe outside the flow, showed no overflow on any layer, with M2 at 34% and M4 at 28% of its capacity. The static
drop estimated by OpenROAD at SS, with the specification's macro powers and default activity for the cells, is 1.27% on
VDD and 0.87% on VSS.

Still open: the data-bank ready input reaches its registers through a chain of repair buffers, which the clock tree
stage should shorten. Hold is judged only after the clock tree.
