==============
Hand-off views
==============

The hand-off views were written from the routed database of layout run rt-9 (``build/pnr/8_eco.odb`` with its DEF, netlist and SPEF). The flow built rt-9 at commit 65c4f44 from the same inputs as rt-8, the layout that sign-off run so-5 passed, and its stage figures are those of rt-8 (+0.26 ns setup at the slow corner, +0.06 ns hold at the fast one). The views and the checks below were made by the hand-off scripts of the commit that adds this record:

::

  make handoff               # 43 s, writes build/handoff
  make check-handoff         # 92 s, writes build/handoff/checks (lef.txt, timing.txt)
  make check-handoff-fault   # 92 s, four faulty copies of the abstract

Every figure in the sections from Constraints to Netlist and cell list comes from ``build/handoff/checks/lef.txt`` and ``timing.txt`` of that run, the hand-off of rt-9, except two that are marked as read by hand, so the record is brought up to date on another database by running the same targets and copying the tables again. Slack is in ns, at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, on the flow's extraction.

Release 1.0
===========

The views of release 1.0 were written by the same targets from the database of layout run rt-10, which ``make signoff SIGNOFF_RELEASE=1`` built from a fresh clone at commit 0c31498 and sign-off run so-6 passed at its release bars. rt-10's routed DEF and netlist are byte for byte those of rt-9. ``make handoff``, ``make check-handoff`` and ``make check-handoff-fault`` passed on it, and the check reports ``checks/timing.txt`` and ``checks/lef.txt`` are identical to those of rt-9, so every table of the hand-off of rt-9 holds for the release as first handed off, on the flow's extraction. The views of release 1.0 now carry the parasitics of the two sign-off corners instead (see Two-corner parasitics). The four faulty abstracts failed for their own reasons again. The cell-list result of the release views:

::

  421081 instances of 50 masters in build/pnr/8_eco.def
  PASS: every master is on the approved list

The GDS of rt-10 has the size of rt-9's stream and differs from it in 1,596 bytes, all in the date fields of the library and cell headers (``cmp -l``), so only its write time differs. The views are not committed. ``manifest.txt`` in the hand-off folder holds the SHA-256 of each delivered file.

Two-corner parasitics
=====================

The views now carry the parasitics of the two corners at which the block is signed off, in place of the flow's nominal SPEF. ``flow/handoff_spef.tcl`` reads the routed database, sets the cut resistances on the technology layers (Cont 22.0 ohm, Via1 to Via4 20.0, TopVia1 4.0, TopVia2 2.2), and extracts once with the kit's OpenRCX rules (model 0), as sign-off does. The rules are nominal only, so the slow corner's file is that extraction with a capacitance unit of 1.12 pF (maximum RC), and the fast corner's with 0.88 pF (minimum RC). The constraints and the Liberty model of each corner are then written on that corner's SPEF, and ``check-handoff`` times every view of a corner, the clock report included, on its own SPEF. ``scripts/check_handoff_spef.py`` checks each file's units against its corner, that the two files differ in the C_UNIT line alone, and that they hold the nets of the layout's own SPEF.

The layout is taken from ``HANDOFF_LAYOUT``, the path of its database without the extension (``build/pnr/8_eco`` by default). The DEF, netlist and the layout's own SPEF are found beside it, and the GDS is ``pjd.gds`` in the same folder. The targets read the layout as it stands and never rebuild it, and ``check-handoff`` stops when the views were written from another layout.

The hand-off of rt-10 with the two corners was made by the targets of the commit that adds this section, on release 1.0's database (``build/pnr``, whose DEF so-6 read), with four router threads. All three targets passed:

::

  make handoff               # 45 s
  make check-handoff         # 110 s
  make check-handoff-fault   # 93 s, four faulty abstracts and two faulty pairs of SPEFs

Sign-off's own SPEFs of so-6, extracted from the same layout, were compared with the delivered ones by ``scripts/check_handoff_spef.py --reference``:

