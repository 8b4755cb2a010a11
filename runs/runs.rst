===================
Dollarbird-VCT runs
===================

Each run that decided something is listed below, with its record beside this table. Timing is at SS in func mode with
the 5% derates and 3% setup uncertainty of the SDC. Before the clock tree the clocks are ideal, so hold is not judged.

.. list-table::
   :header-rows: 1
   :widths: 8 22 14 10 10 10 10 8 16

   * - Run
     - What
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - R01
     - first synthesis of the trial netlist
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 50,574 cells, 21,911 um2
   * - R02
     - RTL as Yosys reads it, mutant check
     - function
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R03
     - first placement, timing-driven placer keeping its buffers
     - global placement (crashed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R04
     - trial netlist placed on the designed floorplan
     - detailed placement
     - +7.0
     - 0
     - not judged
     - 0 (global route probe)
     - n/a
     - core 261.6 x 163.6 um, 56% utilization
   * - R05
     - first clock tree, leaves chosen by the first rule
     - global route
     - -41.1 (GRT, both corners)
     - -1,900
     - -178 (FF alone)
     - 0
     - n/a
     - 25,967 um2 of cells, 61% utilization
   * - R06
     - first clock tree, per-group leaves, rerouted after repair
     - global route
     - -263 (GRT, SS alone)
     - -191,000
     - -178 (FF alone)
     - 0
     - n/a
     - 25,967 um2 of cells, 61% utilization
   * - R07
     - first full pass: rebuilt tree, incremental repair at global route, route, GDS, full sign-off
     - GDS and sign-off
     - -49.2 (SS, func registers); -53.7 (transmit outputs)
     - -1,023 (registers)
     - -91.5 (SS), -75.8 (FF), -193.6 (shift, SS)
     - 0
     - 0 (router and deck)
     - 25,439 um2 with macros (10,475 um2 of cells), 59.4% utilization
   * - R08
     - designed clock tree (split gates, equal stages, trimmed leaves), synthesis by register word, hold in both
       modes, scan port buffers; route, GDS, full sign-off
     - GDS and sign-off
     - -14.8 (SS, func registers); -49.5 (transmit outputs); +0.1 at global route
     - -61 (registers)
     - -1.7 (SS), -9.4 (FF), -12.2 (shift, FF)
     - 0 (21.4% of resources)
     - 0 router violations; 1 corner-spacing marker on M3 at sign-off
     - 62,473 standard cells, 10.17% SLVT; die 266.814 x 168.750 um (outline not frozen in the script)
   * - R09
     - tree trim bounded by slew, SRAM clocks at leaf level, split-gate enables buffered, scan-mode output gates (L2),
       strengthened grid, frozen outline; route, GDS, full sign-off
     - GDS and sign-off
     - -32.1 (SS, func registers); -44.7 (transmit outputs); +0.1 at global route
     - -182 (registers)
     - -3.0 (SS), -14.5 (FF), -18.5 (shift, SS)
     - 0
     - 0 router violations; routing and DRC pass
     - 61,218 standard cells, 10.84% SLVT; die 266.976 x 169.020 um
   * - R10
     - clean checkout: divider on the root mux, lone registers merged into leaves, routed-database ECO (did not
       converge, left out of the final database); route, GDS, views, full sign-off
     - GDS, views and sign-off
     - -22.4 (SS, func registers); -44.7 (transmit outputs); +0.2 at global route; +10.7 after the ECO repair
     - -335 (registers)
     - pass (SS), -10.2 (FF), -24.6 (shift, SS)
     - 0
     - 0 router violations in the route stage; 777 left by the ECO route; routing and DRC pass
     - 62,152 standard cells, 10.59% SLVT
   * - R11
     - clean checkout: ECO with a full detailed route from the guides, shift budgets from the full mean arrival,
       functional inputs held in the shift round, slew repair with a 20% margin; route, ECO, GDS, views, full sign-off
     - GDS, views and sign-off
     - +14.0 (SS, func registers); -45.1 (transmit outputs)
     - -4,504 (transmit outputs only)
     - +13.6 (SS), +4.5 (FF), +4.5 (shift, FF); -17.8 (transmit outputs)
     - 0
     - 0 router violations after the ECO; routing and DRC pass
     - 63,919 standard cells, 10.31% SLVT
   * - R12
     - release 1.0: R11's build with the ECO's slew repair splitting strong buffers' nets before upsizing; ECO, GDS,
       views, full sign-off
     - GDS, views and sign-off
     - +13.0 (SS, func registers); -45.3 (transmit outputs)
     - -4,533 (transmit outputs only)
     - +14.4 (SS), +5.2 (FF), +4.6 (shift, FF); -17.5 (transmit outputs)
     - 0
     - 0 router violations after the ECO; routing and DRC pass; 2 slew pins at SS
     - 63,933 standard cells, 10.30% SLVT
   * - R13
     - release 1.1: R11's build with the ECO copying logic drivers that have no stronger size, the shift
       constraints read with every register clocked, and timing models without driving cells; ECO, GDS, views,
       full sign-off
     - GDS, views and sign-off
     - +14.9 (SS, func registers); -45.3 (transmit outputs)
     - -4,533 (transmit outputs only)
     - +14.2 (SS), +3.1 (FF), +3.1 (shift, FF); -17.5 (transmit outputs)
     - 0
     - 0 router violations after the ECO; routing and DRC pass; no slew miss
     - 63,936 standard cells, 10.31% SLVT
   * - R14
     - clean checkout of release 1.1 (1481e02), make signoff from an empty build folder; placement differs from
       R11's
     - GDS, views and sign-off
     - +3.4 (SS, func registers); -45.7 (transmit outputs)
     - -4,561 (transmit outputs only)
     - +15.4 (SS), +3.9 (FF), -0.8 (shift, FF); -17.1 (transmit outputs)
     - 0
     - 0 router violations after the ECO; routing and DRC pass; 18 slew pins at SS (SRAM write-data drivers)
     - 64,016 standard cells, 10.28% SLVT
   * - R15
     - R14's build with the ECO buffering SRAM nets whose driver has no stronger size (139ec3c); ECO, GDS, views,
       full sign-off
     - GDS, views and sign-off
     - +2.3 (SS, func registers); -45.3 (transmit outputs)
     - -4,517 (transmit outputs only)
     - +14.1 (SS), +6.0 (FF), -3.0 (shift, FF); -17.7 (transmit outputs)
     - 0
     - 0 router violations after the ECO; routing and DRC pass; no slew miss
     - 64,403 standard cells, 10.22% SLVT
   * - R16
     - clean checkout of the flow with ordered link groups and SRAM-net buffering, with the ECO's shift round
       repairing hold to 15 ps (tried, not taken into the flow); full flow and sign-off
     - GDS, views and sign-off
     - -27.3 (SS, func registers, 9 endpoints); -43.7 (transmit outputs)
     - n/a
     - +16.3 (SS), +10.2 (FF), +4.1 (shift, FF); -19.7 (transmit outputs)
     - 0
     - 0 router violations after the ECO; routing and DRC pass; no slew miss
     - 70,888 standard cells (7,934 shift hold buffers), 9.30% SLVT
   * - R17
     - R16's build with the ECO of the flow (8 ps shift hold margin, c446768); ECO, GDS, views and full sign-off
     - GDS, views and sign-off
     - -15.3 (SS, func registers, 4 endpoints); -44.2 (transmit outputs)
     - n/a
     - +16.1 (SS), +3.1 (FF), -0.7 (shift, FF); -18.2 (transmit outputs)
     - 0
     - 0 router violations after the ECO; routing and DRC pass; no slew miss
     - 64,071 standard cells, 10.29% SLVT
   * - R18
     - R17's build with the setup and hold pass (make hold, 14a2ec4) on its ECO database; final, views, full sign-off
       and own checks
     - GDS, views and sign-off
     - +11.5 (SS, func registers); -44.2 (transmit outputs)
     - n/a
     - +16.1 (SS), +3.3 (FF), +3.3 (shift, FF); -18.2 (transmit outputs)
     - 0
     - 0 router violations after the pass; routing and DRC pass; no slew miss
     - 64,080 standard cells, 10.33% SLVT
   * - R19
     - clean clone, make signoff THREADS=8 with an empty build folder and HOME; the flow with the setup and hold pass
       (release 1.2); databases identical to R16's up to the route, R17's after the ECO, R18's after the pass
     - GDS, views and sign-off
     - +11.5 (SS, func registers); -44.2 (transmit outputs)
     - n/a
     - +16.1 (SS), +3.3 (FF), +3.3 (shift, FF); -18.2 (transmit outputs)
     - 0
     - 0 router violations after the pass; routing and DRC pass; no slew miss
     - 64,080 standard cells, 10.33% SLVT
   * - R20
     - clean clone of 9008a72, make final THREADS=8 with an empty build folder and HOME; no checkout change during
       the run
     - GDS (not signed off)
     - as R19 (final database, netlist and DEF identical to R19's, md5)
     - n/a
     - as R19
     - 0
     - as R19
     - as R19
   * - R21
     - transmit stage probe (make tx-probe): group 3 alone with register-launched lanes, fourth attempt at the window;
       not adopted (runs/r21_transmit_stage_probe.rst)
     - detailed route of one group
     - -3.3 (transmit outputs, BUFx2 port buffer, routed)
     - n/a
     - -1.6 (transmit outputs, routed)
     - n/a
     - n/a
     - 66 lane registers and 33 lanes
   * - R22
     - clean clone of eeffda4 with the load-group change of 569ea54, make final THREADS=8 with an empty build folder
       and HOME
     - GDS (not signed off)
     - as R19 (every database, netlist and DEF identical to R19's, md5)
     - n/a
     - as R19
     - 0
     - as R19
     - as R19
   * - R23
     - R22's build, make spares THREADS=8: 46 spare clusters (690 cells) on free sites off routed M1 and M2 wires, tie
       nets routed alone; final stage, views, sign-off of the base configuration (runs/r23_spare_stage.rst)
     - sign-off (SIGNOFF OPEN, transmit window)
     - +11.5 (registers); -44.2 (transmit)
     - n/a
     - +3.3 (FF)
     - 0
     - 0
     - 10,391.9 um2 cells, 64,770 placed cells
   * - R24
     - metal-only ECO 1 on R23's final database: 13 spares rewired, 31 nets routed; sign-off of the ECO configuration
       (runs/r24_metal_eco1.rst)
     - sign-off (SIGNOFF OPEN, transmit window)
     - +11.5 (registers); -44.2 (transmit)
     - n/a
     - +3.3 (FF)
     - 0
     - 0
     - as R23; 0 cells added, removed or moved
   * - R25
     - clean clone of 0c22de6, make final eco1 THREADS=8 with an empty build folder and HOME; restarted once after the
       route stage was killed for memory during its timing report (runs/r24_metal_eco1.rst)
     - GDS of both configurations (not signed off)
     - as R23 and R24 (every database, netlist and DEF identical, md5)
     - n/a
     - as R23
     - 0
     - as R23
     - as R23
   * - R26
     - mended clock and reset unit, make final THREADS=8 from an empty build folder, restarted after three stops
       (hold pass on a synchronizer input, hold delays that did not route, tie nets that did not route); spare stage
       routes every signal net again; views, sign-off of the base (runs/r26_r27_cfg_clk_mend.rst)
     - sign-off (SIGNOFF FAIL: slew on 3 pins; then OPEN with those listed)
     - +14.0 (registers); -43.9 (transmit)
     - n/a
     - +1.1 (shift, FF)
     - 0
     - 0
     - 10,522.2 um2 cells, 65,824 placed cells
   * - R27
     - metal-only ECO 1 on R26's final database: 13 spares rewired (spare_g50 left out), 31 nets routed; sign-off of
       the ECO configuration (runs/r26_r27_cfg_clk_mend.rst)
     - sign-off (SIGNOFF OPEN, transmit window and slew)
     - +14.0 (registers); -43.9 (transmit)
     - n/a
     - +1.1 (shift, FF)
     - 0
     - 0
     - as R26; 0 cells added, removed or moved
   * - R28
     - trim stage after the spare stage on R26's build: cfg_clk delay, slew repair, LVT cells on 60 transmit lane
       cells (runs/r28_r32_trim.rst)
     - sign-off (SIGNOFF FAIL: shift hold -2.6 ps at FF)
     - +14.0 (registers); -43.9 (transmit)
     - n/a
     - -2.6 (shift, FF)
     - 0
     - 0
     - 10,522.6 um2 cells, 65,828 placed cells
   * - R29
     - as R28, a BUFx4f ahead of all four receive scan muxes and a shift-mode check in the stage
     - trim stage (stopped by its shift check)
     - as R28
     - n/a
     - -7.3 (shift, FF)
     - 0
     - n/a
     - n/a
   * - R30
     - as R28, one BUFx2 beside each receive scan mux
     - trim stage (stopped by its shift check)
     - as R28
     - n/a
     - -8.3 (shift, FF)
     - 0
     - n/a
     - n/a
   * - R31
     - as R28, three BUFx2 beside each receive scan mux; views, own checks, sign-off of the base of release 1.5
       (runs/r28_r32_trim.rst)
     - sign-off (SIGNOFF OPEN, transmit window)
     - +14.0 (registers); -43.9 (transmit)
     - n/a
     - +2.6 (func and shift, FF); -15.3 (transmit, SS)
     - 0
     - 0
     - 10,523.5 um2 cells, 65,840 placed cells
   * - R32
     - metal-only ECO 1 on R31's final database: 13 spares rewired, 31 nets routed; sign-off of the ECO
       configuration (runs/r28_r32_trim.rst)
     - sign-off (SIGNOFF OPEN, transmit window)
     - as R31
     - n/a
     - as R31
     - 0
     - 0
     - as R31; 0 cells added, removed or moved
