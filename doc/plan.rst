===================================
Cuesta-PJD specification
===================================

Cuesta-PJD decodes a progressive, Huffman-coded JPEG held in DRAM into three planes of YCbCr blocks. It is a flat hard block in IHP SG13G2, built on the restricted cell list and clocked at 125 MHz. Software programs it through an AXI4-Lite slave on ``ctl_clk``, the block reads the file through a 64-bit AXI4 read master and writes 8x8 sample blocks through a 64-bit AXI4 write master, both on ``core_clk``. Ports and registers are specified in the interface document (Cuesta-PJD interface).

Accepted images
===============

The block accepts a progressive Huffman JPEG (SOF2) with 8-bit samples and exactly three components, sampled 4:2:0 (Y 2x2, Cb and Cr 1x1) or 4:4:4 (all 1x1). Width is 1 to 1,024 pixels and height 1 to 2,048 lines. There are at most 16 scans. DRI with a zero interval is accepted and ignored. APPn and COM segments and fill bytes before a marker are skipped. A DNL, DHP, EXP or JPGn segment and a TEM marker end the command with FRAME, and an RSTn marker outside a scan ends it with RESTART. Everything else that the accepted format excludes is rejected with an error code (see Errors). The order of scans is not checked, so an AC scan that comes before its component's DC scan, which ITU-T T.81 does not allow, is decoded as given.

The DHT definition in force at an SOS applies to that scan. A DC table holds up to 16 values and an AC table up to 176 values, because a progressive AC table can hold the 160 run and size values, EOB0 to EOB14 and ZRL. The DQT definition in force when a component first appears in an SOS applies to that component for the whole image, so a table slot that is redefined later does not change it.

Output format
=============

The MCU grid is ``mcu_cols`` by ``mcu_rows``: ceil(width/16) by ceil(height/16) in 4:2:0, ceil(width/8) by ceil(height/8) in 4:4:4. Each component plane holds ``tile_cols`` by ``tile_rows`` blocks, aligned to the MCU grid.

=========  =====================  =====================
component  tile_cols (4:2:0)      tile_rows (4:2:0)
=========  =====================  =====================
Y          2 x mcu_cols           2 x mcu_rows
Cb, Cr     mcu_cols               mcu_rows
=========  =====================  =====================

In 4:4:4 every plane is ``mcu_cols`` by ``mcu_rows``. A component's data covers ``data_cols`` = ceil(cw/8) by ``data_rows`` = ceil(ch/8) blocks, where cw and ch are the component's own width and height (the luma size, halved and rounded up for chroma in 4:2:0). Blocks outside it are padding blocks. Interleaved DC scans code padding blocks like any other. Non-interleaved scans do not cover them, so their AC coefficients stay zero, and their DC too when the DC scan is not interleaved. Padding blocks are reconstructed and written like data blocks.

Block (bx, by) of component c is written as 64 bytes at ``BASE[c] + (by * tile_cols[c] + bx) * 64`` in one 8-beat INCR burst. Bytes are in raster order inside the block (byte ``8y + x``), little-endian on the bus, so beat y carries row y with sample x in bits ``8x+7:8x``.

Commands
========

INDEX parses the headers and sweeps the whole image, storing a checkpoint for every scan at the start of every one of its block rows. It writes nothing. DECODE reconstructs the MCU rows ``FIRST`` to ``FIRST+COUNT-1`` from the checkpoints of the last INDEX and writes all their blocks, every component. INDEX and DECODE given together sweep once, write every block and store the checkpoints, as an INDEX does, and the window is then not used. A DECODE alone needs a completed INDEX of the same file (STATUS.INDEXED), or it ends with error NOINDEX.

A command ends with the frame-end event once the write response of its last block has returned (after the sweep for INDEX alone), or with an error event. The frame-end event sets IRQ_STATUS.DONE, and the error event sets IRQ_STATUS.ERROR.

Data flow
=========

Processing order
----------------

