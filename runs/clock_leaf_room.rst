Clock slew under the seam pool gates
====================================

``make signoff`` of ``f1e666a`` in a clean clone fails sign-off's ``clocks`` check on the clock pin slew at the typical corner, in both modes. That run was made outside this record, and its report is not kept here. Its lines:

.. code-block:: text

    ilion_sed:clocks:slew/func/typ_1p20V_25C: 184.21 ps (at most 150), u_ring_merge.g_seam[1].u_pool.g_entry[6].u_record.q[55]$_DFF_PN0_/CLK; 8 of 13552 pins over
    ilion_sed:clocks:slew/shift/typ_1p20V_25C: 184.21 ps (at most 150), u_ring_merge.g_seam[1].u_pool.g_entry[6].u_record.q[55]$_DFF_PN0_/CLK; 8 of 13552 pins over

Two runs look at the cause and the repair, and a third at the one flip-flop that the repair leaves over the limit on the estimate:

- ``routed-nineteenth`` is ``make final NUM_CORES=12`` in a clean clone of ``f1e666a``. It repeats the stages of ``placed-write-data`` to the picosecond up to global route (-1.526 ns after the tree, -1.957 ns at global route), and it was stopped in detailed routing to free the machine for the second run.
- ``routed-leaf-room`` takes the first run's stages up to detailed placement, whose inputs are the same, and runs the tree stage of ``8a10007``, then global route at 3 threads and detailed routing at 12. Detailed routing was stopped in its third iteration (87,531 violations after the first, 43,534 after the second), so no extracted figure exists.
- ``global-route-flop-move`` takes the same stages up to detailed placement and runs the tree stage with the flip-flop move described below, then global route, both at 3 threads.

Cause
-----

The tree stage splits a leaf buffer whose loads spread over more than 400 um (``CLOCK_LEAF_SPAN``), and puts the copy on the buffer's own input net. A seam pool record's flip-flops lie along its data, and below each seam pool gate both nets above the leaves already carry eight buffers, the fanout limit. The stage then skipped the leaf. The tree stage's log of ``routed-nineteenth`` reads, among 56 such lines in each of its three rounds:

.. code-block:: text

    cts: clkbuf_4_2_0_u_ring_merge.g_seam\[1\].u_pool.g_entry\[6\].u_record.gated_clk spreads over 810 um, its input net has no room for a copy
    cts: clkbuf_4_3_0_u_ring_merge.g_seam\[1\].u_pool.g_entry\[6\].u_record.gated_clk spreads over 701 um, its input net has no room for a copy

``clkbuf_4_2_0`` is an ``sg13g2_buf_16``, the largest clock buffer, and drives the four flip-flops ``q[54]``, ``q[55]``, ``q[57]`` and ``q[58]`` of that record over 812 um, so a larger driver cannot help. Since ``601c930`` the placement density is 0.85, and the records of ``f1e666a`` place differently from those of ``routed-eighteenth``, whose clock check passed.

Repair
------

Where the leaf's input net is full, the tree stage now gives that net's driver a copy on its own input, beside it, and hangs the leaf's copy on the new net (``8a10007``). The branch keeps its depth. On this placement the stage makes 55 such copies. One leaf, under bank 1's close stage gate (505 um), still finds no room, because the net above its driver is full too.

Figures
-------

The slews below are OpenSTA's ``slew_max_rise`` at the typical corner (``sg13g2_stdcell_typ_1p20V_25C`` and the SRAMs' typical views) at every clock pin of a flip-flop, read on the stage's own wire estimate. This is a reading for the diagnosis and not a check of the project, since sign-off's ``clocks`` check judges the clock pin slew. On ``routed-nineteenth`` the global-route estimate gives 187.0 ps at ``q[55]`` against sign-off's 184.21 ps on the finished layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage, slow setup
     - Global route, slow setup, overflow 0
     - Fast hold at global route
     - Flip-flop clock pins over 150 ps, global route estimate
     - Worst flip-flop clock pin
   * - ``routed-nineteenth`` (``f1e666a``)
     - -1.526 ns, TNS -1,337 ns
     - -1.957 ns, TNS -2,934 ns
     - +0.006 ns
     - 9 (four of ``g_seam[1]`` entry 6, four of ``g_seam[0]`` entry 2, one SRAM read data register)
     - 187.0 ps, ``g_seam[1].u_pool.g_entry[6].u_record.q[55]``
   * - ``routed-leaf-room`` (``8a10007``)
     - -1.737 ns, TNS -1,532 ns
     - -2.229 ns, TNS -3,314 ns
     - +0.012 ns
     - 1
     - 153.5 ps, ``u_ring_a_even.read_data[63]`` (152.8 ps in ``routed-nineteenth``)

No seam pool flip-flop is over the limit on the estimate. The one left is an SRAM read data register whose leaf net also drives three leaf buffers over 934 um, which the split does not touch. It reads the same in both runs.

Setup at global route is 0.27 ns worse with the new tree. Its worst path (``g_bank[1].u_bank.intake_parity_q`` to ``next_unmatchable[1]``, -2.229 ns) reads -1.938 ns in ``routed-nineteenth``, 0.02 ns behind that run's worst (``apply_sum_window[73]`` into bank 1's retired records). After the tree stage its launch and capture clock arrivals are the same to the picosecond in both runs. Its data path is 0.21 ns longer, so the loss comes from the repair after the tree working on a changed design, not from the clock. The cause within the repair was not traced.

Flip-flops on the nets above the leaves
---------------------------------------

The register left over the limit, ``u_ring_a_even.read_data[63]``, hangs on the net ``clknet_8_188_0_clk_core_regs``. Its driver, an ``sg13g2_buf_16`` at x = 2,102 um, feeds three leaf buffers at x = 2,480 to 2,821 um and this register at x = 2,905 um, 800 um away. The tree builder hangs a few flip-flops on the nets above the leaves like this, and neither split touches such a net.

The tree stage now moves a flip-flop that stands more than half the leaf span (200 um) from its net's driver onto the nearest leaf buffer of the same net, where that buffer has room and stands within 200 um. On this placement it moves seven flip-flops: three SRAM read data registers (``u_ring_a_even.read_data[63]``, ``[44]`` and ``[17]``), two bank 0 registers and two of the event path. ``u_ring_b_even.read_data[47]``, 593 um from its driver, stays, because the leaf buffers beside it are full.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage, slow setup
     - Global route, slow setup, overflow 0
     - Fast hold at global route
     - Flip-flop clock pins over 150 ps, global route estimate
   * - ``routed-leaf-room``
     - -1.737 ns, TNS -1,532 ns
     - -2.229 ns, TNS -3,314 ns
     - +0.012 ns
     - 1 (153.5 ps)
   * - ``global-route-flop-move``
     - -1.737 ns, TNS -1,535 ns
     - -2.202 ns, TNS -3,310 ns
     - +0.020 ns
     - none, and none over 140 ps

On the same estimate some clock gate clock pins read up to 164 ps (the divider's gate) in both runs. Sign-off's count of 13,552 pins is the flip-flops', so these were not judged.

Not checked
-----------

Neither ``routed-leaf-room`` nor ``global-route-flop-move`` reached detailed routing's end, extraction, the skew stage, the ECO, the final database or sign-off, so the clock slew miss stands in ``signoff/pending`` for both modes at its figure from ``f1e666a`` (184.21 ps, 8 of 13,552 pins) until a layout with the new tree stage signs off.
