Clock tree with the register clock gathered
===========================================

``make cts`` on the placement of commit ``0d097fe`` (the RTL of ``99816d4``, placement repair without chained repair buffers, channel mouths thinned), with the clock-tree script of ``5a63484``.

The stopped run ``cts-clone`` had left 135 register-file flip-flops without a clock. A probe after the tree showed where the copy of the divider gate came from: global placement had put the register domain's reset synchronizer beside ``rst_axil_n`` on the south edge, and the divider gate with it, 2 mm from the register file under the north pins. The tree builder then split the gate's sinks into two groups and drove the far group from a copy of the gate::

    clone_1_u_clock_divider/u_gate/u_cell at 1455840 2184840
     GCLK clonenet_1_net79073 loads 21
    gate at 1502400 287280
     GCLK net79073 loads 3

The stage now moves the gate and every sink of the register clock that lies more than 300 um from the middle of those sinks next to the register file before the tree is built, and merges any copy that still appears back into the gate::

    cts: u_reset_axil/release_stages\[1\]$_DFF_PN0_ moved 2045 um to the register file
    cts: u_clock_divider/u_gate/u_cell moved 2039 um to the register file
    cts: clk_core  9737 registers, mean clock arrival 3.313 ns at the slow corner
    cts: clk_axil   139 registers, mean clock arrival 3.309 ns at the slow corner
    cts: axil_aclk buffer output arrival 3.293 ns, register clock mean 3.309 ns

No copy appeared. All 139 register-clock flip-flops are clocked, the register clock is within 4 ps of the core mean and the forwarded clock's buffer within 16 ps of the register clock, where the earlier trial had it 0.8 ns late.

The first run left the size table's clock 0.414 ns ahead of the register mean, under the plan's 0.5 ns, because the tap search weighed distance at 0.5 ps per um. At 0.1 ps per um the leads are:

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - Lead at the slow corner (ns)
   * - event FIFO, both macros, both ports
     - 0.655 to 0.657
   * - size table
     - 0.522
   * - ring A, even and odd
     - 0.663, 0.634
   * - ring B, even and odd
     - 0.585, 0.657

After the tree and repair (1,645 hold buffers)::

    slow  setup WNS   -6.702 ns  TNS -15253.270 ns  hold WNS    0.060 ns  TNS    0.000 ns
    fast  setup WNS    1.990 ns  TNS      0.000 ns  hold WNS    0.029 ns  TNS    0.000 ns

Setup is still set by the ring merge, as after placement. The clock-tree check of the project (``scripts/check_clock_tree.tcl``) and the slew of the tree were not measured on this database, since it was not routed.

Run ``cts-final`` repeats placement and the tree on commit ``31984cd`` (the RTL of ``b73eb63``, whose merge is written in forms that Icarus elaborates, with the scripts that leave the register ports out of hold repair). Placement gives -3.563 ns, TNS -3,974 ns (fast +2.517 ns), with 107,623 cells after synthesis and 140,855 placed. After the tree::

    cts: round 1, 30 clock loads fed across a macro
    cts: round 2, 0 clock loads fed across a macro
    cts: clk_core 11189 registers, mean clock arrival 3.471 ns at the slow corner
    cts: clk_axil   139 registers, mean clock arrival 3.414 ns at the slow corner
    cts: axil_aclk buffer output arrival 3.387 ns, register clock mean 3.414 ns
    slow  setup WNS   -3.777 ns  TNS  -4536.756 ns  hold WNS   -1.533 ns  TNS -179.966 ns
    fast  setup WNS    2.190 ns  TNS      0.000 ns  hold WNS   -1.654 ns  TNS -196.505 ns

The hold misses in that table are all on paths to and from the ``s_axil_`` ports, timed in a session with both corners loaded, where the forwarded clock takes the slow corner's latency up to the divider. Timed with one corner loaded, as sign-off does, hold is met everywhere: +0.049 ns at the slow corner and +0.005 ns at the fast one, with +0.11 ns on ``s_axil_rdata`` and +0.05 ns on the register file's inputs at the fast corner. The SRAM clocks lead the register mean by 0.515 to 0.748 ns. Hold repair added 1,627 buffers, against 1,907 when the register ports were repaired too.
