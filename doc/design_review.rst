=============
Design review
=============

The architecture was reviewed twice against the requirements alone, each time by reviewers who had no part in it. Each finding below was worked as a concrete case, checked, and either fixed in the specification or answered. The last column names the test or run that covers it. Bench runs are listed in the testbench's README, run records in runs/.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - libjpeg's default colour script codes its interleaved DC scan with DC table 0 for Y and table 1 for Cb and Cr. A lane with one table decodes the first chroma block with the luma table and loses its place.
     - serious
     - The lane stores one AC table or up to three DC tables, selected by the tile's component. The header unit records the DHT in force for every table that a scan selects.
     - bench cases default_420 and default_444
   * - R2
     - In 4:2:0 lane 0 takes the first Cb tile while later lanes still hold Y tiles. A lane gated by the current row would freeze its tile register and lose a tile. An image narrower than the chain always mixes rows.
     - serious
     - Tiles carry component, position and padding flag. A lane decodes by the tag of the tile it holds. Tile registers and hand-offs are never gated by row.
     - bench cases default_420 (Y-only and chroma-only AC lanes across row boundaries) and narrow48
   * - R3
     - AC refinement with Ss 1 and Se 63: a block that opens an EOB run with all 63 coefficients in history needs 16 code bits, 14 run bits and 63 correction bits in one step. An 80-bit window is short.
     - serious
     - The bit window holds at least 93 bits.
     - bench case refine93, from the model's own encoder
   * - R4
     - Toggle crossings: a core reset during a second command returns the end toggle to 0 and ctl raises a false interrupt. A ctl reset returns the start toggle to 0 and core sees a start. A START written during a core reset is accepted by logic in reset.
     - serious
     - A reset of either domain alone creates no event. The other side's reference copy follows the toggle during the reset, and a START during a core reset completes with SLVERR.
     - bench reset runs, each reset alone in mid-traffic with an access and a START in the first cycle after it
   * - R5
     - ctl reset alone while the slave holds BVALID with BREADY low: BVALID drops before its handshake, which AXI forbids.
     - serious
     - ctl_rst_n also resets the AXI4-Lite segment. The integration notes say so, and the bench's manager is reset with it.
     - bench ctl reset run with an outstanding write response and read
   * - R6
     - 4:2:0 Cr row: a DC restart with 40 cycles of read latency, 12 cycles of symbols and two AC bursts granted first needs about 70 cycles, so a step passes 64.
     - serious
     - The DC lane starts its restart fetch once it has finished the last tile of the previous row, about 100 cycles ahead, and restart requests are granted first.
     - workload run, FIGURE block_cycles at most 64 with restarts at every component row
   * - R7
     - The two-cycle loop leaves about 13.5 ns of logic at the slow corner. A first-scan symbol takes about 50 levels, and counting history after the lookup adds about 10.
     - serious
     - Position and count of history coefficients for every run value and for end of band are computed in parallel with the lookup and selected by the run. No extra cycle is allowed.
     - placed timing of the lane loop at the slow corner, runs/
   * - R8
     - Flops without reset take a tie cell each, two tile registers were not counted, and the 8-lane outline reached about 7.1 mm2.
     - serious
     - Every flop takes its domain's reset. Both tile registers are counted. Cell area at the floorplan is held to 2.75 mm2, with a 7-lane shelf plan in reserve.
     - synthesis area and floorplan utilization, runs/
   * - R9
     - Hold at the SRAM data pins at the slow corner needs about 1.06 ns. A macro clock only 0.8 ns early leaves no margin. The hold-buffer budget was overstated (2% of 2.60 mm2 is 52,000 um2).
     - minor
     - The macro clock branch is 0.9 to 1.0 ns early at the slow corner. The budget is corrected.
     - hold reports at both corners and the hold-buffer area script
   * - R10
     - Sign-off fits this machine up to about 150,000 synthesized cells at 130 nm. The faster mapping gave 1.3 times the cells in earlier work, about 143,000 at 8 lanes.
     - minor
     - Synthesized cells are budgeted under 150,000. Not met: the lane synthesized to 3.3 times its estimate, and the block is 190,046 cells at four lanes, the fewest that reach the throughput target for a colour image. Full sign-off runs on this machine at that size (runs/signoff_runs.rst).
     - synthesis cell count and sign-off run time, runs/
   * - R11
     - libjpeg's default colour script has 10 scans, so 8 lanes take two passes a row, up to about 128 cycles a block (three passes with the four lanes that trial synthesis left).
     - serious as reported
     - No change. The 64-cycle target holds only for images with no more scans than lanes, and more scans cost extra passes. The integration notes give a four-scan script for assets that need full speed.
     - bench cases default_420 and default_444 decode correctly, their cycles are recorded and not held to 64

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - A progressive AC table may hold 176 values (EOB0 to EOB14 beside the 160 run and size values and ZRL). A store of 162 loses the values of the longest codes, and a fixed, complete table then decodes wrongly from the first such code on.
     - serious
     - The AC store holds 176 values.
     - bench case huff176, a complete table whose longest codes are used
   * - S2
     - A raw asynchronous reset clears the toggle and parameter flops that the other domain samples, inside its setup window. The core can latch a torn plane base or see the falling toggle as a START.
     - serious
     - The reset synchronizer asserts as well as releases on a clock edge. Its second stage warns the other domain one cycle ahead, and the other side's reference copies follow while the warning is asserted.
     - bench reset runs, timing of the reset paths at both corners
   * - S3
     - After one START, a reset of core alone returns the core's reference copy to 0 while the ctl toggle stays 1, so the core replays the START when the reset ends.
     - serious
     - After its own reset each side loads its reference copies from the incoming toggles before it detects events. STATUS.CORE_RESET holds until then, and START is refused meanwhile.
     - bench reset runs after an odd and after an even number of STARTs
   * - S4
     - A DQT slot redefined between the Y scans and the chroma scans: the header walk finishes before the first tile, so the second table overwrites the first and every Y block is dequantized with it.
     - serious
     - The DQT in force when a component first appears in an SOS is recorded and loaded into a slot of that component.
     - bench case dqt_redef

