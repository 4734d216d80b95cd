====
Runs
====

One row a run of the flow at full size. WNS and TNS are setup at the slow corner, hold is the worst hold slack at the fast corner, overflow is global-route overflow beyond the real tracks (edges over the capacity that the layer adjustments leave, but with free tracks, are not counted), DRC is the router's violation count, area is standard-cell area without fill. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - syn-n8
     - feb23ee
     - synthesis, 8 lanes
     - -3.00 (estimate)
     - -35,259 (ideal)
     - -
     - -
     - -
     - 5,082,000
     - trial_synthesis.rst
   * - syn-n4
     - 35fa104
     - synthesis, 4 lanes
     - -0.09 (estimate)
     - -1,736 (ideal)
     - -
     - -
     - -
     - 2,971,000
     - trial_synthesis.rst
   * - pl-n4
     - 35fa104
     - placement
     - -1.07
     - -113.6
     - -0.65 (before the tree)
     - -
     - -
     - 3,531,000
     - trial_synthesis.rst
   * - rt-1
     - 1dde274
     - global route, stopped
     - +0.03 (tree)
     - 0
     - +0.04
     - 718 nets over 290 tracks
     - -
     - -
     - routing_channels.rst
   * - rt-2, rt-3, rt-4
     - ad780c9
     - global route or tree gate, stopped
     - see record
     - -
     - -
     - 600 to 1,678 nets
     - -
     - -
     - routing_channels.rst
   * - rt-5
     - 96e3f5b
     - detailed route, GDS
     - +0.32
     - 0
     - +0.06
     - 0
     - 0
     - 3,545,000
     - routing_channels.rst, signoff_runs.rst
   * - rt-6
     - 273e7c5
     - ECO round, GDS
     - +0.26
     - 0
     - +0.06
     - 0
     - 0
     - 3,545,000
     - signoff_runs.rst
   * - rt-7
     - 34d7e07
     - ECO round with margins, GDS
     - +0.26
     - 0
     - +0.06
     - 0
     - 0
     - 3,545,000
     - signoff_runs.rst
   * - rt-8
     - 5e1d5b1
     - make signoff from an empty build folder, GDS, sign-off so-5
     - +0.26 (flow), +0.40 (sign-off)
     - 0
     - +0.06 (flow), +0.077 (sign-off)
     - 0
     - 0
     - 3,545,000
     - signoff_runs.rst
   * - rt-9
     - 65c4f44
     - rebuilt from an empty build folder, GDS; hand-off views, picture, sign-off of the layout checks
     - +0.26 (flow), +0.40 (sign-off)
     - 0
     - +0.06 (flow), +0.077 (sign-off)
     - 0
     - 0
     - 3,545,000
     - closure.rst, handoff.rst
   * - rt-10
     - 0c31498
     - release 1.0: make signoff from a fresh clone, GDS, sign-off so-6 at the release bars, hand-off views
     - +0.26 (flow), +0.40 (sign-off)
     - 0
     - +0.06 (flow), +0.077 (sign-off)
     - 0
     - 0
     - 3,545,000
     - signoff_runs.rst, handoff.rst
   * - eco-1 to eco-6
     - 5d550c3, 7b0fc81
     - release 1.1 ECO on rt-11 (equal to rt-10): edits, placement of new cells, routing and repair with release cells held
     - -4.32 to +0.25 (flow)
     - 0
     - +0.06 (flow)
     - 0
     - 0
     - -
     - eco.rst
   * - eco-7
     - f6da07d
     - release 1.1 ECO database: 3,472 cells added, 936 removed, none moved; GDS
     - +0.10 (flow)
     - 0
     - +0.06 (flow)
     - 0
     - 0
     - -
     - eco.rst
   * - eco-7c
     - working copy, eco-7's edits
     - eco-7's edits with each corner on the hand-off's extraction, kit cell views
     - -0.43
     - -2.83
     - +0.06
     - 0
     - -
     - -
     - eco.rst
   * - eco-8, eco-9
     - working copy, undecided inputs rebuilt
     - 2,817 cells added by the edits, 547 removed; eco-8 relaxed placement, eco-9 first-round aim of 1.0 ns
     - -2.25, -3.91
     - -99.1, -96.3
     - +0.06
     - 0
     - -
     - -
     - eco.rst
   * - eco-10
     - 7c0c5f5 (cbfd8d0)
     - release 1.1 ECO database: undecided inputs kept, 1,232 cells from the edits, 2,645 repair cells, 192 removed, none moved; rebuilt byte for byte by so-11 and so-13 (868f4a0); sign-off +0.317 setup, +0.076 hold (so-13)
     - -0.072
     - -0.15
     - +0.06
     - 0
     - 0
     - 3,663,640 (so-13)
     - eco.rst
   * - eco-11 to eco-13
     - working copy, variants of eco-10
     - buffers off shared release gates; aim at loaded release paths; last sizing on final wires
     - -0.34, -0.36, -0.14
     - -4.12, -1.09, -0.28
     - +0.06
     - 0
     - -
     - -
     - eco.rst
   * - eco-14
     - working copy, trials on eco-10's routed database (eco/trials)
     - loads moved past new repair buffers on the late paths; setup repair with release cells locked to their footprint
     - -0.159, -0.072 (no step kept)
     - -0.50, -0.15
     - +0.06
     - 0
     - -
     - -
     - eco.rst
   * - eco-15
     - working copy, b331deb (a55f432)
     - eco-10 with lane 0's new extra_q[0] register keeping its name; 2,644 repair cells, DEF otherwise equal to eco-10's; rebuilt byte for byte by so-15 (a55f432); sign-off +0.317 setup, +0.076 hold (so-15)
     - -0.072
     - -0.15
     - +0.06
     - 0
     - 0
     - 3,663,640 (so-15)
     - eco.rst, signoff_runs.rst
   * - eco-16 trials
     - working copy, patches and scripts in eco/trials
     - eight changes to the cone copy or to repair through the whole stage, three gate-copy variants on eco-15's routed database (no step kept)
     - -0.93 to -0.08
     - -25.76 to -0.14
     - +0.06
     - 0
     - -
     - -
     - eco.rst
   * - eco-16
     - working copy, the commit that adds eco/close.tcl
     - eco-15 with the closing step on the routed wires: 9 release loads back to their release nets, 3 new buffers sized down, 22 nets routed again, none of the release's cells moved or resized; DEF 86a90b3c...
     - +0.027
     - 0.00
     - +0.058
     - 0
     - 0
     - -
     - eco.rst
   * - eco-17
     - 7dc7142 with a working-copy change
     - the bit reader's mend as an ECO on release 1.0's database: the cone derivation stopped on four roots named one bit off, and would have rebuilt 1,536 register inputs that the mend does not touch (not used)
     - -
     - -
     - -
     - -
     - -
     - -
     - eco.rst
   * - rt-12a to rt-12d
     - working copy on 7dc7142 to 8a2a0f0
     - release 1.2 trials: pins by connectivity, frozen outline and pins, the position step chosen last, repair margin on the flow's extraction
     - +0.03 to +0.31 (flow)
     - 0
     - +0.05 to +0.09 (flow)
     - 0
     - 0
     - -
     - release_1_2.rst
   * - rt-12
     - 75d6ee0
     - release 1.2 from its RTL in release 1.0's outline and pins, last repair on the hand-off's extraction; DEF d6d46e7f..., rebuilt by so-22, which failed clocks
     - +0.26 (flow), +0.090 (delivered views), met (so-22)
     - 0
     - +0.08 (flow), met (so-22)
     - 0
     - 0
     - -
     - release_1_2.rst, signoff_runs.rst, handoff.rst
   * - rt-13
     - 732176d
     - register tree clusters of at most 100 um; DEF f9c2d924..., rebuilt by so-23, which failed antenna on one SRAM address net
     - +0.32 (flow)
     - 0
     - +0.07 (flow)
     - 0
     - 0
     - -
     - release_1_2.rst, signoff_runs.rst
   * - rt-14
     - a2b2b97
     - release 1.2: antenna margin kept in the last round; DEF 3b952ad7..., rebuilt by so-24 (SIGNOFF PASS), by so-25 (SIGNOFF PASS at the release bars) and by CI; hand-off views
     - +0.32 (flow), +0.101 (delivered views), +0.430 (sign-off)
     - 0
     - +0.07 (flow), +0.092 (sign-off)
     - 0
     - 0
     - 3,660,600
     - release_1_2.rst, signoff_runs.rst, handoff.rst
