Tenth run, the three repairs with the stacked column and the per-bank copies
============================================================================

This run lays out the RTL of ``162c1b6``: release 1.2's RTL with the skid gates of ``af440cc``, the window loss count for every record of the read-ahead, the register clock divided through every reset, the port flip-flops' synchronous twins and the new reset synchronizer, and the per-bank copies of the registered reduction and the queue head. The flow stacks the ring pairs in the track column. It is one uninterrupted ``make signoff NUM_CORES=10`` in a clean clone of ``162c1b6``, with a CI run and path reports beside it. The layout is complete and clean, but sign-off fails two checks that the pending list does not hold, so the run does not replace release 1.2.

.. image:: routed_tenth.png

Stages
------

Slow corner setup and fast corner hold, from each stage's log (the flow's own timing, with estimated wires up to global route and extracted ones after):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS, fast
     - Time
   * - detailed placement
     - -0.95 ns
     - -384 ns
     - not repaired
     - 102 s (placement repair 611 s)
   * - clock tree
     - -1.461 ns
     - -782 ns
     - +0.031 ns
     - 437 s
   * - global route, overflow 0
     - -1.831 ns
     - -1,921 ns
     - +0.030 ns
     - 414 s
   * - before the ECO (routed, skew stage done)
     - -1.243 ns
     - -520 ns
     - -0.036 ns
     - detailed route 5,034 s, skew stage 2,049 s
   * - after the ECO, final
     - -1.192 ns
     - -492 ns
     - -0.004 ns
     - 1,347 s
   * - sign-off
     - -1.1916 ns, 1,355 of 27,767 endpoints
     - -492.3 ns
     - -0.0044 ns, 1 endpoint
     -

Detailed routing ended with no violations and one antenna violation, which its repair round cleared. The skew stage took the register spread from 0.548 to 0.463 ns at a mean of 2.308 ns in two rounds and 101 pad buffers.

Sign-off
--------

The sign-off run's lines (``build/signoff``, ``--record``)::

    FAIL  crossings    3 of 4 items passed, 176 s
        fail reset/rst_core_n: rst_axil_n to u_reset_axil.assert_stages[0]: stage 1 of 2
        (u_reset_axil.assert_stages[0]) must feed one flip-flop of its own clock and nothing else,
        and feeds u_reset_axil.assert_stages[1], u_reset_axil.release_stage, ...
    FAIL  slack        36 of 39 items passed, 452 s
        fail hold/func/fast_1p32V_m40C: -0.004371 ns (at least 0),
        u_registers.g_halfword[0].tolerance_byte[3]$_DFF_PN0_/Q to u_capture.column_settings[7]$_DFF_PN0_/D;
        1 of 27760 endpoints miss
        fail hold/shift/fast_1p32V_m40C: -0.004374 ns (at least 0), the same path
        fail setup/func/slow_1p08V_125C: -1.1916 ns (at least 0), u_ring_merge.g_bank[0].u_bank.g_retired[1]
        .u_record.q[1]$_DFF_PN0_/Q to u_ring_merge.g_ring[1].g_port[0].u_write_data.u_gate.u_cell/GATE;
        1355 of 27767 endpoints miss, by 492.3 ns in all [open: ...]

The run ended in ``SIGNOFF FAIL ilion_sed (not signed off): 26 passed; failed: crossings, slack``. Every other check passed: design, placement, size, structure, bench, antenna, equiv, grid, coverage, electrical, parasitics, macros, corners, exceptions, clocks, constrained, sdc, power, gatesim (24 of 24), routing, mutants, LVS (12 of 12), IR drop, rtl, DRC (3 of 3, 3,688 s) and goals. Of the own checks that ``make signoff`` runs after it, latency, four-state, undriven, reset_copies, TopMetal2 and scan shift pass with their bad cases. The clock tree check fails on one SRAM lead: the low event FIFO's clock pins arrive 0.429 ns ahead of the register mean at the slow corner, outside the plan's 0.5 to 0.8 ns, while the spread (0.464 ns), the mean (2.307 ns) and the other SRAM leads (0.523 to 0.635 ns) pass. The abstract and views checks were still running when this record was written.

The crossing failure is the reset synchronizer of ``71640c4``. To release both reset copies at the same edge, it loads the asynchronous copy's release flip-flop from the first stage of the synchronous chain, so that first stage feeds two flip-flops, and sign-off's reset scheme allows a first stage to feed only the next flip-flop of its chain. Release 1.2's synchronizer, two independent chains, passed. Two independent chains of two stages can release one edge apart in either order, and a twin released before its port flip-flop could accept a transfer that the port never offered. A form that passes keeps the chains independent, gives the synchronous chain a third stage so that the asynchronous copy never releases after it, and holds the port flip-flops' next state off while the synchronous copy is asserted. It would move the first capturing edge after a core reset one edge later. The RTL on main still has the failing synchronizer.

The hold miss is one crossing from the register clock into the capture stage's copy of the tolerance, which the ECO's hold repair took from -0.036 to -0.004 ns and left there.

Setup
-----

The setup miss grew from release 1.2's -1.048 ns (TNS -361 ns) to -1.192 ns (-492 ns). The worst groups of the extracted layout (``scripts/report_setup_paths.tcl``), means in ns and um::

    start                                   end                                 count   worst     TNS  logic repeat  skew   dist
    m.g_bank[0].u_bank.g_retired[1]         m.bank_new_record                      92  -0.820   -62.4   7.79   2.54  -0.50    704
    m.g_bank[0].u_bank.pick_window_q        m.g_bank[0].u_bank.u_close_stage.q     86  -0.925   -40.9   7.84   2.42  -0.28    667
    m.g_bank[0].u_bank.g_retired[1]         m.u_queue.head_q                       46  -0.824   -31.9   7.79   2.53  -0.55   1107
    m.g_bank[0].u_bank.g_retired[1]         m.u_queue.read_select_q                32  -0.815   -22.6   7.74   2.53  -0.58   1193
    m.g_bank[0].u_bank.read_pointer         m.g_bank[1].u_bank.u_close_stage.q     99  -0.555   -21.2   7.46   2.16  -0.34    840

The reduction's groups into the retired records, a third of release 1.2's TNS, are no longer among the worst. What leads is bank 0's retired records and select into the new-record queue, 700 to 1,200 um away, with the capture clock 0.5 ns early against bank 0's retired records, the same kind of group that led ``placed-stacked``. Placement read -0.95 ns against -0.782 ns for release 1.2's at 7 threads, within a placement's spread, but global route read -1.831 ns against -1.694 ns, and the routed result followed it. The stacked column and the copies, judged at placement in ``placed-stacked``, did not carry through global route.

Not run
-------

``signoff run --release`` was not run. The abstract and views checks of ``make signoff`` on this layout had not finished when this record was written.
