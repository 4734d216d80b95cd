=================
Integration notes
=================

Cuesta-PJD is delivered as one flat hard block with its GDS, abstract LEF and routed netlist, Liberty models and SPEF for the slow and fast corners, the constraints of each mode at each corner, and the result of the cell-list check. This document gives what the chip must provide around it.

The delivered release is 1.2, which is layout run rt-14 and was signed off in sign-off run so-24 at commit a2b2b97. It is laid out in release 1.0's outline with release 1.0's signal pins, so it takes release 1.0's place in the chip. Every figure below is release 1.2's unless it names a run of another release, and each figure names the run that made it. Release 1.0 is layout rt-10, signed off in so-6 at commit 0c31498, whose routed DEF and netlist are those of rt-9. Release 1.1 (ECO run eco-16 on release 1.0's database, delivered from commit 3481dba) was not signed off, because sign-off's equiv check left unchanged decoder registers undecided (so-21).

Views
=====

==========================================  ====================================================================
file                                        content
==========================================  ====================================================================
``pjd.gds``                                 layout
``pjd.lef``                                 abstract, pins as routed, Metal1 to TopMetal1 obstructed over the die
``pjd.v``                                   routed netlist without fill cells
``pjd_slow_1p08V_125C.lib``                 timing model of the functional mode, slow corner (1.08 V, 125 C)
``pjd_slow_1p08V_125C.spef``                parasitics at maximum RC, for the slow corner
``pjd_fast_1p32V_m40C.lib``                 timing model of the functional mode, fast corner (1.32 V, -40 C)
``pjd_fast_1p32V_m40C.spef``                parasitics at minimum RC, for the fast corner
``pjd_func_*.sdc``, ``pjd_shift_*.sdc``     constraints of each mode, one file a corner, port delays as numbers
``cell_list_check.txt``                     cell-list check of the routed DEF
``manifest.txt``                            SHA-256 of every file above
==========================================  ====================================================================

Each SPEF must be read with the Liberty models and constraints of its own corner, the maximum RC file with the slow corner and the minimum RC file with the fast corner. Neither file is meant for the other corner. Both come from one extraction of the routed database with the kit's OpenRCX rules and the cut resistances that sign-off sets. The rules are nominal only, so maximum and minimum RC take their capacitance times 1.12 and 0.88, and the two files differ only in their capacitance unit (1.12 and 0.88 pF). The Liberty models and the port budgets of each corner were written on that corner's SPEF.

In the hand-off of rt-14 the two files hold 2,179.0 pF at maximum RC and 1,712.1 pF at minimum RC. That is 3.3% more than sign-off's own extraction of the same layout, whose wire capacitance so-24 reports as 2,110.4 and 1,658.2 pF, because the router's extractor and sign-off's differ. Timing on the delivered files is therefore slightly pessimistic against sign-off's. Release 1.0's files (rt-10) lie 3.3% above so-6's in the same way. The net-by-net comparison of rt-10 is in the hand-off record, and the effect on timing in Timing correlation.

Outline and layers
==================

The block is a rectangle of 3,225.12 by 2,154.60 um (6.949 mm2) with its origin at the lower-left corner (0, 0). The core is inset by 3.84 um (8 sites) at the west and east edges and by 3.78 um (1 row) at the south and north edges, so rows and tracks inside the block start on whole sites and rows from the origin.

==========  ================================================  =====================
layer       use inside the block                              chip over the block
==========  ================================================  =====================
Metal1      cell pins and supply rails                        nothing
Metal2      signal routing, north and south pins              nothing
Metal3      signal routing, west pins                         nothing
Metal4      signal routing, SRAM supply columns               nothing
Metal5      signal routing, supply straps across the SRAMs    nothing
TopMetal1   supply straps, the block's VDD and VSS pins       vias onto the straps
TopMetal2   not used                                          routing and supply grid
==========  ================================================  =====================

The chip may route over the block on TopMetal2 only. The abstract LEF, written from the routed database, obstructs every layer that the block uses (Metal1 to TopMetal1) over the whole outline, so a router that reads it crosses the block on TopMetal2 alone and reaches the signal pins from outside the die edge.

The block contains no metal fill. Its rows hold plain filler cells and no decap cells, because the kit's decap cells break rule M1.b. Neither the kit's density rules nor its extra DRC rules were run on the block, so density inside the outline must be checked, and filled where needed, at the chip level on the merged GDS.

Pins
====

Every signal pin sits on the die edge. North and south pins are 0.20 by 0.72 um on Metal2 and west pins are 0.72 by 0.20 um on Metal3. The pin placer orders the pins inside each span, so exact positions are taken from the abstract LEF of the delivered layout.

=================================================  =====  =========  ====  ===================================
ports                                              edge   layer      pins  span (um from the south-west corner)
=================================================  =====  =========  ====  ===================================
``m_axi_ar*``, ``m_axi_r*``                        north  Metal2     111   x 20.0 to 1,612.6
``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``          north  Metal2     113   x 1,612.6 to 3,205.1
``s_axil_*``, ``irq``, ``ctl_clk``, ``ctl_rst_n``  west   Metal3     101   y 1,002.7 to 2,134.6
``scan_in*``, ``scan_en``                          south  Metal2     9     x 1,412.6 to 1,592.6
``core_clk``, ``core_rst_n``                       south  Metal2     2     x 1,597.6 to 1,627.6
``scan_out*``, ``test_mode``                       south  Metal2     9     x 1,632.6 to 1,812.6
``VDD``, ``VSS``                                   core   TopMetal1  2     straps over the core (see Supply)
=================================================  =====  =========  ====  ===================================

The spans are the regions that the floorplan gives the pin placer. The constraints assume that every input is driven as by an ``sg13g2_buf_4`` and that every output drives 20 fF. The port budgets are those of the specification (the Cuesta-PJD specification, Budgets), and count from the mean clock arrival at the port registers, not from the clock pin.

Supply
======

VDD and VSS are pins on TopMetal1. They are vertical straps 2.2 um wide that run the height of the core, from y = 3.56 to 2,151.04 um. Each net has a strap every 75.6 um, and the two nets alternate 37.8 um apart, starting with VSS centred at x = 17.44 um and VDD at x = 55.24 um. VDD has 42 straps and VSS 43.

The chip's grid crosses the block on TopMetal2 and lands on every strap with TopVia2 wherever it crosses one. Inside the block the straps reach the Metal1 rails through stacked vias and the SRAMs through the Metal5 straps (the Cuesta-PJD floorplan, Power grid). The SRAMs' VDD!, VDDARRAY! and the cells' VDD are one net, as are VSS! and VSS.

Power
=====

==================================================  ========================================================  ==========
figure                                              value                                                     source
==================================================  ========================================================  ==========
power on the workload, typical corner (1.20 V)      148.8 mW (121.9 internal, 26.8 switching, 0.05 leakage)   so-24
static drop inside the block, VDD                   0.073% (0.87 mV)                                          so-24
static drop inside the block, VSS                   0.061% (0.74 mV)                                          so-24
limit a rail                                        3% of 1.20 V, 36 mV                                       specification
left to the chip's grid, VDD                        2.93%, 35.1 mV                                            from so-24
left to the chip's grid, VSS                        2.94%, 35.3 mV                                            from so-24
==================================================  ========================================================  ==========

The workload is the bench's sustained run (a four-scan image at read latency 40, one block every 64 cycles). Its activity comes from a simulation without cell delays, so glitch power is not included. The power of so-24 corresponds to a mean current of about 124 mA at 1.20 V. Release 1.0 took 146.0 mW, with a static drop of 0.076% on VDD and 0.089% on VSS (so-5).

Sign-off computed the static drop at the typical corner's 1.20 V, with every TopMetal1 pin shape held at the supply. The drop of the chip's grid from the bumps to the pins adds to the block's own, so the chip's share of the 3% is the limit less the block's figure, as in the table. The drop along a strap between the chip's vias is not in the block's figure and counts against the chip's share.

Clocks
======

=========  ========  =================================================================
clock      period    source
=========  ========  =================================================================
core_clk   8.0 ns    chip clock, 125 MHz
ctl_clk    16.0 ns   the chip's divider, core_clk divided by two, rising edges aligned with rising edges of core_clk
=========  ========  =================================================================

The two clocks are synchronous and every path between them is timed. The chip must deliver them with the phase relation above at the block's pins, within the phase tolerance below, and balance its own tree to the insertion delays below. ctl_clk must never be generated inside the AXI4-Lite interconnect from another source. In scan shift both pins carry the tester clock (25 MHz).

Insertion delay
---------------

Insertion delay is the mean arrival at the register clock pins with extracted wires and the 5% derates of the constraints, counted from an ideal edge at the input of the ``sg13g2_buf_4`` that the constraints put ahead of each clock pin. The clock report (``scripts/clock_report.tcl``, one timer session a corner) measured it on the delivered parasitics of each layout (``make check-handoff``), maximum RC at slow and minimum RC at fast.

=====================  ==============  ==============  ==============  ==============  ==============  ==============
figure (ns)            slow, rt-14     fast, rt-14     slow, rt-10     fast, rt-10     slow, eco-10    fast, eco-10
=====================  ==============  ==============  ==============  ==============  ==============  ==============
core_clk insertion     2.275           0.977           2.433           1.060           2.436           1.062
core_clk range         2.177 to 2.514  0.935 to 1.082  2.344 to 2.655  1.017 to 1.141  2.347 to 2.655  1.019 to 1.141
ctl_clk insertion      2.287           0.955           2.321           0.980           2.324           0.981
ctl_clk range          2.274 to 2.320  0.950 to 0.968  2.314 to 2.332  0.969 to 0.987  2.316 to 2.335  0.970 to 0.989
ctl_clk less core_clk  +0.012          -0.023          -0.111          -0.080          -0.112          -0.081
SRAM clock advance     0.960 to 0.992  0.408 to 0.431  0.943 to 1.012  0.436 to 0.469  0.946 to 1.015  0.438 to 0.471
=====================  ==============  ==============  ==============  ==============  ==============  ==============

core_clk reaches 26,879 registers in release 1.2, and ctl_clk 251. The rt-10 columns are those of release 1.0's delivered views (26,798 core_clk registers). The eco-10 columns are those of the ECO run before the closing step that gives release 1.1's delivered layout eco-16 (26,878 core_clk registers), and the clock report was not run on eco-16 itself. The nine SRAMs hang on an early branch of core_clk, so their clock pins lead the registers by the advance given.

The Liberty models give the clock-tree range from the pin itself, without the driver and without derates, so their figures are lower, most of all on ctl_clk. The slow model of rt-14 gives ctl_clk 2.050 to 2.130 ns, against 2.274 to 2.320 ns in the rt-14 column. The comparison is in the hand-off record.

Phase tolerance
---------------

The phase error is the time by which the ctl_clk edge at its pin follows the core_clk edge at its pin. A late ctl_clk takes hold slack from the paths launched by core_clk and captured by ctl_clk, and setup slack from the paths launched by ctl_clk and captured by core_clk. An early ctl_clk takes setup slack from the first group and hold slack from the second. The tolerance is the smallest of the slacks that each direction consumes. ``make clock-phase`` computes it with ``scripts/clock_phase.tcl`` on the routed database with its SPEF, in both modes at both corners, and then moves ctl_clk by each bound (``set_clock_latency -source``) to check that the limiting slack comes to zero.

Worst slacks of the register paths between the clocks on rt-14, functional mode, with the flow's extraction (ns):

=======================  =====  ======  ======
paths                    check  slow    fast
=======================  =====  ======  ======
core_clk to ctl_clk      setup  +4.996  +6.561
core_clk to ctl_clk      hold   +0.445  +0.185
ctl_clk to core_clk      setup  +4.037  +6.240
ctl_clk to core_clk      hold   +0.583  +0.148
ctl_clk late, at most            0.445   0.185
ctl_clk early, at most           0.583   0.148
=======================  =====  ======  ======

The limiting lines of the fast corner, from ``make clock-phase`` on rt-14:

::

  phase between ctl_clk and core_clk at fast, pjd_func.sdc, extracted wires
  core_clk to ctl_clk  hold    +0.185 ns  u_bridge.end_error_q[3]$_SDFFE_PP0P_/Q -> u_bridge.done_event_q$_DFF_PN0_/D
  ctl_clk  to core_clk hold    +0.148 ns  u_regs.src_addr_q[5]$_SDFFE_PP0P_/Q -> u_bridge.src_addr_q[5]$_DFFE_PN0P_/D
  ctl_clk may arrive 0.185 ns late or 0.148 ns early against core_clk
  ctl_clk moved by +0.185 ns: worst crossing slack +0.000 ns
  ctl_clk moved by -0.148 ns: worst crossing slack +0.000 ns

The shift constraints give the same hold slacks and bounds. The chip must therefore deliver ctl_clk at its pin between 0.148 ns before and 0.185 ns after core_clk at its pin, in both modes. The same computation allows release 1.0 (rt-9) 0.171 ns early and 0.204 ns late, and release 1.1 (eco-10) 0.169 ns early and 0.205 ns late. This tolerance is in addition to the clock uncertainty of the constraints (0.25 ns setup, 0.05 ns hold), which is already taken out of the slacks. Both bounds are set by hold at the fast corner.

Timing correlation
==================

A chip-level run that times the block from the delivered netlist and SPEF should reproduce the hand-off figures below, which the router's timer gives on the delivered views. The Liberty models of rt-14 give the block's port slacks within 0.0243 ns at slow and 0.0147 ns at fast, apart from the reset inputs (the hand-off record, Release 1.2). Sign-off's own figures are higher and will not be reproduced at the chip level.

=================  ==============  =============  ==============  ============  ===============
figure (ns)        rt-14 hand-off  so-24 (rt-14)  rt-10 hand-off  so-6 (rt-10)  eco-16 hand-off
=================  ==============  =============  ==============  ============  ===============
setup, func, slow  +0.1010         +0.430         +0.0373         +0.401        +0.0273
hold, func, fast   +0.0012         +0.092         +0.0562         +0.077        +0.0561
=================  ==============  =============  ==============  ============  ===============

The rt-14 hand-off figures are those that a chip-level run on release 1.2's views should reproduce. They hold for the settings below. With the delivered constraints the worst hold at fast is an output port path, where the port's budget leaves +0.0012 ns, whereas the mode's own constraints give +0.0439 ns on rt-14 (+0.0565 ns on rt-10). Every hand-off is in the hand-off record.

=============  ===============================================================================
setting        hand-off timing
=============  ===============================================================================
parasitics     the delivered SPEF of the corner, maximum RC at slow and minimum RC at fast
cell Liberty   the kit's SG13G2 standard-cell views, revision 0.1.4, of the same corner
SRAM Liberty   the kit's views of the same corner (-55 C at the fast corner)
constraints    the delivered file of the mode and corner
corners        one corner loaded in each timer session
variation      5% early and late derates on cells and nets, as the constraints set them
uncertainty    0.25 ns setup and 0.05 ns hold, as the constraints set them
clocks         propagated, with clock reconvergence pessimism removed
=============  ===============================================================================

Sign-off times the same layout in a session of its own for each mode and corner, with its own extraction and the copy of the SG13G2 cell views that ships with the flow scripts' platform, which is revision 0.1.3. Correlation run corr-1 started from the hand-off timing of rt-10 and moved one setting at a time to sign-off's, in the functional mode at the slow corner:

====  ==========================================================  ==========  =======
step  setting moved to sign-off's                                 setup (ns)  change
====  ==========================================================  ==========  =======
0     none, the delivered maximum-RC SPEF                         +0.0373
1     parasitics, so-6's slow SPEF                                +0.1543     +0.1170
2     cell Liberty, revision 0.1.3                                +0.4011     +0.2468
3     no corner defined in the session                            +0.4011     0
4     clocks propagated once more after the constraints           +0.4011     0
5     analysis type set to on-chip variation                      +0.4011     0
6     SPEF read again after the constraints                       +0.4011     0
7     sign-off's mode and corner variables, no per-layer wire RC  +0.4011     0
8     layout read from its DEF with the platform's LEF            +0.4011     0
9     one thread                                                  +0.4011     0
10    port budgets against so-6's reference pins                  +0.4011     0
so-6  sign-off                                                    +0.4012
====  ==========================================================  ==========  =======

The constraints file, the derates, the uncertainty, reconvergence pessimism removal, the recovery and removal checks and the SRAM views are the same in both sessions and were not steps.

Two settings make the whole difference. Sign-off's extraction holds 3.3% less capacitance than the delivered SPEF (see Views) and half its coupling, which is worth 0.117 ns. The remaining 0.247 ns is the cell Liberty. The two revisions' delay and transition tables agree within 0.7%, and their timing checks are the same for the scan flops that the block uses, but revision 0.1.4 gives nearly every input pin a capacitance range. The timer loads late paths with the top of the range, a median 8.5% above the nominal pin capacitance, and early paths with the bottom. Revision 0.1.3 puts the nominal value at both ends. The kit's views with their ranges removed give +0.4010 ns (corr-1), as revision 0.1.3 does. After step 2 every register and SRAM setup endpoint agrees with so-6 within 4.3 ps. At the fast corner, with the mode's own constraints, the cell Liberty moves the worst hold from +0.0565 to +0.0769 ns (corr-1, so-6's SPEF), against +0.077 ns in so-6, so it explains that difference as well. Sign-off's timer, given revision 0.1.4 on so-6's SPEF, reports +0.1547 ns (corr-1), so the two timers agree once their inputs do.

The flow, the delivered models and the constraints' port budgets all rest on revision 0.1.4, so the chip must be timed with that revision. A chip timed with revision 0.1.3 would see +0.301 ns on the delivered maximum-RC SPEF of rt-10 (corr-1).

The timers differ in one point that the worst slack does not show. For an output's ``-max`` delay against a reference pin, the router's timer counts from the pin's early arrival and gives back the reconvergence pessimism of the common clock path, whereas sign-off's timer counts from the late arrival without that credit. With the same views the router's timer therefore puts the output ports 33 to 180 ps lower than so-6 does (``m_axi_awaddr[19]`` +2.119 ns against +2.262 ns). The delivered constraints give each budget as a number, so a chip-level run follows the hand-off figures there too.

Resets
======

``core_rst_n`` resets the engine and must also reset the AXI4 segment (interconnect and memory ports attached to ``m_axi_*``). ``ctl_rst_n`` resets the registers and must also reset the AXI4-Lite segment attached to ``s_axil_*``. AXI does not allow a response to be dropped before its handshake, so the manager of each segment must be reset together with the block's side.

Both inputs may assert at any time. The block samples them into its own synchronizers, so each domain enters and leaves reset on its own clock edges, three cycles after the input changes. Hold each reset low for at least eight cycles of its clock, with the clock running. A reset of one domain alone is allowed at any time and creates no event, as the specification describes under Clocks, resets and modes. While ``test_mode`` is high the synchronizers are bypassed (see Test).

Interrupt
=========

``irq`` is a level, active high, from a ctl_clk register. It is cleared by writing 1 to the set bits of IRQ_STATUS.

Memory layout
=============

The file may start at any 8-byte aligned address. Each plane base must be 64-byte aligned and the plane must hold ``tile_cols * tile_rows * 64`` bytes (see the specification, Output format). The block writes only whole 64-byte blocks, never across a 4 KB boundary. With release 1.0, the 128 bytes that follow the file must be readable (see Errata).

Assets for full speed
=====================

One block is retired every 64 cycles only for images with no more scans than lanes (four) and no more than 32 coded symbols per block in any scan. libjpeg's default colour script has ten scans and takes three passes a row. The following script gives the same final coefficients in four scans, using spectral selection without successive approximation:

====  ==========  =====  =====  =====  ==
scan  components  Ss     Se     Ah     Al
====  ==========  =====  =====  =====  ==
1     Y, Cb, Cr   0      0      0      0
2     Y           1      63     0      0
3     Cb          1      63     0      0
4     Cr          1      63     0      0
====  ==========  =====  =====  =====  ==

With libjpeg it can be given to cjpeg as a scan script file (``-scans``). A dense block can code more than 32 symbols in one AC scan, so assets with fine detail at high quality may retire some blocks in more than 64 cycles.

Test
====

The block is full scan. Every flop is a scan flop, and every clock gate is opened by ``scan_en`` through its test enable. The eight chains were stitched after the first global placement:

=====  ===============  ================  =====  ======================================
chain  input            output            flops  clocks
=====  ===============  ================  =====  ======================================
0      ``scan_in[0]``   ``scan_out[0]``   3,392  251 ctl_clk flops first, then core_clk
1      ``scan_in[1]``   ``scan_out[1]``   3,392  core_clk
2      ``scan_in[2]``   ``scan_out[2]``   3,392  core_clk
3      ``scan_in[3]``   ``scan_out[3]``   3,392  core_clk
4      ``scan_in[4]``   ``scan_out[4]``   3,392  core_clk
5      ``scan_in[5]``   ``scan_out[5]``   3,392  core_clk
6      ``scan_in[6]``   ``scan_out[6]``   3,392  core_clk
7      ``scan_in[7]``   ``scan_out[7]``   3,386  core_clk
=====  ===============  ================  =====  ======================================

Lengths are from the stitching report of the rt-14 placement (27,130 flops in all). Release 1.0's chains (rt-9) hold 3,375 to 3,382 flops (27,049 in all). Chain 0 steps from ctl_clk flops into core_clk flops without a lockup latch, so this step depends on the two clock pins carrying the same edge, within the phase tolerance above.

=============================  ======================================  ================
input                          shift                                   functional
=============================  ======================================  ================
``core_clk``, ``ctl_clk``      the same tester clock, 25 MHz (40 ns)   125 and 62.5 MHz
``scan_en``                    1                                       0
``test_mode``                  1                                       0
``core_rst_n``, ``ctl_rst_n``  1 (held inactive)                       functional
=============================  ======================================  ================

In shift, the constraints give every data port 12 ns outside, 30% of the 40 ns period, on the clock of the port: ``scan_in[0]`` on ctl_clk, because it feeds the ctl_clk flops at the head of chain 0, and the other scan ports on core_clk. The tester therefore changes ``scan_in[k]`` no earlier than a rising edge and no later than 12 ns after it, and strobes ``scan_out[k]`` from 28 ns after an edge up to the next edge. As for every port, these times count from the mean clock arrival at the registers, so the insertion delay comes on top of them at the pins.

``scan_en`` and ``test_mode`` are held constant in each mode's constraints, so sign-off does not time their changes. The layout flow times them as free core_clk inputs with 2.4 ns outside (30% of 8 ns), and rt-14 meets that at both corners in the flow's last stage. Change them no later than 30% of the tester period after a rising edge, as for the other ports in shift.

``test_mode`` bypasses both reset synchronizers. A multiplexer cell in each synchronizer then passes the raw reset pin to its domain in place of the third stage, so the domain's registers are cleared and released directly and asynchronously by the pin. The synchronizer flops keep running and sit on the chains like any other flop. The tester must hold both reset pins high while it shifts, or the chains are cleared. Change ``test_mode`` only while both reset pins are high and both synchronizers have left reset, so that the multiplexer output does not move. Capture (``scan_en`` low, ``test_mode`` high) is not a mode of its own in the constraints. At the tester's 25 MHz its register paths are covered by the functional mode, except for the paths from the reset pins through the bypass, which no mode times.

The SRAMs' bit mask and BIST ports are tied off in their wrappers, so the block offers no memory test. No test patterns were generated and fault coverage was not measured. The scan shift simulation moves a pattern through all eight chains of the routed netlist.

Errata
======

.. list-table::
   :header-rows: 1
   :widths: 18 10 42 30

   * - erratum
     - releases
     - effect
     - workaround
   * - Reads past a scan and past SRC_LEN
     - 1.0
     - A lane prefetches into a store of eight beats, requests included, and stops asking only when the marker that ends its scan has entered its bit window. By the fetch logic its reads reach at most eight beats past the beat that holds that marker, which for the last scan lies past SRC_LEN (up to 71 bytes past the last byte of the file). The responses to these reads are ignored, errors included, but the reads are issued. The bench does not measure the overrun. Release 1.1 bounds every read by the last beat of the file.
     - With release 1.0, keep the 128 bytes (16 beats) after the end of the file, which cover that bound with margin, in memory that can be read without side effects and that answers every read. From release 1.1 on this is not needed.
   * - Read burst across a 4 KB boundary
     - 1.0
     - A lane's read request that waits for its grant across a seek is issued at the new position with the length cut to the 4 KB page of the old one, so it can cross a 4 KB boundary (for example ARADDR 0x00141FD0 with ARLEN 6). It needs a seek while a request waits, which a file of several passes or a DECODE window gives at read latencies of about 36 cycles. Release 1.1 takes the request back at the seek.
     - With release 1.0, use an interconnect and memory that accept a burst across a 4 KB boundary, or place the file inside one 4 KB page. From release 1.1 on this is not needed.
   * - Checkpoint saved before its bit offset is applied
     - 1.0, 1.1
     - With more than one pass a lane restarts every row from a checkpoint. Where a row lies inside one EOB run and ends before eight bits are in the bit window, the checkpoint of the next row is saved with bit offset 0 in place of the bits of the restart byte that were still to be skipped, and the next row restarts up to seven bits early. The command then ends with HUFF or writes wrong blocks. Narrow images and long read latencies make it likely. Release 1.2 saves the offset.
     - With releases 1.0 and 1.1, encode assets with no more scans than lanes (four), for example with the script of Assets for full speed, so that a lane never restarts inside a pass.
   * - Checkpoint past a marker
     - 1.0, 1.1
     - The zero bits that a lane reads past the marker that ends its scan's data move its stored position on, so a checkpoint saved there points into the next segment. A DECODE window or a later pass that restarts there decodes the next segment as data (wrong blocks), or, past the last beat of the file, never ends (release 1.1) or reads past the bound of the first erratum (release 1.0). It needs a scan whose data ends before its last block row, which only a truncated or corrupt file gives. Release 1.2 holds the position at the marker.
     - With releases 1.0 and 1.1, decode files that may be truncated with INDEX and DECODE together and with no more scans than lanes, and end a command that outlives its expected time with a core reset.
   * - Slow first blocks of a DECODE alone
     - 1.0, 1.1, 1.2
     - A DECODE alone seeks each lane to its checkpoint at the first tile, so at read latencies above 20 core cycles its first tiles can take more than 64 cycles. An INDEX, alone or with a DECODE, seeks as soon as the tables are loaded and keeps 64 cycles a block at read latency 40.
     - Where the whole image is wanted, write INDEX and DECODE together (CMD = 0x3). For a window, accept the slower first tiles.
   * - Extra passes for more scans than lanes
     - 1.0, 1.1, 1.2
     - With S scans each component row takes ceil(S/4) passes of the lanes, about 64 cycles a block for each pass. In the bench runs of so-6 (read latency 20), libjpeg's default ten-scan colour script decodes at 212 to 257 cycles a block, and 16 scans at 367.
     - Encode assets that need full speed with the four-scan script of Assets for full speed.

Not analysed
============

- The kit's extra DRC rules and its density rules were not run, and the block has no metal fill. DRC treated the SRAMs as black boxes.
- The router's checker skips some LEF58_ENCLOSURE rules, and nets with a non-default rule were held to the LEF's spacing.
- The drop of the chip's grid from the bumps to the TopMetal1 pins, dynamic drop and the current density of the straps were not analysed.
- Power leaves out glitch power, since its activity comes from a simulation without cell delays.
- In so-24, sign-off's RTL-to-netlist check rests 2,668 of its 84,156 compare points (row-buffer SRAM data inputs) on 20,000 random cycles. The count varies from run to run, even on identical netlists (2,694, 2,701 and 2,718 in three runs on release 1.0). Both that check and the project's own proof of the routed netlist hold ``scan_en`` and ``test_mode`` at 0, so no equivalence check covers the scan paths or the reset bypass. The scan shift simulation shifts through the chains with the resets held inactive.
- Sign-off does not time changes of ``scan_en`` and ``test_mode``, capture with ``test_mode`` high, or the paths from the reset pins through the bypass.
- The phase tolerance was computed at the slow and fast corners only, the two corners that the flow's timer sessions define.
- In the Liberty models the setup arcs of ``core_rst_n`` and ``ctl_rst_n`` count from the clock pin, while the block bounds those inputs by a delay that leaves the clock latency out. The models therefore overstate the reset pins' setup slack by about the clock latency (2.14 ns on ``core_rst_n`` at slow in the hand-off of rt-14). The block's own figures, in the hand-off record, stand for them.
- In release 1.0, the bound on reads past the file rests on the fetch logic and was not measured in simulation.