==============================  ==============  =============  ==========
figure                          hand-off rt-10  so-6           difference
==============================  ==============  =============  ==========
nets with parasitics            218,614         218,610        4
capacitance, maximum RC         2,123.04 pF     2,054.96 pF    +3.31%
capacitance, minimum RC         1,668.11 pF     1,614.61 pF    +3.31%
coupling, maximum RC            1,082.85 pF     542.94 pF      +99.4%
resistance                      38,088.6 kohm   38,269.3 kohm  -0.47%
``core_clk``, maximum RC        4.12 fF         3.90 fF        +5.7%
``ctl_clk``, maximum RC         90.10 fF        88.60 fF       +1.7%
``net9169``, maximum RC         514.81 fF       518.19 fF      -0.7%
``net12737``, maximum RC        507.25 fF       511.15 fF      -0.8%
==============================  ==============  =============  ==========

The so-6 totals equal the wire capacitance that so-6 reports at each corner. The four extra nets are the inputs ``s_axil_wstrb[3:0]``, which drive nothing and have no parasitics in sign-off's files. Net by net, the delivered capacitance is 1.083 times sign-off's at the median (1.014 at the tenth percentile, 1.263 at the ninetieth), and the four largest nets agree within 0.8%, so the difference is largest, in proportion, on small nets. The nominal extraction gives every net the capacitance of the flow's own SPEF of rt-10 (the resistance differs in 23 nets, by at most 2.5 ohm), because the flow's rules file and the kit's are identical, so the 3.3% is the difference between the router's extractor and sign-off's. The two split a net's capacitance between ground and its neighbours differently, and the timer grounds the couplings, so only the totals count for the figures below.

Read by hand with the same timer, the functional mode's worst setup at slow is +0.0373 ns on the delivered SPEF and +0.1543 ns on so-6's, and the worst hold at fast is +0.0565 ns on both. With its own timer, so-6 reported +0.401 ns and +0.077 ns.

The timing check on the two-corner views (slack in ns):

=====  ======  =======  =======  ======  ======  =======
mode   corner  setup    (del.)   hold    (del.)  out gap
=====  ======  =======  =======  ======  ======  =======
func   slow    0.0373   0.0373   0.2085  0.2085  0.2646
func   fast    2.6217   2.6217   0.0565  0.0562  0.1092
shift  slow    23.5654  23.5654  0.2085  0.2085  0.2646
shift  fast    26.1786  26.1786  0.0565  0.0562  0.1092
=====  ======  =======  =======  ======  ======  =======

At the fast corner the delivered constraints make an output port path the worst hold path (+0.0562 ns), since an output loses its common path credit. The check now accepts a delivered worst slack below the mode's own only where it is an output port path and the loss stays within the largest early-late spread of a reference pin. The Liberty models agree with the block within 0.0199 ns at slow and 0.0132 ns at fast, and overstate the setup slack of ``core_rst_n`` by 2.23 ns at slow. The netlist with the delivered SPEF gives the block's slacks at both corners, and the cell-list results are unchanged.

On maximum RC the clock report misses three of the tree's targets at slow, which ``check-clocks`` judges on the flow's extraction: ctl_clk against core_clk is -0.111 ns (target -0.10 to 0.10), and the clock pins of the checkpoint SRAMs of lanes 2 and 3 lead by 1.012 and 1.003 ns (target 0.90 to 1.00). ``check-handoff`` lists them as notes. The phase bounds of ctl_clk against core_clk, computed by hand with ``scripts/clock_phase.tcl`` on each corner's delivered SPEF, are 0.186 ns late and 0.182 ns early at fast, in both modes, against 0.204 and 0.171 ns on the flow's extraction of rt-9.

``check-handoff-fault`` also cuts both SPEFs after their first nets and gives the check two faulty pairs, which fail for their own reasons:

::

  FAIL  units slow: C_UNIT 1 PF, R_UNIT 1 OHM, capacitance at 1.12 of nominal in nominal_slow.spef
  FAIL  corners fast slow: 2 lines differ: line 12: *C_UNIT 0.88 PF; line 436966: 1 *365983:Q 1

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
``pjd_slow_1p08V_125C.spef``                  parasitics at maximum RC, slow corner
``pjd_fast_1p32V_m40C.spef``                  parasitics at minimum RC, fast corner
``pjd_func_*.sdc``, ``pjd_shift_*.sdc``       constraints of each mode, one file a corner, port delays as numbers
``cell_list_check.txt``                       cell-list check of the routed DEF
``manifest.txt``                              SHA-256 of every file above
============================================  ==============================================================

