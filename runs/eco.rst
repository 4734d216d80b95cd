=====================
Release 1.1 ECO runs
=====================

Release 1.1 bounds every read by the file's last beat (Read bound, in the specification). The change was made as a functional ECO on release 1.0's routed database: ``make eco-layout`` runs ``eco/cones.py`` on the two synthesized netlists and the layout's netlist, ``eco/edit.tcl`` and ``eco/route.tcl`` in the router. The release database used here was rebuilt from a clean layout folder in this session (rt-11); its DEF and its synthesized netlist equal those of rt-10 byte for byte.

Patch size
==========

Counted by ``eco/cones.py`` from the netlists before the layout stage ran (``build/eco/pnr/cones.txt``), and the goals of the ECO's configuration derived from them before the final run:

================================================  ==========  ============================================
figure                                            edits       goal (signoff/pjd_eco.toml)
================================================  ==========  ============================================
inputs compared on 2,048 random patterns          84,713
register data inputs rebuilt                      54          24 that the patch changes (req_q, len_q,
                                                              urgent_q, stale_q in 4 lanes) and 30 that
                                                              read an unobservable bit (eob_q, lanes 0, 2)
new registers                                     81          80 ``left_q`` bits, and lane 0's ``extra_q[0]``
release register removed                          1           lane 2's ``extra_q[0]``
gates copied from the patched netlist             3,358
leaf drivers for clock, reset and scan enable     33          (3 pins, groups of at most 8)
cells added                                       3,472       at most 6,944 (as many again for repair)
release cells left driving nothing                936         at most 936
release cells resized or moved                    0           at most 0
nets created, and layout nets touched             3,472, at   at most 12,870 rerouted (as many again for
                                                  most 2,963  repair)
================================================  ==========  ============================================

The two syntheses keep different unobservable registers: bit 0 of the decoder's ``extra_q``, which no shift of the EOB run reaches, is kept by the release netlist in lane 2 and by the patched netlist in lane 0. Sign-off's equiv check pairs registers one to one, and in so-7 it left the next states of 64 lane registers undecided while the layout kept the release's choice. The ECO therefore follows the patched netlist's registers: it adds lane 0's bit, removes lane 2's with its scan chain closed around it, and rebuilds the 30 ``eob_q`` inputs that read either.

Runs
====

Each run started from rt-11's ``8_eco.odb`` and left it unchanged. Slack is the flow's own figure on its extraction at the end of the run: setup at the slow corner, hold at the fast one.

======  =================================================  ===========  ==========  ===================================================
run     change against the run before                      setup (ns)   hold (ns)   result
======  =================================================  ===========  ==========  ===================================================
eco-1   first form of the RTL: one register of the last    -0.86        +0.06       setup missed on the 30-bit subtraction from
        beat's address, compared in each lane; repair on                            ``last_beat_q`` to every lane's burst length
        global routes in the editing session
eco-2   each lane counts the beats left (``left_q``)       +0.25        +0.06       3,005 repair cells: the new registers' reset and
                                                                                    scan enable hung on the nearest release leaf
                                                                                    (16 loads), and hold was repaired on global-route
                                                                                    estimates of release paths
eco-3   editing and routing in two sessions; repair only   -4.32        +0.06       repair set the 80 far-behind ``left_q`` ends apart
        on extracted wires                                                          and did not restructure them
eco-4   new leaf drivers for clock, reset and scan         +0.02        +0.06       2,952 repair cells, 1,154 of them hold buffers on
        enable; repair on global routes                                             release scan paths that meet hold when extracted
eco-5   setup on global routes, then design rules, setup   +0.25        +0.06       frozen placement failed: setup repair moved 553
        and hold on extracted wires                                                 release cells by up to 1.92 um while legalizing
eco-6   release cells locked as well as held during        +0.02        +0.06       frozen passed; sign-off run so-7 passed 29 checks
        repair                                                                      and left equiv undecided (above)
