Eleventh run, the synchronizer that sign-off's reset scheme allows
==================================================================

This run lays out the RTL and flow of ``949da7b``: the RTL of ``routed-tenth`` with the reset synchronizer of ``2a05c7e`` (independent chains, the synchronous one three stages long, port handshakes held off while it is asserted), the flow's stitching of whole synchronizer chains, the SRAM pad take-back and the second ECO hold round of ``9c71998``, and the tree stage's re-hang of late SRAM branches of ``949da7b``. It is one ``make signoff NUM_CORES=10`` in a clean clone of ``949da7b``, stopped once at global route and started again from the tree stage with the same content. The reset crossing and the hold miss of ``routed-tenth`` are gone, but sign-off fails on the parasitics of one net, so the run does not replace release 1.2. The RTL has changed again since (``8c0c65a``), so this layout is not handed off.

.. image:: routed_eleventh.png

Stages
------

Slow corner setup and fast corner hold, from each stage's log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS, fast
     - Time
   * - placement repair
     - -0.66 ns
     - -246 ns
     - not repaired
     - 1,458 s
   * - global route, overflow 0
     - -1.925 ns
     - -1,841 ns
     - +0.027 ns
     - 715 s
   * - before the ECO (routed, skew stage done)
     - -1.464 ns
     - -472 ns
     - -0.045 ns
     - detailed route 6,665 s, skew stage 2,330 s
   * - after the ECO, final
     - -1.229 ns
     - -421 ns
     - +0.030 ns
     - 852 s
   * - sign-off
     - -1.2288 ns, 1,263 of 27,773 endpoints
     - -421.5 ns
     - +0.0296 ns
     -

Detailed routing ended with no violations and one antenna violation. The skew stage took the register spread from 0.601 to 0.481 ns at a mean of 2.407 ns in two rounds and 279 pad buffers. The ECO's hold repair met hold on the extracted wires in its first round, so the second round did not run.

Sign-off
--------

The sign-off run's lines (``build/signoff``, ``--record``)::

    FAIL  parasitics   0 of 3 items passed, 394 s
        fail slow_1p08V_125C: 1 of 132174 loaded nets have no or partial parasitics (unrouted or open?): net66073
        (the same at typ_1p20V_25C and fast_1p32V_m40C)
    OPEN  slack        38 of 39 items passed, 401 s
        fail setup/func/slow_1p08V_125C: -1.2288 ns (at least 0), u_ring_merge.g_bank[1].u_bank.held_select_q[3]
        $_DFFE_PN0P_/Q to u_ring_merge.g_ring[0].g_port[0].u_write_data.u_gate.u_cell/GATE;
        1263 of 27773 endpoints miss, by 421.5 ns in all [open: ...]

Every other check passed: design, bench (15 of 15), coverage, mutants, gatesim (24 of 24), size, equiv, rtl, structure, crossings (4 of 4), placement, macros, grid, routing, antenna, power, IR drop (0.27% on VDD), DRC (3 of 3, 3,677 s), LVS (12 of 12), corners, clocks, electrical, sdc, constrained, exceptions and goals. Hold is met at every corner, the worst +0.0296 ns at the fast corner. The reset crossing passes with the new synchronizer, which ``routed-tenth`` failed.

Net ``net66073`` is the output of a placement buffer, with a buffer, three gates and ten antenna diodes as loads. In the flow's own SPEF after detailed routing, and in sign-off's, the resistor network leaves one buffer input and three diodes apart from the driver, while LVS finds no open: the router joined that wire piece to the rest only by overlapping shapes. The ECO stage now lists such nets from its SPEF and routes them again without their antenna diodes (``bcaa857``, ``1fd1e04``), and the own check ``split_nets`` reads the final SPEF, which fails here on ``net66073``. Routed again with its diodes, the net came out split twice more. Without them, on this run's ``11_skew.odb`` in a scratch copy, it came out whole, with no antenna violation and the ECO at -1.218 ns.

Of the own checks that ``make signoff`` runs after it, 20 pass with their bad cases. The clock tree check fails on one SRAM lead: the size table's clock pin arrives 0.495 ns ahead of the register mean at the slow corner, outside the plan's 0.5 to 0.8 ns, while the spread (0.481 ns), the mean (2.407 ns) and the other leads (0.593 to 0.718 ns) pass. The tree stage had left it at 0.565 ns, inside twice the tolerance. A bound of the tolerance alone (``5f92262``) was tried in the next run's tree, moved three other branches outside the window and hung the size table on its own output, and was taken back (``e7bfc1d``).

Setup stays where the merge's structure puts it: -1.229 ns against -1.192 ns for ``routed-tenth`` and -1.048 ns for release 1.2, with bank 1's held-record select into the ring write gate the worst path.