The hand-offs of rt-9 and of rt-10 before the two-corner parasitics delivered one SPEF (``pjd.spef``), the flow's nominal extraction, which served both corners.

Constraints
===========

The constraints of each mode set port budgets against the mean clock arrival at the registers through the sign-off timing procedure ``at_mean_arrival``, which returns a register clock pin near the mean as ``-reference_pin``. A chip's timer has neither the procedure nor that pin. ``scripts/handoff_sdc.tcl`` reads each mode's constraints on the routed block, writes them back with ``write_sdc`` and replaces every reference pin by its clock latency: an input's ``-max`` and an output's ``-min`` take the late arrival, the other two the early one, as the timer does. The latency of the reference pin differs between the corners (in the hand-off of rt-9, core_clk 2.2136 and 2.5118 ns early and late at slow, 1.0238 and 1.1672 ns at fast), so one file serves one mode at one corner. The first lines of each file name the reference pins and their latencies.

In the hand-off of rt-9 the block was then timed with each mode's own constraints and, in the columns marked (del.), with the delivered ones. The port columns give the worst slack of the input and output port paths, and the last column the largest loss of an output port:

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

``scripts/handoff_timing.tcl`` builds a wrapper with the block's ports around one instance of ``pjd``, links it against the delivered Liberty and abstract, reads the delivered functional constraints and reports every port's slack. The block's own port slacks come from the routed database with the same constraints and corner (hand-off of rt-9):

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

The model thus overstates the setup slack of the reset pins by about the clock latency (2.16 ns on ``core_rst_n`` at slow in the hand-off of rt-9), and the block's own figures above stand for them.

The models were written from the delivered constraints without their ``set_driving_cell`` lines, so that every arc counts from the pin where the chip's own driver takes over. In the hand-off of rt-9 a model written in the same way with the driving cells differs in 0 of 23,660 lines at slow and 0 of 23,897 at fast. The model's arcs are tables over the pin's transition and hold no driver delay of their own, so the choice changes nothing with this timer and stays right with one that would count the driver.

Clock insertion
===============

The model's ``min_clock_tree_path`` and ``max_clock_tree_path`` at zero transition equal the earliest and latest clock pin of the block from an ideal edge at the port, without derates. With the buf_4 drivers and 5% derates of the constraints, and midway between early and late, the same pins give the figures of the clock report (``scripts/clock_report.tcl``, as ``make check-clocks``). In the hand-off of rt-9:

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

The abstract is written with every layer that the block uses obstructed over the whole outline, so the chip crosses the block on TopMetal2 alone. ``scripts/check_handoff_lef.py`` compares it with the routed DEF. Each wire point, via, cell corner and SRAM outline of the layout (11,161,039 points in rt-9 and rt-10) must lie inside an obstruction or pin of its layer.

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

In the hand-off of rt-9 the delivered netlist was linked against the restricted library and the SRAM views at each corner, and timed with the delivered SPEF and functional constraints:

======  ================  =======  ============  =======  ===========  =======  ================  =======
corner  instances, block  netlist  setup, block  netlist  hold, block  netlist  endpoints, block  netlist
======  ================  =======  ============  =======  ===========  =======  ================  =======
slow    218239            218239   0.2648        0.2648   0.2038       0.2038   81490             81490
fast    218239            218239   2.5864        2.5864   0.0577       0.0577   81490             81490
======  ================  =======  ============  =======  ===========  =======  ================  =======

The routed block of rt-9 and rt-10 holds 421,081 instances, of which 202,842 are fill cells that the netlist leaves out. The cell-list check passed on the routed DEF (421,081 instances of 50 masters) and on the delivered netlist (218,239 instances of 46 masters).

Not checked
===========

