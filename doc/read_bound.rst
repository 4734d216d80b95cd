==========================
Read bound (release 1.1)
==========================

Release 1.0 lets a lane's prefetch read past the end of the file. Release 1.1 keeps every read of the read master inside the file. The change was made as a functional ECO on the signed-off database of release 1.0, and from release 1.2 on it stands in the RTL and the layout is built from it. This document gives the change to the specification, the change to the RTL and the way release 1.1 mapped it onto the routed database, with the ECO's scripts in ``eco/`` that run from commit 3481dba.

Behaviour of release 1.0
========================

The file lies at SRC_ADDR (8-byte aligned) and holds SRC_LEN bytes, 1 to 4 MiB. Its last byte is at ``SRC_ADDR + SRC_LEN - 1``, and the last beat is the 8-byte beat that holds it.

Every command starts with the header unit's marker walk, which reads the file from SOI to EOI before any lane is loaded. A walk that reaches SRC_LEN before EOI ends the command with TRUNC, so every lane that is loaded decodes a scan whose end marker (the first ``FFxx`` with xx not 00 in its entropy-coded data) lies inside the file. The header unit asks for bursts of one to four beats inside one 32-byte aligned group and counts the beats left to the end of the file, ``ceil(SRC_LEN / 8)`` less those already asked for, so it never asks for a beat past the last beat.

A lane reads its scan through a fetch unit with a store of eight beats. The unit asks for a burst when it is enabled, holds no request, and has room for at least four beats, owed beats included. The burst is eight beats, cut to the room and to the 4 KB page. The request (``rd_req``, ``rd_addr[31:3]``, ``rd_len[2:0]``, ``rd_urgent``) stands in registers until the arbiter grants it. The arbiter decides in one cycle from the requests as they stand, and the requester sees ``rd_gnt`` in the next cycle. The unit stops asking once the end marker of its scan has entered the bit reader's window, so it can ask for up to eight beats past the beat that holds the marker. For the last scan, whose marker is EOI, that is up to 71 bytes past the last byte of the file. A seek (lane load, checkpoint restart, Huffman table load, abort) moves the stream position and marks owed beats, and a request still waiting for its grant, as stale, so their data is dropped. The waiting request then stays up and is issued at the new position with the length computed for the old one.

Specification change
====================

