include = ["signoff/pjd.limits.toml", "signoff/pjd_eco.frozen.toml"]
design = "eco/design.json"
patience = 4
related_clocks = [["core_clk", "ctl_clk"]]

[vars]
pnr = "build/eco/pnr"

[files]
synth = "build/eco/synth/pjd.v"
def = "$pnr/eco.def"
gds = "$pnr/pjd.gds"

[[mode]]
name = "func"
sdc = ["constraints/pjd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pjd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, sampled into the three-flop reset synchronizers"

[decks]
extra_rules = false

# port budgets that the specification leaves to the implementation: scan ports outside shift,
# and every port in shift, at 30% of the period of the port's clock
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["m_axi_*", "s_axil_*", "scan_in*"]
modes = ["shift"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["m_axi_*", "s_axil_*", "irq", "scan_out*"]
modes = ["shift"]
output_pct = [0.0, 30.0]

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb"]
reason = "write strobes are ignored, every register is written whole (interface, Registers)"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "reads are whole 8-byte beats in bursts of at most eight (interface, Ports); AXI4 has no narrower ARLEN or unaligned address form without ARSIZE"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awlen"]
reason = "every block is one 64-byte aligned burst of eight beats (interface, Ports); AWLEN has no default in AXI4, so it is driven"

# the ECO against release 1.0's routed database
[frozen]
start = "build/pnr/8_eco.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# the exceptions are generated with the ECO's edits
reason = "eco_* are the gates of the rebuilt cones, the leaf drivers of the new registers and the cells that repair added; *u_fetch.left_q* are the lanes' new counts of the beats left; the one *u_decode.extra_q* change is lane 0's bit 0, which the patched netlist keeps and the layout now has; the named cells are the release's cones of the rebuilt registers and lane 2's extra_q bit 0, which the patched netlist drops, all left driving nothing and removed"

# the ECO's own targets, from its edits before the run (the ECO's run record): 1,118 copied gates, 81 new
# registers and 33 leaf drivers make 1,232 cells, with three times as many again allowed for repair, since
# the first round aims 1.0 ns further on the new paths (eco-10 added 2,645 repair cells); 192 release cells
# are left driving nothing; release cells are held, so none is resized or moved; the edits create 1,232
# nets and touch 569 of the layout's, with three times as many again allowed for repair; the closing step on the
# routed wires (eco/close.tcl) only moves release loads back to their release nets and sizes new buffers down
[[goal]]
figure = "cells_added"
max = 4928

[[goal]]
figure = "cells_removed"
max = 192

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7204
