===============================
Trial synthesis and lane count
===============================

Runs ``syn-n8`` and ``syn-n4``: the complete RTL synthesized for the slow corner at 8.0 ns on the restricted library, before and after the lane count was set. Cell counts include synthesis buffers, and areas include the macros.

============  ========  ==========  =========  ===============  =================================
run           N_LANES   cells       registers  area (mm2)       estimated timing (synthesis)
============  ========  ==========  =========  ===============  =================================
syn-n8        8         341,561     43,528     6.93             missed by 3.00 ns
syn-n4        4         193,564     26,699     4.22             missed by 0.09 ns
============  ========  ==========  =========  ===============  =================================

The eight-lane netlist is more than three times the planned 110,000 cells. Each lane synthesizes to about 37,800 cells and 4,540 flops (11,500 and 3,000 were planned): the Huffman store and tables take 8,800 cells, the tile and its refinement logic 6,700, the decoder 6,400, the run network 4,400, the bit reader 3,400, the read path 2,500 and the correction deposit 1,100. The two-cycle refinement step, which the requirements fix, costs most of it.

At the floorplan, with every flop counted at its scan twin's area and the synthesis buffers removed, the eight-lane outline would be far above 7 mm2. With four lanes the first outline (``fp-n4``, from the first four-lane netlist) was 6.96 mm2, after 8,458 synthesis buffers had been removed:

::

  outline: cells 2910622 um2, scan 404325 um2 (26955 flops), macros 1251308 um2
  outline: core 3222.72 x 2147.04 um, die 3230.40 x 2154.60 um, 6.960 mm2

Five lanes would add about 0.57 mm2 of cells and a 0.15 mm2 macro and pass the limit. ``N_LANES`` was therefore set to 4, and the header unit's beat buffer was cut from eight beats to four (256 flops) for margin. The planned size in the specification was corrected to about 195,000 cells. That is above the 150,000 cells at which sign-off is known to fit this machine, so the memory of the first full sign-off run must be watched.