- The GDS is the flow's stream of rt-9, copied unchanged. It was not compared with the rt-8 stream that so-5 passed, and DRC and LVS were not run again on it.
- The delivered timing rests on the hand-off's own extraction at the two corners, which holds 3.3% more capacitance than sign-off's (see Two-corner parasitics), and on the kit's cell Liberty, so its slack differs from so-6's (+0.401 ns setup at slow on rt-10). Timing correlation below accounts for the difference.
- The abstract was not placed in a chip. Whether the chip's grid can drop TopVia2 onto the supply straps through the TopMetal1 obstruction, and whether the router reaches the pins through the obstructions at the edge, were not tried. The antenna figures in the abstract were not checked.
- The model covers the functional mode only. No typical-corner views were written.
- The model's arcs were compared through the port slacks of one set of constraints, not arc by arc, and not at other port transitions or loads.

Release 1.1 hand-off (ECO run eco-7)
====================================

``make handoff HANDOFF_LAYOUT=build/eco/pnr/eco``, ``make check-handoff`` and ``make check-handoff-fault`` with the same variable, on eco-7's database (whose DEF the clean ``make signoff`` of commit e7b1e72 rebuilt byte for byte). The views read back as the block: 221,818 instances in the netlist and the routed block without fill, the abstract true of the DEF, both SPEF files consistent (222,193 nets, 2,225.6 pF at maximum RC, 1,748.7 pF at minimum RC), and the timing models within the check's bounds. Block timing on the delivered views:

======  ============  ===========  =================
corner  setup (ns)    hold (ns)    setup endpoints
                                   missed
======  ============  ===========  =================
slow    -0.172        +0.208       15
fast    +2.626        +0.056       0
======  ============  ===========  =================

The slow corner misses setup on the delivered maximum-RC SPEF, whose capacitance is 3.3% above sign-off's extraction of the same layout and whose coupling is about twice sign-off's. Release 1.0 met it there by 0.037 ns. Sign-off's own extraction passes the slow corner (so-7 on eco-6: +0.071 ns), but only with the older cell Liberty that sign-off reads (see Timing correlation). The clock report's ctl_clk-to-core_clk target is missed at maximum RC by 0.008 ns (-0.108 against -0.10), as for release 1.0, and is noted only, because check-clocks judges it on the flow's extraction.

Release 1.1 hand-off (ECO run eco-10)
=====================================

``make handoff``, ``make check-handoff`` and ``make check-handoff-fault`` with ``HANDOFF_LAYOUT`` set to eco-10's database and ``HANDOFF_DIR`` to a folder beside it. The views read back as the block: 221,417 instances in the netlist and the routed block without fill, the abstract true of the DEF, both SPEF files consistent (221,792 nets, 2,219.5 pF at maximum RC, 1,743.9 pF at minimum RC), and the timing models within the check's bounds. Each of the six bad inputs failed as it must. Block timing on the delivered views, the same with the mode's own constraints:

=====  ======  ==========  =========  =================
mode   corner  setup (ns)  hold (ns)  setup endpoints
                                      missed
=====  ======  ==========  =========  =================
func   slow    -0.0722     +0.2088    5
func   fast    +2.6209     +0.0561    0
shift  slow    +23.5597    +0.2088    0
shift  fast    +26.1770    +0.0561    0
=====  ======  ==========  =========  =================

Hold is met at both corners in both modes. Setup at slow misses by 0.072 ns, as the ECO stage measured it on the same extraction (runs/eco.rst), on lane 0's ``addr_q[30]``, ``addr_q[31]`` and ``len_q[2]`` and two lane 2 endpoints at -0.000 ns. The item was open in signoff/pending until eco-16 (below).

Release 1.1 hand-off (ECO run eco-16)
=====================================