eco-7   the layout follows the patched netlist's           +0.10        +0.06       release 1.1's database
        unobservable registers; leaf drivers grouped by
        the clock that the patched netlist gives
======  =================================================  ===========  ==========  ===================================================

eco-1 shows why the first form was dropped::

  Startpoint: last_beat_q[1]$_DFF_PN0_
  Endpoint: u_lane_gen[0].u_lane.u_fetch.len_q[2]$_DFFE_PN0P_
    ... 58 gates of the subtraction and the burst cut ...
                                    -0.860   slack (VIOLATED)

The count moves the wide arithmetic to the seek, where it is a 21-bit subtraction of two lane registers, and leaves the request path a comparison with a value under eight. In eco-3 that seek path was 4.3 ns late on extracted wires, because the copied ripple subtraction stood on cells spread up to 140 um by the legalizer in the crowded lane rows, and repair on extracted wires gave it up. Repair on global-route estimates, which read those paths 0.5 ns worse still, rebuilt them (381 cones) and closed them.

eco-7 is the ECO database of release 1.1. Its stage logs say::

  eco: chain closed around u_lane_gen\[2\].u_lane.u_decode.extra_q\[0\]$_DFF_PN0_ at u_header.word_q\[57\]$_DFFE_PN0P_
  eco: 3439 cells created, 936 removed
  eco: CLK of 1 new registers from eco_leaf_driver_1, a copy of clkbuf_leaf_25__000586_
  scan chains: chain 0 has 3391 flops ... chain 7 has 3388 flops
  eco: timing at global route before repair
  worst slack max -4.82
  eco: routed timing after the first round
  worst slack max 0.10
  eco: 1422 repair cells renamed
  eco: 0 release cells away from their places after fill
  eco: routed timing
  worst slack max 0.10
  worst slack min 0.06

Repair on global routes resized 1,322 new cells, rebuilt 331 cones of new logic and removed 176 of the copied buffers; the round on extracted wires added 16 buffers for design rules and 19 hold buffers. The scan chains hold 3,388 to 3,392 flops (3,375 to 3,382 in release 1.0): the 81 new registers went into all eight chains, each in front of a core_clk flop, and chain 5 was closed around the removed register.

Proof-based classification and corner timing
=============================================

eco-7 judged each register input on 2,048 random patterns and kept the release's logic wherever the patterns agreed. Sign-off's equiv then left 64 of those inputs undecided (so-7, so-8), and on its delivered maximum-RC SPEF eco-7 missed setup by 0.172 ns, because the stage had repaired both corners on one nominal extraction. Both causes lay in the ECO stage.

Classification
--------------

``eco/cones.py`` now reads the release and patched syntheses and the layout's netlist into one and-inverter graph over shared registers, ports and macro outputs, and sweeps it with ABC's ``&fraig`` at 10,000 conflicts a node, a fifth of sign-off's limit. A copied cone stops at every patched net that the sweep proves equal to a layout net. The figures of the final edits (``build/eco/pnr/cones.txt``), 7.5 minutes in all:

=========================================================  ===========
figure                                                     count
=========================================================  ===========
register, macro and output inputs, patched netlist         84,713
in both netlists                                           84,470
equal by hashing alone                                     32,946
proved equal by the sweep and the solver                   24,387
different on the patterns (17) or on a solver pattern (7)  24
undecided at 10,000 conflicts                              65
graph before and after sweeping (and-nodes)                651,638 and 303,057
patched nets with a layout net proved equal                140,611 of 190,521
=========================================================  ===========

The undecided inputs are the 64 that sign-off left undecided and lane 2's ``tail_q[0]``. Every changed input is one that the patch names or one that reads the unobservable ``extra_q`` bit, as in eco-7. The two forms of the edits:

=====================================  =============  ==================  ==================
figure                                 eco-7          undecided rebuilt   undecided kept
                                                      (eco-8, eco-9)      (eco-10 to eco-12)