Read bound review
=================

The change of release 1.1 (Read bound, in the specification's Read port section) was reviewed against the requirements and the change's plan alone, before its RTL was written. The cases worked without a fault were the header unit and a lane at every SRC_LEN modulo 8, EOI in the last beat and split across the last two beats, a file ending on and one beat after a 4 KB boundary, a DECODE window ending on the last MCU row, more scans than lanes, an abort while a shortened request waits or a shortened burst is owed, the 4 KB rule, throughput, and the width and latency of the new register.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - A lane asks in the cycle of a seek. Its request then stands with a length sized for the old position and goes out at the new one, past the file's end or across 4 KB.
     - serious as reported
     - No fault in the design: a lane never asks in the cycle of a seek, and ``rd_addr`` is the position register. The specification now says both.
     - read-bound check in every bench run, cases last_beat5 (reloads between passes) and last_beat6 (restart)
   * - E2
     - A lane asks in the cycle after a seek while the grant of its withdrawn request arrives, so two bursts are owed and a 4-bit owed count wraps.
     - serious as reported
     - No fault: a lane never asks in a cycle in which a grant arrives, the room rule counts only beats that will be kept, the owed count has 6 bits and at most four bursts (32 beats) are outstanding. The specification states the rule.
     - stalls and scans runs, which restart lanes under random read latency
   * - E3
     - A grant seen in the cycle of a seek: the plan did not say whether the grant or the seek sets the position, nor whether its beats are dropped.
     - moderate
     - Specified as built: a seek always sets the position, and every beat then owed, that grant included, is dropped.
     - stalls and scans runs; no directed case places a grant in a chosen cycle
   * - E4
     - If the arbiter copied the address after the grant, or while ARVALID waits, a request decided in a seek's cycle would go out at the new position.
     - moderate
     - Specified as built: the arbiter decides only while its AR register is free, copies address and length in the decision cycle, and the requester sees ``rd_gnt`` one cycle later.
     - read-bound check in every run, stalls run (ARREADY held low)
   * - E5
     - A file that ends in the last beat of the address space: the lane's position wraps to 0 and reads from address 0.
     - moderate
     - The lanes count the beats left to the end of the file instead of comparing addresses (a change made after the ECO's first run, for timing), so the bound does not depend on where the file lies.
     - not tested at the top of the address space: the bench places files far from it
   * - E6
     - The new register takes its clock from the nearest register, which may be gated, and loads only with that register's enable, so the bound lags a command.
     - serious
     - The ECO clocks its new registers from copies of the leaf buffer of an ungated core_clk register that the patched netlist clocks from the same port, and takes the reset from a register with the same reset, after placement.
     - ECO run record, the ECO's equivalence proofs and sign-off's equiv and rtl checks
   * - E7
     - Twenty-nine new flops on one clock leaf break its fanout, slew and capacitance limits.
     - moderate
     - Seen: nearly every clock leaf already has eight sinks, and so do the leaves of the reset and scan-enable trees. The new registers take clock, reset and scan enable in groups of at most eight from new leaf drivers, each a copy of a nearby leaf driver on that driver's own input net, where that net has room for one more load.
     - ECO run record (leaf of each new flop), sign-off electrical and clocks
   * - E8
     - A clock-gate enable that the patch changes is not rebuilt, so a gated register keeps its old load condition.
     - moderate
     - The comparison folds each register's clock-gate enable into its next state, and a register whose clock or gate changes stops the stage. The changed registers are ungated in both netlists.
     - ECO cone report
   * - E9
     - Two syntheses map unchanged logic differently, so a comparison by cells reports unchanged registers as changed.
     - moderate
     - Seen: 27,646 of 84,563 inputs differed by structure. Registers, macro inputs and ports are compared by value on 2,048 random patterns, a quarter of them sparse and a quarter dense so that wide comparisons come near equality, and the registers that the patch names are rebuilt whether or not the patterns show a change. Any other change stops the stage, and the equivalence proofs close what patterns cannot.
     - ECO cone report, the ECO's equivalence proofs, and sign-off run so-7, whose equiv check left 64 lane registers undecided while the layout and the patched netlist kept different unobservable bits; the ECO now follows the patched netlist's registers
   * - E10
     - Clustered new flops all join one chain, a core_clk flop may land among ctl_clk flops, and the scan enable of the new flops is not given.
     - moderate
     - Each new flop goes in front of the nearest core_clk flop whose predecessor is a core_clk flop, on a chain within three flops of the shortest, and takes its scan enable from the register that lends its clock. The patch removes no register, and a removed one would stop the stage.
     - scan shift simulation through every chain of the ECO netlist, floorplan check of chain lengths
   * - E11
     - A core reset or an abort while a shortened burst is owed: the plan did not say what happens to owed beats.
     - moderate
     - As specified for release 1.0: core_rst_n also resets the AXI segment, so no burst is owed across a core reset, and an abort lets owed beats arrive and drops them. The header unit takes its request back when its walk stops.
     - case last_beat7 in the axi_errors run (write error while the shortened burst is owed) and the core_reset run (reset two cycles after its AR handshake)
   * - E12
     - The plan's size estimate assumed eight lanes, and the ECO's goals had no numbers.
     - minor
     - The block has four lanes. The goals are numbers in the ECO's configuration, derived from the edits before the run, and release cells are never resized.
     - ECO run record, sign-off goals

Second read bound review
========================

After the ECO's first run the lanes' bound was changed from an address comparison to a count of the beats left (Read bound, RTL change), and the changed plan was reviewed again in the same way. Worked without a fault: every SRC_LEN modulo 8 from a seek at byte 0, inside the last beat and past the file, a seek to an offset that is not a multiple of 8, a grant decided in a seek's cycle, consecutive seeks, the count never going below zero, the widths, a new SRC_LEN after an earlier command, a DECODE alone, both resets, the 4 KB rule, throughput, and the scan insertion.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - The plan called the lanes' ``file_beats`` the header unit's count of beats less those asked for. Such a count is zero by the first lane load, so no lane would ever ask.
     - serious as reported
     - No fault in the design: ``file_beats`` is the header unit's register ``file_beats_q``, loaded at the start of every command and never lowered, and the header's own bound is a separate counter. The specification now says so.
     - every bench case, whose lanes all load after a full walk, and the runs that decode several files of different lengths in turn
   * - F2
     - A seek in the cycle in which a grant arrives: the plan gave no priority between the seek's load of the count and the grant's decrement, and did not say that the grant's beats are dropped.
     - serious as reported
     - Specified as built: the seek sets position and count, and the grant's beats join the owed beats and are dropped.
     - stalls and scans runs (random read latency with restarts); no directed case places a grant in a chosen cycle
   * - F3
     - Synthesis may put the new count behind a new clock gate, which the ECO does not build, or change the enable of a release gate.
     - serious as reported
     - The comparison stops the stage for a new register behind a clock gate or a changed register whose gate or enable changes. In the patched netlist the count and the changed registers are clocked straight from core_clk, as in the layout.
     - ECO cone report
   * - F4
     - Buffers that repair adds are neither ``eco_`` cells nor in the generated exceptions, so the frozen check or the goal on added cells fails.
     - moderate
     - Every cell that repair adds is renamed with the ``eco_`` prefix, which the exceptions cover, and the goals state their margin for repair.
     - ECO run record, sign-off frozen and goals

Release 1.1 ECO findings
========================

Findings of release 1.1's sign-off runs on the ECO stage itself, with the fix that followed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The ECO's cone comparison judged each register input on 2,048 random patterns and kept the release's synthesis of every input that agreed on them. Sign-off's equivalence check then left 64 of those inputs undecided at its conflict limit (``done_q``, ``err_q``, ``halted_q``, ``phase_q[1:0]``, ``rest_q[5:1]`` and ``tail_q[6:1]`` of every lane, so-7 and so-8), because the two syntheses map the decoder's loop differently and no proof pairs them.
     - serious
     - Every register input is now classified by SAT sweeping of both syntheses and the layout, with a limit of 10,000 conflicts a node, a fifth of sign-off's, and a copied cone stops at nets that the sweep proves equal to a layout net. The sweep leaves the same decoder inputs undecided (65, with lane 2's ``tail_q[0]``). Rebuilt from the patched synthesis they missed setup at the slow corner by 2.25 and 3.91 ns (eco-8, eco-9), so they keep the release's logic and the sign-off item stays open with a 'tool:' reason.
     - ECO cone report, ECO runs eco-8 to eco-12, release runs so-13, so-15 and so-21 (99, 83 and 83 undecided; so-18 and so-20 left 64 on so-21's layout)
   * - G2
     - The ECO stage timed and repaired both corners on one nominal extraction, while sign-off and the delivered views time the slow corner at maximum RC and the fast one at minimum RC. Release 1.1 then missed setup at slow on its delivered SPEF by 0.172 ns (eco-7).
     - serious
     - Each corner is timed and repaired on its own extraction, made as the hand-off makes it. The miss fell to 0.072 ns on five lane endpoints (eco-10), whose paths share a release gate that the ECO may not size; two closing trials on the routed database did not lower it (eco-14). Its cause was release loads that repair had put behind new buffers; the stage's closing step moves them back and sizes those buffers down, and the delivered views meet setup by +0.027 ns (eco-16). The clean make signoff of so-21 rebuilt eco-16 byte for byte.
     - ECO runs eco-7c to eco-16, hand-off timing checks of eco-10 and eco-16, the latter also on release run so-21's database
   * - G3
     - The ECO stage gives its repair cells a prefix so that the frozen check can tell them from the release's, and gave it to lane 0's new decoder register ``extra_q[0]`` as well. The second step of the ECO's equivalence proof, which pairs registers by name, then found that register without a partner and gave no answer (so-13), and sign-off's equiv listed it as only in the synthesized netlist.
     - moderate
     - The stage keeps the names of the new registers that the frozen table's list of new cells names (commit b331deb).
     - ECO run eco-15 (second proof step), release run so-15 (both proof steps equivalent, and sign-off's equiv pairs the register)

Checkpoint position findings
============================

After release 1.1 was delivered, three faults of the lanes were found against the specification, each with a file that the specification accepts. Release 1.2 mends the first two in the RTL and keeps release 1.1's fetch change, which removes the third, and its layout is built from that RTL. The integration notes list all three as errata of the releases they affect.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - With more than one pass a lane restarts every row from a checkpoint. A row that lies inside one EOB run ends before eight bits are in the bit window, while the bits of the restart byte still wait to be skipped, and the lane saved the next row's checkpoint with bit offset 0. The next row restarted up to seven bits early and gave HUFF or wrong blocks (8 x 40 4:4:4, nine scans, read latency 4).
     - serious
     - A bit offset still to be skipped counts as read in the position that a checkpoint stores (Checkpoints).
     - bench case ckpt_midbyte in the geometry run, at read latency 4
   * - C2
     - The zero bits read past the marker that ends a scan's data moved the stored position on, so a checkpoint saved there pointed into the next segment. A DECODE window past the cut of a truncated scan decoded the next segment as data, and past the last beat of the file it never ended, since the read bound left the lane nothing to read.
     - serious
     - The zero bits past a marker no longer move the position, which stays where the scan's data ended (Checkpoints).
     - bench cases cut_middle and cut_last in the window run, cut_passes in the geometry run
   * - C3
     - Release 1.0 issued a read request that waited across a seek at the new position with the length cut to the old position's 4 KB page, so a burst could cross a 4 KB boundary.
     - moderate
     - Release 1.1's fetch change takes the request back at the seek, and release 1.2 keeps it.
     - the read master's 4 KB rule, checked in every bench run; no bench case is known to reach the crossing on release 1.0