The engine works one component row at a time. In 4:2:0, MCU row r is processed as Y row 2r, Y row 2r+1, Cb row r and Cr row r. In 4:4:4 it is Y, Cb and Cr row r. Within a component row the tiles go left to right, ``tile_cols`` of them, padding blocks included.

Lanes and passes
----------------

The ``N_LANES`` parse lanes (4, see Size) form a chain. With S scans a component row takes P = ceil(S/N_LANES) passes. In pass p, lane k holds scan ``p * N_LANES + k``, or no scan when that index is S or more. A tile enters lane 0 as zeros in pass 0 and from the row buffer in later passes, and moves one lane down the chain at every step. All lanes move their tiles on the same clock edge (the step), once every lane has finished the tile it holds, the chain's entry has a tile ready and the sink can take the tile that leaves lane N-1. A tile leaves the chain into the back end after the last pass, and into the row buffer after any other pass.

With one pass, lanes keep their scans for the whole command, and the chain holds tiles of two component rows near a row boundary (always, in an image narrower than the chain). With more passes, the chain is drained at the end of each pass of each component row, and the lanes are loaded with the next group of scans before the next pass starts.

Each tile carries a tag: valid, padding flag, first and last tile of its component row, the sink (back end or row buffer), component, and block position (bx, by). A lane decodes a tile only when its scan covers the tile: the scan's components include the tile's component, and either the scan is interleaved (a DC scan of several components, padding blocks included) or the tile is not a padding block. Other tiles pass through unchanged. Tile registers and hand-offs are never gated by row.

Tile format
-----------

A tile holds 64 coefficients of 12 bits, two's complement, in zigzag order (coefficient k at bits ``12k+11:12k``). A lane adds its scan's contribution: the DC value, a spectral band, or correction bits. Since every earlier scan of a tile sits upstream in the chain, a refinement lane sees the tile's nonzero history in the coefficients it receives.

Coefficient decoding
--------------------

Decoding follows ITU-T T.81, Annex G, as libjpeg implements it. A symbol and its extra bits take exactly two cycles in a lane (the bit-pointer loop), and a DC refinement bit takes one. An AC refinement symbol takes, in the same two cycles, its sign bit and one correction bit for every coefficient with nonzero history that it passes, and the end-of-band correction bits of an EOB run's first block. The bit window therefore holds at least 93 bits (a 16-bit code, 14 EOB-run bits and 63 correction bits). The position and the count of history coefficients for each run value 0 to 15 and for the end of band are computed from the history mask in parallel with the code lookup, and selected by the decoded run. A lane that decodes 32 symbols in a tile takes exactly 64 cycles from one step to the next, because the hand-off overlaps the last symbol.

Values are held modulo 2^12: coefficients, and DC predictors as 12-bit two's complement. An EOB run counts up to 32,767, and the part of a run that reaches past the scan's last block is dropped. A code that matches no table entry within 16 bits is error HUFF. Past a marker inside entropy-coded data the bit reader supplies zero bits. A symbol whose run passes the end of the scan's band can come only from corrupt data, for example zero bits past a marker with a table whose all-zero code is such a symbol. Its outcome is free, and the command still ends.

Interleaved DC scans
--------------------

An interleaved DC scan's bit stream follows MCU order, not component-row order. Its lane decodes the whole MCU row again for every component row of that MCU row, walking the blocks in MCU order and keeping only the block of the tile it holds. It restarts from the MCU row's checkpoint at the first tile of every component row except the first of the MCU row. It begins that restart as soon as it has finished the last tile of the previous component row, and its read requests then take priority in the read arbiter.

Checkpoints
-----------

A checkpoint holds a lane's position in its scan at the start of one block row of the scan: a component row for a non-interleaved scan, an MCU row for an interleaved DC scan. Each lane owns one 512x64 SRAM. With P passes each lane holds P slots of ``512 >> ceil(log2(P))`` rows, and slot p holds the checkpoints of the scan that the lane carries in pass p. The checkpoint of row 0 is the scan's start and is not stored.