=====================================  =============  ==================  ==================
gates copied from the patched netlist  3,358          2,703               1,118
new registers and leaf drivers         81 and 33      81 and 33           81 and 33
register inputs rewired                n/a            185                 120
release cells left driving nothing     936            547                 192
layout nets that gain or lose a pin    2,963          1,746               569
=====================================  =============  ==================  ==================

Runs
----

Every run started from release 1.0's ``8_eco.odb`` (rt-10's DEF). Setup is at the slow corner on the maximum-RC extraction, hold at the fast corner on the minimum-RC one, both with the kit's cell views as the hand-off delivers them. eco-7c is eco-7's edits with the stage's new corner timing and no further aim.

======  ==============================================  ========  ========  ========  ======  =======
run     change                                          GR (ns)   round 1   final     hold    repair
                                                                  (ns)      (ns)      (ns)    cells
======  ==============================================  ========  ========  ========  ======  =======
eco-7c  each corner on its own extraction               -4.86     -0.42     -0.43     +0.06   1,516
eco-8   undecided rebuilt; new cells relaxed to the     -4.55     -2.22     -2.25     +0.06   2,119
        mean of their neighbours before legalizing
eco-9   no relaxation; first round aims 1.0 ns further  -5.76     -3.86     -3.91     +0.06   4,722
        at registers that new cells feed
eco-10  undecided kept                                  -5.76     -0.11     -0.072    +0.06   2,645
eco-11  a buffer between each release gate and the      -5.77     -0.42     -0.34     +0.06   1,801
        new cones that read it (176 buffers)
eco-12  0.2 ns further also at the 4,037 release        -5.76     -0.34     -0.36     +0.06   2,941
        registers behind nets that new cells load
eco-13  eco-10, then new cells of the late paths sized  -5.76     -0.11     -0.14     +0.06   2,645
        up one at a time on the final wires, placed
        and routed again
======  ==============================================  ========  ========  ========  ======  =======

GR is the worst slack on global routes before repair, round 1 after the first round's detailed routing, final at the end of the stage. With the undecided inputs rebuilt, the decoder loop does not close. eco-8's worst path runs from ``band_q[36]`` through three release gates and 49 copied or repaired cells to lane 1's ``done_q``, 9.0 ns of logic::

  u_lane_gen[1].u_lane.band_q[36]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)      0.616    3.354
  _196583_/Y (sg13g2_nor2_1)                                            0.577    4.547
  eco_cell_438/Y (sg13g2_nand2_2)                                       0.450    4.997
    ... 45 more copied and rebuilt cells ...
  u_lane_gen[1].u_lane.done_q$_DFF_PN1_/D (sg13g2_sdfrbpq_2)                    12.333
                                    -2.216   slack (VIOLATED)

That is the patched synthesis's mapping of the bit-pointer loop, copied between locked release cells in the lane rows. Repair may not size or move the release gates at its ends, and it judged the target out of reach (RSZ-9960) after 1,610 resizings, 1,588 buffers and 338 rebuilt cones. The relaxed placement of eco-8 piled new cells onto common points, and legalizing spread them up to 210 um. eco-9 left it out and aimed further, and missed by more. The undecided inputs therefore keep the release's logic (``ECO_UNDECIDED ?= keep`` in eco/eco.mk), and sign-off's equiv item stays open (signoff/pending).

