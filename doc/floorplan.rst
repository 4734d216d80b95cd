=========
Floorplan
=========

Cuesta-PJD is laid out as a 3:2 rectangle with its nine SRAMs along the west and east edges. The four checkpoint SRAMs and the four row buffer SRAMs stand in two shelves of four, the quantization table SRAM sits on top of the east shelf, the four parse lanes fill the U between the shelves, and the front end and the back end lie above the shelves, next to the AXI4 pins on the north edge. The floorplan script derives every size from the synthesized netlist and places every macro, pin and keep-out by query, relative to the outline, so the same script serves each new netlist.

The flow runs in four stages, each reading the database of the one before from ``build/pnr`` and writing its own:

============  ====================  ==========================================================
stage         database              work
============  ====================  ==========================================================
floorplan     ``1_floorplan.odb``   outline, rows, tracks, macros, halos, channel mouths, pins
scan          ``2_scan.odb``        flops swapped for scan flops, clock gate test enables
pdn           ``3_pdn.odb``         supply nets, core grid and SRAM grid
place         ``4_place.odb``       placement, scan stitching, port buffers, design repair
============  ====================  ==========================================================

The floorplan and the placement are also written as DEF (``1_floorplan.def``, ``4_place.def``) for tools that cannot read the router's database. Stage settings are in ``flow/settings.tcl``.

Outline
=======

The core is sized so that the cells, the scan allowance and the macros fill 66% of it at the floorplan. The scan flops are swapped in only after the floorplan, and a scan flop is about 15 um2 larger than its plain twin (63.5 against 49.0 um2 for ``sg13g2_dfrbpq_1``), so every flop of the netlist is counted with 15 um2 more. The die is 3:2, and the core lies inside it with a margin of 8 sites (3.84 um) at the west and east edges and 1 row (3.78 um) at the south and north edges, so rows and the 0.48 by 0.42 um tracks stay in step with the die. Core width w and height h then follow from

    (w + 7.68) / (h + 7.56) = 1.5,    w h = (cells + 15 flops + macros) / 0.66

with h rounded up to whole rows and w to whole sites. Synthesis buffers are removed before the outline is computed, since placement rebuffers from real wires. The macros cover 1,251,308 um2 (8 times 784.48 by 191.34 um and once 784.48 by 64.36 um). The first four-lane layout (run ``pl-n4``) gives:

====================================  ==================  ==============
quantity                              pl-n4               ceiling
====================================  ==================  ==============
cell area, synthesis buffers removed  2.890 mm2
scan allowance (26,695 flops)         0.400 mm2
cell area with scan flops             3.290 mm2           3.342 mm2
core area at 66%                      6.881 mm2           6.959 mm2
core (w by h, um)                     3,210.7 x 2,143.3
die (w by h, um)                      3,218.4 x 2,150.8
die area (limit 7.0 mm2)              6.922 mm2           7.00 mm2
lane U width (core less two shelves)  1,641 um
====================================  ==================  ==============

