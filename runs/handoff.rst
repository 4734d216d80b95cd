==============
Hand-off views
==============

The hand-off views were written from the routed database of layout run rt-9 (``build/pnr/8_eco.odb`` with its DEF, netlist and SPEF). The flow built rt-9 at commit 65c4f44 from the same inputs as rt-8, the layout that sign-off run so-5 passed, and its stage figures are those of rt-8 (+0.26 ns setup at the slow corner, +0.06 ns hold at the fast one). The views and the checks below were made by the hand-off scripts of the commit that adds this record:

::

  make handoff               # 43 s, writes build/handoff
  make check-handoff         # 92 s, writes build/handoff/checks (lef.txt, timing.txt)
  make check-handoff-fault   # 92 s, four faulty copies of the abstract

Every figure below comes from ``build/handoff/checks/lef.txt`` and ``timing.txt`` of that run, except two that are marked as read by hand, so the record is brought up to date on another database by running the same targets and copying the tables again. Slack is in ns, at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, on the flow's extraction.

Release 1.0
===========

The views of release 1.0 were written by the same targets from the database of layout run rt-10, which ``make signoff SIGNOFF_RELEASE=1`` built from a fresh clone at commit 0c31498 and sign-off run so-6 passed at its release bars. rt-10's routed DEF and netlist are byte for byte those of rt-9. ``make handoff``, ``make check-handoff`` and ``make check-handoff-fault`` passed on it, and the check reports ``checks/timing.txt`` and ``checks/lef.txt`` are identical to those of rt-9, so every table below holds for the release. The four faulty abstracts failed for their own reasons again. The cell-list result of the release views:

::

  421081 instances of 50 masters in build/pnr/8_eco.def
  PASS: every master is on the approved list

The GDS of rt-10 has the size of rt-9's stream and differs from it in 1,596 bytes, all in the date fields of the library and cell headers (``cmp -l``), so only its write time differs. The views are not committed. ``manifest.txt`` in the hand-off folder holds the SHA-256 of each delivered file.

Views
=====

Each view is written in a timer session of its own corner, because a timing model written with several corners loaded takes the slow corner's delays.

============================================  ==============================================================
file                                          content
============================================  ==============================================================
``pjd.gds``                                   the layout as the flow streamed it (``build/pnr/pjd.gds``)
``pjd.lef``                                   abstract: pins as routed, Metal1 to TopMetal1 obstructed over the die
``pjd_slow_1p08V_125C.lib``                   timing model of the functional mode, slow corner
``pjd_fast_1p32V_m40C.lib``                   timing model of the functional mode, fast corner
``pjd.v``                                     routed netlist without fill cells
``pjd.spef``                                  parasitics of the flow's single extraction, used at both corners
``pjd_func_*.sdc``, ``pjd_shift_*.sdc``       constraints of each mode, one file a corner, port delays as numbers
``cell_list_check.txt``                       cell-list check of the routed DEF
``manifest.txt``                              SHA-256 of every file above
============================================  ==============================================================

The flow extracts once, with the platform's rules at their nominal values, and times both corners on that extraction. The delivered SPEF is that file. Sign-off extracts again with maximum RC at the slow corner and minimum RC at the fast one, and those files are not delivered.

Constraints
===========

The constraints of each mode set port budgets against the mean clock arrival at the registers through the sign-off timing procedure ``at_mean_arrival``, which returns a register clock pin near the mean as ``-reference_pin``. A chip's timer has neither the procedure nor that pin. ``scripts/handoff_sdc.tcl`` reads each mode's constraints on the routed block, writes them back with ``write_sdc`` and replaces every reference pin by its clock latency: an input's ``-max`` and an output's ``-min`` take the late arrival, the other two the early one, as the timer does. The latency of the reference pin differs between the corners (core_clk 2.2136 and 2.5118 ns early and late at slow, 1.0238 and 1.1672 ns at fast), so one file serves one mode at one corner. The first lines of each file name the reference pins and their latencies.

The block was then timed with each mode's own constraints and, in the columns marked (del.), with the delivered ones. The port columns give the worst slack of the input and output port paths, and the last column the largest loss of an output port:

=====  ======  =======  =======  ======  ======  =========  ======  ========  ========  =======  =======  =========  ========  ========  =======  =======
mode   corner  setup    (del.)   hold    (del.)  endpoints  (del.)  in setup  (del.)    in hold  (del.)   out setup  (del.)    out hold  (del.)   out gap
=====  ======  =======  =======  ======  ======  =========  ======  ========  ========  =======  =======  =========  ========  ========  =======  =======
func   slow    0.2648   0.2648   0.2038  0.2038  81494      81490   +1.0190   +1.0190   +0.2038  +0.2038  +2.1209    +2.0458   +0.4411   +0.2679  0.2613
func   fast    2.5864   2.5864   0.0577  0.0577  81494      81490   +2.5864   +2.5864   +0.0577  +0.0577  +3.0918    +3.0343   +0.1089   +0.0583  0.1108
shift  slow    23.7589  23.7589  0.2038  0.2038  55113      55113   +23.7589  +23.7589  +0.2038  +0.2038  +24.9356   +24.8605  +0.4411   +0.2681  0.2614
shift  fast    26.1027  26.1027  0.0577  0.0577  55113      55113   +26.1027  +26.1027  +0.0577  +0.0577  +26.6121   +26.5428  +0.1089   +0.0583  0.1108
=====  ======  =======  =======  ======  ======  =========  ======  ========  ========  =======  =======  =========  ========  ========  =======  =======

