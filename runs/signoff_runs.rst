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
