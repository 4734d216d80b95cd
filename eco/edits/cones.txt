cells: release netlist 190046, patched netlist 189923, layout 218239
roots: 84713 in the patched netlist, 84470 in both; 24 differ on 2048 random patterns or a solver's pattern, 57333 proved equal, 65 undecided at 10000 conflicts; new 243, removed 0
matched  reg:u_lane_gen[0].u_lane.u_decode.extra_q[0]:CLK   kept by one synthesis only, no reader changes; the layout follows the patched netlist
matched  reg:u_lane_gen[0].u_lane.u_decode.extra_q[0]:D   kept by one synthesis only, no reader changes; the layout follows the patched netlist
matched  reg:u_lane_gen[0].u_lane.u_decode.extra_q[0]:RESET_B   kept by one synthesis only, no reader changes; the layout follows the patched netlist
matched  reg:u_lane_gen[2].u_lane.u_decode.extra_q[0]:CLK   kept by one synthesis only, no reader changes; the layout follows the patched netlist
matched  reg:u_lane_gen[2].u_lane.u_decode.extra_q[0]:D   kept by one synthesis only, no reader changes; the layout follows the patched netlist
matched  reg:u_lane_gen[2].u_lane.u_decode.extra_q[0]:RESET_B   kept by one synthesis only, no reader changes; the layout follows the patched netlist
reread   reg:u_lane_gen[0].u_lane.u_decode.eob_q[0]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[0].u_lane.u_decode.eob_q[10]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[0].u_lane.u_decode.eob_q[11]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[0].u_lane.u_decode.eob_q[12]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[0].u_lane.u_decode.eob_q[13]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[0].u_lane.u_decode.eob_q[14]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[0].u_lane.u_decode.eob_q[1]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[0].u_lane.u_decode.eob_q[2]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[0].u_lane.u_decode.eob_q[3]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[0].u_lane.u_decode.eob_q[4]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[0].u_lane.u_decode.eob_q[5]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[0].u_lane.u_decode.eob_q[6]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[0].u_lane.u_decode.eob_q[7]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[0].u_lane.u_decode.eob_q[8]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[0].u_lane.u_decode.eob_q[9]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[2].u_lane.u_decode.eob_q[0]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[2].u_lane.u_decode.eob_q[10]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[2].u_lane.u_decode.eob_q[11]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[2].u_lane.u_decode.eob_q[12]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[2].u_lane.u_decode.eob_q[13]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[2].u_lane.u_decode.eob_q[14]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[2].u_lane.u_decode.eob_q[1]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[2].u_lane.u_decode.eob_q[2]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[2].u_lane.u_decode.eob_q[3]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[2].u_lane.u_decode.eob_q[4]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[2].u_lane.u_decode.eob_q[5]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[2].u_lane.u_decode.eob_q[6]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[2].u_lane.u_decode.eob_q[7]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[2].u_lane.u_decode.eob_q[8]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
reread   reg:u_lane_gen[2].u_lane.u_decode.eob_q[9]:D   reads a register that one synthesis only keeps, rebuilt from the patched netlist
undecided reg:u_lane_gen[0].u_lane.done_q:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[0].u_lane.err_q:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[0].u_lane.halted_q:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[0].u_lane.u_decode.phase_q[0]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[0].u_lane.u_decode.phase_q[1]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[0].u_lane.u_decode.rest_q[1]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[0].u_lane.u_decode.rest_q[2]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[0].u_lane.u_decode.rest_q[3]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[0].u_lane.u_decode.rest_q[4]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[0].u_lane.u_decode.rest_q[5]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[0].u_lane.u_decode.tail_q[1]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[0].u_lane.u_decode.tail_q[2]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[0].u_lane.u_decode.tail_q[3]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[0].u_lane.u_decode.tail_q[4]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[0].u_lane.u_decode.tail_q[5]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[0].u_lane.u_decode.tail_q[6]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[1].u_lane.done_q:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[1].u_lane.err_q:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[1].u_lane.halted_q:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[1].u_lane.u_decode.phase_q[0]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[1].u_lane.u_decode.phase_q[1]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[1].u_lane.u_decode.rest_q[1]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[1].u_lane.u_decode.rest_q[2]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[1].u_lane.u_decode.rest_q[3]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[1].u_lane.u_decode.rest_q[4]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[1].u_lane.u_decode.rest_q[5]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[1].u_lane.u_decode.tail_q[1]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[1].u_lane.u_decode.tail_q[2]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[1].u_lane.u_decode.tail_q[3]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[1].u_lane.u_decode.tail_q[4]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[1].u_lane.u_decode.tail_q[5]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[1].u_lane.u_decode.tail_q[6]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[2].u_lane.done_q:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[2].u_lane.err_q:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[2].u_lane.halted_q:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[2].u_lane.u_decode.phase_q[0]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[2].u_lane.u_decode.phase_q[1]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[2].u_lane.u_decode.rest_q[1]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[2].u_lane.u_decode.rest_q[2]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[2].u_lane.u_decode.rest_q[3]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[2].u_lane.u_decode.rest_q[4]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[2].u_lane.u_decode.rest_q[5]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[2].u_lane.u_decode.tail_q[0]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[2].u_lane.u_decode.tail_q[1]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[2].u_lane.u_decode.tail_q[2]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[2].u_lane.u_decode.tail_q[3]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[2].u_lane.u_decode.tail_q[4]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[2].u_lane.u_decode.tail_q[5]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[2].u_lane.u_decode.tail_q[6]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[3].u_lane.done_q:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[3].u_lane.err_q:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[3].u_lane.halted_q:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[3].u_lane.u_decode.phase_q[0]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[3].u_lane.u_decode.phase_q[1]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[3].u_lane.u_decode.rest_q[1]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[3].u_lane.u_decode.rest_q[2]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[3].u_lane.u_decode.rest_q[3]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[3].u_lane.u_decode.rest_q[4]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[3].u_lane.u_decode.rest_q[5]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[3].u_lane.u_decode.tail_q[1]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[3].u_lane.u_decode.tail_q[2]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[3].u_lane.u_decode.tail_q[3]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[3].u_lane.u_decode.tail_q[4]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[3].u_lane.u_decode.tail_q[5]:D   no proof within the conflict limit, kept as the layout has it
undecided reg:u_lane_gen[3].u_lane.u_decode.tail_q[6]:D   no proof within the conflict limit, kept as the layout has it
changed  reg:u_lane_gen[0].u_lane.u_decode.eob_q[0]:D
changed  reg:u_lane_gen[0].u_lane.u_decode.eob_q[10]:D
changed  reg:u_lane_gen[0].u_lane.u_decode.eob_q[11]:D
changed  reg:u_lane_gen[0].u_lane.u_decode.eob_q[12]:D
changed  reg:u_lane_gen[0].u_lane.u_decode.eob_q[13]:D
changed  reg:u_lane_gen[0].u_lane.u_decode.eob_q[14]:D
changed  reg:u_lane_gen[0].u_lane.u_decode.eob_q[1]:D
changed  reg:u_lane_gen[0].u_lane.u_decode.eob_q[2]:D
changed  reg:u_lane_gen[0].u_lane.u_decode.eob_q[3]:D
changed  reg:u_lane_gen[0].u_lane.u_decode.eob_q[4]:D
changed  reg:u_lane_gen[0].u_lane.u_decode.eob_q[5]:D
changed  reg:u_lane_gen[0].u_lane.u_decode.eob_q[6]:D
changed  reg:u_lane_gen[0].u_lane.u_decode.eob_q[7]:D
changed  reg:u_lane_gen[0].u_lane.u_decode.eob_q[8]:D
changed  reg:u_lane_gen[0].u_lane.u_decode.eob_q[9]:D
changed  reg:u_lane_gen[0].u_lane.u_fetch.len_q[0]:D
changed  reg:u_lane_gen[0].u_lane.u_fetch.len_q[1]:D
changed  reg:u_lane_gen[0].u_lane.u_fetch.len_q[2]:D
changed  reg:u_lane_gen[0].u_lane.u_fetch.req_q:D
changed  reg:u_lane_gen[0].u_lane.u_fetch.stale_q:D
changed  reg:u_lane_gen[0].u_lane.u_fetch.urgent_q:D
changed  reg:u_lane_gen[1].u_lane.u_fetch.len_q[0]:D
changed  reg:u_lane_gen[1].u_lane.u_fetch.len_q[1]:D
changed  reg:u_lane_gen[1].u_lane.u_fetch.len_q[2]:D
changed  reg:u_lane_gen[1].u_lane.u_fetch.req_q:D
changed  reg:u_lane_gen[1].u_lane.u_fetch.stale_q:D
changed  reg:u_lane_gen[1].u_lane.u_fetch.urgent_q:D
changed  reg:u_lane_gen[2].u_lane.u_decode.eob_q[0]:D
changed  reg:u_lane_gen[2].u_lane.u_decode.eob_q[10]:D
changed  reg:u_lane_gen[2].u_lane.u_decode.eob_q[11]:D
changed  reg:u_lane_gen[2].u_lane.u_decode.eob_q[12]:D
changed  reg:u_lane_gen[2].u_lane.u_decode.eob_q[13]:D
changed  reg:u_lane_gen[2].u_lane.u_decode.eob_q[14]:D
changed  reg:u_lane_gen[2].u_lane.u_decode.eob_q[1]:D
changed  reg:u_lane_gen[2].u_lane.u_decode.eob_q[2]:D
changed  reg:u_lane_gen[2].u_lane.u_decode.eob_q[3]:D
changed  reg:u_lane_gen[2].u_lane.u_decode.eob_q[4]:D
changed  reg:u_lane_gen[2].u_lane.u_decode.eob_q[5]:D
changed  reg:u_lane_gen[2].u_lane.u_decode.eob_q[6]:D
changed  reg:u_lane_gen[2].u_lane.u_decode.eob_q[7]:D
changed  reg:u_lane_gen[2].u_lane.u_decode.eob_q[8]:D
changed  reg:u_lane_gen[2].u_lane.u_decode.eob_q[9]:D
changed  reg:u_lane_gen[2].u_lane.u_fetch.len_q[0]:D
changed  reg:u_lane_gen[2].u_lane.u_fetch.len_q[1]:D
changed  reg:u_lane_gen[2].u_lane.u_fetch.len_q[2]:D
changed  reg:u_lane_gen[2].u_lane.u_fetch.req_q:D
changed  reg:u_lane_gen[2].u_lane.u_fetch.stale_q:D
changed  reg:u_lane_gen[2].u_lane.u_fetch.urgent_q:D
changed  reg:u_lane_gen[3].u_lane.u_fetch.len_q[0]:D
changed  reg:u_lane_gen[3].u_lane.u_fetch.len_q[1]:D
changed  reg:u_lane_gen[3].u_lane.u_fetch.len_q[2]:D
changed  reg:u_lane_gen[3].u_lane.u_fetch.req_q:D
changed  reg:u_lane_gen[3].u_lane.u_fetch.stale_q:D
changed  reg:u_lane_gen[3].u_lane.u_fetch.urgent_q:D
new      reg:u_lane_gen[0].u_lane.u_decode.extra_q[0]:CLK
new      reg:u_lane_gen[0].u_lane.u_decode.extra_q[0]:D
new      reg:u_lane_gen[0].u_lane.u_decode.extra_q[0]:RESET_B
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[0]:CLK
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[0]:D
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[0]:RESET_B
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[10]:CLK
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[10]:D
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[10]:RESET_B
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[11]:CLK
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[11]:D
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[11]:RESET_B
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[12]:CLK
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[12]:D
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[12]:RESET_B
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[13]:CLK
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[13]:D
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[13]:RESET_B
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[14]:CLK
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[14]:D
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[14]:RESET_B
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[15]:CLK
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[15]:D
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[15]:RESET_B
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[16]:CLK
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[16]:D
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[16]:RESET_B
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[17]:CLK
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[17]:D
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[17]:RESET_B
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[18]:CLK
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[18]:D
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[18]:RESET_B
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[19]:CLK
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[19]:D
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[19]:RESET_B
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[1]:CLK
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[1]:D
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[1]:RESET_B
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[2]:CLK
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[2]:D
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[2]:RESET_B
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[3]:CLK
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[3]:D
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[3]:RESET_B
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[4]:CLK
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[4]:D
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[4]:RESET_B
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[5]:CLK
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[5]:D
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[5]:RESET_B
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[6]:CLK
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[6]:D
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[6]:RESET_B
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[7]:CLK
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[7]:D
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[7]:RESET_B
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[8]:CLK
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[8]:D
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[8]:RESET_B
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[9]:CLK
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[9]:D
new      reg:u_lane_gen[0].u_lane.u_fetch.left_q[9]:RESET_B
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[0]:CLK
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[0]:D
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[0]:RESET_B
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[10]:CLK
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[10]:D
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[10]:RESET_B
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[11]:CLK
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[11]:D
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[11]:RESET_B
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[12]:CLK
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[12]:D
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[12]:RESET_B
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[13]:CLK
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[13]:D
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[13]:RESET_B
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[14]:CLK
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[14]:D
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[14]:RESET_B
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[15]:CLK
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[15]:D
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[15]:RESET_B
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[16]:CLK
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[16]:D
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[16]:RESET_B
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[17]:CLK
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[17]:D
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[17]:RESET_B
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[18]:CLK
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[18]:D
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[18]:RESET_B
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[19]:CLK
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[19]:D
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[19]:RESET_B
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[1]:CLK
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[1]:D
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[1]:RESET_B
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[2]:CLK
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[2]:D
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[2]:RESET_B
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[3]:CLK
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[3]:D
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[3]:RESET_B
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[4]:CLK
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[4]:D
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[4]:RESET_B
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[5]:CLK
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[5]:D
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[5]:RESET_B
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[6]:CLK
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[6]:D
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[6]:RESET_B
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[7]:CLK
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[7]:D
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[7]:RESET_B
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[8]:CLK
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[8]:D
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[8]:RESET_B
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[9]:CLK
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[9]:D
new      reg:u_lane_gen[1].u_lane.u_fetch.left_q[9]:RESET_B
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[0]:CLK
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[0]:D
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[0]:RESET_B
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[10]:CLK
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[10]:D
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[10]:RESET_B
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[11]:CLK
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[11]:D
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[11]:RESET_B
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[12]:CLK
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[12]:D
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[12]:RESET_B
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[13]:CLK
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[13]:D
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[13]:RESET_B
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[14]:CLK
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[14]:D
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[14]:RESET_B
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[15]:CLK
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[15]:D
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[15]:RESET_B
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[16]:CLK
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[16]:D
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[16]:RESET_B
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[17]:CLK
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[17]:D
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[17]:RESET_B
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[18]:CLK
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[18]:D
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[18]:RESET_B
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[19]:CLK
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[19]:D
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[19]:RESET_B
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[1]:CLK
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[1]:D
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[1]:RESET_B
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[2]:CLK
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[2]:D
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[2]:RESET_B
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[3]:CLK
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[3]:D
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[3]:RESET_B
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[4]:CLK
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[4]:D
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[4]:RESET_B
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[5]:CLK
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[5]:D
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[5]:RESET_B
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[6]:CLK
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[6]:D
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[6]:RESET_B
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[7]:CLK
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[7]:D
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[7]:RESET_B
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[8]:CLK
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[8]:D
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[8]:RESET_B
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[9]:CLK
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[9]:D
new      reg:u_lane_gen[2].u_lane.u_fetch.left_q[9]:RESET_B
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[0]:CLK
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[0]:D
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[0]:RESET_B
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[10]:CLK
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[10]:D
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[10]:RESET_B
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[11]:CLK
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[11]:D
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[11]:RESET_B
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[12]:CLK
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[12]:D
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[12]:RESET_B
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[13]:CLK
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[13]:D
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[13]:RESET_B
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[14]:CLK
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[14]:D
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[14]:RESET_B
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[15]:CLK
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[15]:D
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[15]:RESET_B
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[16]:CLK
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[16]:D
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[16]:RESET_B
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[17]:CLK
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[17]:D
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[17]:RESET_B
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[18]:CLK
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[18]:D
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[18]:RESET_B
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[19]:CLK
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[19]:D
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[19]:RESET_B
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[1]:CLK
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[1]:D
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[1]:RESET_B
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[2]:CLK
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[2]:D
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[2]:RESET_B
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[3]:CLK
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[3]:D
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[3]:RESET_B
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[4]:CLK
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[4]:D
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[4]:RESET_B
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[5]:CLK
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[5]:D
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[5]:RESET_B
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[6]:CLK
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[6]:D
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[6]:RESET_B
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[7]:CLK
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[7]:D
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[7]:RESET_B
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[8]:CLK
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[8]:D
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[8]:RESET_B
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[9]:CLK
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[9]:D
new      reg:u_lane_gen[3].u_lane.u_fetch.left_q[9]:RESET_B
layout nets that gain or lose a pin: 569, new nets 1199
new registers 81, copied gates 1118, inputs rewired 120, layout gates left driving nothing 192
copied gates by master: sg13g2_a21o_1 41, sg13g2_a21o_2 12, sg13g2_a21oi_1 183, sg13g2_and2_1 11, sg13g2_and2_2 1, sg13g2_and3_1 3, sg13g2_and3_2 4, sg13g2_inv_1 56, sg13g2_inv_2 4, sg13g2_inv_4 1, sg13g2_mux2_1 28, sg13g2_nand2_1 196, sg13g2_nand2b_1 29, sg13g2_nand3_1 29, sg13g2_nand3b_1 1, sg13g2_nor2_1 80, sg13g2_nor2b_1 19, sg13g2_nor3_1 36, sg13g2_o21ai_1 172, sg13g2_or2_1 46, sg13g2_or3_1 5, sg13g2_xnor2_1 95, sg13g2_xor2_1 66