With them kept, global routes read the new paths about 1.0 ns faster than the maximum-RC extraction of their final wires (eco-7c: +0.60 against -0.42 on lane 0's ``left_q[17]``), because the new nets are routed last, around the release's wires. Repair on extracted wires takes back every step there (eco-7c, and a trial on eco-10's database with ``-effort high`` and ``-area_per_period 30``), so the first round now aims 1.0 ns further at every register that a new cell feeds. eco-10 then ends at -0.072 ns on three lane 0 endpoints, ``addr_q[30]``, ``addr_q[31]`` and ``len_q[2]``. Their paths start at ``len_q[0]`` and run through release gates that the new cones also load, with two repair buffers in line. Buffering the new cones off those gates (eco-11), aiming the release paths behind them further (eco-12), or a first-round aim of 1.3 or 1.6 ns (-0.31 and -0.25 ns) all ended worse, because the cells that the first round adds are routed last and lengthen the new paths again. eco-13 sized three new cells of the late paths up on eco-10's final wires, which gave -0.05 ns on those wires, and -0.14 ns once the three were legalized and their nets routed again. It was dropped. eco-10 is release 1.1's database, and its miss stands in signoff/pending under the stage's gate name ``eco``. Its hand-off views carry the same miss, -0.0722 ns at slow on five endpoints, and meet hold at fast by +0.0561 ns (runs/handoff.rst).

eco-14: two trials of a closing step on eco-10's routed database
----------------------------------------------------------------

Both trials ran on a copy of eco-10's routed database in the working copy (the database that the stage rebuilt byte for byte in this session), each corner timed on the hand-off's extraction, with the scripts in eco/trials/. Neither is part of the flow.

- ``eco/trials/bypass.tcl``: on each path that ends under +0.05 ns, a load behind a new repair buffer or behind a pair of new inverters moves to the net ahead of them, and the touched nets are routed again. On eco-10's worst path the two buffers that it bypasses, ``eco_rebuffer65261`` and ``eco_rebuffer65311`` (buf_2 with 0.039 pF each), cost 0.267 and 0.313 ns. The trial moved 11 loads on 8 paths and routed 21 nets again. The slow corner then read -0.159 ns worst and -0.50 ns total (from -0.072 and -0.15), hold +0.06 ns. The worst path now starts at ``len_q[1]``: the release gate ``_193684_`` (nand2_1), which feeds both paths, drives the moved load as well, and its slower edge (0.263 ns) lengthens its other branch through ``_193685_`` (o21ai_1, 0.611 ns edge into a buf_8). That gate is a release cell and may not be sized.
- ``eco/trials/held_repair.tcl``: setup repair on the extracted wires with the release's cells locked in place and limited to their own footprint, so that they could be unbuffered, pin-swapped or buffered but not sized. It found 16 endpoints under its 0.1 ns aim, took back every step as gaining less than it cost, and changed nothing, both at the stage's price of area (``CLOSE_AREA_PER_PERIOD=30``) and at the highest that the repair takes (100).

What would close the last 0.072 ns is a stronger gate where two late paths share the release's ``_193684_``. Sizing it is ruled out by the held release cells and the goal of no resized cell, and the repair's own copies of gates, allowed in the second trial, gained less than they cost. The miss stays open.

The worst path read again on so-15's ECO database (equal to eco-15's) with each corner on the hand-off's extraction gives the same -0.072 ns. The path runs from lane 0's ``len_q[0]`` through ``rebuffer3648`` (buf_2, fanout 5, 0.040 pF), ``_193684_`` and the two repair buffers into the 32-bit address carry chain of release gates, 26 stages to ``addr_q[30]``. Its capture clock arrives 0.318 ns before its launch clock (2.262 against 2.580 ns), of which 0.148 ns comes back as pessimism removal. ``_193684_`` abuts a new ``eco_remap69231`` (nand2_2) on the left and the release's ``_193685_`` on the right, so a larger cell would not fit without moving a cell. Closing the miss would need a moved or resized release cell or a change to the clock tree, which the frozen table and the goals rule out.

eco-16: a closing step on the routed wires
------------------------------------------

The late path of eco-10 and eco-15 met in release 1.0 by +0.650 ns, timed on release 1.0's database in the same way (the hand-off's maximum-RC extraction with the kit's cell views). In the ECO database the path reaches ``_193696_`` 0.52 ns later: the first round's repair put the release loads ``_193691_`` and ``_193692_`` of ``_193684_`` behind a new buffer (``eco_rebuffer65261``, with the new ``eco_cell_396``), and the load ``_193693_`` of ``_193692_`` behind another (``eco_rebuffer65311``, with the new ``eco_cell_390`` and ``eco_cell_391``). The buffers were put in for the new loads, which the first round aims 1.0 ns further at, and the release loads went behind them with the new ones. Release 1.0 drives those loads directly.

The ECO stage now ends with a closing step on its routed database (eco/close.tcl, sourced by eco/route.tcl after antenna repair and before fill). In rounds of at most four, each path that ends under +0.02 ns at the slow corner is walked, and each release load on it that sits behind a new buffer or a pair of new inverters moves back to the net ahead of them; a new buffer so left behind a release gate is sized down to buf_2, so that it loads that gate least, and a new buffer left driving nothing is removed. The touched nets are routed again and both corners are timed again on the hand-off's extraction. Release cells neither move nor change size: the step only reconnects release pins to the nets that drove them in release 1.0, and sizes new cells down in place.

eco-16 is the stage run with this step, in the working copy, from release 1.0's database as so-17 rebuilt it (DEF equal to rt-10's) and the committed edits. Up to the closing step it equals eco-15 (-0.072 ns worst, -0.15 ns total at slow). The step's rounds:

