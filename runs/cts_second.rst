Clock tree, second attempt
==========================

Run ``cts-second`` builds the clock tree again on the placed database of ``routed-fifth`` (the RTL of ``fd95532``) and takes the chosen tree through global route. The flow is that of ``39e186c`` with the tree changes below. The tree stage ran at 4 threads and global route at 3. Detailed routing was not run.

Where the delay came from
-------------------------

The ``routed-fifth`` tree was read three ways at the slow corner: on its tree-stage database with the stage's own placement estimate, on its global-route database with the global-route estimate, and on its filled, routed database with the extraction of its ECO stage.

.. list-table:: The ``routed-fifth`` tree, ``clk_core``, slow corner
   :header-rows: 1

   * - Parasitics
     - Mean insertion (ns)
     - Spread (ns)
     - Spread of ungated registers (ns)
   * - tree stage, placement estimate
     - 3.132
     - 0.611
     - 0.486
   * - global route, global-route estimate
     - 3.356
     - 0.676
     - 0.565
   * - routed, extracted
     - 3.126
     - 0.603
     - 0.464

Register by register, the tree stage's estimate reads 0.006 ns earlier than the extraction on average, with a standard deviation of 0.085 ns. The global-route estimate reads 0.231 ns later (standard deviation 0.073 ns). The 3.4 ns and 0.79 ns that the clock tree check gave for ``routed-fourth`` were read on a global-route database, so they overstate the tree by about that much. The tree stage's estimate is good enough to judge a tree by, and every variant below was judged on it.

Every ungated register sat 17 or 18 cells below the clock port. The path to a register of median arrival, routed and extracted::

    wire81731 (long-wire buffer)      sg13g2_buf_16  in 0.179  cell 0.210
    delaybuf_79_clk_core              sg13g2_buf_16  in 0.459  cell 0.186
    clkbuf_regs_0_clk_core            sg13g2_buf_16  in 0.664  cell 0.121
    clkbuf_0_clk_core_regs            sg13g2_buf_16  in 0.787  cell 0.109
    clkbuf_1_1_0_clk_core_regs        sg13g2_buf_8   in 0.902  cell 0.135
    clkbuf_1_1_1_clk_core_regs        sg13g2_buf_8   in 1.049  cell 0.157
    ... 11 more H-tree buffers and the leaf, 0.13 to 0.21 ns each
    clkbuf_leaf_920_clk_core_regs     sg13g2_buf_8   in 2.974  cell 0.132
    u_ring_merge.apply_peak[211]/CLK                 at 3.107

The port and its wire take 0.18 ns, the four ``sg13g2_buf_16`` at the root 0.72 ns with their wires, and the H-tree 2.2 ns. The H-tree buffers stand 200 um apart (``CTS_BUF_DISTANCE``), three to a branch on the upper levels, and the wire between two of them adds 3 to 20 ps to the 0.14 ns of the buffer. The depth, and with it the insertion delay, is set by the buffer distance and not by the wire. The second buffer at the root, ``delaybuf_79``, is the tree builder's own balancing of the clock gates' tree against the register tree (80 delay buffers in all).

The spread has three parts:

- The 7,292 gated registers (156 ``sg13g2_slgcp_1`` gates) ran from 2.789 to 3.393 ns routed, and the gate groups' means lay from 0.32 ns below to 0.24 ns above the register mean (standard deviation 0.099 ns). A group takes 0.74 ns below its gate on average, so its gate must hang on a tap near the mean less that. The taps lie a buffer level, 0.14 ns, apart, and the stage's prediction leaves out the load that a moved gate adds to its tap. ``g_bank[0].g_slot[4]`` was expected at 3.101 ns and came out at 3.416 ns on the stage's own estimate, with four gates on one tap.
- Five gates, the slot gates of bank 0, drove two buffers each. They switched in 0.38 to 0.46 ns with edges of 0.31 to 0.44 ns, against 0.23 ns for a gate that drives one buffer, and their groups were among the latest.
- The ungated registers alone spread 0.46 ns over their 13 H-tree buffers, with edges of up to 208 ps at a few branch points.