The ceiling column is the largest cell area that keeps the die within 7.0 mm2, the limit before the outline was frozen. The frozen outline holds the die to 6.95 mm2 (6.949 mm2 from the frozen netlist), and the floorplan script stops with an error when the die passes that limit, when the core is narrower than two shelves, or when the east shelf leaves less than two channel heights for the hubs. From release 1.2 on, the floorplan takes release 1.0's die of 3,225.12 by 2,154.60 um (``frozen_die`` in flow/settings.tcl) instead of the one that the target gives, which for release 1.2's cells would be 6.965 mm2, and places every signal pin where release 1.0 has it (flow/frozen_pins.tcl, written by ``make frozen-pins`` from release 1.0's placed DEF). Release 1.2's cells then fill 66.4% of the core at the floorplan, within the floorplan check's point of the target.

Shelves and channels
====================

Each shelf is stacked from the south edge of the core, in four slots. The macros' pins all lie on one long edge (the south edge in R0), so R0 faces south and MX faces north. No macro is rotated. A channel lies below every slot that faces south, and the two slots of a pair abut back to back, so each channel carries the pins of the two macros that face it and opens toward the lanes.

====  ===========  ====  ====  ==================================
slot  orientation  west  east  south edge above the core's (um)
====  ===========  ====  ====  ==================================
0     MX (north)   CK1   CK2   0
1     R0 (south)   CK0   CK3   302.40, channel of 111.06 um below
2     MX (north)   RB1   RB2   493.74
3     R0 (south)   RB0   RB3   797.58, channel of 112.50 um below
====  ===========  ====  ====  ==================================

CK k is the checkpoint SRAM of lane k and RB j the row buffer SRAM j. The row buffer is at the top, near lanes L0 and L3, and each lane's SRAM faces its own part of the U (L0 and L1 down the west column, L2 and L3 up the east column). The settings derive the shelf lists from the lane count. The west shelf sits on the core's west edge, and the east shelf ends within one site of the core's east edge. The 64x64 table SRAM stands in MX on top of slot 3 of the east shelf, back to back with RB3, with its pins facing the north-east hub. The shelves are 988.92 um tall, 1,053.28 um with the table SRAM, which leaves about 1,090 um above them for the hubs (layout run rt-9).

A channel is at least 110 um, and the script rounds the slot above it up to whole rows. The height comes from what a channel must carry. Of the 348 signal pins of a 512x64 SRAM, 141 are live (64 data in, 64 data out, 9 address, 3 enables and the clock) and 207 are tied (bit mask, BIST and A_DLY). The wrappers register the live pins next to the macro, which puts about 140 flops per macro, 280 per channel, into the channel, and every tied pin has its own tie cell. The read registers and tie cells are placed by script in the four rows beside each pin edge and fixed there, and the rest of the channel is a hard placement blockage, so no lane logic enters it (layout runs rt-1 to rt-5, where 90 um channels with logic in them failed global routing). The 282 live signals leave the channel horizontally on Metal3 and Metal5, which have 216 tracks each over the 91 um between the halos of a 111 um channel, so the channel has 433 horizontal tracks for them and the clock nets share what is left.

Placement
=========

The placer is given no fences, and the units settle where their wires pull them. In layout run rt-9 (the README's picture, drawn by ``make doc-picture``, colours each unit's cells):

==============================  ==============================================================
unit                            area
==============================  ==============================================================
lanes L0 and L1                 the west U and the whole height above the west shelf
lane L2                         a column down the middle of the U and a block at the north-east
lane L3                         the east U, beside its checkpoint SRAM and the row buffer
header, arbiter, sequencer      the north middle, below the read pins
registers and bridge            west of the header, toward the AXI4-Lite pins
dequantizer                     the east U, between L3 and the table SRAM
IDCT and write master           the north-east, above the east shelf and below the write pins
==============================  ==============================================================

The tile chain so runs from L0 and L1 in the west through L2 in the middle to L3 in the east, then into the dequantizer beside the table SRAM and up to the IDCT and the write master.

Keep-outs
=========

Every macro has a halo of 10 um on all sides, written into the database, and the rows are cut back by the same 10 um. The halo gives the Metal2 pins on the macros' edges room to escape before the first cells. Inside each channel, beyond the rows of read registers and tie cells, a blockage allows no cells. In front of each channel mouth, a placement blockage over the first 100 um of the lane area and the height of the channel holds the cell density to 40%, so that lane logic does not crowd the wires that leave the channel.

Pins
====

=================================================  =====  =============================================
ports                                              edge   span
=================================================  =====  =============================================
``m_axi_ar*``, ``m_axi_r*``                        north  west half
``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``          north  east half
``s_axil_*``, ``irq``, ``ctl_clk``, ``ctl_rst_n``  west   from 10 um above the west shelf to the corner
``core_clk``, ``core_rst_n``                       south  middle, within 15 um
``scan_in*``, ``scan_en``                          south  20 to 200 um west of the middle
``scan_out*``, ``test_mode``                       south  20 to 200 um east of the middle
=================================================  =====  =============================================

Pins stay 20 um clear of the die corners. North and south pins are on Metal2, west pins on Metal3. The pin order within a span is chosen by the pin placer, first at the floorplan and again after the first global placement.

Layers and tracks
=================

Signals route on Metal2 to Metal5. TopMetal1 carries only the supply, and TopMetal2 is not used. Metal1 to Metal5 have tracks at 0.48 um in x and 0.42 um in y, which is the site width and a ninth of the row height, and global routing capacity on Metal2 to Metal5 is reduced by 30%.

Power grid
==========

=====================  ==========================================  =========  =========
layer                  use                                         width      pitch
=====================  ==========================================  =========  =========
Metal1                 rails along the rows                        0.44 um    row
TopMetal1              vertical straps, the block's supply pins    2.2 um     75.6 um
Metal5 (SRAMs only)    horizontal straps across the SRAMs          3.0 um     15.0 um
=====================  ==========================================  =========  =========

The rails reach the TopMetal1 straps through stacked vias. The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 columns, which the Metal5 straps cross, and the Metal5 straps join the TopMetal1 straps above them. The 15 um pitch puts a VDD strap across the VDDARRAY! columns of the 64x64 SRAM, which cover only 18.9 um of its height. VDD!, VDDARRAY! and the cells' VDD are one net, VDD, and VSS! and VSS are VSS. The static drop is held to 3% of the supply on each rail by the sign-off analysis at the workload's power.

Scan chains
===========

Every flop is swapped for its scan twin (``sg13g2_dfrbp_1``, ``_2``, ``sg13g2_dfrbpq_1``, ``_2`` to ``sg13g2_sdfrbp_*`` and ``sg13g2_sdfrbpq_*``) after the floorplan and before the power grid, and its SCE pin joins ``scan_en``. A clock gate whose test enable synthesis tied low is connected to ``scan_en`` too. After the first global placement the flops are stitched into 8 chains of equal length (the last may be up to 7 flops shorter):

- Chain 0 takes all ctl_clk flops first and then comes down the west strip of core_clk flops. The step from ctl_clk to core_clk is timed in shift mode like any other path, since no lockup latch is on the approved list.
- Chains 1 to 7 each take a strip of core_clk flops, in order of x, and run up its west half and down its east half in 20 um bands, so that every chain starts and ends near the south edge.
- No chain ends on a flop whose D comes straight from a port, a tie or a flop of the other clock, or whose reset comes from a reset port. Such a flop is moved back past the nearest flop that may end the chain.

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and the tie or feed-through that drove ``scan_out[k]`` in the netlist is removed. The scan ports are constrained in both modes (constraints ``pjd_func.sdc`` and ``pjd_shift.sdc``), and the flow leaves ``scan_en`` and ``test_mode`` free, so that shift paths are timed and repaired at the functional period. Port buffers and the ``scan_en`` buffer tree are inserted by design repair after placement.

Checks
======

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on ``4_place.def``, with ``1_floorplan.def`` and ``flow/settings.tcl``. It holds the layout to the following and exits with 1 on any failure:

- utilization at the floorplan within one point of 66%, a 3:2 die within 1%, and a die of 6.95 mm2 at most (the frozen outline)
- every instance placed, one checkpoint SRAM a lane, 4 row buffer and 1 table SRAM found by name, each in R0 or MX in its slot of the shelf pattern above
- halos of 10 um or more on every macro, no row and no cell inside a halo, and one channel mouth blockage on each side of every channel
- every pin on its edge and span, on Metal2 to Metal5 (supply pins on TopMetal1)
- signal routing on Metal2 to Metal5 in the settings, no signal wire elsewhere and no supply wire on TopMetal2
- no flop without scan, every clock gate a ``sg13g2_slgcp_1`` with its test enable on ``scan_en`` or ``test_mode``, every SCE on ``scan_en``, and a buffer tree behind the ``scan_en`` port
- 8 chains from ``scan_in[k]`` to ``scan_out[k]`` that cover every scan flop once, with lengths within 2% of each other, chain 0 opening with all ctl_clk flops, and no chain ending on a synchronizer stage

``make check-floorplan-fault`` turns one 512x64 SRAM of ``4_place.def`` by 90 degrees and passes only if the check then fails on orientation.
