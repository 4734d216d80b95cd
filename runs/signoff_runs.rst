=============
Sign-off runs
=============

Full runs of the sign-off command (``signoff run signoff/pjd.toml``, 8 to 12 jobs) on the routed layouts of the run table.

so-1: layout rt-5 (commit 96e3f5b)
==================================

The first full run passed 27 checks, among them slack (36 of 36 items, both modes at all three corners), clocks, crossings, equiv, gatesim, power, ir, routing, drc and lvs. It failed three:

::

  FAIL  structure    6 of 7 items passed
        fail constant_output: 22 constant outputs not listed under [[allow]] what = "constant_output":
        m_axi_araddr[0], m_axi_araddr[1], m_axi_araddr[2], m_axi_arlen[3], m_axi_arlen[4] and 17 more
  FAIL  electrical   11 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 12 pins over; worst rebuffer15544/Y 399.6 fF (at most 300),
        u_lane_gen[0].u_lane.u_ckpt.rdata[4]$_DFFE_PP_/Q 351.1 fF (at most 300)
  ERROR mutants      0 of 1 items passed
        error run: with no mutant on, run test=window of pjd_tb does not pass ...: case stuffed_far is
        missing from tests/cases

The constant outputs are the low address bits and the unused length bits of the two AXI masters, which the interface fixes (8-byte reads, 64-byte blocks of eight beats); they were listed under ``[[allow]]`` with that reason. The mutant error came from a case that was being added to the bench during the run, and the next run found it. The load violations were on nets from the SRAM read registers, which stand beside their SRAMs by design and drive the lane logic across the channel mouth. The flow's ECO round had repaired design rules on its own extraction, which carries 12% less capacitance than sign-off's at the slow corner, and it found only three.