=======  =============  ===========================================
bits     field          meaning
=======  =============  ===========================================
63:42    byte_ofs       offset from SRC_ADDR of the byte that holds the next unread bit, or of a stuffing byte when skip_zero is set
41:39    bit_ofs        bits of that byte already consumed, from its MSB (0 when skip_zero is set)
38       skip_zero      byte_ofs points at the 0x00 that follows a 0xFF data byte, and the restart skips it
37:36    (zero)
35:0     state          DC scan: predictors of components 0, 1, 2 (12 bits each, component 0 in 11:0); AC scan: EOB run in 14:0
=======  =============  ===========================================

During INDEX, a lane saves the checkpoint of row r+1 when it has finished the last block of row r of its scan. A lane loads the checkpoint of row r when it must decode row r and its stream is not at the start of that row: at the start of a DECODE window, at every row when P is more than 1 (the lane carries another scan in each pass), and for the repeated MCU rows of an interleaved DC scan. The zero bits that a lane reads past a marker do not move its position, so a checkpoint saved there names the byte where the scan's data ended, and a lane restarted from it reads the marker and the same zero bits.

Row buffer
----------

Between passes the partial tiles of one component row wait in the row buffer, four 512x64 SRAMs. Tile column t uses words ``4t`` to ``4t+3`` of every SRAM. Word ``4t+q`` of SRAM j holds coefficients ``k = 16q + 4j`` to ``16q + 4j + 3``, each sign-extended to 16 bits, the lowest k in bits 15:0. A tile is written in four cycles while lane N-1 holds it finished, and read into the staging register of lane 0 in four.

Back end
--------

The back end takes a tile from the chain's exit every 64 cycles at most. It dequantizes, inverse transforms, level shifts, clamps and writes the block.

Dequantization multiplies coefficient k by entry k (zigzag order) of the component's table and saturates the product to -2,048 to 2,047. The quantization SRAM (64x64) holds one table a component in slots 0 to 2, 16 words a slot, four 16-bit entries a word, entry ``4w+i`` of slot c at word ``16c+w``, bits ``16i+15:16i``.

The inverse transform is the following integer IDCT, bit-exact between the model and the RTL. With C(0) = 1/sqrt(2) and C(u) = 1 otherwise,

``K[x][u] = floor(4096 * C(u) * cos((2x+1) * u * pi / 16) + 0.5)``

F[v][u] is the dequantized block in natural order (v is the row). Pass 1 works on columns and pass 2 on rows, with arithmetic (flooring) right shifts:

``t[y][u] = (sum over v of K[y][v] * F[v][u] + 1024) >> 11``

``s[y][x] = (sum over u of K[x][u] * t[y][u] + 16384) >> 15``

The sample is ``clamp(s[y][x] + 128, 0, 255)``. t fits 16 bits, since the largest sum of ``|K|`` over a row is 21,641 and ``|F|`` is at most 2,048. Against a double-precision IDCT on the IEEE 1180 test blocks the peak error is 1, the mean error at most 0.0004 and the mean square error 0.034 to 0.040 overall. The last figure is above IEEE 1180's 0.02, because pass 1 keeps only two fraction bits (as libjpeg's integer transform does). No requirement asks for IEEE 1180 compliance, and the figure is recorded as a known weakness.

The write master issues one AW and eight W beats a block, never more than four blocks ahead of their write responses.

Size
----

The lane came out of its first synthesis at about 37,800 cells and 4,540 flops, against the 11,500 cells and 3,000 flops first estimated, because the two-cycle refinement step (all sixteen run targets in parallel, up to 63 corrections in one cycle, a 93-bit window) and the 176-value table store in flops cost more than expected. The whole block came to 341,561 cells at eight lanes and 194,992 at four (trial synthesis, runs/). With four lanes the floorplan outline at 66% is 6.96 mm2, inside the 7 mm2 limit, and five lanes would pass it. ``N_LANES`` is therefore 4, the low end of its range, and the planned size is about 195,000 synthesized cells. Four lanes still allow the 64-cycle throughput for a colour image, whose smallest progressive script has four scans (one interleaved DC scan and one AC scan a component).

