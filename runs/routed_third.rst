Third full run, the frozen RTL
==============================

``make signoff NUM_CORES=15`` ran on a clean clone of ``9f2ef3b``: the frozen RTL of ``6148b19`` in the outline of the freeze (core 2,915 x 2,240 um), with the channel density limits of ``4c8ce5b`` and ``9f2ef3b`` and global-route repair 30% below the slew and capacitance limits (``8dbd3d6``). Synthesis, floorplan, scan insertion and the grid came from the run's first attempt at ``8dbd3d6``, whose inputs to those stages are the same (``channel_overflow.rst``). It is the first run of ``make signoff`` from synthesis to the whole sign-off run with ``--record``, and its figures are in ``signoff.csv``. The sign-off run read the bench of ``8893ad8``.

.. image:: routed_third.png
   :width: 480

.. list-table:: Stages at 15 threads
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4.6 min
     - 92,641 logic cells
   * - floorplan, scan, grid
     - 0.7 min
     - die 2,935 x 2,260 um
   * - global placement, repair, detailed placement
     - 14 min
     - placed WNS -0.834 ns, TNS -104 ns; 46.2% utilization by the plan's definition
   * - clock tree
     - 4.8 min
     - WNS -1.138 ns; 12,192 core registers at a mean arrival of 3.393 ns, the register clock's 139 at 3.425 ns
   * - global route
     - 7.6 min
     - zero overflow after 7 extra rounds; WNS -1.662 ns after repair
   * - detailed route with its antenna round
     - 79 min
     - 0 violations, 116 diodes, 5 antenna nets left for the ECO
   * - fill, ECO
     - 20 min
     - extracted WNS -2.068 ns before the ECO; hold repaired, 667 nets routed again, no antenna net left
   * - final, GDS, views
     - 8 min
     -

The detailed router came down from 80,322 violations in its first pass to 0 after 24 passes, and the antenna round from 2,289 to 0 after 7, at a peak of 10.0 GB. At 15 threads the first pass took 17 minutes against 33 at 8 threads in run ``routed-second``, and the whole stage 79 minutes against 4 hours 18 minutes.

Routed and extracted, setup is 1.23 ns worse than placed (-2.068 against -0.834 ns), a smaller gap than the 1.7 to 1.8 ns of the two earlier runs. The worst placed paths run from a leader group into a window entry record (``g_leader[1].u_group.q[16]`` to ``g_bank[1].u_bank.g_entry[6].u_record.q[48]``), the column amplitude into the later sums, and the filter's pair sums into its group sums.

The whole sign-off run (``signoff run signoff/ilion_sed.toml --record``, both modes, slow, typical and fast corners, 61 minutes on 15 cores) ended in ``SIGNOFF FAIL``::

    PASS  drc          3 of 3 items passed, 3731 s
    PASS  lvs          12 of 12 items passed, 1195 s
    PASS  ir           2 of 2 items passed, 1068 s
    PASS  mutants      2 of 2 items passed, 391 s
    FAIL  electrical   13 of 23 items passed, 395 s
    FAIL  slack        38 of 40 items passed, 404 s
    OPEN  clocks       14 of 16 items passed, 635 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row ilion_sed:record:run: remove the row
            note: 14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ilion_sed (not signed off): 25 passed; failed: slack, electrical, record; open: clocks; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table:: Failures by class
   :header-rows: 1

   * - Class
     - Finding
     - What follows
   * - setup
     - -2.074 ns at the slow corner in ``func``, 3,365 of 25,277 endpoints, 2,995 ns in all. The worst path runs from a window bank's ``retired_select_q`` into its close stage. Setup in ``shift`` and at the typical and fast corners is met.
     - The frozen RTL misses the period after routing. A change after the freeze takes its reason from these reports.
   * - electrical
     - Six SRAM read data pins over the macro's 64 fF at the slow corner (ring A even ``A_DOUT[27]`` 103.8 fF and ``A_DOUT[14]`` 86.9 fF, ring A odd ``A_DOUT[15]`` 77.8 fF and ``A_DOUT[18]`` 70.1 fF, ring B odd ``A_DOUT[50]`` and ``A_DOUT[54]`` 65.2 fF), three at the typical and two at the fast corner. No slew miss and no fanout miss in any mode or corner.
     - ``repair_design`` leaves nets that a macro drives alone, so the read registers' pins and wires load the macro directly. A buffer beside each such pin, or the read register placed against it, is the fix.
   * - clocks
     - Clock slew at the typical corner 168.1 ps against 150 ps at 16 of 12,331 clock pins, all in the seam pools' entry records.
     - The leaf buffers of those entries drive registers spread across the merge.
   * - pending and record
     - Six rows of ``signoff/pending`` no longer matched a failure (slew at the slow and typical corners in both modes, hold in ``shift``, and the record row, since this run wrote ``signoff.csv``), which the pending check reports as failures in slack, electrical and record.
     - The rows are removed.

