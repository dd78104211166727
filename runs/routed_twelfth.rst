Twelfth run, the window loss count of the stretches
===================================================

This run lays out the RTL of ``8c0c65a`` (the window loss count kept as stretches of angle) with the flow of ``5360b76``: the split-net reroute in the ECO stage (``bcaa857``, ``1fd1e04``), the tree stage's re-hang bound of twice the tolerance (``e7bfc1d``) and the SRAM pad pass run again after the re-hang (``5360b76``). It is one ``make signoff NUM_CORES=12`` in a clean clone of ``5360b76``, which kept the placement stages of ``bcaa857`` (the same content), was stopped once as the sign-off command started, and was started again with every stage kept. Sign-off fails on setup, which is listed, and on a hold miss at 13 register outputs in the ``shift`` mode, which is not, so the run does not replace release 1.2. Since then the RTL has changed again (the new-record queue of ``888c027`` and the stretch cut of ``eb7fa83``), so this layout is not handed off either.

.. image:: routed_twelfth.png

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
     - -0.77 ns
     - -298 ns
     - not repaired
     - 1,147 s
   * - global route, overflow 0
     - -1.930 ns
     - -2,183 ns
     - +0.029 ns
     - 701 s
   * - before the ECO (routed, skew stage done)
     - -1.268 ns
     - -504 ns
     - -0.030 ns
     - detailed route 5,349 s, skew stage 2,520 s
   * - after the ECO, final
     - -1.270 ns
     - -537 ns
     - +0.027 ns
     - 1,233 s
   * - sign-off
     - -1.2701 ns, 1,329 of 28,718 endpoints
     - -537.2 ns
     - +0.0267 ns ``func``, -0.0203 ns ``shift``
     -

Detailed routing ended with no violations and no antenna violation, and the ECO found no split net before or after its edits. The skew stage took the register spread from 0.664 to 0.475 ns at a mean of 2.368 ns in two rounds. The ECO's setup repair only sizes cells on a miss beyond 0.5 ns, and with the hold repair its net effect was 33 ns more TNS.

Sign-off
--------

The sign-off run's lines (``build/signoff``, ``--record``)::

    FAIL  slack        37 of 39 items passed, 398 s
        fail output_hold/shift/fast_1p32V_m40C: -0.020292 ns (at least 0), u_registers.s_axil_rdata[30]$_DFF_PN0_/Q
        to s_axil_rdata[30]; 13 of 106 endpoints miss, by 0.09768 ns in all
        fail setup/func/slow_1p08V_125C: -1.2701 ns (at least 0), u_ring_merge.g_bank[1].u_bank.held_select_q[1]
        $_DFFE_PN0P_/Q to u_ring_merge.g_ring[0].g_port[1].u_write_data.u_gate.u_cell/GATE;
        1329 of 28718 endpoints miss, by 537.2 ns in all [open: ...]
    SIGNOFF FAIL ilion_sed (not signed off): 27 passed; failed: slack

Every other check passed: design, bench (15 of 15), coverage, mutants, gatesim (24 of 24), size, equiv, rtl, structure, crossings (4 of 4), placement, macros, grid, routing, antenna, power, IR drop (0.26%, 3.1 mV), DRC (3 of 3, 4,221 s), LVS (12 of 12), corners, clocks, electrical, sdc, constrained, exceptions and goals. The parasitics check passes: the split-net reroute of the ECO stage left no net apart.

The hold miss is new. The ``shift`` constraints timed the ``s_axil_`` outputs against the mean arrival of ``clk_core``, which the skew stage put at 0.954 ns at the fast corner, while the read data registers are clocked at 0.797 ns through the divider gate. The flow repairs hold in the ``func`` mode alone, where these ports are timed against ``axil_aclk``, so nothing saw the ``shift`` paths before sign-off. The ports belong to the divided clock, and the ``shift`` constraints now time them against ``axil_aclk`` too (``6b1745d``). Sign-off's slack check on this run's final database with that SDC passes every hold item, and only setup stays open (38 of 39 items).

Own checks
----------

The own checks ran after the sign-off command in the same ``make signoff``: latency, four-state, undriven, reset copies, TopMetal2, ``split_nets``, the clock tree and the scan shift passed with their bad cases. The clock tree check passes at both corners (slow: register spread 0.476 ns, mean 2.364 ns, SRAM leads 0.564 to 0.709 ns), so the size table lead that failed in ``routed-eleventh`` is back in the window. That pass was stopped during the scan shift bad case, and the remaining checks (the scan shift bad case, the abstract and the views) were run again by ``scripts/run_checks.sh scan_shift abstract views`` on the same clone, and all passed with their bad cases (7 passed, 0 failed). Every own check of ``make signoff`` therefore passes on this layout.

Setup
-----

At the final database the worst groups are bank 1's held records into the ring write data gate (-1.270 ns, a clock gating check whose gate is clocked 1.0 ns before the registers), the held records into the new-record queue's count (-1.269 ns over about 1,350 um, to the queue's own region), the held records into the retired select (-1.127 ns), the registered reduction into the retired records (-1.101 ns, 84 ns of TNS) and the held records into the queue head copies (-1.088 ns). The window loss stretches, which read up to -1.25 ns at global route, are down to -0.21 ns after the ECO (``make setup-paths`` on the final database and SPEF). The next layout moves the queue's per-bank counts, positions and head registers into the core region beside the banks, and takes the stretch update off its 27 levels (``eb7fa83``).