The following is added to the specification (Read port, and the interface's requests that meet):

- No read request of the read master, from a lane or from the header unit, covers a beat past the last beat of the file. A burst that would cross it is shortened to end on it. Bursts still never cross a 4 KB boundary and still hold 1 to 8 beats.
- A lane still prefetches past the end marker of its scan, up to eight beats, where the file goes on. Reads past a scan's end inside the file remain.
- Past the last beat, a bit reader is given nothing. Because every loaded scan ends with a marker inside the file, a lane never needs a byte past the last byte: after the marker the bit reader supplies zero bits as before. The bytes of the last beat that follow the last byte are read, lie past EOI, and are never decoded.
- TRUNC, RDERR, SIZE and every other error code keep their causes and their detection. A file that TRUNC ends is still walked by the header unit alone.
- A requester's request stands until it is granted, or until its requester takes it back at a seek or an abort. A grant that the arbiter decided in the cycle of the seek still arrives in the next cycle and is counted, and its data is dropped. A withdrawn request is never issued later.
- Throughput is unchanged: the workload keeps 64.00 cycles a block at read latency 40, and a DECODE alone is no slower than in release 1.0.

Release 1.0 keeps its erratum (reads up to 71 bytes past the file, and the integration notes' request of 128 readable bytes after the file). Release 1.1 has neither.

RTL change
==========

The change is a patch to four files, applied by make to a copy of the RTL. Its first form compared each lane's position with a register holding the address of the last beat. On the layout that comparison, a 30-bit subtraction followed by the burst cut, missed setup by 0.86 ns after repair (the ECO's first run), so each lane now counts the beats left instead.

``pjd_header``
  Gives its register ``file_beats_q``, the number of beats in the file, ``ceil(SRC_LEN / 8)``, which it loads at the start of every command and which no read changes, to the lanes on a new output ``file_beats[19:0]``. Its own bound is a separate count of the beats it has not yet asked for.

``pjd`` and ``pjd_lane``
  Pass ``file_beats`` to every lane's fetch unit.

``pjd_lane_fetch``
  A new register ``left_q[19:0]`` holds the beats of the file from the position on. A seek sets it to ``file_beats`` less the beat offset of the new position (zero where that offset lies past the file), and a grant with ``stale_q`` clear lowers it by the burst's length, as it moves the position. A seek takes priority over a grant that arrives in its cycle: the position and the count take the seek's values, and the grant's beats are owed and dropped. The unit does not ask while ``left_q`` is zero, and cuts the burst to ``left_q`` after the cuts for room and page. At a seek a waiting request is taken back (``req_q`` cleared), and ``stale_q`` is set for exactly one cycle when a request was waiting and not granted in the seek's cycle, so that a grant decided in that cycle is counted and its beats dropped. The unit never asks in the cycle of a seek or in a cycle in which a grant arrives.

The arbiter and the bit reader are not changed. The changed registers are, in each of the four lanes, ``req_q``, ``len_q[2:0]``, ``urgent_q`` and ``stale_q``, and the new ones are the 20 bits of ``left_q`` in each lane, 80 in all. Because the count does not depend on addresses, a file may end anywhere in the address space.

Mapping onto the routed database
================================

The ECO is a scripted stage on release 1.0's routed database (after its repair round), written to a folder of its own, so that release 1.0's database stays as it is. Its steps follow the review (Design review, Read bound review).

#. The patched RTL is synthesized with the same script, library and settings as release 1.0. This netlist is the ECO's synthesized netlist for sign-off.
#. The two synthesized netlists are compared by value. Every register input, macro input and output port of both is evaluated on 2,048 random patterns at the registers, ports and macro outputs, a quarter of them sparse and a quarter dense, with each register's clock-gate enable folded into its next state. An input whose values differ, or that only the patched netlist has, is changed. The others are compared by proof: the two netlists and the layout's netlist are read into one and-inverter graph over their shared registers, ports and macro outputs, which is swept by SAT at 10,000 conflicts a node, a fifth of the limit of sign-off's equivalence check. An input that the sweep does not prove equal is changed where the solver finds a pattern that tells the two apart, and undecided where it reaches the limit. Undecided inputs keep the release's logic, because rebuilt from the patched netlist they missed setup by 2.2 to 3.9 ns (runs eco-8 and eco-9), and sign-off's equivalence check leaves them open. The registers that the patch names are rebuilt whether or not the patterns show a change, and any other change stops the stage. A register that one synthesis keeps and the other drops is one that the other found unobservable (bit 0 of the decoder's ``extra_q`` in lanes 0 and 2). Where no input that reads it changes on the patterns, the layout is brought to the patched netlist's registers: a patched-only register is added, a release-only one is removed with its chain closed around it, and the registers that read either (``eob_q`` of those two lanes) are rebuilt from the patched netlist, so that sign-off's equivalence check can pair every register.
#. In a copy of the routed database, each changed register's data input is cut from its old net, its whole cone is created from the patched netlist under new names (``eco_``), down to the registers, ports and macro pins at its leaves or to any inner net that the sweep proved equal to a layout net, where it joins that net, and the register is joined to it. New registers are created as the flow's scan flop under their synthesized names.
#. The release's gates that then drive nothing are removed. The list is computed from the layout's netlist with the edits, and the stage stops if a listed gate still drives a cell that stays.
#. The new cells are placed at the mean of the cells they connect to and legalized by the detailed placer, with every release cell locked.
#. The leaves of the clock, reset and scan-enable trees are full at the library's fanout limit of eight. The new registers therefore take each of these pins in groups of eight or fewer from new leaf drivers (``eco_leaf_driver_N``), each a copy of the nearest leaf driver of a register that shares the pin in the patched netlist (for the clock, one that the patched netlist clocks straight from the port), driven from that driver's own input net where the net has room for one more load. A new register that the patched netlist puts behind a clock gate, or a changed register whose clock gate or enable changes, stops the stage in the comparison above.
#. Each new register goes into a scan chain in front of the nearest core_clk flop whose scan input comes from a core_clk flop, on a chain no more than three flops longer than the shortest.
#. The stage routes the changed nets globally and repairs setup in a first round on global routes, then routes them in detail, extracts each corner as the hand-off does (maximum RC at the slow corner, minimum RC at the fast one), and repairs design rules, setup and hold in a second round on those parasitics, and routes again. Hold and design rules wait for extracted wires, because global-route estimates of the release's routed nets call for buffers on paths that meet hold. In both rounds the release's cells are held: only new cells are sized or rebuilt, otherwise buffers are added, and no release cell moves. Every cell that repair adds is renamed with the ``eco_`` prefix. The stage then repairs antennas and ends with a closing step on the routed wires: on each path that ends under +0.02 ns at the slow corner, a release load that repair left behind a new buffer among the new loads moves back to the net that drove it in release 1.0, that buffer is sized down to the smallest one, the touched nets are routed again and both corners are extracted and timed again, in up to four rounds (runs/eco.rst, eco-16). It then refills the gaps with fill cells and writes the database, DEF, netlist and parasitics. The GDS is streamed from the DEF as for release 1.0. Placement of the whole design is not run again.

The ECO has its own sign-off configuration: the same locked limits, the patched RTL and testbench, the resynthesized netlist as its synthesized netlist, and a frozen table that starts from release 1.0's routed DEF and keeps pins, pin order, outline, placement and the clock tree, except for the cells that the ECO adds (``eco_*`` and the new registers) and the gates that it removes. The exceptions are generated with the edits and committed, and the stage stops if they are stale. The edits themselves are committed too (eco/edits, written by ``make eco-edits``) with the SHA-256 of every file that they are derived from. A plain run derives them again and stops where they differ from that copy. CI sets ``ECO_EDITS_FROM=committed`` and takes the copy instead, which saves the ten minutes of the sweep, and stops where any of those files has changed. Its goals bound the cells added, removed and moved and the nets rerouted, from the edits before the run.