Throughput
----------

When S is at most N_LANES, no scan codes more than 32 symbols in a block, read latency is at most 40 cycles and neither AXI channel stalls, one block is retired every 64 cycles. The bench's workload prints ``FIGURE block_cycles`` as (cycle of the last block retired minus cycle of the first) divided by (blocks minus one), where a block is retired by its last W beat. Images with more scans take P passes a row, so about 64 P cycles a block.

Errors
======

The first error of a command is kept in STATUS.ERROR, the command stops, and the error event is raised once the engine has gone idle (outstanding reads and writes complete). Blocks written before the error are not specified.

====  ========  ================================================================
code  name      cause
====  ========  ================================================================
1     NO_SOI    the file does not start with FFD8
2     FRAME     SOF other than SOF2 or SOF9 to SOF11, precision not 8, not three components, other sampling, width or height zero or too large, Tq above 3, a second SOF, an SOF whose length is not 17, a DRI whose length is not 4, a segment length below 2, an SOS before the SOF, a DNL, DHP, EXP, JPGn or TEM marker, any other marker that is not accepted (a second SOI, FFC8, a reserved marker with a length)
3     SCANS     no scan, or more than 16 scans
4     RESTART   DRI with a nonzero interval
5     ARITH     SOF9 to SOF11, or DAC
6     HUFF      a code that matches no entry, a table with too many values, a scan that selects an undefined table, a table that a scan uses with over-subscribed code lengths or a DC value above 15
7     TRUNC     SRC_LEN reached before EOI, or a segment that runs past SRC_LEN
8     RDERR     a read response other than OKAY
9     WRERR     a write response other than OKAY
10    NOINDEX   DECODE alone without a completed INDEX
11    SCAN      SOS with Ns 0 or above 3, a length other than 6 + 2 Ns, Ss above Se, Se above 63, a DC scan with Se not 0, an AC scan of more than one component, a component not in the frame, no DQT for a component at its first SOS, Ah or Al above 13
12    WINDOW    COUNT zero, or FIRST+COUNT above mcu_rows
13    SIZE      SRC_LEN zero or above 4 MiB, or more Y tile rows than 1 + (512 >> ceil(log2 P)) with P passes
====  ========  ================================================================

Some cases fall under these codes as follows. A DQT with Tq above 3 or Pq above 1 is FRAME, and so is a DQT table that runs past its segment. 16-bit DQT entries are accepted. A DHT with Tc above 1, Th above 3 or too many values is HUFF wherever it stands, and so is a DHT table whose counts or values run past its segment. Over-subscribed code lengths and a DC value above 15 are checked when a lane loads the table, so they are HUFF only when a scan uses that table, and a faulty table that no scan uses is accepted. TRUNC is kept for SRC_LEN. An SOS that repeats a component or lists components out of frame order is SCAN. EOI without an SOF is FRAME. The checkpoint of row 0 is not stored, so SIZE counts the Y plane's tile rows (``tile_rows`` of Y) against one more than a slot holds. At three or four passes a 4:4:4 image of up to 1,032 lines is therefore accepted, and a 4:2:0 image of 1,025 to 1,032 lines is SIZE. Al is not checked against Ah. For a DECODE alone, NOINDEX is checked before WINDOW.

Units
=====