The run was stopped after 50 minutes in the rtl check, because a design fault found meanwhile (a lane read request granted after an aborted command, see the bench's axi_errors run) changed the RTL.

so-2: layout rt-6 (commit 273e7c5)
==================================

The RTL fix and the ECO round in the flow were built from a clean layout folder. structure passed with the allowed outputs, and so did every check up to sdc. electrical failed again with 11 load and 3 slew violations at the slow corner:

::

  fail capacitance/func/slow_1p08V_125C: 11 pins over; worst u_rowbuf.u_ram_gen[1].u_ram.rdata[16]$_DFFE_PP_/Q
  464.2 fF (at most 300), u_lane_gen[0].u_lane.u_ckpt.rdata[2]$_DFFE_PP_/Q 328.8 fF (at most 300)
  fail slew/func/slow_1p08V_125C: 3 pins over; worst rebuffer6771/A 2.956 ns (at most 2.507)

The ECO round now repairs with 20% of every slew and load limit in hand. On a layout rebuilt with that change (rt-7), a run of electrical and slack alone passed both (19 of 19 and 36 of 36), and so-2 was stopped in favour of a full run on rt-7.

==========================  ============  ============  ============
figure                      so-1 (rt-5)   so-2 (rt-6)   rt-7, electrical and slack only
==========================  ============  ============  ============
slack items                 36 of 36      36 of 36      36 of 36
electrical items            11 of 19      11 of 19      19 of 19
load violations, slow       12            11            0
drc, lvs                    pass, pass    not reached   not run
==========================  ============  ============  ============

so-3: layout rt-7 (commit 34d7e07)
==================================

The full run with ``--record``, 12 jobs, started from the layout that the flow had rebuilt from a clean layout folder with the ECO margins. In its first 26 minutes it passed every check that it reached, 25 in all: lock, design, bench, size, placement, structure, grid, antenna, crossings, coverage, macros, parasitics, electrical, corners, slack, gatesim, power, exceptions, clocks, constrained, sdc, mutants, equiv and ir. Excerpts:

::

  PASS  electrical   19 of 19 items passed, 742 s
  PASS  slack        36 of 36 items passed, 749 s
  PASS  gatesim      24 of 24 items passed, 840 s
  PASS  mutants      2 of 2 items passed, 1354 s
  PASS  equiv        6 of 6 items passed, 1374 s
  PASS  ir           2 of 2 items passed, 1581 s

Static drop was 0.08% on VDD and 0.09% on VSS, fed over the TopMetal1 pin shapes (42 for VDD, 43 for VSS). This is the block's own share. The chip grid's drop from the bumps to those pins comes on top and is not analysed here. The run was then killed by the kernel's out-of-memory killer at about 26 minutes, while the routing, drc, lvs and rtl checks were running:

::

  Out of memory: Killed process 25414 (python3) total-vm:22195220kB, anon-rss:17190996kB

The sign-off process itself held 17 GB, beside its twelve jobs and the project's own equivalence proof (4.4 GB), on a 47 GB machine. The run has no verdict. Run so-4 repeats the unfinished checks with four jobs and nothing else running.

so-4: layout rt-7, the checks that so-3 left
============================================

``signoff run signoff/pjd.toml --only routing,drc,lvs,rtl,goals,faults,record,levels -j 4``. The first attempt stopped at once, because the bench's empty list of open items and signoff/pending stood side by side (``SIGNOFF ERROR: there are two lists of open items``); the bench's list was removed. The second passed:

::

  PASS  lvs          11 of 11 items passed, 1593 s
  PASS  routing      6 of 6 items passed, 1894 s
  PASS  drc          3 of 3 items passed, 2225 s

  PASS  rtl          7 of 7 items passed, 3319 s

The rtl check rests 2,694 of its 83,913 compare points (row-buffer SRAM data inputs) on 20,000 random cycles, as its note says. goals and record ended with an error, because a partial run measures neither the die area nor the bench figure and no runs/signoff.csv has been recorded yet. A whole run with --record is the next step.

so-5: make signoff at commit 5e1d5b1, layout rt-8
=================================================

``make signoff`` from an empty build folder: the restricted views, synthesis, every layout stage with its ECO round, the GDS merge, then ``signoff run signoff/pjd.toml -j 6 --record`` and the own checks. The layout inputs are those of rt-7 (commit 34d7e07), and the rebuilt layout, rt-8, gives the same figures at every stage (flow slack +0.26 ns setup at the slow corner, +0.06 ns hold at the fast one). The flow took 12 minutes and sign-off about 2 hours 10 minutes (its last check, rtl, ended at 7,726 s); the highest memory use sampled during the run was 32 GB of the machine's 47 GB, with six jobs. Verdict and excerpts:

::

  PASS  bench        16 of 16 items passed, 72 s
  PASS  coverage     3 of 3 items passed, 513 s
  PASS  electrical   19 of 19 items passed, 1127 s
  PASS  slack        36 of 36 items passed, 1140 s
  PASS  power        4 of 4 items passed, 2156 s
  PASS  ir           2 of 2 items passed, 3742 s
  PASS  drc          3 of 3 items passed, 3794 s
  PASS  mutants      2 of 2 items passed, 5530 s
  PASS  routing      6 of 6 items passed, 5839 s
  PASS  rtl          7 of 7 items passed, 7726 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pjd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack by mode and corner (ns, from the timing check's tables):

=====  ==========  ==========  ==========  ==========  ==========  ==========
mode   setup slow  setup typ   setup fast  hold slow   hold typ    hold fast
=====  ==========  ==========  ==========  ==========  ==========  ==========
func   +0.401      +2.145      +2.717      +0.242      +0.134      +0.077
shift  +23.719     +25.359     +26.257     +0.242      +0.134      +0.077
=====  ==========  ==========  ==========  ==========  ==========  ==========

Other figures: static drop 0.076% on VDD and 0.089% on VSS (1.06 mV worst), fed at the TopMetal1 pin shapes; 146.0 mW on the workload at the typical corner (120.3 internal, 25.7 switching, 0.05 leakage); line coverage 95.5% and branch coverage 95.0%; mutants 28 of 30 (all) and 17 of 20 (control). Notes that the run printed and that limit what it says:

- drc: the kit's extra rules were not run (``decks.extra_rules = false``, allowed above 10,000 cells), density was not checked, and the SRAMs are black boxes.
- rtl: 2,701 of its 83,913 compare points (row-buffer SRAM data inputs) rest on 20,000 random cycles, not on a proof; scan_en and test_mode held at 0, scan outputs not compared. The project's own equivalence proof, below, covers the whole routed netlist.
- bench: the twelve runs took 43 s together under the run's load, over the 40 s aimed at; alone, one at a time, they took 46 s (``signoff run --only bench -j 1`` afterwards). This is a miss of the bench's target, listed in the README.
- power: activity from a simulation without cell delays, so glitch power is left out.
- routing: the router's checker skips some LEF58_ENCLOSURE rules, and nets with a non-default rule were held to the LEF's spacing.

Own checks of the same target, all passed: floorplan and scan targets, cell list of the routed design (0 instances outside the approved list), four-state reset check, scan shift through the eight chains, and equivalence. Run afterwards on the same layout: hold buffers 1,570 (14,401 um2, 0.397% of the cell area); clocks at the slow corner with extracted wires, core_clk insertion 2.363 ns (spread 0.292), ctl_clk 2.288 ns (spread 0.019), ctl_clk against core_clk -0.074 ns, SRAM clock pins 0.918 to 0.980 ns early; at the fast corner -0.099 ns between the trees and 0.451 to 0.488 ns early.

Equivalence of the routed netlist
---------------------------------

The direct proof of the routed netlist against the RTL had ended with no answer at its one-hour budget (rt-7). The proof is now made in two steps: the placed netlist, with the scan chains stitched, against the RTL, with registers matched freely and guided by synthesis's hints (2.5 minutes), and the routed netlist against the placed one, register by register (30 s). After placement the flow adds buffers, resizes cells, adds diodes and copies the SRAMs' clock gate for the early branch; the second proof allows that copy, and lets off four diodes that only load a net. The first attempt of the second step, without allowing the copy, ended with no answer on the copied gate ``u_be_gate.u_cell_sram``. The swapped-gate fault (an AND gate turned into an OR before a register of the register block) is found by the second step, which names ``u_regs.bresp_q[0]`` as differing; it ends with no answer rather than not equivalent, because the copied gate then has no partner, so the fault check accepts either verdict provided the register is named. The settings and the checker's verdict lines are in tools/.

CI after so-5
=============

``.ci/run`` from a fresh clone with an empty environment and no home folder, at commit 07a9c63 (model tests mended): passed in 35 min 48 s. Steps, from the CI's own times file:

::

  sign-off front end                      782 s  passed
  model tests                              28 s  passed
  flow synth                               74 s  passed
  flow place                               70 s  passed
  flow cts                                296 s  passed
  flow route                              331 s  passed
  sign-off early on the placed DEF        250 s  passed
  equivalence                             190 s  passed
  own checks on bad inputs                 63 s  passed

The first attempt, at commit dabe40a, stopped at the model tests: one still asked for eight workload scans after the workload had become the four-scan script, and the libjpeg comparison met refine_al, which libjpeg refuses, and stuffed_far, which misses the comparison's bar (see the README).

so-6: release 1.0, layout rt-10 (commit 0c31498)
=================================================

``make signoff SIGNOFF_RELEASE=1`` from a fresh clone at commit 0c31498 rebuilt the layout from an empty build folder (rt-10, 9 minutes), ran ``signoff run signoff/pjd.toml -j 6 --release`` under the command's version 1.6d, then the own checks and each own check on its bad input. It passed in 62 minutes:

::

  PASS  bench        16 of 16 items passed, 42 s
  PASS  slack        36 of 36 items passed, 570 s
  PASS  lvs          11 of 11 items passed, 1591 s
  PASS  ir           2 of 2 items passed, 1750 s
  PASS  drc          3 of 3 items passed, 1765 s
  PASS  gatesim      24 of 24 items passed, 1798 s
  PASS  mutants      2 of 2 items passed, 2524 s
  PASS  rtl          7 of 7 items passed, 3168 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pjd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The routed DEF and netlist of rt-10 are byte for byte those of rt-9, and every figure equals so-5's: setup +0.401 / +2.145 / +2.717 ns and hold +0.242 / +0.134 / +0.077 ns in func at slow, typical and fast, shift setup +23.719 ns or more, power 146.0 mW, static drop 1.063 mV (0.089%), die 6,948,844 um2, coverage 95.46% of lines and 95.01% of branches, mutants 28 of 30 and 17 of 20 with the same five survivors. The bench's runs took 22.2 s together with six jobs at once. The record check compared the run's figures with runs/signoff.csv of so-5, since the command refuses ``--record`` at a release. The own checks passed: floorplan and scan targets, cell list of the routed DEF, clocks (ctl_clk against core_clk -0.074 ns slow and -0.099 ns fast, SRAM clock pins 0.918 to 0.980 ns early at slow), hold buffers (1,570, 0.397% of the cell area), the four-state reset check, the scan shift through the eight chains (64 of 64 bits on each), and both equivalence proofs (EQUIVALENT). Each of the nine own checks failed on its bad input as it must. ``make handoff``, ``make check-handoff`` and ``make check-handoff-fault`` then ran on the same database and passed (runs/handoff.rst).

The first attempt, at commit 7da1708, asked for ``--release --record`` together and stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, after the layout and the own checks had passed. The release switch of ``make signoff`` now leaves ``--record`` out.

Notes of the run, which say what it did not check:

- drc: the kit's extra rules were not run (a release of over 10,000 cells), density was not checked, and the SRAMs are black boxes.
- rtl: 2,694 of 83,913 compare points rest on 20,000 random cycles, with scan_en and test_mode held at 0; the own two-step proof covers the whole routed netlist under the same constants.
- corners: the kit's extraction rules are nominal only, and max and min RC are its capacitance times 1.12 and 0.88.
- power: activity from a simulation without cell delays, so glitch power is left out; ir: static, fed at the TopMetal1 pin shapes.
- routing: the router's checker skips some LEF58_ENCLOSURE rules, and nets with a non-default rule were held to the LEF's spacing.

so-7: ECO run eco-6, configuration pjd_eco
==========================================

``signoff run signoff/pjd_eco.toml -j 6 --record`` on the first ECO database whose frozen check passed (commit 7b0fc81). It passed 29 checks, among them frozen (6 of 6), goals, slack (36 of 36, worst setup +0.071 ns at the slow corner, worst hold +0.077 ns at the fast one), electrical, clocks, gatesim, mutants, coverage, rtl, drc and lvs, and failed one:

::

  ERROR equiv        5 of 6 items passed, 4498 s
        error registers: 64 of 27152 registers' next states are undecided: u_lane_gen[0].u_lane.done_q,
        u_lane_gen[0].u_lane.err_q, u_lane_gen[0].u_lane.halted_q, u_lane_gen[0].u_lane.u_decode.phase_q[0],
        u_lane_gen[0].u_lane.u_decode.phase_q[1] and 59 more
  SIGNOFF FAIL pjd_eco (not signed off): 29 passed; failed: equiv; not applicable: rebuilt, levels, faults, record

The two syntheses keep bit 0 of the decoder's ``extra_q`` in different lanes (the release's netlist in lane 2, the patched one in lane 0), a bit that no shift of the EOB run reads. The layout had kept the release's choice, so the registers downstream of ``eob_q`` in those lanes could not be paired. ECO run eco-7 follows the patched netlist's registers instead (runs/eco.rst). The rtl check, which rests undecided points on random cycles, passed on the same layout with 2,734 of 84,153 compare points on random cycles. The figures were recorded in runs/signoff.csv under pjd_eco.

so-8: ECO run eco-7, equiv, frozen and goals only
=================================================

``signoff run signoff/pjd_eco.toml --only equiv,frozen,goals -j 4`` on eco-7, whose registers pair one to one with the patched netlist. frozen passed (6 of 6, 936 removals and 93 clock-tree changes excepted). equiv again left the same kind of points undecided, 16 registers in each of the four lanes, none of them a register that the ECO touched:

::

  ERROR equiv        5 of 6 items passed, 2430 s
        error registers: 64 of 27153 registers' next states are undecided: u_lane_gen[0].u_lane.done_q,
        u_lane_gen[0].u_lane.err_q, u_lane_gen[0].u_lane.halted_q, u_lane_gen[0].u_lane.u_decode.phase_q[0],
        u_lane_gen[0].u_lane.u_decode.phase_q[1] and 59 more

The check runs ABC's ``&fraig -x -C 50000; &sat -a -z -C 50000`` on the miter of the layout and the patched netlist, and these points (``done_q``, ``err_q``, ``halted_q``, ``phase_q[1:0]``, ``rest_q[5:1]``, ``tail_q[6:1]`` of every lane) are left at that conflict limit. Their logic in the layout is release 1.0's synthesis of unchanged RTL, and in files.synth the patched synthesis of the same RTL, mapped differently. No difference was found. Rebuilding these registers from the patched netlist as well would copy 27,424 gates of the decoder's loop into the layout, an ECO of one eighth of the block, so it was not done. The item stands in signoff/pending with a 'tool:' reason, and the project's own proof of the ECO netlist against the patched RTL stands in: ``make eco-equiv`` proved the edits applied to release 1.0's placed netlist equal to the patched RTL (mode replace, guided by release 1.0's synthesis, about 8 minutes) and the ECO's routed netlist equal to that netlist register by register (strict mode). The same first proof guided by both syntheses' stages ended with no answer at its one-hour budget.

