=================
Integration notes
=================

Cuesta-PJD is delivered as one flat hard block with its GDS, LEF, Liberty for the slow and fast corners, the routed netlist, SPEF, the constraints by mode and the result of the cell-list check. This document gives what the chip must provide around it.

Clocks
======

=========  ========  =================================================================
clock      period    source
=========  ========  =================================================================
core_clk   8.0 ns    chip clock, 125 MHz
ctl_clk    16.0 ns   the chip's divider, core_clk divided by two, rising edges aligned with rising edges of core_clk
=========  ========  =================================================================

The two clocks are synchronous and every path between them is timed. The chip must deliver them with the phase relation above at the block's pins, within the insertion delays given by the block's Liberty. ctl_clk must never be generated inside the AXI4-Lite interconnect from another source. In scan shift both pins carry the tester clock (25 MHz).

Resets
======

``core_rst_n`` resets the engine and must also reset the AXI4 segment (interconnect and memory ports attached to ``m_axi_*``). ``ctl_rst_n`` resets the registers and must also reset the AXI4-Lite segment attached to ``s_axil_*``. AXI does not allow a response to be dropped before its handshake, so the manager of each segment must be reset together with the block's side.

Both inputs may assert at any time. The block samples them into its own synchronizers, so each domain enters and leaves reset on its own clock edges, three cycles after the input changes. Hold each reset low for at least eight cycles of its clock, with the clock running. A reset of one domain alone is allowed at any time and creates no event, as the specification describes under Clocks, resets and modes.

Interrupt
=========

``irq`` is a level, active high, from a ctl_clk register. It is cleared by writing 1 to the set bits of IRQ_STATUS.

Memory layout
=============

The file may start at any 8-byte aligned address. Each plane base must be 64-byte aligned and the plane must hold ``tile_cols * tile_rows * 64`` bytes (see the specification, Output format). The block writes only whole 64-byte blocks, never across a 4 KB boundary.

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
