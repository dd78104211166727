Global route overflow at the SRAM channels
==========================================

Global routing was judged on the clock-tree database of run ``cts-gathered`` (RTL of ``99816d4``) with short runs of three rounds of rip-up and reroute, which take five minutes each, before any full run. Usage over the whole block is about a third of the tracks, so the question was where the overflow sits, not how much room the block has.

First run, with the layer reserves of ``5a63484`` (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15)::

    Metal2          423760        218345           51.53%             1 /  5 / 299
    Metal4         1020432        345884           33.90%             2 /  4 / 737
    Total          3561747       1311587           36.82%            11 / 10 / 1418

Binned by 100 um, 900 of the 1,418 overflowed edges lay in and around ring A's channel (x 2,200 to 2,600 um, y 700 to 1,100 um), and 1,000 of them were edges of zero capacity over the macros. The layout picture shows the channel interiors packed with the wrappers' read registers, tie cells and hold buffers, so the wires leaving the channel westward ran out of horizontal tracks and the router pushed them over the macros, which block every signal layer, Metal5 included under the macro grid.

A region adjustment over the channels was tried next and made it worse (3,648 edges), with nonsensical resource counts in the router's table, so it was dropped. Lowering the reserves to Metal2 0.45, Metal3 0.35 and 0.1 above gave::

    Total          4226790       1286847           30.45%             6 /  2 / 111

Of those 111 edges, 90 belonged to two nets of the core clock tree, which tied leaf buffers in the event FIFO's channel to buffers in ring A's channel straight across the macros. The tree builder places buffers around the macros but does not route around them. The clock-tree stage now finds every tree net that feeds buffers in more than one SRAM channel and hangs the extra buffers on a tap west of the column that feeds no other channel, at the arrival that they had. Its first version counted only the four ring macros as the column, since the FIFO macros end 50 nm short of the core edge, and so left the FIFO channel joined to ring A's (138 edges, 99 of them two such nets, on the RTL of ``dc80239``). Counting the column to within 1 um fixed the buffers, but a net one level above the leaves still fed two FIFO read registers from ring A's channel (99 edges). The check now covers every clock load of the tree, registers and the tree builder's dummy loads too, and leaves only the SRAM clock pins alone; it runs again after repair and legalization, since legalization moved some buffers by over 200 um into another channel. On the RTL of ``4fa746c`` it moved 22 loads and none remained::

    cts: round 1, 22 clock loads fed across a macro
    cts: round 2, 0 clock loads fed across a macro
    cts: after repair, round 1, 0 clock loads fed across a macro

Three rounds then left 22 edges, all horizontal and one track over, at the west ends of the ring channels where the thinned mouths end. The full stage (run ``cts-held``) reached zero in its 14th round::

    Metal1           74789         26756           35.78%             0 /  0 /  0
    Metal2          662427        326273           49.25%             0 /  0 /  0
    Metal3         1004567        534120           53.17%             0 /  0 /  0
    Metal4         1100441        294030           26.72%             0 /  0 /  0
    Metal5         1377665        258279           18.75%             0 /  0 /  0
    Total          4219889       1439458           34.11%             0 /  0 /  0
    global_route: total overflow 0
    worst slack max -4.35

Setup repair with the global-route parasitics then reached -3.821 ns (``RSZ-0062 Unable to repair all setup violations``, 3,678 failing endpoints). Detailed routing was not started. The slow corner is 4.35 ns short with global-route parasitics, which is not near enough to closing for a detailed route of this size to decide anything, and the clock tree of this run still carries delay cells on the ``s_axil_`` outputs that hold repair added against a mixed-corner clock latency (fixed in the scripts of ``725b4ad``, not yet rerun).

.. list-table::
   :header-rows: 1

   * - Database
     - Reserves
     - Clock nets across macros
     - Overflow after three rounds
   * - ``cts-gathered``
     - 0.65, 0.5, 0.15
     - not checked
     - 1,418
   * - ``cts-gathered``
     - 0.65, 0.5, 0.15, channels 0.05
     - not checked
     - 3,648
   * - ``cts-gathered``
     - 0.45, 0.35, 0.1
     - 2
     - 111
   * - same, tree uncrossed (ring macros only)
     - 0.45, 0.35, 0.1
     - 1 (``clknet_2_2_2``)
     - 89
   * - ``dc80239``, tree uncrossed (ring macros only)
     - 0.45, 0.35, 0.1
     - 2
     - 138
   * - ``4fa746c``, all clock loads uncrossed
     - 0.45, 0.35, 0.1
     - 0
     - 22 after three rounds, 0 after 14

The same stage on run ``cts-final`` (RTL of ``b73eb63``) had not reached zero overflow after 64 rounds. The router then dropped the non-default rule of a gated clock net of the window bank to relieve congestion and began another 100 rounds, and it was stopped after 16 of those when this run's time ran out::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_ring_merge\/g_bank\[1\].u_bank\/g_bank\[1\].g_slot\[0\].u_slot\/gated_clk

The remaining overflow was not mapped, so whether it again sits at the channel mouths is not known. The next step is a three-round probe of this database, as above, before any change.

The three-round probe of that database (CTS rerun at ``d319e82``, the same RTL and tree) left 79 edges, 57 of them on Metal5 and 15 on Metal3, every one horizontal and inside the ring A and ring B channels, 170 to 200 um in from their west ends, just past the thinned mouths::

    Metal3         1004567        537690           53.52%             2 /  0 / 15
    Metal5         1377665        264858           19.23%             3 /  0 / 57
    Total          4219839       1434077           33.98%             8 /  1 / 79

Inside a channel only Metal3 and Metal5 run east-west, and Metal5 carries under a fifth of the demand over the block, so its reserve cost capacity only where it was short. Three probes of the same database:

.. list-table::
   :header-rows: 1

   * - Reserves on Metal1 to Metal5
     - Overflow after three rounds
   * - 0.8, 0.45, 0.35, 0.1, 0.1
     - 79
   * - 0.8, 0.45, 0.35, 0.1, 0.1, clock non-default rules removed but the root's
     - 136
   * - 0.8, 0.45, 0.25, 0.1, 0.1
     - 15
   * - 0.8, 0.45, 0.25, 0.1, 0
     - 0

The last set is the flow's from ``d319e82``.

With those reserves the full stage on the same database (run ``grt-reserves``, ``d319e82``) reached zero overflow in its 7th round, then repaired with global-route parasitics and added antenna diodes until ``check_antennas`` found none::

    Total          4520926       1435018           31.74%             0 /  0 /  0
    global_route: total overflow 0
    slow  setup WNS   -4.264 ns  TNS  -4661.367 ns  hold WNS   -1.566 ns  TNS -183.438 ns
    fast  setup WNS    2.433 ns  TNS      0.000 ns  hold WNS   -1.633 ns  TNS -198.958 ns

The hold figures are those of the two-corner session, in which the forwarded register clock takes mixed-corner latency; the misses are on the ``s_axil_`` ports that hold repair leaves out. The stage took 17 minutes on 8 threads.