so-9: make signoff of release 1.1 from a fresh clone
====================================================

``make signoff`` from a fresh clone at commit e7b1e72: release 1.0's database rebuilt from an empty build folder (its DEF equal to rt-10's), the ECO applied (its DEF equal to eco-7's, byte for byte), the GDS streamed, then ``signoff run signoff/pjd_eco.toml -j 6 --record`` under version 1.6d, with equiv listed in signoff/pending:

::

  PASS  slack        36 of 36 items passed, 627 s
  PASS  frozen       6 of 6 items passed, 816 s
        note: placement: frozen.except allows 936 changes
  PASS  gatesim      24 of 24 items passed, 1876 s
  PASS  mutants      2 of 2 items passed
  PASS  rtl          ...
        note: not a full proof: 2673 of 84153 compare points rest on 20000 random cycles
  figures: ... cell_area_um2=3.6663e+06 ... power_mw=146.72 ... setup_slack_ns=0.18501 hold_slack_ns=0.0771 ...
  SIGNOFF OPEN pjd_eco (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record

=======================  =====================  =====================
figure                   so-6 (release 1.0)     so-9 (release 1.1)
=======================  =====================  =====================
setup, func, slow        +0.401 ns              +0.185 ns
hold, func, fast         +0.077 ns              +0.077 ns
static drop, worst rail  0.089%                 0.089%
power, workload          146.0 mW               146.7 mW
cell area                3,629,257 um2          3,666,266 um2
wire length              12.05 m                12.49 m
coverage                 95.5% / 95.0%          95.6% / 95.3%
mutants                  28 of 30, 17 of 20     28 of 30, 17 of 20
bench run time           22.2 s                 34.4 s, beside the layout checks
frozen figures           -                      4,515 added, 936 removed, 0 moved, 0 resized, 7,971 nets rerouted
=======================  =====================  =====================

runs/signoff.csv now holds so-9's figures under pjd_eco. The run with --release cannot pass while equiv is open, so none was made. The own checks of the same make signoff then ran on the ECO database: the floorplan and scan targets, the cell list, clocks, hold buffers, the four-state reset check and the scan shift passed. Its equivalence proof was still searching (1,020 s into its first step, against about 8 minutes for the same proof on the identical netlists in the working copy, which passed both steps) when this record was written, and its checks on bad inputs had not started, so they are not recorded for so-9.

so-10: release 1.0 beside the ECO's files (commit 6cd0bac)
==========================================================

``make signoff-1.0 SIGNOFF_RELEASE=1`` from a fresh clone at commit 6cd0bac, with signoff/pending holding only the row keyed ``pjd_eco``, rebuilt release 1.0's layout from an empty build folder and ran ``signoff run signoff/pjd.toml -j 6 --release`` under version 1.6d, then the own checks and each own check on its bad input. It passed in 76 minutes:

::

  PASS  bench        16 of 16 items passed, 64 s
  PASS  slack        36 of 36 items passed, 692 s
  PASS  rtl          7 of 7 items passed, 3899 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pjd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The routed DEF and netlist are byte for byte those of rt-10, and the figures equal so-6's (setup +0.401 ns at slow, hold +0.077 ns at fast, 146.0 mW). All own checks passed, and each failed on its bad input (twelve expected failures seen). The row keyed ``pjd_eco`` left release 1.0's verdict alone. The commit of release 1.1's own run (so-11) differs from 6cd0bac only in eco/, signoff/pjd_eco.toml, signoff/pjd_eco.frozen.toml, signoff/pending (rows keyed ``pjd_eco`` and ``eco``), tests/requirements.txt and documents. Of these, ``make signoff-1.0`` reads eco/eco.mk, whose rules it does not run, and signoff/pending, whose rows are keyed ``pjd_eco`` and ``eco`` and so apply neither to release 1.0's verdict nor to its flow gate. Release 1.0 was not run again at that commit, because the two runs take four hours together and may not share the machine's memory.

so-11 and so-12: release 1.1 at commit cbfd8d0, not ended
=========================================================

``make signoff SIGNOFF_JOBS=8`` from a fresh clone at commit cbfd8d0 rebuilt release 1.0's database (its DEF equal to rt-10's) and applied the ECO (its DEF equal to eco-10's). Sign-off (so-11) passed every check that it reached, from lock to power, and was then stopped by the kernel's out-of-memory killer: at eight jobs its own process held 19.7 GB of the machine's 47 GB. ``signoff run signoff/pjd_eco.toml -j 5 --record`` in the same build folder (so-12) was at the crossings check when the machine was shut down, which also ended the own checks of so-11 during their equivalence proof. Neither run gave a verdict, and their figures are not recorded.

so-13: make signoff of release 1.1 from a fresh clone (commit 868f4a0)
======================================================================

``make signoff SIGNOFF_JOBS=5`` from a fresh clone at commit 868f4a0, whose ECO configuration is that of cbfd8d0. Its first start stopped at the cone classification, because the solver's Python package (tests/requirements.txt) was not installed on the machine after its restart. With the package installed, ``make signoff`` was started again in the same clone. It emptied the build folder, rebuilt release 1.0's database in 13 minutes (DEF sha256 77a63e04..., equal to rt-10's), applied the ECO in 17 minutes (DEF sha256 11f9e1b9..., equal to eco-10's), streamed the GDS and ran ``signoff run signoff/pjd_eco.toml -j 5 --record`` under version 1.6d, then the own checks on the ECO database and each own check on its bad input. Sign-off took 2 h 23 min, with at most 38 GB of the machine in use:

::

  PASS  bench        16 of 16 items passed, 167 s
        note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
  PASS  slack        36 of 36 items passed, 1536 s
  PASS  frozen       6 of 6 items passed, 1958 s
        note: placement: frozen.except allows 192 changes
        note: clock_tree: frozen.except allows 93 changes
  PASS  ir           2 of 2 items passed, 4080 s
  PASS  drc          3 of 3 items passed, 4944 s
  PASS  lvs          11 of 11 items passed, 6870 s
  PASS  rtl          7 of 7 items passed, 8302 s
        note: not a full proof: 2722 of 84150 compare points rest on 20000 random cycles
  OPEN  equiv        5 of 6 items passed, 8591 s
        error registers: 99 of 27152 registers' next states are undecided: u_lane_gen[0].u_lane.done_q, ...
  PASS  goals        7 of 7 items passed, 0 s
  figures: ... cell_area_um2=3.6636e+06 wire_length_um=1.2439e+07 power_mw=146.71 period_ns=8
           setup_slack_ns=0.31672 hold_slack_ns=0.076308 ...
  SIGNOFF OPEN pjd_eco (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record

=======================  =====================  =====================  ==========================
figure                   so-6 (release 1.0)     so-9 (eco-7)           so-13 (eco-10)
=======================  =====================  =====================  ==========================
setup, func, slow        +0.401 ns              +0.185 ns              +0.317 ns
hold, func, fast         +0.077 ns              +0.077 ns              +0.076 ns
static drop, worst rail  0.089%                 0.089%                 0.088% (VSS)
power, workload          146.0 mW               146.7 mW               146.7 mW
cell area                3,629,257 um2          3,666,266 um2          3,663,640 um2
wire length              12.05 m                12.49 m                12.44 m
coverage                 95.5% / 95.0%          95.6% / 95.3%          95.6% / 95.3%
mutants                  28 of 30, 17 of 20     28 of 30, 17 of 20     28 of 30, 17 of 20
frozen figures           -                      4,515 added, 936       3,370 added, 192 removed,
                                                removed, 7,971 nets    0 moved, 0 resized,
                                                rerouted               5,239 nets rerouted
goals (at most)          -                      -                      4,928, 192, 0, 0, 7,204
=======================  =====================  =====================  ==========================

Sign-off's worst setup path at slow is the ECO stage's: lane 0's ``len_q[0]`` to ``addr_q[30]``, +0.317 ns on sign-off's extraction with revision 0.1.3 of the cell views, where the stage and the delivered maximum-RC SPEF give -0.072 ns with the kit's revision 0.1.4 (integration notes, Timing correlation). Hold is set by ``s_axil_awaddr[5]`` at the fast corner, as in release 1.0.

equiv leaves 99 registers undecided, where so-8 left 64 on eco-7: the same 64, ``rest_q[0]`` of every lane, ``tail_q[0]`` of lanes 0, 2 and 3, and 28 ``place_q`` bits of lane 2 (build/signoff/pjd_eco/equiv/points.txt). The ECO's own sweep proves all of them equal but 65 (the 64 and lane 2's ``tail_q[0]``) at 10,000 conflicts a node, so the 34 others are pairs that the sweep settles and sign-off's check, with five times the conflicts on a miter of the whole block, does not. signoff/pending's row gives the 99 since this run; so-13 itself ran with the row's earlier text, which named 64, and the item was open either way. rtl passed on the same layout. runs/signoff.csv holds so-13's figures under pjd_eco.

Own checks of so-13 on the ECO database, after sign-off (``make eco-checks`` and ``make eco-checks-fault`` inside ``make signoff``): the floorplan and scan targets (``--routed``: 8 chains of 3,388 to 3,392 flops, 97 clock gates with their test enables on the test port), the cell list, clocks at both corners (ctl_clk against core_clk -0.075 ns at slow and -0.099 ns at fast, within the flow's 0.1 ns; SRAM clock advance 0.921 to 0.983 ns at slow), hold buffers (0.402% of the cell area), the four-state reset check of the stitched netlist and the scan shift through all eight chains (64 of 64 bits each) passed. The ECO's equivalence proof passed its first step, the edits applied to release 1.0's placed netlist against the patched RTL (equivalent, registers matched freely), and failed its second, the routed netlist against that netlist register by register: the checker gave no answer, because lane 0's ``extra_q[0]`` register of the placed netlist had no partner in the routed one, where it was named ``eco_u_lane_gen[0].u_lane.u_decode.extra_q[0]$_DFF_PN0_``, and ``make eco-equiv`` failed. The checker's verdict and diagnosis lines are in tools/ (log excerpts, so-13).

The ECO stage had given lane 0's new ``extra_q[0]`` register, which follows the patched netlist, the prefix of its repair cells, so the register had no partner by name; sign-off's equiv reports the same register as only in the synthesized netlist. The failure stands for so-13. Commit b331deb keeps the name, as the frozen table's list of new cells already expected. The ECO stage run again with it in the working copy (eco-15, equal to eco-10 but for that name and its repair-cell count of 2,644) and the second step run on eco-15's routed netlist against so-13's first-step netlist proved them equal, register by register, in 11 s. No release run was made at that commit, and sign-off was not run on eco-15.

Each own check failed on its bad input as it must, eleven expected failures in all: the cell list (netlist and DEF), floorplan, clocks, hold buffers (over the limit, unknown cell), the flow gate, the GDS merge, the four-state reset check (an open reset, ``s_axil_bvalid`` unknown), the scan shift (a broken link) and the ECO's equivalence proof (a swapped gate before ``u_regs``). The whole ``make signoff`` took 3 h 58 min and ended with make's error status, from sign-off's OPEN verdict and the failed proof.

so-14: release 1.0 at commit 868f4a0, not ended
===============================================

``make signoff-1.0 SIGNOFF_RELEASE=1 SIGNOFF_JOBS=4`` from a fresh clone at commit 868f4a0 was started after so-13's sign-off had ended, beside so-13's own checks and then CI. It rebuilt release 1.0's layout from an empty build folder and ran ``signoff run signoff/pjd.toml -j 4 --release`` under version 1.6d. When this record was written, 115 minutes into the command, it had passed lock, design, size, bench, structure, placement, macros, antenna, grid, crossings, coverage, electrical, parasitics, corners, slack, lvs, power, exceptions, constrained, clocks and sdc, with frozen and rebuilt not applicable, and was still running ir, drc, gatesim, routing, mutants, rtl and equiv. It has no verdict, and none is recorded; the own checks of its recipe had not started.

CI at commit a44a923
====================

``.ci/run`` from a fresh clone at commit a44a923, with an empty environment (``env -i`` with only PATH) and no home folder, passed in 49 min 29 s, beside so-14's sign-off with four jobs. Steps, from the CI's own times file:

::

  flow synth                               95 s  passed  started at 5 s
  equivalence of the placed netlist       259 s  passed  started at 233 s
  sign-off early on the placed DEF        516 s  passed  started at 233 s
  flow route                              451 s  passed  started at 624 s
  equivalence on a swapped gate            39 s  passed  started at 1078 s
  sign-off front end                     1252 s  passed  started at 0 s
  ECO sign-off front end                 1356 s  passed  started at 1 s
  ECO stage                              1169 s  passed  started at 1192 s
  sign-off early on the ECO's DEF         599 s  passed  started at 2361 s
  wall clock                             2960 s  passed
  ci: every step passed

The longest path runs through the flow to release 1.0's last stage (1,192 s), the ECO's stage (1,169 s, of which the cone classification by proof is about 7.5 minutes and the stage's corner extractions several more) and the early sign-off on the ECO's DEF (599 s). It is over the 30 minutes aimed at; CI at commit cc2f079, before the classification by proof and the corner extractions, took 16 min 28 s. The time on an idle machine at a44a923 was not measured.

so-15: make signoff of release 1.1 from a fresh clone (commit a55f432)
======================================================================

``make signoff SIGNOFF_JOBS=5`` from a fresh clone at commit a55f432, which holds the ECO stage's fix of the new register's name (b331deb) and otherwise the ECO configuration of so-13. It rebuilt release 1.0's database from an empty build folder in 17 minutes (DEF sha256 77a63e04..., equal to rt-10's), derived the ECO's edits in 15 minutes (12 of them in SAT sweeping) and applied them in 5 (DEF sha256 72635d96..., equal to eco-15's), streamed the GDS and ran ``signoff run signoff/pjd_eco.toml -j 5 --record`` under version 1.6d, then the own checks on the ECO database and each own check on its bad input. Sign-off took 2 h 11 min, with at most 41.0 GB of the machine in use (nothing else ran then). The whole command took 3 h 54 min and ended with status 0: sign-off's OPEN verdict exits 0, and every own check passed.

::

  PASS  bench        16 of 16 items passed, 168 s
        note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow
  PASS  slack        36 of 36 items passed, 1334 s
  PASS  frozen       6 of 6 items passed, 1734 s
        note: placement: frozen.except allows 192 changes
        note: clock_tree: frozen.except allows 93 changes
  PASS  lvs          11 of 11 items passed, 3891 s
  PASS  drc          3 of 3 items passed, 4242 s
  PASS  ir           2 of 2 items passed, 4490 s
  PASS  mutants      2 of 2 items passed, 6001 s
  PASS  rtl          7 of 7 items passed, 7809 s
        note: not a full proof: 2707 of 84153 compare points rest on 20000 random cycles
  OPEN  equiv        5 of 6 items passed, 7821 s
        error registers: 83 of 27153 registers' next states are undecided: u_lane_gen[0].u_lane.done_q, ...
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF OPEN pjd_eco (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record

Every figure equals so-13's: setup +0.317 ns at slow and hold +0.076 ns at fast, 146.7 mW, static drop 0.088%, cell area 3,663,640 um2, wire length 12.44 m, coverage 95.6% and 95.3%, mutants 28 of 30 and 17 of 20, and the frozen figures 3,370 cells added, 192 removed, none moved or resized, 5,239 nets rerouted. runs/signoff.csv was written again unchanged.

equiv now pairs lane 0's ``extra_q[0]``, which so-13 reported as only in the synthesized netlist, and leaves 83 registers undecided where so-13 left 99 (build/signoff/pjd_eco/equiv/points.txt): ``done_q``, ``err_q``, ``halted_q``, ``phase_q[1:0]``, ``rest_q[5:0]`` and ``tail_q[6:1]`` of every lane, ``tail_q[0]`` of lanes 0, 2 and 3, and 12 ``place_q`` bits of lane 2 (``place_q[110:100]`` and ``place_q[63]``), where so-13 had 28. The layouts differ only in that register's name, so the 16 bits are settled or not by the check's search itself. The ECO's own sweep leaves 65 of the 83 undecided. signoff/pending's row gives the 83 since this run; so-15 ran with the row's earlier text, and the item was open either way.

Own checks on the ECO database (``make eco-checks``): floorplan and scan targets, cell list, clocks at both corners (ctl_clk against core_clk -0.075 ns at slow and -0.099 ns at fast; SRAM clock advance 0.921 to 0.983 ns at slow), hold buffers, the four-state reset check of the stitched netlist and the scan shift through all eight chains passed. The ECO's equivalence proof passed both steps: the edits applied to release 1.0's placed netlist against the patched RTL (equivalent, registers matched freely, 45 minutes), and the routed netlist against that netlist, register by register (equivalent, 11 s). The checker's verdicts are in tools/ (log excerpts, so-15). Each own check then failed on its bad input as it must, eleven expected failures, as in so-13.

so-16: release 1.0 at commit a55f432, not ended
===============================================

``make signoff-1.0 SIGNOFF_RELEASE=1 SIGNOFF_JOBS=6`` from a fresh clone at commit a55f432, so-15's commit, was started once so-15's sign-off had ended and CI at cfcb8e5 had passed (a start two minutes earlier was stopped so that CI would not share the machine's memory with a sign-off run). It rebuilt release 1.0's layout from an empty build folder in 18 minutes (DEF sha256 77a63e04..., equal to rt-10's) and ran ``signoff run signoff/pjd.toml -j 6 --release`` under version 1.6d. When this record was written, 66 minutes into sign-off, it had passed lock, design, size, bench, placement, structure, grid, antenna, coverage, crossings, macros, electrical, parasitics, corners, slack, power, exceptions, constrained, clocks and sdc, with frozen and rebuilt not applicable, and was still running lvs, drc, ir, gatesim, routing, mutants, rtl and equiv. It was stopped there, 68 minutes into sign-off, so that the session could end between runs, since the rest would have taken about another hour. It gives no verdict, and none is recorded. The last complete run of release 1.0 is so-10 at commit 6cd0bac (PASS).

so-17: release 1.0 at commit a55f432
====================================

``make signoff-1.0 SIGNOFF_RELEASE=1 SIGNOFF_JOBS=6`` from a fresh clone at commit a55f432, so-15's commit, with no other sign-off run on the machine (trials of the ECO stage, each under 4 GB, ran beside it in the working copy). It rebuilt release 1.0's layout from an empty build folder in 9 minutes (DEF sha256 77a63e04..., equal to rt-10's), streamed the GDS, ran ``signoff run signoff/pjd.toml -j 6 --release`` under version 1.6d (66 minutes, its last check rtl ending at 3,963 s), then the own checks and each own check on its bad input. The whole command took 1 h 18 min and ended with status 0; the highest memory use sampled on the machine was 39.2 GB of 47 GB. Verdict and excerpts:

::

  PASS  slack        36 of 36 items passed, 760 s
  PASS  lvs          11 of 11 items passed, 2155 s
  PASS  equiv        6 of 6 items passed, 2216 s
  PASS  drc          3 of 3 items passed, 2585 s
  PASS  mutants      2 of 2 items passed, 3035 s
  PASS  rtl          7 of 7 items passed, 3963 s
  SIGNOFF PASS pjd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal so-6's and so-10's: setup +0.401 ns at slow, hold +0.077 ns at fast, 146.02 mW, 190,040 cells after synthesis, 64 cycles a block. The rtl check again rests 2,694 of 83,913 compare points on random cycles. The own checks passed: floorplan and scan targets, the cell list, clocks, hold buffers, the four-state reset check, the scan shift and the two-step equivalence proof (both steps equivalent). Each own check then failed on its bad input as it must, eleven expected failures. This is release 1.0's run at release 1.1's run commit that so-14 and so-16 did not complete.

so-18: release 1.1 with the closing step, in the working copy
=============================================================

``signoff run signoff/pjd_eco.toml -j 5 --out build/signoff_w16`` in the working copy on eco-16 (runs/eco.rst), with nothing else of its size running. It is not a release run: the build folder was not emptied, release 1.0's database came from so-17's build (DEF equal to rt-10's), the ECO stage ran by hand in the working copy with the committed edits, and the run gave no ``--record``. It took 1 h 29 min, with at most 22.2 GB held by the command. Verdict and excerpts:

::

  PASS  frozen       6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  lvs          11 of 11 items passed, 2307 s
  PASS  drc          3 of 3 items passed
  PASS  rtl          7 of 7 items passed, 4634 s
  OPEN  equiv        5 of 6 items passed, 5299 s
        error registers: 64 of 27153 registers' next states are undecided: u_lane_gen[0].u_lane.done_q, ...
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF OPEN pjd_eco (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults

Figures: setup +0.349 ns at slow, hold +0.076 ns at fast, 146.71 mW, static drop 0.076% on VDD and 0.088% on VSS; goals: 3,370 cells added (at most 4,928), 192 removed (192), none resized or moved, 5,245 nets rerouted (7,204); coverage 95.6% lines and 95.3% branches; mutants 28 of 30 and 17 of 20. The rtl check rests 2,672 of 84,153 compare points on random cycles. equiv left 64 registers undecided where so-15 left 83 on eco-15, the same kinds of register. The own checks of ``make signoff`` were not run on eco-16 beyond the project's equivalence proof of its routed netlist against eco-15's (equivalent, register by register) and the hand-off checks (runs/handoff.rst).

CI at commit cfcb8e5
====================

CI now takes the ECO's edits from their committed copy (eco/edits) where the SHA-256 of every file that they are derived from is unchanged, instead of deriving them again, and runs the ECO's early sign-off beside the ECO's routing rather than after it. ``make signoff`` still derives the edits and stops where the committed copy differs. so-15, started from the commit before this change, derived edits and a cone report byte for byte equal to the committed copy.

A first start at commit a699f09 was stopped after two minutes, because the locked limits had not been put beside the clone and the lock check read N/A. The second, at the same commit, failed at the ECO's edits after 1,119 s, because the change had dropped the rule that checks the frozen table (``No rule to make target 'build/eco/pnr/frozen.ok'``). With the rule back, the step run by hand in that build showed a second fault: make hands its command-line variables to the stage script, which reads ``ECO_EDITS`` as the path of the edits, so the choice is now named ``ECO_EDITS_FROM`` (commit cfcb8e5).

``.ci/run`` from a fresh clone at commit cfcb8e5, with an empty environment (``env -i`` with only PATH) and no home folder, then passed in 27 min 6 s (1,626 s, the wall-clock line 1,617 s), beside the own checks of so-15 (the ECO's equivalence proof). Steps, from the CI's own times file:

::

  flow synth                               82 s  passed  started at 5 s
  equivalence of the placed netlist       299 s  passed  started at 195 s
  flow cts                                406 s  passed  started at 195 s
  sign-off early on the placed DEF        586 s  passed  started at 195 s
  flow route                              511 s  passed  started at 601 s
  flow eco                                 65 s  passed  started at 1157 s
  ECO edits                                48 s  passed  started at 1222 s
  sign-off front end                     1341 s  passed  started at 0 s
  ECO sign-off front end                 1410 s  passed  started at 1 s
  ECO stage                               175 s  passed  started at 1270 s
  sign-off early on the ECO's DEF         347 s  passed  started at 1270 s
  wall clock                             1617 s  passed
  ci: every step passed

The longest path is now the flow to release 1.0's last stage (1,222 s), the ECO's edits applied (48 s) and the ECO's early sign-off with four jobs (347 s). The ECO's routed DEF that CI built equals so-15's byte for byte (sha256 72635d96...). ``make eco-edits-fault`` in the same build, which changes one hash of a copy of the committed inputs, stopped the stage with ``the edits in build/eco/checks/faults/edits/copy were derived from other inputs`` as it must. The time on an idle machine was not measured.

CI at commit c926e53
====================

``.ci/run`` from a fresh clone at commit c926e53 (the ECO stage with its closing step), with an empty environment (``env -i`` with only PATH) and no home folder, passed in 17 min 22 s (1,042 s, the wall-clock line 1,037 s), with nothing else running on the machine. A first start with the system's own Python on PATH stopped after 4 s, at the Python packages, because that interpreter is externally managed; the run that passed had the same PATH as the earlier CI runs. Its ECO stage ran the closing step (9 loads moved in two rounds, 0 release cells away from their places) and wrote a DEF equal to eco-16's (sha256 86a90b3c...). Steps, from the CI's own times file:

::

  ECO sources                               0 s  passed  started at 0 s
  flow lib                                  2 s  passed  started at 0 s
  cell-list check on bad inputs             1 s  passed  started at 2 s
  model tests                              12 s  passed  started at 0 s
  flow synth                               33 s  passed  started at 2 s
  x check                                   2 s  passed  started at 35 s
  x check on an open reset                  3 s  passed  started at 35 s
  flow floorplan                            3 s  passed  started at 35 s
  ECO synthesis                            41 s  passed  started at 35 s
  flow place                               44 s  passed  started at 38 s
  floorplan check                          14 s  passed  started at 82 s
  equivalence of the placed netlist       120 s  passed  started at 82 s
  flow cts                                169 s  passed  started at 82 s
  sign-off early on the placed DEF        309 s  passed  started at 82 s
  flow route                              205 s  passed  started at 251 s
  netlists of the layout                    2 s  passed  started at 456 s
  cell-list check of the layout             3 s  passed  started at 456 s
  equivalence of the last netlist          12 s  passed  started at 458 s
  scan shift                               15 s  passed  started at 458 s
  scan shift on a broken link              17 s  passed  started at 458 s
  equivalence on a swapped gate            23 s  passed  started at 458 s
  flow finish                              24 s  passed  started at 458 s
  flow eco                                 40 s  passed  started at 482 s
  ECO edits                                26 s  passed  started at 522 s
  ECO stage                               151 s  passed  started at 548 s
  sign-off early on the ECO's DEF         208 s  passed  started at 548 s
  sign-off front end                     1020 s  passed  started at 0 s
  ECO sign-off front end                 1037 s  passed  started at 0 s
  ECO sources                               0 s  passed  started at 0 s
  flow lib                                  2 s  passed  started at 0 s
  cell-list check on bad inputs             1 s  passed  started at 2 s
  model tests                              12 s  passed  started at 0 s
  flow synth                               33 s  passed  started at 2 s
  x check                                   2 s  passed  started at 35 s
  x check on an open reset                  3 s  passed  started at 35 s
  flow floorplan                            3 s  passed  started at 35 s
  ECO synthesis                            41 s  passed  started at 35 s
  flow place                               44 s  passed  started at 38 s
  floorplan check                          14 s  passed  started at 82 s
  equivalence of the placed netlist       120 s  passed  started at 82 s
  flow cts                                169 s  passed  started at 82 s
  sign-off early on the placed DEF        309 s  passed  started at 82 s
  flow route                              205 s  passed  started at 251 s
  netlists of the layout                    2 s  passed  started at 456 s
  cell-list check of the layout             3 s  passed  started at 456 s
  equivalence of the last netlist          12 s  passed  started at 458 s
  scan shift                               15 s  passed  started at 458 s
  scan shift on a broken link              17 s  passed  started at 458 s
  equivalence on a swapped gate            23 s  passed  started at 458 s
  flow finish                              24 s  passed  started at 458 s
  flow eco                                 40 s  passed  started at 482 s
  ECO edits                                26 s  passed  started at 522 s
  ECO stage                               151 s  passed  started at 548 s
  sign-off early on the ECO's DEF         208 s  passed  started at 548 s
  sign-off front end                     1020 s  passed  started at 0 s
  ECO sign-off front end                 1037 s  passed  started at 0 s
  wall clock                             1037 s  passed

