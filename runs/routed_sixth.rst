Sixth run, the second clock tree routed
=======================================

This run takes the RTL of ``fd95532`` through the flow of ``4608bfe``: the faster placement repair (``3c8e0e5``) and the second clock tree of ``cts_second.rst`` (H-tree of ``sg13g2_buf_16`` every 600 um, a root buffer on each clock gate with several loads, pad chains ahead of early gates). It ran as ``make signoff NUM_CORES=14`` in a clean clone of ``4608bfe``. It was stopped at the start of the whole sign-off run, whose DRC alone takes about 80 minutes, and sign-off's checks were first run in three parts (below). The same clone was later moved to ``4e2a4a2``, which changes only records, documents and the abstract check, and ``make signoff NUM_CORES=8`` went on from there: every stage kept its database, the views among them, and the whole sign-off run and the own checks ran (`Whole sign-off run`_).

.. image:: routed_sixth.png

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 29 min
     - WNS -0.887 ns, TNS -628 ns, 48.2% utilization; the same placement as the helper run of ``3c8e0e5``, with the repair stage at 11 minutes (26 to 28 before)
   * - clock tree
     - 8.9 min
     - 86 clock gates given a root buffer, 37 pad buffers ahead of 16 gates; WNS -1.624 ns, TNS -1,251 ns (``routed-fifth``: -1.834 ns, -1,741 ns)
   * - global route
     - 9.2 min
     - zero overflow; WNS -2.016 ns, TNS -2,570 ns on the estimate with both corners in one session (``routed-fifth``: -2.833 ns, -3,304 ns)
   * - detailed route
     - 99 min
     - 0 violations after 9 passes; 95 antenna violations before the antenna round and 2 after it, left for the ECO
   * - ECO
     - 20 min
     - before: WNS -1.527 ns, TNS -749 ns (``routed-fifth``: -1.714 ns, -1,067 ns); 93 hold buffers, 5 cells sized up, 15 pin swaps, 436 nets routed again
   * - final
     - 5 min
     - WNS -1.391 ns, TNS -739 ns in the flow's report

The detailed router needed two more passes than in ``routed-fifth`` (13 violations left over two passes before the last), and the stage took 99 minutes against 67, with CI's run beside it for half an hour.

Clock tree
----------

The project's clock tree check on the final layout, with the wires extracted::

    clock tree: clk_core 12990 registers, insertion delay mean 2.435 ns, from 2.121 to 2.702 ns, spread 0.581 ns
    FAIL: clk_core register arrivals spread 0.581 ns, over 0.50 ns
    clock tree: clk_axil   139 registers, insertion delay mean 2.251 ns, from 2.179 to 2.279 ns, spread 0.100 ns
    clock tree: worst register clock pin slew 129.2 ps at u_ring_merge.g_bank[0].u_bank.u_close_stage.q[67]$_DFF_PN0_/CLK
    clock tree: 1 failures at the slow corner

.. list-table:: Slow corner, extracted
   :header-rows: 1

   * - Figure
     - Plan
     - ``routed-fifth``
     - ``routed-sixth``
   * - Mean insertion delay, ``clk_core``
     - at most 2.5 ns
     - 3.145 ns
     - 2.435 ns
   * - Mean insertion delay, ``clk_axil``
     - at most 2.5 ns
     - 3.022 ns
     - 2.251 ns
   * - Register spread, ``clk_core``
     - at most 0.5 ns
     - 0.605 ns
     - 0.581 ns
   * - SRAM clock lead
     - 0.5 to 0.8 ns
     - 0.585 to 0.837 ns
     - 0.511 to 0.727 ns
   * - Worst register clock pin slew
     -
     - 114.4 ps
     - 129.2 ps

The insertion delay and the SRAM leads now meet the plan, and the fast corner passes. The spread is still 0.08 ns over. The tree stage's estimate had given 0.413 ns for this tree on the same placement, so the estimate reads the spread of this tree 0.17 ns low, where it was within 0.01 ns for the tree of ``routed-fifth``.

Register by register, the extraction and the stage's estimate differ by +0.006 ns on average (standard deviation 0.082 ns), but by branch. The registers under the register tree (``clkbuf_regs_0_clk_core``) come out 0.06 to 0.09 ns earlier than estimated, and those under the clock gates' tree (``clkbuf_0_clk_core``) up to 0.13 ns later (``clkbuf_3_6__f_clk_core``, 709 registers). Most of it is in long clock nets without the wide rule. The 1,103 um net from the port buffer to ``clkbuf_0_clk_core`` has 138 ps of wire delay extracted against 56 ps estimated, and some trunk nets of the gates' tree (730 to 1,076 um) have two to four times their estimated wire delay. The wide-rule nets at the root come out 13 to 37% lighter than estimated. One wire rating cannot read both the 600 um segments and the short leaf nets: rated at 0.8 ohm/um in place of 0.4, the same tree reads a spread of 0.517 ns with the two halves still 0.12 ns apart. The pad chains add 0.004 ns on average, and the ECO put no hold buffer on a clock net. The next attempt is to buffer every trunk net longer than ``CTS_BUF_DISTANCE`` at its midpoint before the gates are hung and padded, so that every clock wire stays in the range that the rating reads well. It has not been tried.

Sign-off timing
---------------

