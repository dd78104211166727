Second full run, stopped in detailed routing
============================================

``make signoff NUM_CORES=8`` ran on a clean clone of ``0bad345`` (RTL of ``e6a5df0``, hierarchical synthesis with ABC's delay script, placement density 0.60). Its aims were the first run of ``make signoff`` end to end, a recorded whole sign-off run, and the effect of two clock tree changes on the electrical and clock misses of run ``routed-first``: the root buffer below each clock gate split into copies on the same input when it drives more than eight loads, and leaf buffers of drive 4 and up. The run was stopped in the antenna round of detailed routing when the session's time ran out, so it has no final layout, no sign-off figures and no row in ``runs/signoff.csv``.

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
     - over 1 h 50 min, stopped
     - 126 antenna violations repaired; the rerouting came down from 4,891 violations to 1 after 11 iterations, and that one held through the stubborn-tile iterations that followed

The hold figures after the tree and after global route (-1.5 to -1.7 ns) are the false misses of the ``s_axil_`` ports, which appear only with both corners in one session and which sign-off judges one corner at a time.

This antenna round took longer than the one of run ``routed-first``, which took about an hour, because its guide-tile iterations ran for up to 40 minutes each with 83 violations left. Detailed routing with its antenna round therefore needs over four hours at 8 threads on this block, and ``make signoff`` over six, so the whole run has to start at the beginning of a working session.

What this run did not show: routed timing of the retimed RTL, and whether the clock tree changes clear the fanout and clock slew misses. Those stay as listed in ``signoff/pending`` from run ``routed-first``.
