Fifteenth run, new records ahead of unread drain records
========================================================

This run lays out the RTL of ``0c89842``: the queue of ``888c027``, the stretch cut of ``eb7fa83``, and the drain rule by which the finished revolution's waiting new records are written ahead of the previous records that the drain never read into the window. It is one ``make signoff NUM_CORES=10`` in a clean clone of ``0c89842``, from synthesis on. The second half of the change (``8b819bb``, a running revolution's due new records pass previous records that can only close) came while this run was in detailed routing, so this layout does not carry it and is not a candidate for hand-off.

.. image:: routed_fifteenth.png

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
     - -0.777 ns
     - -219.5 ns
     - not repaired
     - 889 s
   * - detailed placement
     - -0.877 ns
     - -456 ns
     -
     - 116 s
   * - global route, overflow 0
     - -1.854 ns
     - -2,155 ns
     - +0.029 ns
     - tree 637 s, global route 517 s
   * - before the ECO (routed, skew stage done)
     - -1.636 ns
     - -761 ns
     - -0.048 ns
     - detailed route 5,670 s, skew stage 2,457 s
   * - after the ECO, final
     - -1.458 ns
     - -753 ns
     - +0.029 ns
     - 1,643 s

Detailed routing ended with no router violations and one antenna violation, which its repair round settled. The ECO found no split net. Synthesis gave 217,045 cells.

The skew stage is where this run parts from ``routed-twelfth``. On the routed layout the register clock spread over 1.037 ns (2.071 to 3.108 ns, mean 2.411 ns), against 0.664 ns there. The stage raised every register below 2.658 ns with 8,367 pad buffers in 2,889 chains, which took the spread to 0.407 ns but the mean to 2.755 ns, over the plan's 2.5 ns, and sent 9,702 nets to be routed again::

    skew: before  clk_core 13840 registers, mean 2.411 ns, from 2.071 to 3.108 ns, spread 1.037 ns
    skew: round 1, floor 2.658 ns, 2889 chains at 0.100 ns a pad buffer, 2097 of them ahead of a leaf driver, 0 nets without room, 8367 pad buffers in all
    skew: round1  clk_core 13840 registers, mean 2.755 ns, from 2.619 to 3.025 ns, spread 0.407 ns

Sign-off
--------

The sign-off run's lines (``build/signoff``, ``--record``)::

    FAIL  electrical   11 of 19 items passed, 533 s
        fail slew/func/slow_1p08V_125C: 14 pins over; worst clkbuf_0_clonenet_1_u_ring_merge.g_seam[0].u_pool.g_entry[4].u_record.gated_clk/A 2.999 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_clock_divider.u_gate.u_cell/GCLK 470.8 fF (at most 300)
    OPEN  slack        38 of 39 items passed, 538 s
        fail setup/func/slow_1p08V_125C: -1.4577 ns (at least 0), u_ring_merge.g_bank[1].u_bank.held_select_q[3]$_DFFE_PN0P_/Q
        to u_ring_merge.g_ring[0].g_port[0].u_write_data.u_gate.u_cell/GATE; 2026 of 28712 endpoints miss, by 753.3 ns in all [open: ...]
    FAIL  equiv        5 of 6 items passed, 792 s
        fail registers: 72 of 14057 registers' next states differ from the synthesised netlist: u_ring_merge.g_seam[0].u_pool.g_entry[4].u_record.q[23], ... and 67 more
    ERROR power        0 of 1 items passed, 846 s
        error run: the workload test=workload fails on the final netlist: BENCH FAIL workload: missing event angle 0 lane 1 count 2 peak 2112 size 0x0779
    ERROR ir           0 of 1 items passed, 846 s

The same slew and capacitance misses stand in the ``shift`` mode and, for the divider gate, at the typical and fast corners. Hold passes in both modes at every corner, so the ``shift`` constraints of ``6b1745d`` settle the output hold miss of ``routed-twelfth`` in a full run too.

Both electrical misses are one fault of the tree stage. The tree builder split the clock gate of seam pool 0's entries 4 and 5 into two copies of 36 registers each (``clonenet_1_...gated_clk``). The stage's pass that merges the builder's copies of the divider gate back into it took every copy of a gate with the divider's master for one of them, so it moved both branches onto the divider gate's output. Sign-off's equivalence check finds the 72 registers of those two entries changed, and the workload fails on the final netlist, so the power and IR-drop checks cannot run. On the final database the divider gate drives the root buffers of both copies (``clkbuf_0_clonenet_1_...``) beside its own tree, so those 72 registers run on the divided clock, and their root buffers see a 3.0 ns edge. The stage now merges a copy only if it shares the divider's enable, and gives every other copy a root buffer (``29286ca``). Whether the late registers that set the skew stage's floor sit on these branches was not checked. The fault did not show in ``routed-twelfth``, whose tree copied no other gate.
