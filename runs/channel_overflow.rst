Global route overflow in the ring A channel
===========================================

The first attempt of run ``routed-third`` (``make signoff`` on a clean clone of ``8dbd3d6``, 13 threads) placed the frozen RTL of ``6148b19`` in the new outline of 2,915 x 2,240 um at placement density 0.70. Global route did not reach zero overflow. After 100 extra rounds the router took the non-default rule off a window-bank clock root and started again, and after 145 rounds it still had not converged, so the run was stopped::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_ring_merge.g_bank\[0\].u_bank.g_bank\[1\].g_slot\[0\].u_slot.gated_clk
    [INFO GRT-0102] Start extra iteration 50/100

A side run from the same commit at placement density 0.65 was made to see whether density alone was the cause. Its global route did not converge either. Two probes of five rounds with the congestion report showed where. On the side run's clock-tree database the router ended with 17 overflowing tracks, every one horizontal in the ring A channel at x = 2,347 um. On the main run's database, with the channel reserve change described below in, it ended with 1,095::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal3         1169757        504121           43.10%             3 /  0 / 78
    Metal4         1160462        262909           22.66%             1 /  2 / 653
    Total          4771697       1336114           28.00%            11 /  4 / 1095

Every overflowing edge lay between x = 2,300 and 2,700 um and y = 600 and 1,100 um: horizontal edges inside the ring A channel (y = 864 to 987 um) and vertical edges over the two ring A macros, which block Metal1 to Metal4. The cell area in the channels of the side run, by 80 um column from the west mouth, gave the cause:

.. list-table:: Cell density in the channels after detailed placement, placement density 0.65
   :header-rows: 1

   * - Channel
     - x = 1,960 to 2,280 um (mouth, limited to 40%)
     - 2,280 to 2,440 um
     - 2,440 to 2,760 um
   * - ring A
     - 0.00 to 0.03
     - 0.58 to 0.65
     - 0.37 to 0.57
   * - ring B
     - 0.00 to 0.03
     - 0.41 to 0.57
     - 0.16 to 0.30
   * - event FIFO
     - 0.00 to 0.01
     - 0.38 to 0.47
     - 0.43 to 0.47

The mouth's limit was a placement blockage of 40% maximum density. Global placement respects it, but the detailed placer treats it as a hard blockage and moved every cell out, much of it east into the channel beyond the limit. There the read registers and hold buffers of the SRAM wrappers shared the channel with ring merge logic that has nets to the north and south of the pair.

Two changes followed:

- The limit covers the whole of each channel from its mouth to the east edge (``4c8ce5b``). Held to the mouth and channel for the detailed placer too, it left 1,000 read registers without a legal site (``DPL-0036``).
- Global placement removes the limits once the cells are spread (``9f2ef3b``), so the detailed placer keeps them where global placement left them.

A lower Metal3 reserve inside the channels (``172fd29``) was tried first and taken back: a region adjustment lowers the capacity further instead of replacing the layer's reserve, and the Metal3 resource fell from 1,179,657 to 1,169,757.

With the limit over the whole channel, global placement at density 0.70 left the ring A channel at 0.10 to 0.16 from x = 2,120 um east and its mouth at 0.28 to 0.31.