Worst setup and hold slack and the violation counts agree in every mode and corner, and every input port keeps its slack to 0.1 ps. Note that the worst hold of the functional mode is an input port path at both corners. Two differences remain:

- Four endpoints fewer in the functional mode. They are the inputs ``s_axil_wstrb[3:0]``, which drive nothing. The timer counts an unloaded input as an endpoint only while its delay refers to a pin inside the block, and no check is made at it in either case.
- Output ports lose up to 0.261 ns at slow and 0.111 ns at fast. With a reference pin, the launch clock and the output's capture clock share part of the block's tree, and the timer takes back the early-late difference of that common part. A latency written as a number has no clock path, so no credit is given. The delivered files are therefore never more optimistic than the mode's own, and ``check-handoff`` fails an output whose loss exceeds the early-late spread of its reference pin.

Once, by hand, the comparison was given a copy of the slow functional file whose port delays left out the latency, so that the budgets counted from the ideal clock edge. It failed, as it must, with 8 checks failed:

::

  FAIL  constraints func slow: worst setup 0.2648 own, -0.1678 delivered
  FAIL  constraints func slow: worst hold 0.2038 own, -1.9536 delivered

Liberty
=======

``scripts/handoff_timing.tcl`` builds a wrapper with the block's ports around one instance of ``pjd``, links it against the delivered Liberty and abstract, reads the delivered functional constraints and reports every port's slack. The block's own port slacks come from the routed database with the same constraints and corner:

======  ======  ===========  =======  ==========  =======  =====  ===========
corner  ports   setup block  model    hold block  model    timed  largest gap
======  ======  ===========  =======  ==========  =======  =====  ===========
slow    input   +1.0190      +1.0204  +0.2038     +0.1903  137    0.0164
slow    output  +2.0458      +2.0432  +0.2679     +0.2803  178
fast    input   +2.5864      +2.5872  +0.0577     +0.0457  137    0.0137
fast    output  +3.0343      +3.0331  +0.0583     +0.0691  178
======  ======  ===========  =======  ==========  =======  =====  ===========

The same 315 of the 343 data ports carry slack in both, and all but the resets agree within 0.017 ns. The largest gap, at ``s_axil_rdata[21]``, is mostly in the buf_4 driver that the constraints put on ctl_clk. Path reports of that port, read by hand, show it. In the block the buf_4 sees the extracted port net and the clock edge passes it at 0.1034 ns. In the wrapper it sees the model's pin capacitance (0.086 pF) as one lumped load and takes 0.1147 ns. The 22 outputs that the block ties low have no arcs in the model and no slack in the block.

The reset inputs differ by design. The block bounds them by ``set_max_delay -ignore_clock_latency 8.0`` to the first synchronizer stage, and the model's setup arc counts from the clock pin, so it carries the clock latency to that stage:

::

  not compared, bounded without clock latency in the block: core_rst_n setup +5.6148 block, +7.7774 model
  not compared, bounded without clock latency in the block: ctl_rst_n setup +6.9467 block, +9.0163 model

The model thus overstates the setup slack of the reset pins by about the clock latency (2.16 ns at slow), and the block's own figures above stand for them.

The models were written from the delivered constraints without their ``set_driving_cell`` lines, so that every arc counts from the pin where the chip's own driver takes over. A model written in the same way with the driving cells differs in 0 of 23,660 lines at slow and 0 of 23,897 at fast. The model's arcs are tables over the pin's transition and hold no driver delay of their own, so the choice changes nothing with this timer and stays right with one that would count the driver.

Clock insertion
===============

The model's ``min_clock_tree_path`` and ``max_clock_tree_path`` at zero transition equal the earliest and latest clock pin of the block from an ideal edge at the port, without derates. With the buf_4 drivers and 5% derates of the constraints, and midway between early and late, the same pins give the figures of the clock report (``scripts/clock_report.tcl``, as ``make check-clocks``):

