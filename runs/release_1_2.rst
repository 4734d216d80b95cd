=====================
Release 1.2 layout
=====================

Release 1.2 holds release 1.1's read bound and the bit reader's mend of the checkpoint position in its RTL, and is laid out from it by the flow at full size. Every run below started from an empty layout folder in the working copy, eight router threads and four for the other stages; figures are the flow's own at each stage (setup at slow, hold at fast, ns).

=======  ====================================================  ==========  =====  ======  =====  ===========
run      change                                                placement   CTS    global  final  final hold
                                                                                  route
=======  ====================================================  ==========  =====  ======  =====  ===========
rt-12a   RTL of commit 7dc7142 with the patches applied,       -0.49       +0.26  +0.06   +0.31  +0.09
         utilization 0.662 (die 6.944 mm2), pins by
         connectivity
rt-12b   release 1.0's outline and pins frozen                 -0.98       +0.10  -0.71   +0.03  +0.05
rt-12c   position step to the data's end computed beside the   -1.08       +0.21  -0.09   +0.05  +0.08
         decoder's step (commit f18ec07)
rt-12d   last repair to +0.25 ns on the flow's extraction      -           -      -       +0.25  +0.08
rt-12    last repair on the hand-off's extraction, 0.10 ns     -           -      -       +0.26  +0.08
         margin (commit 75d6ee0)
rt-13    register tree clusters of at most 100 um (732176d)    -           +0.14  -       +0.32  +0.07
rt-14    antenna margin kept in the last round (a2b2b97)       -           -      -       +0.32  +0.07
=======  ====================================================  ==========  =====  ======  =====  ===========

The die that the utilization target gives grew to 6.965 mm2 with release 1.2's cells, over the 6.95 mm2 limit (the first start, at 0.66). rt-12a raised the target to 0.662; the pins then moved with the placement (278 of 345 placed elsewhere than in release 1.0). Release 1.2 instead keeps release 1.0's die (3,225.12 by 2,154.60 um) and places every signal pin where release 1.0 has it, from a file that ``make frozen-pins`` writes from release 1.0's placed DEF, so that the block keeps its place and pins in the chip. Utilization at the floorplan is then 66.4%, within the floorplan check's point of the 66% target, and the check passes.

In rt-12b every one of the twelve worst setup endpoints was a position register of lane 1's bit reader (``last_q``, ``stuffed_q``, ``adv_q``, +0.03 ns), on the bit-pointer loop: the mend had limited the decoder's step to the window's bits before the adder, so a 9-bit subtraction and a multiplexer stood in series with the adder and the crossed-byte lookup. rt-12c computes the next position both for the decoder's step and for the step to the data's end, which needs registered state alone, and chooses between them last. At its placement no bit reader register was among the fifteen worst endpoints, and after routing the worst were the decoder's ``place_q`` registers of lane 0 (+0.05 ns), a release 1.0 path.

Release 1.0's delivered views had read 0.22 ns less setup at slow than the flow (+0.037 against +0.26 ns). rt-12d repaired to +0.25 ns on the flow's extraction, and its delivered views still missed by 0.039 ns on 8 endpoints. The flow's last round now extracts the final database as the hand-off does, one file a corner in a session of its own, and repairs on that: -0.20 ns at slow before the round. A margin of 0.05 ns left -0.0012 ns on the delivered views once the changed nets were routed again, and 0.10 ns gives rt-12: +0.26 ns setup and +0.08 ns hold on the flow's extraction, +0.090 ns and +0.041 ns on the delivered views (runs/handoff.rst). Every stage gate passed, with no routing violation and no antenna break. rt-12's DEF has sha256 d6d46e7f..., and the clean ``make signoff`` of so-22 rebuilt it byte for byte.

Worst setup endpoints of rt-12c at slow on the flow's extraction:

::

  u_lane_gen[0].u_lane.u_decode.place_q[93]$_DFF_PN0_/D    9.99    9.94    0.05 (MET)
  u_lane_gen[0].u_lane.u_decode.place_q[100]$_DFF_PN0_/D   9.99    9.93    0.07 (MET)
  u_lane_gen[1].u_lane.u_decode.place_q[44]$_DFF_PN0_/D    9.97    9.76    0.21 (MET)
  u_lane_gen[3].u_lane.done_q$_DFF_PN1_/D                  9.75    9.52    0.24 (MET)

Sign-off run so-22 on rt-12 failed its clocks check: one leaf buffer of core_clk drove four ``seek_word_q`` registers of lanes 2 and 3, one of them 420 um away, for 329 ps of clock slew at the typical corner (at most 150) and 0.78 ns of skew at a port register (at most 0.5). The tree builder had no bound on a cluster's span, and the widest leaf of registers spanned 494 um. Buffering every clock wire over 200 um after the tree (``repair_clock_nets``, commit 2a13d61) put 433 buffers on 157 nets, trunks included, tripled the insertion delay and stopped the clock trim, so it was reverted at once. rt-13 bounds each cluster to 100 um instead: the widest leaf of registers then spans 141 um, the tree's skew is 111 ps before the trim, and the flow ends at +0.32 ns setup and +0.07 ns hold.

Sign-off run so-23 on rt-13 then failed antenna on one net, the address input ``A_ADDR[8]`` of lane 0's checkpoint SRAM: a cumulative ratio of 230.5 on Metal3 (at most 200), where the router's own check counts 185.4 and so never called its repair, whose 30% margin applied only once a violation was found. rt-14 repairs with the margin once in any case in the last round, which adds one diode; every stage gate passes, and its DEF has sha256 3b952ad7....

Not measured on rt-12a to rt-12d and rt-13: sign-off's extraction, and the hand-off's except where given.