====================  ====================================================================================================
module                role
====================  ====================================================================================================
``pjd``               top: units, lane chain, read data pipeline, scan ports
``pjd_regs``          AXI4-Lite slave, registers, interrupt (ctl_clk)
``pjd_ctl_bridge``    events and status between ctl_clk and core_clk
``pjd_header``        marker walk, scan table, geometry, quantization table load
``pjd_seq``           commands, component rows, passes, lane loads, chain step
``pjd_rd_arb``        AXI4 read master shared by the header unit and the lanes
``pjd_lane``          Huffman store, bit reader, symbol decoder, tile, checkpoints
``pjd_rowbuf``        partial tiles between passes, lane 0 staging tile
``pjd_dequant``       exit tile register, quantization SRAM, dequantizer
``pjd_idct``          two-pass IDCT, one sample a cycle
``pjd_wr``            block packing, AXI4 write master, write responses
``pjd_sram_512x64``   SRAM wrapper, 512x64 (read data registered at the pins, bit mask and BIST tied off, A_DLY tied high)
``pjd_sram_64x64``    SRAM wrapper, 64x64, built as the 512x64 one
``pjd_clk_gate``      clock gate (sg13g2_slgcp_1, test enable from scan_en)
``pjd_rst_sync``      reset synchronizer
====================  ====================================================================================================

Shared types are in ``pjd_pkg``: ``tag_t`` (tile tag), ``scan_t`` (scan table entry), ``geom_t`` (image geometry) and ``ckpt_t`` (checkpoint word). Offsets in the file are 22 bits from SRC_ADDR. All core_clk units use the synchronized core reset ``rst_n`` (active low).

Read port
---------

Every requester (lane k has index k, the header unit has index N_LANES) has the same port to ``pjd_rd_arb``.

==============  =====  ==========================================================
signal          dir    meaning
==============  =====  ==========================================================
rd_req          out    a burst is wanted; held until granted
rd_addr[31:3]   out    first beat's address (8-byte aligned)
rd_len[2:0]     out    beats minus one (1 to 8 beats)
rd_urgent       out    restart fetch of an interleaved DC lane; taken first
rd_gnt          in     the request is accepted in this cycle
==============  =====  ==========================================================

A requester asks only for bursts it has room for, so R data never waits. Read data comes back in request order on one broadcast bus: ``rd_data[63:0]``, ``rd_valid``, ``rd_id[3:0]``, ``rd_last``, ``rd_err`` (response not OKAY). A requester takes the beats whose ``rd_id`` is its index. The top may add pipeline stages to the broadcast. Grant order: urgent requests first, then the header unit, then the lanes in round robin. At most four bursts are outstanding. A burst never crosses a 4 KB boundary.

The arbiter decides a grant only while its AR register is free. In the cycle of the decision it copies the granted address and length into that register, which holds them until ARREADY, and the requester sees ``rd_gnt`` in the next cycle. A request stands until it is granted or until its requester takes it back. The header unit takes its request back when its walk stops. A lane takes its request back at an abort and at a seek (lane load, Huffman table load, checkpoint restart, abort). A grant decided in the cycle of a seek still arrives in the next cycle and is counted, and its beats are dropped. A withdrawn request is never issued later. A lane never asks in the cycle of a seek or in a cycle in which a grant arrives. At a seek the position is always set, and every beat then owed, a grant seen in that cycle included, is dropped when it arrives. The room rule counts only the beats that will be kept, so the beats owed by a lane, dropped ones included, stay within the four bursts that may be outstanding.

Read bound
----------

No read request, from a lane or from the header unit, covers a beat past the last beat of the file, the 8-byte beat that holds byte ``SRC_ADDR + SRC_LEN - 1``. A burst that would cross it is shortened to end on it. The header unit latches the number of beats in the file, ``ceil(SRC_LEN / 8)``, at the start of every command (``file_beats_q``, which no read changes), bounds its own reads by a separate count of the beats it has not yet asked for, and gives ``file_beats`` to the lanes. Each lane keeps the beats left from its position (``left_q``): a seek sets it to ``file_beats`` less the beat offset of the new position, or to zero past the file, and each grant that is not stale lowers it by the burst's length. A seek takes priority over a grant that arrives in its cycle, whose beats are then owed and dropped. A lane asks for ``min(8, room, beats to the 4 KB page, left_q)`` beats and does not ask while ``left_q`` is zero.

Every command starts with the header unit's marker walk, which ends in TRUNC unless EOI lies inside the file, so the end marker of every scan that a lane decodes lies inside the file. A lane therefore never needs a byte past the last byte. Past its scan's end marker the bit reader supplies zero bits, and the bytes of the last beat that follow the last byte lie past EOI and are never decoded. A lane still prefetches up to eight beats past the beat that holds its scan's end marker where the file goes on, so reads past a scan's end inside the file remain. The error codes keep their causes.

