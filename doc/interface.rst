===========================
Cuesta-PJD interface
===========================

Ports
=====

=====================  ====  =======  ==========================================
port                   dir   clock    meaning
=====================  ====  =======  ==========================================
core_clk               in             engine clock, 125 MHz
core_rst_n             in    (async)  engine and AXI master reset, active low
ctl_clk                in             register clock, core_clk divided by two, rising edges aligned
ctl_rst_n              in    (async)  register and AXI4-Lite reset, active low
m_axi_ar*, m_axi_r*    AXI4  core     read master: ARADDR[31:0], ARLEN[7:0], ARVALID, ARREADY, RDATA[63:0], RRESP[1:0], RLAST, RVALID, RREADY
m_axi_aw*, m_axi_w*,   AXI4  core     write master: AWADDR[31:0], AWLEN[7:0], AWVALID, AWREADY, WDATA[63:0], WLAST, WVALID, WREADY, BRESP[1:0], BVALID, BREADY
m_axi_b*
s_axil_*               AXI4  ctl      AXI4-Lite slave, 8-bit byte address, 32-bit data, no PROT
irq                    out   ctl      interrupt, level, active high
scan_en                in             scan shift enable (also the clock gates' test enable)
test_mode              in             test mode (reset synchronizer bypass)
scan_in[7:0]           in             scan chain inputs
scan_out[7:0]          out            scan chain outputs
=====================  ====  =======  ==========================================

The AXI4 masters carry no ID, size, burst, cache, protection, lock, QoS, region or user signals. The defaults apply: bursts are INCR of the bus width, and every write strobe is set. ARLEN is 0 to 7. AWLEN is always 7, and every AWADDR is 64-byte aligned. RREADY is high whenever the core is out of reset, since a read is issued only with room for all its data. BREADY is high whenever the core is out of reset. The masters never issue a transfer while the core is in reset.

Reads
=====

The read master reads only inside the file. No AR request covers a beat past the last beat of the file, the 8-byte beat that holds byte ``SRC_ADDR + SRC_LEN - 1``, and a burst that would cross it is shortened to end on it. The bytes of that beat after the last byte are read but never decoded. Inside the file the order and number of reads is free: a lane prefetches up to eight beats past the end of its scan's data, and a restart reads its stretch of the file again. Every burst holds 1 to 8 beats and never crosses a 4 KB boundary. A read response other than OKAY ends the command with RDERR where the beat is used: by the header unit, or by a lane up to its scan's end marker. A lane drops the beats that it prefetched past that marker, error or not. The header unit reads in bursts and can take beats past EOI inside SRC_LEN, and the outcome of an error response on such a beat is free: depending on when it arrives, it ends the command with RDERR or is dropped.

In release 1.0 only the header unit keeps to the file. Its lanes read up to eight beats past the beat that holds their scan's end marker, which for the last scan lies past the file (the integration notes' Errata).

Registers
=========

All registers are 32 bits at 4-byte aligned addresses. Write strobes are ignored (every byte is written). An address not listed reads 0 and returns SLVERR, and a write to it is ignored with SLVERR. An address whose bits 1:0 are not zero is not listed. A write to ID, STATUS or INFO is ignored and returns OKAY. Bits outside the listed fields read 0, and writes to them are ignored.

=======  ===========  ======  ==============================================================
offset   name         access  fields
=======  ===========  ======  ==============================================================
0x00     ID           RO      0x504A4401
0x04     CMD          WO      bit 0 INDEX, bit 1 DECODE; a write with either bit set is a START. Reads 0
0x08     STATUS       RO      bit 0 BUSY, bit 1 CORE_RESET, bit 2 INDEXED, bits 11:8 ERROR of the last command
0x0C     IRQ_STATUS   RW1C    bit 0 DONE, set by the frame-end event, bit 1 ERROR, set by the error event
0x10     IRQ_ENABLE   RW      bit 0 DONE, bit 1 ERROR
0x14     SRC_ADDR     RW      byte address of the file, bits 2:0 read as 0
0x18     SRC_LEN      RW      file length in bytes, bits 22:0
0x1C     Y_BASE       RW      Y plane base, bits 5:0 read as 0
0x20     CB_BASE      RW      Cb plane base, bits 5:0 read as 0
0x24     CR_BASE      RW      Cr plane base, bits 5:0 read as 0
0x28     WINDOW       RW      bits 8:0 FIRST MCU row, bits 24:16 COUNT of MCU rows
0x2C     INFO         RO      bits 10:0 width, bits 23:12 height, bits 28:24 scans, bit 31 4:2:0; valid while INDEXED
=======  ===========  ======  ==============================================================

``irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)``, from a register.

Requests that meet
==================

==================================================  ======================================================
case                                                outcome
==================================================  ======================================================
START while BUSY                                    SLVERR, ignored; the running command is not disturbed
START while CORE_RESET                              SLVERR, nothing starts
CMD write with neither bit set                      OKAY, nothing starts
write to SRC\_\*, \*_BASE or WINDOW while BUSY      OKAY, the register changes; the running command keeps the values latched at its START
IRQ_STATUS clear in the cycle of a new event        the event wins, its bit stays set
read and write of the slave in the same cycle       both are served; the order between them is free
two lanes requesting the read master together       urgent first, then the header unit, then round robin from the lane after the last granted
a lane and the header unit requesting together      the header unit first, unless the lane's request is urgent
==================================================  ======================================================

The header unit reads the file only between a START and the first lane load of that command, and a START is taken only after the previous command has ended with the read master idle. No lane request, urgent or not, is pending while the header unit reads, so the last row of the table, and the header unit's place in the row before it, cannot be seen at the ports. The order is given so that the arbiter is fully specified.

Every RW register resets to 0 with ctl_rst_n. STATUS and INFO reflect the core: a reset of ctl alone leaves STATUS.INDEXED and INFO as they were, and STATUS.BUSY stays set while a command that started before the reset runs to its end. A reset of core alone clears BUSY and INDEXED, and raises no event.

STATUS.BUSY rises in the ctl cycle after the START is accepted and falls when the command's end event is seen. STATUS.ERROR is cleared by a START and set at the error event. STATUS.INDEXED is set at the end of an INDEX without error, and cleared by a START with INDEX, by any error and by a core reset. It is read from the core, so it can change before BUSY falls and before the end event is seen. It is set up to a few cycles before BUSY falls at the end of an INDEX, and cleared as soon as an error is found, before the error event.
