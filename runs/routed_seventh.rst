Seventh run, the routed clock skew stage
========================================

This run takes the layout of ``routed-sixth`` through the flow of ``5abec5e``, which adds a skew stage between fill and the ECO (the third attempt at the clock tree spread). The stages up to fill have the same inputs as in ``routed-sixth``, so their databases were taken from that run's clean clone of ``4608bfe`` into a clone of ``5abec5e``, where ``make`` kept them and ran the skew stage and the ECO at 6 threads. ``make signoff NUM_CORES=8`` in the same clone then ran the final stage, the GDS, the views, the whole sign-off run and the own checks.

.. image:: routed_seventh.png

Why a stage on the routed layout
--------------------------------

In ``routed-sixth`` the tree stage's estimate gave this tree a spread of 0.413 ns, and the extraction of the routed layout gave 0.581 ns. The difference lies in the branches (``routed_sixth.rst``). Long trunk nets without the wide rule are slower than the one clock wire rating reads, and the wide-rule nets at the root are faster, so whole branches drift up to 0.1 ns. No single rating reads both. The spread is therefore finished where it is measured, on the routed and extracted layout.

In ``routed-sixth`` the latest register was 2.702 ns and only 0.6% of the registers were earlier than 2.252 ns. The skew stage raises these early registers instead of trying to pull the late ones in. It extracts the filled database as the ECO does, takes every ``clk_core`` register below the latest less 0.45 ns (``CLOCK_SPREAD_TARGET``), and puts a chain of ``sg13g2_buf_2`` ahead of it. Where the net clocks registers alone, the chain goes ahead of its leaf buffer. The tree builder also hangs single registers on its upper nets among the buffers, and these registers get a chain of their own from that net. No chain may make its latest register later than the latest of all. The new nets are routed as in the ECO, the layout is extracted again, and a second round takes the measured delay of a pad buffer.

Skew stage
----------

From ``build/flow/reports/skew.txt``::

    before  mean 2.433 ns  earliest 2.120 ns  latest 2.702 ns  spread 0.582 ns
    round 1  floor 2.252 ns  chains 66  ahead of a leaf driver 21  without room 0  pad buffers 70 in all  pad delay taken 0.100 ns
    round1  mean 2.436 ns  earliest 2.227 ns  latest 2.702 ns  spread 0.475 ns
    round 2  floor 2.252 ns  chains 8  ahead of a leaf driver 6  without room 0  pad buffers 78 in all  pad delay taken 0.125 ns
    round2  mean 2.436 ns  earliest 2.230 ns  latest 2.702 ns  spread 0.472 ns

The first round routed 126 nets again and the second 15, with no routing violation left. The second round gained only 3 ps. The earliest registers after it are four of one window entry record (``g_bank[1].u_bank.g_entry[1].u_record``, 2.230 ns), on one of eight leaf buffers that share an upper net. Six of the eight got a chain, five in the first round and one in the second. Each chain puts the small input of an ``sg13g2_buf_2`` on the upper net in place of an ``sg13g2_buf_16``, so the net becomes lighter and the two leaves left on it come out earlier, here by about 0.02 ns. A chain ahead of the upper net's driver would have delayed the whole branch at once. The stage does not look for such branches, which is why it stops at 0.472 ns and not at the 0.45 ns that it aims at. It took 60 minutes at 6 threads, most of it in the four extractions and the two detailed routes.

ECO
---

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - ``routed-sixth``
     - ``routed-seventh``
   * - Before the ECO, WNS and TNS (ns)
     - -1.527, -749
     - -1.528, -743
   * - Hold buffers, cells sized, pin swaps
     - 93, 5, 15
     - 90, 6, 14
   * - Nets routed again
     - 436
     - 403
   * - After the ECO, WNS and TNS (ns)
     - -1.391, -739
     - -1.330, -729

The delayed registers shift the slack of the paths through them by up to a pad buffer each way, and the worst slack after the ECO is 0.06 ns better than in ``routed-sixth``.

Useful skew on the failing paths was looked at and not tried. On ``routed-sixth`` the 416 failing retired-record registers have 3.9 ns of slack after their outputs, but the latest of them already arrives within 0.09 ns of the latest register. A later clock there would break the spread target of the plan.

Sign-off
--------

``signoff run --record`` in ``make signoff``, on the final layout::

    OPEN  slack        38 of 39 items passed, 444 s
            fail setup/func/slow_1p08V_125C: -1.3304 ns (at least 0), u_ring_merge.g_bank[1].u_bank.g_entry[5].u_record.q[39]$_DFF_PN0_/Q to u_ring_merge.g_bank[1].u_bank.g_retired[3].u_record.q[46]$_DFF_PN0_/D; 1725 of 26859 endpoints miss, by 729 ns in all
    PASS  drc          3 of 3 items passed, 3663 s
    SIGNOFF OPEN ilion_sed (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off timing, worst slack in ns
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - ``func``, slow
     - -1.330 (1,725 endpoints, TNS -729)
     - +0.072
   * - ``func``, typical
     - +2.089
     - +0.042
   * - ``func``, fast
     - +2.880
     - +0.017
   * - ``shift``, slow
     - +11.231
     - +0.072
   * - ``shift``, typical
     - +13.139
     - +0.042
   * - ``shift``, fast
     - +14.175
     - +0.017

Every other check passes: DRC, LVS (12 of 12 items), antennas, routing, the power grid, static IR drop of 0.27% on VDD and 0.09% on VSS, the electrical limits, the clock checks, equivalence, gate-level simulation, bench, coverage, mutants and crossings. Sign-off counts 199,967 cells after synthesis and 131,314 placed, and 98.4 mW.

Clock tree
----------

The project's clock tree check on the final layout, with the wires extracted::

    clock tree: clk_core 12990 registers, insertion delay mean 2.437 ns, from 2.230 to 2.702 ns, spread 0.471 ns
    clock tree: clk_axil   139 registers, insertion delay mean 2.250 ns, from 2.179 to 2.278 ns, spread 0.100 ns
    clock tree: worst register clock pin slew 135.6 ps at u_ring_merge.g_seam[1].u_pool.filling_q[6]$_DFF_PN0_/CLK
    clock tree: passed at the slow corner

.. list-table:: Slow corner, extracted
   :header-rows: 1

   * - Figure
     - Plan
     - ``routed-sixth``
     - ``routed-seventh``
   * - Mean insertion delay, ``clk_core``
     - at most 2.5 ns
     - 2.435 ns
     - 2.437 ns
   * - Mean insertion delay, ``clk_axil``
     - at most 2.5 ns
     - 2.251 ns
     - 2.250 ns
   * - Register spread, ``clk_core``
     - at most 0.5 ns
     - 0.581 ns
     - 0.471 ns
   * - SRAM clock lead
     - 0.5 to 0.8 ns
     - 0.511 to 0.727 ns
     - 0.514 to 0.729 ns
   * - Worst register clock pin slew
     -
     - 129.2 ps
     - 135.6 ps

At the fast corner the spread is 0.282 ns and the SRAM leads are 0.203 to 0.307 ns, which the plan does not bound. The skew stage had measured 0.472 ns on its own database, before the ECO.

Own checks
----------

All 19 passed in ``make signoff``, each with its bad case rejected where it has one: latency, four-state, undriven, TopMetal2, clock tree, scan shift through the eight chains, the abstract against the GDS, and the views (each mode's hand-off SDC gives the same 36 slacks as the original, and each timing model was compared with the block).