=====  ========================================================  ================  ==========  ===========
round  change                                                    setup, slow (ns)  total (ns)  nets routed
=====  ========================================================  ================  ==========  ===========
-      eco-15's routed database                                  -0.072            -0.15       -
1      8 release loads back to release nets, on 5 paths; 2 new   -0.15             -0.28       18
       buffers buf_4 to buf_2
2      ``_193686_`` back onto ``_193685_``'s net, whose new      +0.027            0.00        4
       buffer ``eco_rebuffer65310`` goes from buf_8 to buf_2
3      no path under +0.02 ns                                    +0.027            0.00        -
=====  ========================================================  ================  ==========  ===========

Round 1 made lane 0's path worse, as the eco-14 bypass trial had, because ``_193684_`` then drives its release loads again beside the buf_8 that repair had put behind ``_193685_`` (an o21ai_1 edge of 0.61 ns). Round 2 moved that gate's release load back as well and sized the buffer down, and every path met. After the step the stage's own timing reads +0.0271 ns setup at slow (core_clk) and +0.0579 ns hold at fast (ctl_clk; core_clk +0.0817 ns), with no routing or antenna violation and no release cell away from its place; the stage's gate passes slack, unconstrained, macros, supply, wiring, drc and antenna with nothing pending, so its row in signoff/pending is gone. The step moved 9 loads and sized 3 new buffers down; it added no cell and removed none. eco-16's DEF has sha256 86a90b3c.... The project's equivalence proof in strict mode, register by register, finds eco-16's routed netlist equal to eco-15's (tools/ log excerpts), and so-15 proved eco-15's equal to the patched RTL in two steps. Its hand-off views meet setup and hold in both modes at both corners (runs/handoff.rst).

Trials on the way (eco-16 trials)
---------------------------------

Before the closing step, eight changes to the edits or to repair were each run through the whole stage, and three closing variants on eco-15's routed database. Each is timed as above; none is part of the flow, and their scripts and patches are in eco/trials/. ``release_slack.tcl`` lists the setup slack of release 1.0's nets (83,372 under 1.0 ns; leaving the paths into the changed registers out changed none of the listed nets that the new cones read). ``cones_tight.patch`` lets the cone copy go on through such nets instead of stopping at them (t1.0, t0.7 and tl ran before its depth limit was added), ``guard.patch`` marks the release nets under 1.0 ns that new cells read as not to be buffered by repair, and ``tap.patch`` gives the new loads of each such net a buffer of their own beside its driver.

=====  ====================================================================  ========  ========  ========
trial  change                                                                round 1   final     total
                                                                             (ns)      (ns)      (ns)
=====  ====================================================================  ========  ========  ========
t1.0   copies go on through every release net under 1.0 ns, to any depth     -0.40     -0.41     -5.26
       (135 nets, 1,199 gates copied)
t0.7   the same under 0.7 ns (77 nets, 1,165 gates)                          -0.93     -0.93     -25.76
tl     copies go on through the three nets of eco-15's late paths that new   -0.29     -0.29     -0.81
       cells read (1,121 gates)
