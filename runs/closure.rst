=============================
Closure at the frozen outline
=============================

The work after sign-off run so-5 held the layout to its frozen outline and the RTL to its frozen state, and closed what that run left open: the bench's run time, the time of CI, a layout picture that shows the floorplan, and the outcome of a lane and the header unit requesting the read master together. The layout was rebuilt once from an empty build folder (rt-9, commit 65c4f44) and gave the figures of rt-8.

Frozen outline
==============

The limits now bound the die to 6,950,000 um2, the 66% outline of the frozen netlist, in place of 7 mm2. rt-9's die is 3,225.12 by 2,154.60 um, 6,948,840 um2, so the floorplan script and the floorplan check were brought to the same bound (``make check-floorplan``: ``pass  die area: 6.949 mm2, limit 6.950 mm2``). The limits file is copied with checksums, because the new file has the size of the old one.

The read master between a lane and the header unit
===================================================

The interface gives an outcome for a lane and the header unit requesting the read master together, while a surviving mutant (``|lane_urgent`` stuck at 0 in the arbiter's header choice) rested on the two never meeting. The case was worked through the RTL for images with more scans than lanes. The header unit requests the read master only during its walk, between a START and the end of the header, and the tables are not reloaded between passes: between passes the sequencer reads the scan table that the header unit holds in flops, and each lane fetches its own Huffman table after its load, with its urgent flag cleared by that load. A START is taken only after the read master has been quiet for eight cycles, so no lane request is waiting when the walk begins, and the first lane load follows the end of the walk by at least three cycles.

A probe on a scratch copy of the arbiter counted the cycles in which the header unit and any lane requested together, over 39 runs of the bench (sampling, scans and stalls, and the ten- and sixteen-scan cases alone, at read latencies 1, 20 and 40, and stalls with seeds 2 to 5):

==================================  ===========
figure                              value
==================================  ===========
cycles simulated                    2,601,267
header bursts                       12,700
urgent lane grants                  1,878
header and urgent lane together     0
header and any lane together        0
closest approach, either order      14 cycles
==================================  ===========

The row cannot be seen at the ports, so no directed test can show it. The interface now says why, the order stays specified, and the mutant stays a listed survivor with the fuller reason in the testbench's documentation.

Layout picture
==============

The README's picture was a screen image of the whole layout at 480 pixels, in which the TopMetal1 straps covered the cells. It is now drawn by ``scripts/layout_picture.py`` from the routed DEF, with the supply and wiring left out, the SRAMs outlined with their pin edges and labelled, the cells of each lane and hub unit in their own colour and the port pins as ticks by interface (16,112 bytes at 480 pixels, and a 1,600-pixel copy of 69,138 bytes). The netlist is flat, so only registers keep their unit's name, and each unnamed cell takes the unit of its named neighbours, net by net. The picture showed two faults of the floorplan document, which are corrected: its channel heights were those of the 90 um channels of before run rt-3 (111.06 and 112.50 um in rt-9), and it gave no account of where the placer puts the units.

Bench run time
==============

The sign-off command asks that the bench's runs take under 40 s together, because gate-level simulation and the mutants repeat them. After so-5 they had taken 46 s at one job and 43 s inside so-5, on the machine of that session. On this session's machine the same bench took 23.5 s at one job (``signoff run --only bench -j 1``, figure ``rtl_simulation_s``), and 29.9 and 31.5 s in two earlier runs while the machine was shared. A profile of the stalls run put about 85% of the time in the design's own code and a few percent in the memory model and the checkers, so the time follows the simulated cycles, and the cycles were cut where a step repeated what another run already checks:

- axi_errors swept its write error over 16 blocks of default_420 and then decoded default_420 clean. The sweep now covers the first ten Y blocks of dqt_redef and runs first, and odd_pad's clean decode follows every error.
- sampling decoded four windows of default_420. The first-row and last-row windows are left to the stalls run, which decodes the same two windows under stalls at read latency 40.
- registers ran its writes while BUSY during an extra INDEX. They now run during its whole-image DECODE, which also shows that WINDOW is latched at the START.
- the reset runs index only when the START count needs it.

Times at one job, best of three, each binary run in turn (the last column from the runs' end times):

=======================  ==========  =========  ==============  =============
run                      before (s)  after (s)  cycles before   cycles after
=======================  ==========  =========  ==============  =============
workload, latency 40     0.34        0.32       11,388          11,388
sampling                 2.79        2.13       105,306         83,056
scans                    2.23        2.32       85,280          85,280
geometry                 1.67        1.78       63,258          63,258
wide                     0.86        0.83       30,428          30,428
window                   1.69        1.54       60,348          60,348
corrupt                  0.73        0.67       22,500          22,500
stalls                   2.47        2.59       96,068          96,068
axi_errors, seed 2       5.36        2.32       200,612         85,434
registers                1.66        1.41       61,268          50,938
core_reset               1.98        1.74       70,506          61,290
ctl_reset                1.93        1.95       67,514          67,514
total                    23.71       19.60      874,476         717,502
=======================  ==========  =========  ==============  =============

Nothing that a check cites was dropped. The stale-request fault (the fetch fix of commit 273e7c5 reverted in a scratch copy) still fails axi_errors at seed 2, now at sweep steps 4 and 10:

::

  BENCH ERROR 161940000 interrupt with 1 reads and 0 writes outstanding
  BENCH ERROR 450724000 interrupt with 1 reads and 0 writes outstanding
  BENCH FAIL checks failed (2 errors, test axi_errors, case odd_pad, 683476000)

Over seeds 1 to 16 the new run catches the fault at 15 and the old one at 13. Whether a sweep step catches it depends on where the memory's stalls are when the step starts; run at the end of axi_errors, the same sweep missed it at seed 2, so it runs first. The run of bench, coverage, mutants and gatesim with the new runs (``signoff run --only bench,coverage,mutants,gatesim -j 8``, at the commit that changed the bench):

::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed

==========================  ==============  ==============
figure                      so-5            closure run
==========================  ==============  ==============
lines covered               95.5%           95.46% (2,145 of 2,247)
branches covered            95.0%           95.01% (971 of 1,022)
mutants, all modules        28 of 30        28 of 30
mutants, control            17 of 20        17 of 20
surviving mutants           5               the same 5
gatesim                     24 of 24        24 of 24
block_cycles (workload)     64.00           64.00
==========================  ==============  ==============

In that run, with eight jobs at once on a shared machine, the runs took 30.0 s together. The first-row and last-row windows of default_420 are no longer decoded without stalls at read latency 20, and the writes while BUSY no longer overlap an INDEX.

CI time
=======

CI ran its steps one after another, and took 35 min 48 s at commit 07a9c63 (sign-off front end 782 s, flow 13 minutes, early sign-off 250 s, equivalence 190 s). The steps are now started by ``scripts/ci_steps.sh`` as soon as what each reads is built, within the machine's 15 cores: the sign-off front end (6 jobs) and the model tests from the start, the x checks beside placement, the early sign-off, the floorplan check and the placed-netlist proof beside the clock tree and routing, and the scan shift and the last-netlist proofs after routing. Each step writes its own log and time line, and a failed step fails the target by name. A run with stand-in commands showed that a failing step in the background, in the main line of the flow, or the last step to finish each fail ``make ci``, and that the steps after a failed flow stage are listed as not run.

``.ci/run`` from a fresh clone at commit 5cc43c3, with an empty environment and no home folder, passed in 690 s (``make ci`` 686 s). From its times file:

::

  model tests                              11 s  passed  started at 0 s
  flow synth                               29 s  passed  started at 2 s
  flow place                               31 s  passed  started at 33 s
  equivalence of the placed netlist        99 s  passed  started at 64 s
  flow cts                                131 s  passed  started at 64 s
  sign-off early on the placed DEF        277 s  passed  started at 64 s
  flow route                              162 s  passed  started at 195 s
  equivalence of the last netlist           7 s  passed  started at 359 s
  scan shift                                8 s  passed  started at 359 s
  equivalence on a swapped gate            15 s  passed  started at 359 s
  sign-off front end                      686 s  passed  started at 0 s
  wall clock                              686 s  passed

===================================  ================  =================
figure                               07a9c63 (so-5)    5cc43c3
===================================  ================  =================
.ci/run, whole                       35 min 48 s       11 min 30 s
sign-off front end                   782 s             686 s, beside the rest
flow, lib to route                   about 13 min      6 min
last step after the front end        own checks        none
===================================  ================  =================

The same run from a fresh clone at commit 7da6732, the release record, passed in 713 s (front end 708 s). The front end is now the longest path, and the flow and every other check end about 6 minutes into it. The flow stages were faster on this session's machine than in the run at 07a9c63 (cts 131 s against 296 s), so part of the gain is the machine's. A sign-off run of the layout checks on rt-9 was still in its rtl check, at about half a core and 15 GB, during the first minutes of this run.

Sign-off command version
========================

The machine's sign-off command is now version 1.6d. Before the release, a run of every layout, logic and timing check on rt-9 (``signoff run --only`` without the bench, coverage, mutants and gatesim, 3 jobs) passed each of them, drc, lvs and rtl included. goals failed there only because the bench, which measures ``bench_block_cycles``, was left out of the run. The die area goal passed at 6,948,844 um2. The rtl check now rests 2,718 of its 83,913 compare points on random cycles, against 2,701 in so-5.