======  ========  ========  ======  =================  =============  ============  ===================================================
corner  clock     pin       model   block, ideal edge  block, driven  clock report  clock pin
======  ========  ========  ======  =================  =============  ============  ===================================================
slow    core_clk  earliest  1.3154  1.3154             1.3828         1.383         u_lane_gen[2].u_lane.u_ckpt.u_ram/A_CLK
slow    core_clk  latest    2.5269  2.5269             2.5664         2.566         u_lane_gen[1].u_lane.u_ckpt.rdata[43]$_DFFE_PP_/CLK
slow    ctl_clk   earliest  2.0862  2.0862             2.2807         2.281         u_regs.w_data_q[28]$_DFFE_PN0P_/CLK
slow    ctl_clk   latest    2.1328  2.1328             2.2994         2.299         u_regs.aw_full_q$_DFFE_PN0P_/CLK
fast    core_clk  earliest  0.5809  0.5810             0.6080         0.608         u_lane_gen[2].u_lane.u_ckpt.u_ram/A_CLK
fast    core_clk  latest    1.1772  1.1772             1.1852         1.185         u_lane_gen[1].u_lane.u_ckpt.rdata[43]$_DFFE_PP_/CLK
fast    ctl_clk   earliest  0.9145  0.9145             0.9850         0.985         u_regs.arready_q$_DFF_PN0_/CLK
fast    ctl_clk   latest    0.9508  0.9508             1.0034         1.003         u_regs.src_addr_q[17]$_SDFFE_PP0P_/CLK
======  ========  ========  ======  =================  =============  ============  ===================================================

The earliest core_clk pin is an SRAM clock pin, which the tree clocks ahead of the registers. The step from the ideal edge to the driven figures is the port driver's delay and its slower edge at the first clock buffer. It is largest on ctl_clk (0.19 ns at slow), whose port net carries 0.086 pF against 0.021 pF on core_clk. The clock report's insertion figures therefore include a buf_4 at each clock pin, and the model's do not.

Abstract
========

The abstract is written with every layer that the block uses obstructed over the whole outline, so the chip crosses the block on TopMetal2 alone. ``scripts/check_handoff_lef.py`` compares it with the routed DEF. Each wire point, via, cell corner and SRAM outline of the layout (11,161,039 points) must lie inside an obstruction or pin of its layer.

::

  pass  size: LEF 3225.120 x 2154.600 um, die 3225.120 x 2154.600 um
  pass  pin names: 345 in the LEF, 345 in the DEF
  pass  pin edge: 345 of 345 as in the DEF
        pins by edge: north 224, south 20, west 101; by layer: Metal2 244, Metal3 101
  pass  supply VDD: USE POWER, 42 shapes on TopMetal1 in the LEF, 42 on TopMetal1 in the DEF
  pass  supply VSS: USE GROUND, 43 shapes on TopMetal1 in the LEF, 43 on TopMetal1 in the DEF
  pass  free TopMetal2: 0 LEF shapes, 0 points of the layout
  pass  obstruction Metal2: 1 rectangles, 4182981 points of the layout, 0 outside
  pass  obstruction TopMetal1: 1 rectangles, 21838 points of the layout, 0 outside
  pass  abstract: 0 checks failed, 421081 instances and 11161039 points read

Directions, layers and shapes of all pins, and obstructions on Metal1, Metal3, Metal4 and Metal5, passed as well. ``check-handoff-fault`` writes four copies of the abstract with one fault each (``tests/handoff/bad_lef.py``), and each fails for its own reason:

::

  FAIL  pin edge: 344 of 345 as in the DEF; m_axi_araddr[0] on south against north
  FAIL  free TopMetal2: 1 LEF shapes, 0 points of the layout
  FAIL  obstruction Metal5: 1 rectangles, 363430 points of the layout, 167960 outside, first at (2440.740, 1049.200)
  FAIL  supply VSS: USE GROUND, 42 shapes on TopMetal1 in the LEF, 43 on TopMetal1 in the DEF

Netlist and cell list
=====================

The delivered netlist was linked against the restricted library and the SRAM views at each corner, and timed with the delivered SPEF and functional constraints:

======  ================  =======  ============  =======  ===========  =======  ================  =======
corner  instances, block  netlist  setup, block  netlist  hold, block  netlist  endpoints, block  netlist
======  ================  =======  ============  =======  ===========  =======  ================  =======
slow    218239            218239   0.2648        0.2648   0.2038       0.2038   81490             81490
fast    218239            218239   2.5864        2.5864   0.0577       0.0577   81490             81490
======  ================  =======  ============  =======  ===========  =======  ================  =======

The routed block holds 421,081 instances, of which 202,842 are fill cells that the netlist leaves out. The cell-list check passed on the routed DEF (421,081 instances of 50 masters) and on the delivered netlist (218,239 instances of 46 masters).

Not checked
===========

- The GDS is the flow's stream of rt-9, copied unchanged. It was not compared with the rt-8 stream that so-5 passed, and DRC and LVS were not run again on it.
- The delivered timing rests on the flow's nominal extraction, not on sign-off's corner extractions, so its slack differs from so-5's (which reported +0.401 ns setup at slow on rt-8).
- The abstract was not placed in a chip. Whether the chip's grid can drop TopVia2 onto the supply straps through the TopMetal1 obstruction, and whether the router reaches the pins through the obstructions at the edge, were not tried. The antenna figures in the abstract were not checked.
- The model covers the functional mode only. No typical-corner views were written.
- The model's arcs were compared through the port slacks of one set of constraints, not arc by arc, and not at other port transitions or loads.
