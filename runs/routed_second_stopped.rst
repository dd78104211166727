Second full run, stopped before its ECO
=======================================

``make signoff NUM_CORES=8`` ran on a clean clone of ``0bad345`` (RTL of ``e6a5df0``, hierarchical synthesis with ABC's delay script, placement density 0.60). Its aims were the first run of ``make signoff`` end to end, a recorded whole sign-off run, and the effect of two clock tree changes on the electrical and clock misses of run ``routed-first``: the root buffer below each clock gate split into copies on the same input when it drives more than eight loads, and leaf buffers of drive 4 and up. Detailed routing with its antenna round took 4 h 18 min. The run was then stopped at the start of the ECO stage, because the ECO, the views and the whole sign-off run would not have finished in the session's time, so it has no final layout and no row in ``runs/signoff.csv``. Sign-off's slack, clocks and electrical checks were run on the filled database before the ECO instead.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 14 min
     - placed WNS -1.791 ns, TNS -1,404 ns, equal to run ``placed-retimed-3`` to the last digit
   * - clock tree
     - 6 min
     - 10 clock buffers over the fanout limit split; SRAM clock pins 0.618 to 0.775 ns ahead of the core register mean (estimated); WNS -2.025 ns, TNS -1,832 ns after repair
   * - global route
     - 10 min
     - zero overflow in the first round, without the extra rounds of run ``routed-first``; WNS -2.378 ns after repair
   * - detailed route
     - 2 h 14 min
     - 0 violations after 9 iterations
   * - antenna round of detailed route
     - 2 h 4 min
     - 126 antenna violations repaired; the rerouting came down from 4,891 violations to 1 after 11 iterations and to 0 after 19, leaving 11 antenna violations for the ECO's round

The hold figures after the tree and after global route (-1.5 to -1.7 ns) are the false misses of the ``s_axil_`` ports, which appear only with both corners in one session and which sign-off judges one corner at a time.

This antenna round took longer than the one of run ``routed-first``, which took about an hour, because its guide-tile iterations ran for up to 40 minutes each with 83 violations left. Detailed routing with its antenna round therefore needs over four hours at 8 threads on this block, and ``make signoff`` over six, so the whole run has to start at the beginning of a working session.

.. code-block:: text

   FAIL  slack        32 of 39 items passed
           fail setup/func/slow_1p08V_125C: -3.6083 ns (at least 0), u_ring_merge/g_leader[0].u_group/q[19]$_DFF_PN0_/Q
                to u_ring_merge/g_bank[1].u_bank/g_retired[1].u_record/q[54]$_DFF_PN0_/D; 4834 of 23424 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.093825 ns (at least 0) ... 7 of 23418 endpoints miss
   FAIL  clocks       14 of 17 items passed
           fail slew/func/typ_1p20V_25C: 356.9 ps (at most 150), u_ring_merge/g_seam[0].u_pool/g_entry[1].u_record/q[40]$_DFF_PN0_/CLK; 56 of 11419 pins over
   FAIL  electrical   9 of 24 items passed
           fail slew/func/slow_1p08V_125C: 31 pins over; worst u_ring_merge/g_seam[0].u_pool/g_entry[3].u_record/u_gate/u_cell/GATE 3.279 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 28 pins over; worst u_ring_merge/g_seam[1].u_pool/g_entry[5].u_record/q[63]$_DFF_PN0_/Q 429.5 fF (at most 300)

.. list-table:: Against run ``routed-first`` (after its ECO)
   :header-rows: 1

   * - Item
     - ``routed-first``
     - ``routed-second``, before the ECO
   * - setup, slow corner
     - -5.237 ns (RTL of ``b73eb63``)
     - -3.608 ns (RTL of ``e6a5df0``)
   * - fanout, every mode and corner
     - 11 clock root buffers with 16 loads, data buffers up to 33
     - none over 8
   * - port register skew, ``clk_core``, slow corner
     - 0.581 ns
     - within 0.5 ns
   * - clock slew, typical corner
     - 261.9 ps at 58 pins
     - 356.9 ps at 56 pins
   * - max slew, slow corner
     - 29 pins, worst 3.466 ns
     - 31 pins, worst 3.279 ns
   * - max capacitance, slow corner
     - 31 pins, worst 101.6 fF on SRAM read data
     - 28 pins, worst 429.5 fF on a seam pool record output, SRAM read data up to 76.9 fF

The split of the root buffers clears the fanout misses, and the port registers now sit within the skew limit. Leaf buffers of drive 4 and up did not help the clock slew: the slow clock edges sit in the seam pools' entry records. There a leaf ``sg13g2_buf_8`` drives four clock pins spread over 332 x 574 um, because each entry's 64 flip-flops are placed beside their many readers across the merge, so the tree's leaf clusters cannot stay within their 60 um diameter. Routed setup is 1.8 ns worse than the placed figure of the same RTL (-1.791 ns), about the same gap as in run ``routed-first`` (-3.563 ns placed, -5.237 ns routed). Placement estimates are therefore optimistic by some 1.7 ns on this block, and the placed target of -0.42 ns does not carry a routed margin. The small hold misses are the ECO's to repair.

What this run did not show: timing after the ECO, the layout checks (drc, lvs, antenna, ir) and the function checks on the final netlist.