The divided clock's 139 registers lay within 0.093 ns, 0.12 ns under the core mean. The routed SRAM leads were 0.584 to 0.838 ns, so ring B odd (0.838 ns) is out of the window on the routed layout although the tree stage had put it at 0.695 ns.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
   * - H-tree buffers every 600 um (``CTS_BUF_DISTANCE``), all ``sg13g2_buf_16`` (``CTS_TREE_BUF``, passed as ``-tree_buf``)
     - 13 H-tree buffers at 0.14 ns each with almost no wire delay between them. With ``sg13g2_buf_8`` at 800 um the trunk edges rose to 270 to 340 ps and the ungated spread to 0.45 ns.
   * - a ``sg13g2_buf_16`` at the output of each clock gate that drives more than one load
     - the splitting of over-full buffers puts copies on the gate's output. With trunk buffers 500 to 800 um apart, 72 to 93 gates had two to four loads, with gate delays of 0.5 ns on average and up to 1.1 ns, and edges up to 1.24 ns.
   * - early gated branches delayed by chains of ``sg13g2_buf_2`` ahead of the gate (``CLOCK_PAD_BUFFER``), in up to three rounds, with the delay of a pad measured in each round
     - gates that find no tap late enough, since the taps lie a level apart. Pad chains are kept out of the tap lists.

``-delay_buffer_derate 0`` was tried against the builder's delay buffers and changed nothing: the tree came out with the same 60 delay buffers and the same arrivals. ``-no_insertion_delay`` removed them, but the builder then built the gates and registers as one tree, and with the 500 um tree, gate root buffers and pads the spread rose to 1.229 ns. Taking the builder's three delay buffers off the register trunk after the tree (variant ``e600``) moved the ungated registers 0.29 ns earlier, but the early taps near the ring merge were then full under the fanout limit of 8, and 29 gate groups of the window banks, the ring writer and the seam pools stayed 0.26 to 0.40 ns late. None of the three is in the flow.

Variants
--------

All from the same ``7_placed.odb``, with the stage's placement estimate at the slow corner. The variants were measured on the tree before timing repair and the first row on the stage's final database. Repair leaves the tree alone: the chosen variant reads the same before and after it.

.. list-table::
   :header-rows: 1

   * - Variant
     - Mean (ns)
     - Spread (ns)
     - Ungated spread (ns)
     - SRAM leads (ns)
     - Worst clock pin edge (ps)
   * - ``routed-fifth``: 200 um, ``sg13g2_buf_8``
     - 3.132
     - 0.611
     - 0.486
     - 0.640 to 0.773
     - 116
   * - 500 um
     - 2.737
     - 0.637
     - 0.378
     - 0.578 to 0.718
     - 165
   * - 800 um
     - 2.514
     - 1.815
     - 0.446
     - 0.469 to 0.694
     - 237
   * - 500 um, gate root buffers, pads
     - 2.640
     - 0.409
     - 0.409
     - 0.623 to 0.705
     - 165
   * - 600 um, ``sg13g2_buf_16`` trunk
     - 2.526
     - 0.786
     - 0.390
     - 0.664 to 0.803
     - 118
   * - 600 um, ``sg13g2_buf_16`` trunk, gate root buffers, pads (chosen)
     - 2.423
     - 0.412
     - 0.392
     - 0.583 to 0.723
     - 117
   * - the chosen one with the builder's delay buffers taken off the register trunk (``e600``)
     - 2.300
     - 0.825
     - 0.479
     - 0.537 to 0.943
     - 117

At 500 um the worst edge, 165 ps, was at leaves below the bank 0 close-stage and held-record gates that drive four flip-flops over 485 to 702 um. Their input nets are full, so the span split cannot copy them. With the ``sg13g2_buf_16`` trunk of the chosen variant no clock pin edge exceeds 117 ps.

Results
-------

The project's clock tree check on the chosen tree stage database::

    clock tree: clk_core 12990 registers, insertion delay mean 2.423 ns, from 2.207 to 2.619 ns, spread 0.412 ns
    clock tree: clk_axil   139 registers, insertion delay mean 2.381 ns, from 2.323 to 2.408 ns, spread 0.086 ns
    clock tree: worst register clock pin slew 117.1 ps at u_ring_merge.g_seam[0].u_pool.g_entry[6].u_record.q[16]$_DFF_PN0_/CLK
    clock tree: u_ring_merge.u_ring_b_even.u_macro/A_CLK           arrival 1.840 ns, 0.583 ns ahead of the register mean
    clock tree: passed at the slow corner
    clock tree: clk_core 12990 registers, insertion delay mean 1.088 ns, from 0.952 to 1.196 ns, spread 0.244 ns
    clock tree: passed at the fast corner