``make handoff``, ``make check-handoff`` and ``make check-handoff-fault`` with ``HANDOFF_LAYOUT=build/eco/pnr/eco`` and ``HANDOFF_DIR=build/eco/handoff``, on eco-16's database in the working copy (eco-15 with the ECO stage's closing step, runs/eco.rst; DEF sha256 86a90b3c...). The views read back as the block: 221,417 instances in the netlist and the routed block without fill, the abstract true of the DEF (0 of its checks failed), both SPEF files consistent (221,792 nets, 2,219.4 pF at maximum RC, 1,743.9 pF at minimum RC), and the timing models within the check's bounds (0.0199 ns at slow and 0.0131 ns at fast against 0.03). Each of the six bad inputs failed as it must, and the three targets ended with status 0. Block timing on the delivered views, the same with the mode's own constraints (``build/eco/handoff/checks/timing.txt``):

=====  ======  ==========  =========  =================
mode   corner  setup (ns)  hold (ns)  setup endpoints
                                      missed
=====  ======  ==========  =========  =================
func   slow    +0.0273     +0.2088    0
func   fast    +2.6209     +0.0561    0
shift  slow    +23.5596    +0.2088    0
shift  fast    +26.1770    +0.0561    0
=====  ======  ==========  =========  =================

Setup and hold are met in both modes at both corners on the delivered views, which is what a chip-level timing run on them should reproduce.

The clean ``make signoff`` of commit 3481dba (so-21) rebuilt eco-16 byte for byte, and the three targets, run with the same variables in that clone on its database, ended with status 0 (85 s, 207 s and 225 s) and gave the same figures: the table above, the abstract with 0 checks failed, 221,792 nets at 2,219.449 pF and 1,743.853 pF, the model within 0.0199 ns and 0.0131 ns, and the six bad inputs failing for their own reasons. These are release 1.1's delivered views.

Timing correlation (corr-1)
===========================

Correlation run corr-1 looked for what separates the hand-off timing of rt-10 (+0.0373 ns worst setup, func, slow) from so-6's (+0.401 ns). Sign-off's work folder of so-6 was still in place (``/var/cache/pjd/release/build/signoff/pjd``, the build folder of the release clone), with its SPEF of each corner, its copies of the SRAM views, its session script for each mode and corner, and its reports and endpoint slacks. Its session reads the platform's copy of the SG13G2 cell views (``$FLOW_HOME/platforms/ihp-sg13g2/lib``), revision 0.1.3, where the flow and the hand-off read the restricted views that ``make lib`` derives from the kit, revision 0.1.4.

Every step ran in ``/var/cache/pjd/h2`` as one session of the router's timer with four threads, on one corner. The delivered SPEFs of rt-10 were written there again by ``flow/handoff_spef.tcl`` with the hand-off's settings, since ``build/handoff`` now holds the views of eco-7. The session script (``corr.tcl`` in the run folder) reads ``build/pnr/8_eco.odb``, the views of ``flow/settings.tcl`` and ``constraints/pjd_func.sdc`` as the block job of ``scripts/handoff_timing.tcl`` does, and each step moves one more setting to sign-off's. The endpoint slacks of every step were compared with so-6's.

====  =============================================================  ==========  =========
step  setting moved to sign-off's                                    setup slow  hold slow
====  =============================================================  ==========  =========
0     none, the delivered maximum-RC SPEF                            +0.0373     +0.2085
1     parasitics, so-6's slow SPEF                                   +0.1543     +0.2068
2     cell Liberty, the platform's revision 0.1.3                    +0.4011     +0.2428
3     no corner defined                                              +0.4011     +0.2428
4     ``set_propagated_clock`` on every clock after the constraints  +0.4011     +0.2428
5     ``set_operating_conditions -analysis_type on_chip_variation``  +0.4011     +0.2428
6     SPEF read again after the constraints                          +0.4011     +0.2428
7     SIGNOFF_CORNER, _ROLE and _MODE set, no per-layer wire RC      +0.4011     +0.2428
8     layout read from so-6's DEF with the platform's LEF            +0.4011     +0.2428
9     one thread                                                     +0.4011     +0.2428
10    port budgets against so-6's reference pins                     +0.4011     +0.2425
so-6  sign-off                                                       +0.4012     +0.2425
====  =============================================================  ==========  =========