Release 1.0 bounds only the header unit's reads. Its lanes read up to eight beats past the beat that holds their scan's end marker, past the file for the last scan (the integration notes' Errata).

Lane load
---------

``pjd_seq`` loads each lane before a pass with ``load`` (one-cycle pulse), ``load_active`` (the lane carries a scan in this pass), ``load_scan`` (scan_t) and ``load_slot[1:0]`` (checkpoint slot). The lane then fetches its Huffman tables from the DHT offsets of the scan through its read port (an AC scan uses ``dht_ofs[0]``, a DC scan the entry of each component it contains) and holds ``done`` low until it is ready for a tile. Geometry (``geom``), ``index_mode`` (checkpoints are saved) and ``slot_shift`` (log2 of the slot size) are static during a command.

Lane chain
----------

==============  =====  ==========================================================
signal          dir    meaning
==============  =====  ==========================================================
step            in     all lanes take ``tile_in`` and ``tag_in`` on this edge
tile_in         in     tile from lane k-1 (lane 0: from ``pjd_rowbuf``)
tag_in          in     its tag (lane 0: from ``pjd_seq``)
tile_out        out    tile held by the lane, final while ``done`` is high
tag_out         out    its tag
done            out    registered; the lane has finished its tile (or holds none, or does not cover it)
err             out    one-cycle pulse with ``err_code[3:0]`` (HUFF or RDERR)
==============  =====  ==========================================================

``pjd_seq`` forms ``step`` from every lane's ``done``, the entry (``pjd_rowbuf`` staging tile ready in later passes) and the exit (``pjd_dequant`` ready for a last-pass tile that will be written, ``pjd_rowbuf`` ready for other tiles). A last-pass tile of a command that writes nothing is dropped at the exit.

Back end
--------

``pjd_dequant`` captures the exit tile and tag when ``be_take`` is high at a step, and raises ``ready`` when its exit register is free. It reads the component's quantization table four entries a cycle and passes groups of four dequantized coefficients (``dq_valid``, ``dq_ready``, ``dq_group[3:0]`` for zigzag k = 4g to 4g+3, ``dq_coef``, ``dq_tag``) to ``pjd_idct``, which returns rows of eight samples (``px_valid``, ``px_ready``, ``px_row[63:0]``, ``px_y[2:0]``, ``px_tag``) to ``pjd_wr``. The header unit writes the quantization SRAM through ``qt_we``, ``qt_addr[5:0]`` and ``qt_wdata[63:0]`` of ``pjd_dequant`` before the first tile. Each back-end unit reports ``idle``.

Clocks, resets and modes
========================

``ctl_clk`` is ``core_clk`` divided by two in the chip's clock divider, with its rising edges on rising edges of ``core_clk``. Both are primary clocks in the constraints and are timed together. No path between them is false. Events cross as toggles. Parameters cross as levels that are stable while they are read: the core side latches SRC_ADDR, SRC_LEN, the plane bases and the window in the cycle in which it sees the start toggle change.

Each domain has a ``pjd_rst_sync`` of three flops. The raw reset input is sampled into the first, so the domain's reset (the third flop) both asserts and releases on a clock edge of its own domain, three edges after the input changes. The second flop warns the other domain one of its own cycles ahead (``core_resetting``, ``ctl_resetting``). In test mode the synchronizer is bypassed and the raw input resets the domain.

The crossing follows these rules, so a reset of either domain alone creates no event on either side:

- While a domain's warning is asserted, the other side's reference copy of each incoming toggle follows the toggle and no event is seen.
- After its own reset, a side loads its reference copies from the incoming toggles before it detects events (one cycle).
- Toggles and parameters that the other domain reads are cleared only on a clock edge, never asynchronously.

A reset of ctl alone returns the registers and the interrupt to their reset values. A command in progress keeps the parameters it latched at its start and runs to its end. Its end event is not seen by ctl, since ctl's reference copy of the event toggle is loaded after the reset, and STATUS then shows it idle and STATUS.ERROR stays 0.

A reset of core alone stops the engine and both masters, which drive no valid and no ready from the third core_clk edge after ``core_rst_n`` falls. STATUS.CORE_RESET reads 1 from then until the core has loaded its reference copies, and a START written meanwhile completes with SLVERR and starts nothing. STATUS.INDEXED is cleared. The integration resets the AXI segment with ``core_rst_n`` and the AXI4-Lite segment with ``ctl_rst_n``, and holds each reset low for at least eight cycles of its clock. No AXI4-Lite transfer is accepted while ctl is in reset.

In mode ``func`` both clocks run at speed, with ``scan_en`` and ``test_mode`` low. In mode ``shift`` both clock ports carry the 25 MHz tester clock (40 ns), ``scan_en`` and ``test_mode`` are high, every clock gate is open through its test enable and the reset synchronizers are bypassed. There are 8 scan chains of about equal length. The ctl_clk flops form the head of one chain, and no lockup latch is used, since none is on the approved list, so the step into the core_clk flops is timed in shift mode like any other path. No chain ends on a synchronizer's first stage.

Clock gates stop a lane's decoder while the tile it holds is not covered by its scan, the back end during INDEX alone, and the enable-loaded registers that synthesis finds.

Floorplan and clock structure
=============================

The floorplan is described in the Cuesta-PJD floorplan document: a 3:2 outline sized from the synthesized area at 66% utilization, two shelves of SRAMs on the west and east edges with channels that face the lanes, the lanes between them and the two hubs above. This section gives the clock structure and the budgets that the layout is built to.

Both clocks enter on their pins (``core_clk`` at the middle of the south edge, ``ctl_clk`` on the west edge) and are buffered into trees of the approved buffers, at most eight loads a buffer, since the library's fanout limit of 8 binds the clock tree too. The two trees are balanced against each other, so that the synchronous crossing sees the same insertion delay on both sides, within 0.1 ns at each corner.

The clock pins of the nine SRAMs are taken off the register tree and hang on an early branch from the root. The SRAMs' read data appears 6.4 ns after their clock at the slow corner, and their data and address inputs need 0.85 to 1.05 ns of hold there and 0.34 to 0.41 ns at the fast corner. A branch that reaches the SRAMs 0.9 to 1.0 ns ahead of the registers at the slow corner (about 0.45 ns at the fast corner) gives the read path that much more time, and lets the register outputs that feed the SRAMs meet hold with no more than a few buffers. The wrappers' read registers and the SRAMs' tie cells stand in the rows beside each SRAM's pin edge.

Budgets
-------

============================  ================================================  ==================
quantity                      derivation                                        budget
============================  ================================================  ==================
core_clk setup, slow corner   8.0 ns less 0.25 ns uncertainty, 5% late derate   about 7.4 ns of logic and wire
SRAM read path                8.0 + 0.95 early branch - 6.4 clock-to-output     about 2.3 ns to the read register
AXI4 ports                    4.0 ns outside of 8.0 ns, less 0.25 ns            3.75 ns inside
AXI4-Lite ports               6.4 ns outside of 16.0 ns, less 0.25 ns           9.35 ns inside
irq                           3.2 ns outside of 16.0 ns, less 0.25 ns           12.55 ns inside
scan ports (shift, 40 ns)     30% of the period outside                         12 ns outside
hold uncertainty              both corners                                      0.05 ns
hold buffers                  2% of standard-cell area                          about 70,000 um2
static drop                   3% of 1.20 V at the typical corner                36 mV a rail
outline                       cells with scan flops and macros at 66%           at most 6.95 mm2, frozen
============================  ================================================  ==================

Port budgets count from the mean clock arrival at the port registers. Every AXI and AXI4-Lite port is driven by or captured in a register, and the placer keeps those registers near their pins.