``signoff run --only parasitics,slack,clocks,electrical``, on the final layout::

    OPEN  slack        38 of 39 items passed, 296 s
            fail setup/func/slow_1p08V_125C: -1.391 ns (at least 0), u_ring_merge.g_bank[0].u_bank.g_entry[3].u_record.q[39]$_DFF_PN0_/Q to u_ring_merge.g_bank[0].u_bank.g_retired[4].u_record.q[40]$_DFF_PN0_/D; 1730 of 26859 endpoints miss, by 739.2 ns in all
    FAIL  clocks       16 of 18 items passed, 494 s
    FAIL  electrical   19 of 25 items passed, 294 s

``clocks`` and ``electrical`` failed only on the pending rows of ``routed-third`` that nothing fails under, which this clone of ``4608bfe`` still had. Clock slew and the SRAM read loads pass here as in ``routed-fifth``.

.. list-table:: Sign-off timing, worst slack in ns
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - ``func``, slow
     - -1.391 (1,730 endpoints)
     - -739
     - +0.072
   * - ``func``, typical
     - +2.091
     - 0
     - +0.043
   * - ``func``, fast
     - +2.881
     - 0
     - +0.018
   * - ``shift``, slow
     - +11.233
     - 0
     - +0.072
   * - ``shift``, typical
     - +13.140
     - 0
     - +0.043
   * - ``shift``, fast
     - +14.175
     - 0
     - +0.018

``scripts/report_setup_paths.tcl`` on the final database and its slow SPEF gives the same -1.391 ns, -739.160 ns and 1,730 endpoints. The largest groups, with the mean logic, repeater, wire and skew delay in ns, levels and distance in um::

    u_ring_merge.apply_sum                              ...g_retired[*].u_record.q   164  -1.347  -123.169  8.27 2.28 0.09 -0.15  31.5   982
    u_ring_merge.g_bank[*].u_bank.retired_source_q      ...g_retired[*].u_record.q   116  -1.221   -97.143  8.42 3.03 0.10 -0.07  29.5  1043
    u_ring_merge.g_bank[*].u_bank.g_entry[*].u_record.q ...g_retired[*].u_record.q    48  -1.391   -43.982  8.27 2.22 0.08 -0.38  32.0   769
    u_ring_merge.g_seam[*].u_pool.g_entry[*].u_record.q ...g_stored.leads             56  -1.042   -40.605  7.95 2.34 0.06 -0.49  31.5   385

.. list-table:: Against ``routed-fifth``, slow corner, ``func``
   :header-rows: 1

   * - Figure
     - ``routed-fifth``
     - ``routed-sixth``
   * - WNS, sign-off (ns)
     - -1.636
     - -1.391
   * - TNS, sign-off (ns)
     - -1,048
     - -739
   * - Failing endpoints
     - 2,115
     - 1,730
   * - Mean skew of the ring merge's failing paths (ns)
     - -0.42 on the worst group
     - -0.20 over the unit, -0.15 on the worst group
   * - Hold WNS, fast (ns)
     - +0.010
     - +0.018

The second tree halves the clock skew on the failing paths and brings the worst slack up by 0.25 ns. What is left is logic: 30 levels over 800 to 1,000 um into the retired records, as in ``routed-fifth``.

Other sign-off checks
---------------------

``signoff run --only placement,antenna,routing,grid,ir,lvs,equiv,gatesim,macros`` on the same layout passed all nine: LVS 12 of 12 items, antennas, routing, the power grid, equivalence, gate-level simulation, and static IR drop of 0.27% on VDD and 0.09% on VSS at the same feed points as ``routed-fifth``.

DRC, and what was not run
-------------------------

``signoff run --only drc`` passed as well (3 of 3 items, 52 minutes at 8 jobs). The design, bench, coverage, mutant, crossing, power, size and constraint checks were not rerun in these parts, since the RTL and constraints are those of ``routed-fifth``. They ran in the whole sign-off run below.

Whole sign-off run
------------------

``make signoff NUM_CORES=8`` at ``4e2a4a2``, in the same clone, kept the views built before the stop and ran ``signoff run --record`` and the own checks::

    PASS  drc          3 of 3 items passed, 4670 s
    OPEN  slack        38 of 39 items passed, 465 s
            fail setup/func/slow_1p08V_125C: -1.391 ns (at least 0), ...g_entry[3].u_record.q[39]$_DFF_PN0_/Q to ...g_retired[4].u_record.q[40]$_DFF_PN0_/D; 1730 of 26859 endpoints miss, by 739.2 ns in all
    SIGNOFF OPEN ilion_sed (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

``OPEN`` means that every check that failed is listed in ``signoff/pending``. Only the setup row is left, so ``clocks`` and ``electrical`` now pass as well. The figures are those of the parts above: setup -1.391 ns at the slow corner, hold +0.072, +0.043 and +0.018 ns at the slow, typical and fast corners in both modes, IR drop 0.27%, 98.2 mW, 199,967 cells after synthesis. The record of this run was not committed as ``runs/signoff.csv``, since run ``routed-seventh`` followed it on the same stages.

Of the own checks (18 passed, 1 failed), latency, four-state, undriven, TopMetal2, scan shift (eight chains), abstract and views passed, each with its bad case rejected. The clock tree check failed on the spread only (0.581 ns), as above, and is listed in ``signoff/pending``.
