Fourteenth run, the ring port write data loaded in every cycle, stopped at global route
======================================================================================

This run lays out the RTL of ``4a51065``: that of ``routed-thirteenth`` with the ring port write data registers loaded in every cycle instead of through a clock gate. The gate's enable came from the end of a bank's write walk while the tree clocked the gate about 1.0 ns ahead of the registers, and that clock gating check was the worst path of ``routed-eleventh`` (-1.229 ns) and ``routed-twelfth`` (-1.270 ns). It is one ``make signoff NUM_CORES=12`` in a clean clone of ``4a51065``, started again from global placement at ``6abdcbf`` (a region pattern that changes nothing, since the merge's regions are off), and stopped in detailed routing because it did not converge.

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - ``routed-thirteenth`` (``6b1745d``)
   * - placement repair, setup WNS and TNS
     - -2.04 ns, -1,693 ns
     - -0.63 ns, -255 ns
   * - worst endpoint after placement repair
     - ``u_queue.head_angle[16]``
     -
   * - global route, setup WNS and TNS, slow corner
     - -2.647 ns, -3,834 ns
     - -1.919 ns, -1,976 ns
   * - global route, hold WNS, fast corner, and overflow
     - +0.008 ns, 0
     - +0.016 ns, 0

The two netlists have the same 14,044 flip-flops. Synthesis names the 256 write data flip-flops ``ring_written_record`` instead of ``u_write_data.q``, picks other names among equal registers that it merges (``assigned_amplitude`` and ``later_sum``), and drops four clock gates. The logic of every other register is unchanged, yet placement came out 1.4 ns worse after repair and 0.7 ns worse at global route, which is far beyond the 0.36 ns that the specification records for two reordered register blocks. The worst paths moved to the queue's head registers, which the change does not touch.

What followed: ``4da9628`` takes the change back, so that the RTL is again that of ``routed-thirteenth``, whose saved stages run on from global route. Loading the write data in every cycle stays a candidate for the clock gating check, once a placement of the merge answers a renamed netlist less wildly.
