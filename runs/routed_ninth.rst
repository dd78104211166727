Ninth run, the clock tree balanced to the ungated registers
===========================================================

This run routes the same RTL as ``routed-eighth`` (``ed94fe8``, the copy match cut) with the tree stage and the skew stage of ``479321a``. It is the release run of release 1.2, made in one clean clone in three steps:

- ``make placed NUM_CORES=14`` at ``038d940`` ran synthesis through detailed placement. The placed database is byte for byte that of ``routed-eighth``.
- The clone moved to ``479321a``, whose changes lie in the tree stage, the skew stage, their settings and the documents. ``make signoff NUM_CORES=14`` kept the stages through detailed placement, whose inputs had not changed, and ran the tree stage, routing, the skew stage, the ECO, the final stage, the GDS and the views. Its sign-off run was stopped after 27 minutes: the pending list still held rows for the clock slew and the clock tree check, and sign-off's ``clocks`` failed on the first of them alone (``fail pending/slew/*: nothing fails under the pending row ilion_sed:clocks:slew/*: remove the row``).
- The clone moved to ``943dadd``, which removes those rows and changes nothing else, and ``make signoff NUM_CORES=14`` kept every stage and the views and ran the whole sign-off run with ``--record``. The own checks ran once, beside the first sign-off command at ``479321a``, in the same clone on the same final database (``scripts/run_checks.sh`` with ``make signoff``'s list, 2 threads), and all 19 passed. ``make signoff`` starts them again after the sign-off command, and that second pass was stopped, so ``make signoff`` itself did not finish.

.. image:: routed_ninth.png

What changed
------------

``routed-eighth`` missed the plan's mean insertion delay (2.562 ns), ring B odd's SRAM lead (0.810 ns) and sign-off's clock slew limit at the typical corner (``routed_eighth.rst``). Commit ``479321a`` changes the two clock stages:

- The tree stage takes the last of the tree builder's four delay buffers off the register trunk, about 0.15 ns.
- Gated branches are balanced to the mean of the ungated registers less 0.08 ns, held as the target, and not to the mean of all registers. That mean rose from 2.453 to 2.535 ns over the stage in ``routed-eighth`` as early branches were padded and late ones found no earlier tap.
- A gate whose taps within 400 um are full gets a tap buffer of its own, hung one level higher up, and a gate that still misses by 0.2 ns looks as far as 800 um. The size table's gate, whose 25 registers were the latest of all at 2.91 ns in ``routed-eighth``, is hung 511 um away at 1.76 ns.
- An SRAM whose clock leads by more than 0.7 ns on the estimate gets pad buffers ahead of its tap buffer. None needed them in this run.
- The last pad buffer of a skew stage chain that drives several registers is an ``sg13g2_buf_8``.

The tree stage's estimate of the register mean at its end fell from 2.535 to 2.467 ns. Hanging about 130 gates on the register tree loads it, which took back most of the trunk buffer's 0.15 ns.

Stages
------

.. list-table:: Slow corner unless named; stage times at 14 threads
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS and TNS (ns)
     - Hold WNS slow and fast (ns)
   * - synthesis to scan and grid
     - 336
     -
     -
   * - global placement
     - 592
     -
     -
   * - placement repair
     - 2,055
     - -0.78, -305 after detailed placement, as in ``routed-eighth``
     -
   * - clock tree
     - 673
     - -1.346, -639 (``routed-eighth``: -1.420, -581)
     - +0.152, +0.030
   * - global route (overflow 0)
     - 710
     - -1.694, -1,575 (-1.649, -1,480)
     - +0.145, +0.020
   * - detailed route
     - 6,061
     -
     -
   * - skew stage
     - 2,603
     -
     -
   * - ECO
     - 1,152
     - -1.267, -388 before; -1.048, -361 after
     - +0.051, -0.023 before; +0.129, +0.030 after
   * - final, GDS, views
     - 471, 23, 646
     - -1.048, -361
     - +0.129, +0.030

Placement ran beside the tree stage trials of ``479321a`` on the same machine, which is why it took longer than in ``routed-eighth`` for the same result. Detailed routing went from 74,147 violations after the first pass to none after ten more. Antenna repair then added 105 diodes on 74 nets, and a second routing cleared what they broke.

ECO
---

The hold repair added 7 buffers for 70 endpoints at the fast corner, and the setup repair sized 10 cells and swapped pins on 10, routing 189 nets again. Its estimate went from -1.267 to -0.959 ns, and the extraction after it reads -1.048 ns. Before the ECO the slow corner reads -1.267 ns (TNS -388 ns) against -1.233 ns (-438 ns) in ``routed-eighth``.

Clock tree
----------

Read with ``make clock-groups`` on the filled database and the skew stage's first extraction, before any pad buffer, the gated registers now come out within 0.05 ns of the ungated ones, where ``routed-eighth`` had them 0.10 ns later. The size table's registers are no longer the latest.

.. list-table:: Core clock arrivals before the skew stage, slow corner, extracted
   :header-rows: 1

   * - Registers
     - Count
     - Mean (ns)
     - Earliest to latest (ns)
     - ``routed-eighth`` mean (ns)
   * - all
     - 12,958
     - 2.426
     - 2.113 to 2.733
     - 2.522
   * - under no clock gate
     - 5,666
     - 2.400
     - 2.113 to 2.543
     - 2.467
   * - under the 156 clock gates
     - 7,292
     - 2.446
     - group means 2.215 to 2.646
     - 2.564
   * - ``u_event_path.u_table_access_gate``
     - 25
     - 2.490
     - 2.489 to 2.493
     - 2.908
   * - ``g_ring[0].g_port[0].u_write_data``, the latest group
     - 64
     - 2.646
     - 2.589 to 2.733
     - 2.678

The skew stage then needed 109 chains in its first round, against 742, and raised the mean by 0.011 ns (``build/flow/reports/skew.txt``)::

    before  mean 2.426 ns  earliest 2.113 ns  latest 2.733 ns  spread 0.619 ns
    round 1  floor 2.283 ns  chains 109  ahead of a leaf driver 63  without room 0  pad buffers 110 in all  pad delay taken 0.100 ns
    round1  mean 2.437 ns  earliest 2.226 ns  latest 2.750 ns  spread 0.524 ns
    round 2  floor 2.300 ns  chains 28  ahead of a leaf driver 21  without room 0  pad buffers 138 in all  pad delay taken 0.122 ns
    round2  mean 2.437 ns  earliest 2.282 ns  latest 2.750 ns  spread 0.468 ns

The clock tree check on the final layout passes at both corners::

    clock tree: clk_core 12958 registers, insertion delay mean 2.437 ns, from 2.282 to 2.750 ns, spread 0.468 ns
    clock tree: clk_axil   139 registers, insertion delay mean 2.180 ns, from 2.108 to 2.213 ns, spread 0.106 ns
    clock tree: worst register clock pin slew 118.7 ps at u_ring_merge.g_seam[1].u_pool.g_entry[0].u_record.q[58]$_DFF_PN0_/CLK
    clock tree: u_ring_merge.u_ring_b_odd.u_macro/A_CLK            arrival 1.918 ns, 0.519 ns ahead of the register mean
    clock tree: passed at the slow corner

The SRAM leads run from 0.519 ns (ring B) to 0.678 ns (ring A odd) at the slow corner. The balance has a cost in setup. In ``routed-eighth`` the tree had left the bank 1 retired records 0.24 to 0.28 ns after the ungated mean, and the paths into them used that. Here they arrive at 2.32 to 2.36 ns, 0.06 ns before it, and before the ECO they held the worst setup slack (-1.27 ns). A named skew group for them (review case SC-4) is the way to give that back on purpose.

Setup at sign-off
-----------------

``make setup-paths`` on the final database and its slow SPEF gives the same -1.048 ns, -360.680 ns and 1,050 endpoints. The largest groups, with the mean logic, repeater, wire and skew delay in ns, levels and distance in um::

    start                                          end                                             count    worst        TNS  logic repeat   wire   skew levels    own ownmax   dist distmax
    u_ring_merge.apply_sum                         u_ring_merge.g_bank[*].u_bank.g_retired[*].u_record.q    222   -0.945   -129.896   8.04   2.11   0.11  -0.17   29.5   21.9     23   1027   1136
    u_ring_merge.g_bank[*].u_bank.held_select_q    u_ring_merge.u_queue.head_record                   46   -0.885    -31.904   7.98   3.31   0.24  -0.32   35.5   18.6     19    929   1200
    u_ring_merge.apply_peak                        u_ring_merge.g_bank[*].u_bank.g_retired[*].u_record.q    108   -0.894    -31.597   7.81   2.15   0.09  -0.15   25.6   21.4     23    976   1172
    u_ring_merge.g_bank[*].u_bank.held_select_q    u_ring_merge.u_queue.read_select_q                 32   -0.799    -21.326   7.92   3.19   0.24  -0.35   34.1   18.2     19   1287   1344
    u_ring_merge.g_bank[*].u_bank.g_entry[*].u_record.q u_ring_merge.g_bank[*].u_bank.g_retired[*].u_record.q     18   -1.048    -15.796   8.12   1.61   0.06  -0.53   28.2   21.7     22    630    688
    u_ring_merge.g_bank[*].u_bank.reader_active_q  u_ring_merge.g_ring[*].g_port[*].u_write_data.q     93   -0.484    -14.665   7.84   3.20   0.14   0.05   38.6   19.8     21    928   1112

The registered reduction into the retired records is still the largest group, a third of the TNS over about 1,030 um. The worst endpoint is a bank 1 retired record fed from a window entry of the same bank, with 0.53 ns of clock skew against it. The clock gating checks of the ring port write data, which led ``routed-eighth``, are no longer among the worst.

One port path is among the failing endpoints: ``evt_tready`` into the event path misses by 0.034 ns at its budget of 3.8 ns (-0.015 ns in ``routed-eighth``).

Sign-off
--------

``signoff run --record`` in ``make signoff`` at ``943dadd``, on the final layout::

    OPEN  slack        38 of 39 items passed, 507 s
            fail setup/func/slow_1p08V_125C: -1.0483 ns (at least 0), u_ring_merge.g_bank[1].u_bank.g_entry[0].u_record.q[39]$_DFF_PN0_/Q to u_ring_merge.g_bank[1].u_bank.g_retired[0].u_record.q[51]$_DFF_PN0_/D; 1050 of 26795 endpoints miss, by 360.7 ns in all
    PASS  clocks       16 of 16 items passed, 849 s
    PASS  ir           2 of 2 items passed, 1459 s
    PASS  lvs          12 of 12 items passed, 1643 s
    PASS  drc          3 of 3 items passed, 4948 s
    SIGNOFF OPEN ilion_sed (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off timing, worst slack in ns
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - ``func``, slow
     - -1.048 (1,050 endpoints, TNS -361)
     - +0.129
   * - ``func``, typical
     - +1.716
     - +0.078
   * - ``func``, fast
     - +2.695
     - +0.030
   * - ``shift``, slow
     - +11.049
     - +0.128
   * - ``shift``, typical
     - +12.961
     - +0.078
   * - ``shift``, fast
     - +14.033
     - +0.017

Every other check passes: DRC (no violation), LVS (12 of 12 items), antennas, routing (no open, short or rule violation), the power grid, static IR drop of 0.28% on VDD and 0.10% on VSS, the electrical limits, the clock slew at every corner (worst 87.1 ps by sign-off's count), equivalence, gate-level simulation, bench, coverage, mutants and crossings. Sign-off counts 199,629 cells after synthesis (95,081 logic cells and 13,097 registers) and 130,190 placed, 2,129,716 um2 of cell area with 821,070 um2 of macros (45.2% by sign-off's basis, which counts the keep-out as core), 9.52 m of wire and 99.3 mW. Its record is the committed ``runs/signoff.csv``. The lock is not applicable in the clone, which has no lock folder beside it, and ``signoff lock`` passes in the working checkout.

Own checks
----------

All 19 passed, each with its bad case rejected where it has one: latency, four-state, undriven, TopMetal2, the clock tree at both corners, scan shift through the eight chains of 1,637 and 1,638 flip-flops, the abstract against the GDS, and the views (each mode's hand-off SDC gives the same 36 slacks as the original, and each timing model was compared with the block, ``doc/integration.rst``).

What follows
------------

This layout is release 1.2. It meets every check that release 1.1 met, with a setup miss 0.28 ns smaller and a TNS half as large. The setup miss stays in ``signoff/pending`` after the three RTL attempts since release 1.1. What is left is led by the registered reduction into the retired records and by the bank 1 retired records, which the balanced tree clocks before the entries that feed them. A named skew group for those records (review case SC-4), a per-bank copy of the registered reduction and an earlier register for the ring ports' write enable have not been tried.
