======================================
SRAM channels and the first full route
======================================

Runs ``rt-1`` to ``rt-5``, 4 lanes, netlist ``syn-n4`` and its successors, 8 router threads. Each run went from placement through the clock tree to global routing, and the last through detailed routing.

The first global route (``rt-1``) stopped on congestion at the row-buffer channel of the west shelf: 718 nets had to cross the edge of the area from (0.0, 662.4) to (777.6, 770.4) um, across which the router counted 290 tracks. The router's message is kept with the tools' log excerpts.

Synthesis had tied the 207 unused pins of each SRAM (bit mask, BIST and A_DLY) to two tie cells for the whole block, so every tied pin was a net leaving its channel. Giving each tied pin its own tie cell (``rt-2``) left 600 nets, because the placer still filled the 90 um channels with lane logic and moved most tie cells out of them. A 110 um channel with a 25% density limit (``rt-3``) pushed the wrappers' read registers away from their SRAMs, and the read paths failed by 0.88 ns after the clock tree:

::

  u_lane_gen[0].u_lane.u_ckpt.rdata[35]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    9.47   10.36   -0.88 (VIOLATED)

The fix that routed (``rt-5``) has four parts. The read registers and tie cells of every SRAM are placed by script in the four rows beside its pin edge, each as near its pin as the rows allow, and fixed there. The rest of each channel is a hard placement blockage. Channels are 110 um tall. The global router keeps most of the horizontal capacity over the channels and their mouths (Metal3 adjustment 0.15, Metal5 0.05, against 0.5 and 0.15 elsewhere). In ``rt-4``, where only the read registers were placed by script, 722 of the 836 tie cells of the two checkpoint SRAMs had still left the channel.

====  =====================================  ===============  ===============  ========  ===============
run   change                                 setup after CTS  hold after CTS   overflow  result
====  =====================================  ===============  ===============  ========  ===============
rt-1  first route                            +0.03 ns         +0.04 ns         718/290   global route stops
rt-2  a tie cell a pin                       +0.03 ns         +0.04 ns         600/290   global route stops
rt-3  110 um channels at 25% density         -0.88 ns         +0.01 ns         -         stopped at the clock tree gate
rt-4  read registers beside their pins       +0.30 ns         +0.01 ns         1678/886  global route stops
rt-5  tie cells beside their pins, blocked   +0.20 ns         +0.04 ns         0         routed, 0 DRC
====  =====================================  ===============  ===============  ========  ===============

In ``rt-5`` global routing took 24 s and detailed routing 44 s, with 27 router violations after the first pass and none after the third. Extracted timing after the routing stage was +0.32 ns setup and +0.06 ns hold, and the flow's gate passed every item. The die stayed at 6.952 mm2.