Step 0 gives the figures of the hand-off record, and step 1 the figure read by hand earlier. The constraints file is the same as at so-6's commit, and the derates, uncertainty, reconvergence pessimism removal, recovery and removal checks and SRAM views are common to both sessions, so they are not steps. Sign-off's SRAM views differ from the kit's only in how one ``max_capacitance`` is written.

The worst path of step 1 shows the cause. On the same SPEF, the flop output of the path to ``place_q[70]`` sees a larger load and is slower with revision 0.1.4 (load in fF in so-6's report and in pF in the router's):

::

  so-6     4   23.1680  0.1394  0.4529  3.1226 v u_lane_gen[1].u_lane.u_decode.k_q[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
  step 1   4    0.0247  0.1454  0.4609  3.1564 v u_lane_gen[1].u_lane.u_decode.k_q[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
  step 2   4    0.0232  0.1394  0.4531  3.1229 v u_lane_gen[1].u_lane.u_decode.k_q[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)

That path has +0.4182 ns in so-6, +0.1543 ns in step 1 and +0.4178 ns in step 2. The two revisions' delay and transition tables differ by at most 0.7%, in ten cells at slow and fast, and their timing checks differ only for flops that the block does not use (the block holds ``sg13g2_sdfrbpq_1`` and ``_2`` only). Revision 0.1.4 gives 248 of the 252 input pin edges of the restricted views a capacitance range, whose top lies a median 8.5% (at most 65%) above the nominal value and whose bottom a median 9.4% below it at slow (9.9% and 10.5% at fast). The timer takes the top on late paths and the bottom on early ones. Revision 0.1.3 gives the nominal value at both ends.

Side runs, each one session:

========================================================================  ==========  =========
run                                                                       setup slow  hold fast
========================================================================  ==========  =========
kit views with their capacitance ranges removed, so-6's SPEF              +0.4010
revision 0.1.3, delivered maximum-RC SPEF                                 +0.3009
sign-off's timer with so-6's session script and views, so-6's SPEF        +0.4012
sign-off's timer with so-6's session script, revision 0.1.4, so-6's SPEF  +0.1547
fast corner, delivered minimum-RC SPEF                                                +0.0565
fast corner, so-6's fast SPEF                                                         +0.0565
fast corner, so-6's fast SPEF, revision 0.1.3                                         +0.0769
so-6                                                                      +0.4012     +0.0770
eco-7, delivered maximum-RC SPEF                                          -0.1722
eco-7, delivered maximum-RC SPEF, revision 0.1.3                          +0.0597
eco-7, so-9's slow SPEF                                                   -0.0611
eco-7, so-9's slow SPEF, revision 0.1.3                                   +0.1844
so-9                                                                      +0.1850
========================================================================  ==========  =========

The sign-off timer runs used a copy of so-6's session script in the run folder, with its folder, project root and libraries changed, so the reports of so-6 stayed as they were (3 min 10 s on one thread). Its worst setup with revision 0.1.4 is within 0.4 ps of the router's timer in step 1, and its worst hold at slow is +0.2098 ns against +0.2068 ns, so the two timers agree once their views do.

After step 2 the 81,414 endpoints of so-6's late checks compare as follows, in ps of the step's slack less so-6's:

==============  =========  ======  ======  =======
checks          endpoints  median  lowest  highest
==============  =========  ======  ======  =======
register, SRAM  54,863     -0.06   -4.24   +2.81
recovery        26,373     -0.91   -2.53   +0.39
output port     178        -143.1  -180.3  -32.8
==============  =========  ======  ======  =======

The output ports do not come closer when so-6's reference pins are given (step 10, -179.5 to +0.1 ps). The two timers count an output's ``-max`` delay against a reference pin differently, as the path reports of ``m_axi_awaddr[19]`` on the same reference pin show:

::

  router's timer, step 10   10.3124 ^ u_lane_gen[1].u_lane.u_huff.values_q[821]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                             0.0648   clock reconvergence pessimism     2.0832   slack (MET)
  sign-off's timer          10.5565 ^ u_lane_gen[1].u_lane.u_huff.values_q[821]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                             0.0000   clock reconvergence pessimism     2.2617   slack (MET)

The router's timer takes the pin's early arrival with the credit of the common clock path, and sign-off's its late arrival without credit. The output ports are far from the worst path in both. The delivered constraints carry the budgets as numbers, and a chip's timer reading them reproduces the router's figures (see Constraints).

The router's timer cannot read sign-off's database, whose schema is older (0.129 against 0.139), so step 8 read the DEF from which sign-off made it, with the platform's LEFs, as sign-off does. That DEF is rt-10's.

Not checked in corr-1: the shift mode, the typical corner, and the delivered constraint files of rt-10, which were not written again. The hand-off record shows that the mode's own constraints give the same worst slacks. The fast corner was run for steps 0 to 2 only.

One corner a session
====================

``make handoff`` already writes each Liberty model in a timer session with only its own corner loaded, so neither ``flow/handoff.tcl`` nor the recipe was changed. The recipe runs ``flow/handoff.tcl`` once for each corner with ``CORNER`` set, and the script sets its list of corners to that one before it reads the views. The session logs of the eco-7 hand-off (``build/handoff/work``) read the views of their own corner and no others:

::

  views_fast.log: read build/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  views_fast.log: read /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
  views_fast.log: read /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
  views_fast.log: read build/handoff/pjd_fast_1p32V_m40C.spef
  views_slow.log: read build/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  views_slow.log: read build/handoff/pjd_slow_1p08V_125C.spef

The log of the rt-10 hand-off shows the same recipe line, ``CORNER=$corner ... -log build/handoff/work/views_$corner.log flow/handoff.tcl``, inside the loop over the corners. The fast model carries fast delays. Its core_clk tree paths run from 0.564 to 1.134 ns, against 1.353 to 2.614 ns in the slow model (eco-7), and ``check-handoff`` matched both to their own corner's block within 1 ps.

Release 1.2 (rt-14)
===================

``make gds``, ``make handoff`` and ``make check-handoff`` ran in the working copy on rt-14, whose DEF has sha256 3b952ad7...; so-24 rebuilt the layout from a clean build folder at the same commit. Every check passed:

::

  pass  size: LEF 3225.120 x 2154.600 um, die 3225.120 x 2154.600 um
  pass  abstract: 0 checks failed, 423446 instances and 11288598 points read
  pass  nets: 223241 nets with parasitics, 223241 in 8_eco.spef
  pass  constraints func slow: worst setup 0.1010 own, 0.1010 delivered
  pass  constraints func fast: worst hold 0.0439 own, 0.0012 delivered, at the output port path of +0.0012
  pass  model slow: 343 ports, the model within 0.0243 ns of the block (at most 0.03)
  pass  model fast: 343 ports, the model within 0.0147 ns of the block (at most 0.03)
  pass  timing views: 0 checks failed

The outline and the 345 signal pins equal release 1.0's, so the abstract differs from release 1.0's only in its obstructions. The delivered views meet setup (+0.101 ns at slow) and hold in both modes; at the fast corner the delivered constraints leave an output port path +0.0012 ns of hold, where the block's own constraints give +0.044 ns. Capacitance is 2,179.049 pF at slow and 1,712.110 pF at fast on 223,241 nets. Clock insertion in the models agrees with the clock report: core_clk 1.283 to 2.514 ns at slow and 0.546 to 1.082 ns at fast with drivers and derates, ctl_clk 2.274 to 2.320 ns and 0.950 to 0.968 ns. ``make check-handoff-fault`` then ran on the same views (below).

On rt-12, before the tree's clusters were bounded, the same checks gave +0.090 ns of setup at slow on the delivered views and a slow model 0.0327 ns pessimistic on the ``m_axi_araddr`` outputs, over the bound of 0.03 ns; the latest core_clk pin was 4.395 ns at slow, a register at the end of a 420 um leaf wire. Before the flow's last repair timed each corner on the hand-off's extraction, the delivered views of the same placement missed setup at slow by 0.039 ns on 8 endpoints (repair to +0.25 ns on the flow's extraction), and with a margin of 0.05 ns by 0.0012 ns.