On the global-route database the check reads the tree later and wider, as it read the tree of ``routed-fifth``::

    clock tree: clk_core 12990 registers, insertion delay mean 2.619 ns, from 2.322 to 2.825 ns, spread 0.504 ns
    FAIL: clk_core register arrivals spread 0.504 ns, over 0.50 ns
    FAIL: clk_core mean insertion delay 2.619 ns, over 2.50 ns
    clock tree: worst register clock pin slew 136.6 ps at u_ring_merge.g_bank[0].u_bank.u_close_stage.q[19]$_DFF_PN0_/CLK

On ``routed-fifth`` the global-route estimate read the mean 0.231 ns and the spread 0.073 ns above the extraction. If the new tree behaves alike it will route at about 2.39 ns and 0.43 ns, but that has not been measured. The fast corner passes on both databases.

Setup after the tree moved from -1.834 to -1.625 ns (TNS -1,741 to -1,273 ns), and after global route from -2.833 to -2.053 ns (TNS -3,304 to -2,567 ns). Both stages time the two corners in one session. In ``routed-fifth`` the worst path after global route ran between the two clocks, where such a session reads setup 1.2 ns too low, and the worst paths of this run were not traced.

.. list-table:: Before and after, slow corner unless named
   :header-rows: 1

   * - Figure
     - ``routed-fifth``
     - ``cts-second``
   * - Mean insertion delay, tree stage estimate (ns)
     - 3.132
     - 2.423
   * - Spread of register arrivals, tree stage estimate (ns)
     - 0.611
     - 0.412
   * - Register clock ``clk_axil``, mean and spread (ns)
     - 3.084, 0.086
     - 2.381, 0.086
   * - Fast corner, mean and spread (ns)
     - 1.368, 0.236
     - 1.088, 0.244
   * - SRAM leads (ns)
     - 0.640 to 0.773
     - 0.583 to 0.723
   * - Worst register clock pin edge, slow and fast (ps)
     - 116.4, 60.8
     - 117.1, 78.1
   * - Clock buffers
     - 4,383
     - 3,668, of them 35 pads
   * - After the tree, setup WNS and TNS (ns)
     - -1.834, -1,740.8
     - -1.625, -1,272.6
   * - After the tree, hold WNS and TNS, slow and fast (ns)
     - -1.556, -162.5; -1.645, -187.3
     - -1.128, -97.1; -1.217, -111.9
   * - Hold buffers at the tree
     - 739
     - 316
   * - Global route overflow
     - 0
     - 0
   * - After global route, setup WNS and TNS (ns)
     - -2.833, -3,304.2
     - -2.053, -2,567.4
   * - After global route, hold WNS and TNS, slow and fast (ns)
     - -1.727, -187.7; -1.770, -214.1
     - -1.243, -113.8; -1.288, -127.1
   * - Hold buffers at global route
     - 165
     - 168
   * - Global-route estimate, mean and spread (ns)
     - 3.356, 0.676
     - 2.619, 0.504
   * - Global-route estimate, SRAM leads (ns)
     - 0.667 to 0.785
     - 0.593 to 0.777

What was not run
----------------

Detailed routing, extraction and sign-off were not run on the new tree, so whether it meets the plan's targets once routed is not known. On the tree stage's estimate it passes both, by 0.077 ns of insertion delay and 0.088 ns of spread. On the global-route estimate it misses both, by 0.119 and 0.004 ns. On ``routed-fifth`` the tree stage's estimate came within 0.01 ns of the extraction for the mean and the spread, but the new tree has longer trunk wires on ``sg13g2_buf_16``, and the estimate has not been compared with an extraction for such a tree. On ``routed-fifth`` the SRAM leads moved by -0.117 to +0.143 ns from the tree stage to the extraction, so the new leads of 0.583 ns (ring B even) and 0.723 ns (ring A even) can still leave the window once routed. The clock pin edges were measured at the slow and fast corners only, and not at the typical corner, where the limit of 150 ps applies. The hold misses after the tree and after global route were not traced to their paths.

Run ``routed-sixth`` later routed this tree (``routed_sixth.rst``). Extracted at the slow corner, the mean insertion delay is 2.435 ns and the SRAM leads are 0.511 to 0.727 ns, both inside the plan, but the spread is 0.581 ns, so the tree stage's estimate read the spread of this tree 0.17 ns low. Sign-off's clock checks pass on that layout, the typical-corner slew included.