.. list-table:: Against the earlier routed runs
   :header-rows: 1

   * - Item
     - ``routed-first`` (after its ECO)
     - ``routed-second`` (before its ECO)
     - ``routed-third``
   * - setup, slow corner
     - -5.237 ns
     - -3.608 ns
     - -2.074 ns
   * - routed against placed
     - 1.67 ns worse
     - 1.82 ns worse
     - 1.24 ns worse
   * - hold
     - -0.021 ns in ``shift`` at the fast corner
     - -0.106 ns, before the ECO
     - met
   * - max slew, slow corner
     - 29 pins
     - 31 pins
     - none
   * - max capacitance, slow corner
     - 31 pins
     - 28 pins
     - 6 SRAM read data pins
   * - clock slew, typical corner
     - 261.9 ps at 58 pins
     - 356.9 ps at 56 pins
     - 168.1 ps at 16 pins
   * - detailed route with the antenna round
     - 2 h 29 min at 8 threads
     - 4 h 18 min at 8 threads
     - 1 h 19 min at 15 threads

What passed: DRC with the kit's 862 KLayout rules and no marker, LVS, antennas, routing, the grid, static IR drop (0.12% or 1.4 mV on VDD and 0.06% on VSS, fed at the 575 and 568 points that ``make power-sources`` wrote), hold in both modes at every corner (worst +0.001 ns in ``shift`` at the fast corner, +0.014 ns in ``func``), port skew (0.435 ns), fanout, equivalence, the gate-level simulation, crossings, coverage (100% of lines, 99.8% of branches) and mutants (29 of 30, and 18 of 20 in control logic).

The project's own checks on the final layout, run by ``make signoff`` after the command: latency, four-state, undriven and TopMetal2 pass and reject their bad cases, and the scan shift passes through all eight chains of 12,331 flip-flops (Verilator build 572 s, simulation 28 s). The clock tree check fails on the SRAM clock lead at the slow corner:

.. code-block:: text

   clock tree: clk_core 12192 registers, insertion delay mean 3.209 ns, from 2.753 to 3.552 ns, spread 0.799 ns
   FAIL: u_ring_merge.u_ring_a_even.u_macro/A_CLK is 1.027 ns ahead of the register mean, outside 0.5 to 0.8 ns
   FAIL: u_event_path.u_size_table.u_macro/A_CLK is 0.932 ns ahead of the register mean, outside 0.5 to 0.8 ns
   FAIL: u_event_path.u_fifo_low.u_macro/A_CLK is 0.862 ns ahead of the register mean, outside 0.5 to 0.8 ns
   clock tree: u_ring_merge.u_ring_b_even.u_macro/A_CLK           arrival 2.616 ns, 0.593 ns ahead of the register mean
   clock tree: 7 failures at the slow corner

The tree stage hung the SRAM clocks 0.69 to 0.74 ns ahead on its estimate, against a register mean of 3.393 ns. Routed and extracted, the mean is 3.209 ns and the SRAMs of ring A, the size table and the event FIFO arrive 0.2 to 0.3 ns earlier than estimated. The check stops at the slow corner, so its fast corner was not run.

Not checked here: DRC density (sign-off notes that it was not checked), the inside of the SRAM macros in DRC and LVS, and 77 of 39,624 equivalence compare points, which rest on 20,000 random cycles instead of a proof.