A      through every net under 1.0 ns, one net deep (32 nets)                -0.59     -0.63     -21.62
B      repair may not buffer the 50 release nets under 1.0 ns that new       -0.11     -0.09     -0.20
       cells read
C      seven fetch-unit nets copied through, and B                           -0.08     -0.08     -0.20
D      the seven nets alone                                                  -0.57     -0.48     -1.47
E      46 such nets give their new loads a buffer of their own, and B        -0.22     -0.11     -0.14
=====  ====================================================================  ========  ========  ========

Copying further through late release nets makes the new beats-left paths (``file_beats_q`` to ``left_q``) longer, since the patched synthesis's logic for them is deeper than the release nets that they stop at, and those cells are routed last (t1.0, t0.7, A, D). Holding the late nets unbuffered (B, C, E) keeps the release loads on their drivers, but leaves the new loads there too, so ``len_q[0]``'s register drives 0.051 pF instead of 0.018 pF. The closing variants on eco-15's routed database fed each release load behind a new buffer from a new copy of the release gate ahead of it, one size up where the cell list has one (``clone.tcl``): -0.116 ns with the copy placed at the load or beside the gate (no free site was nearer than 137 um for one copy), and -0.229 ns with a copy's register input taken through an existing buffer. Lane 2's paths and ``len_q[2]`` met in all three, but lane 0's path then started at ``len_q[1]``, whose register drove the copy's input as well. Moving the loads back and sizing the buffers down (the closing step) is the only change that met every path.

Testbench on release 1.0's RTL
==============================

The patched bench answers every beat past the file with SLVERR and asserts in every run that no AR request reaches past the file's last beat. Run on release 1.0's RTL (``rtl/``), all twelve runs fail on that assertion, in Verilator as sign-off runs it and in the simulator. The workload run prints::

   [87244000] %Error: pjd_tb_axi_check.sv:59: Assertion failed in pjd_tb.read_check: read past the file's last beat: cycle 10905, ARADDR 10001878, ARLEN 3, last beat 10001880

That four-beat burst covers beats 0x1000_1878 to 0x1000_1890, two beats past the last one. The first offending request of every run is a four-beat burst of a lane:

==========================  ======  ==========  =====  ============
run                         cycle   ARADDR      ARLEN  last beat
==========================  ======  ==========  =====  ============
test=workload,latency=40    10905   10001878    3      10001880
test=sampling               25240   10001910    3      10001910
test=scans                  14694   10001690    3      10001690
test=geometry               17035   10001870    3      10001878
test=wide                   28955   10001a70    3      10001a70
test=window                 21857   10001718    3      10001720
test=corrupt                4753    10001318    3      10001310
test=stalls                 23165   10001820    3      10001828
test=axi_errors,seed=2      61699   100013a8    3      100013b8
test=registers              6801    100013a8    3      100013b8
test=core_reset             9042    10001878    3      10001880
test=ctl_reset              9042    10001878    3      10001880
==========================  ======  ==========  =====  ============

On the patched RTL every run passes, and the workload gives 64.00 cycles a block at read latency 40. The bench's twelve runs took 24.2 s at one job (22.3 s for release 1.0's bench on release 1.0), from the runs' own logs. ``make eco-bench-verilator`` and ``make eco-bench-lint`` build and lint the patched bench with the patched folder on the include path (workload: PASS, 64.00 cycles a block).


Result
======

Release 1.1's database is eco-15, which equals eco-10 but for one register's name. The clean ``make signoff`` of commit 868f4a0 rebuilt eco-10 byte for byte (DEF sha256 11f9e1b9...), and that of commit a55f432 rebuilt eco-15 byte for byte (DEF sha256 72635d96..., so-15). Sign-off run so-13 gave SIGNOFF OPEN with 29 checks passed and equiv open (runs/signoff_runs.rst):

=====================================  =================  ==================
figure                                 release 1.0        release 1.1
=====================================  =================  ==================
setup, func, slow (sign-off)           +0.401 ns (so-6)   +0.317 ns (so-13)
hold, func, fast (sign-off)            +0.077 ns (so-6)   +0.076 ns (so-13)
setup, slow (delivered views)          +0.037 ns (rt-10)  -0.072 ns (eco-10)
hold, fast (delivered views)           +0.056 ns (rt-10)  +0.056 ns (eco-10)
cells added, removed, moved, resized   -                  3,370, 192, 0, 0
nets rerouted                          -                  5,239
=====================================  =================  ==================

Own checks of so-13 on eco-10 passed but the second step of the ECO's equivalence proof, which found lane 0's new ``extra_q[0]`` register without a partner, because the stage had given it the repair cells' prefix (runs/signoff_runs.rst, so-13). The stage keeps its name since commit b331deb; eco-15, the stage run again with that change in the working copy, equals eco-10 but for that name and has 2,644 repair cells, and its routed netlist passes the second step. so-15 ran sign-off and every own check on eco-15 from a fresh clone: SIGNOFF OPEN with equiv open (83 registers undecided), the same figures as so-13, and both steps of the ECO's proof equivalent. Hand-off views of eco-10 were built and checked (runs/handoff.rst); those of eco-15 were not built.

eco-16 is eco-15 with the closing step, the database that the current ECO stage builds, and release 1.1's database. The clean ``make signoff`` of commit 3481dba rebuilt it byte for byte (DEF sha256 86a90b3c..., so-21). Sign-off gave SIGNOFF OPEN with equiv alone open (83 registers undecided), setup +0.349 ns at slow and hold +0.076 ns at fast, and every own check passed, both steps of the ECO's proof equivalent, and failed on its bad input (runs/signoff_runs.rst, so-21). Its delivered views, written and checked on so-21's database, meet setup (+0.0273 ns at slow) and hold (+0.0561 ns at fast) in both modes (runs/handoff.rst). ``make signoff-1.0 SIGNOFF_RELEASE=1`` at the same commit passed (so-19).

What stays open: sign-off's equiv leaves unchanged decoder registers undecided between the layout and the resynthesized netlist (99 in so-13, 83 in so-15; on eco-16 64 in so-18 and so-20 and 83 in so-21; signoff/pending, a 'tool:' row), so release 1.1 is not signed off at the release bars. ``make eco-bench-verilator`` and ``make eco-bench-lint`` build and lint the patched bench.

The bit reader's mend as an ECO (eco-17, not used)
==================================================

The mend of the bit reader (the position past a marker and the bit offset of a checkpoint saved before its skip, release 1.2) was first added to the ECO's patch and its cones derived on release 1.0's database, rebuilt from an empty build folder (DEF sha256 77a63e04..., equal to rt-10's), at commit 7dc7142 with a working-copy change of the expected roots. The derivation stopped before any edit:

::

  roots: 84710 in the patched netlist, 84467 in both; 136 differ on 2048 random patterns or a solver's pattern, 57231 proved equal, 53 undecided at 10000 conflicts; new 243, removed 0
  new registers 81, copied gates 3451, inputs rewired 249, layout gates left driving nothing 1468
  error: 4 changes that the patch does not explain

The four were ``A_DIN[39]`` of each checkpoint SRAM, bit 0 of ``bit_ofs``, which the expected roots had named one bit too high. The derivation was not run again, because the patched synthesis now kept lane 0's and lane 3's ``extra_q[0]`` where release 1.0's keeps lanes 1 to 3, and matching them rebuilt the ``tile_q`` inputs of lanes 0 and 1 and the DC predictors of lane 0: 1,536 register inputs that the patch does not touch, 3,451 copied gates and 1,468 release gates removed, against 1,118 and 192 for release 1.1. Release 1.2 is laid out from its RTL instead (rt-12), and the ECO's scripts, patches and sign-off configuration stay in ``eco/`` and ``signoff/`` as release 1.1 ran them, at commit 3481dba.
