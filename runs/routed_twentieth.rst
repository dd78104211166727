Twentieth run, main laid out with the leaf split
================================================

This run lays out the RTL and flow of ``328452d``: the four repairs, the ring write data without clock gates at placement density 0.85 (``601c930``) and the tree stage's leaf split under a full net (``8a10007``, ``b923001``). It is one ``make signoff NUM_CORES=12`` in the working checkout at ``328452d``. The stages from synthesis to detailed placement were taken from ``routed-leaf-room``, whose inputs have the same content, and every stage from the tree on ran here. The run did not finish: the session that ran it ended during the skew stage's routing, so there is no ECO, final database, view or sign-off of this layout.

.. image:: routed_twentieth.png

The picture is the database after detailed routing, drawn as ``layout_image.tcl`` draws the placement, without the signal layers and fill.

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
   * - clock tree
     - -1.737 ns
     - -1,532 ns
     - +0.030 ns
     - 988 s
   * - global route, overflow 0
     - -2.229 ns
     - -3,314 ns
     - +0.012 ns
     - 1,133 s
   * - detailed route
     -
     -
     -
     - 12,378 s

The tree and global route repeat ``routed-leaf-room`` to the picosecond.

Detailed routing took 3.4 hours, against 1.4 hours in ``routed-eighteenth`` at placement density 0.70. Its violations after each of the first iterations were 87,531, 43,534, 42,283 and 4,727, and it ended with none. Its one antenna round found 83 nets and left two::

    detail_route: 0 router violations, 2 antenna violations

Both break the cumulative ratio on Metal4: ``net67010``, which feeds three ``sg13g2_nand2_1`` and three placement buffers, and ``net84799``, a branch of the scan enable under ``scan_en_region_6``. The ECO stage repairs antennas once more after its edits. One further round on this database alone, run apart at 2 threads, left 114 router violations after its first routing iteration and had not finished when this record was written, so whether it clears the two nets is not known.

The skew stage measured the register clock on the extracted wires of the routed database::

    skew: before  clk_core 13408 registers, mean 2.476 ns, from 2.057 to 3.050 ns, spread 0.993 ns
    skew: round 1, floor 2.600 ns, 1998 chains at 0.100 ns a pad buffer, 1433 of them ahead of a leaf driver, 0 nets without room, 4960 pad buffers in all
    skew: 5968 nets to route again

The spread of 0.993 ns is twice that of ``routed-eighteenth`` before its skew stage (0.756 ns), and the stage pads every register below 2.600 ns, above the plan's mean of 2.5 ns. The cause of the early registers at 2.06 ns was not traced.

Clock pin slew
--------------

On the routed database before the skew stage, extracted at the nominal corner and timed with the typical libraries (a diagnostic reading, not sign-off), no flip-flop clock pin is over 150 ps. The highest is ``u_ring_a_even.read_data[63]`` at 143.3 ps. Four clock gate clock pins in bank 1's entries read 152.6 to 165.5 ps. Sign-off counts the 13,552 flip-flop clock pins of the design, not the 166 clock gates.

Setup
-----

``make setup-paths`` on the global route database gives 4,255 failing endpoints, 4,060 of them inside the ring merge, with 8.1 ns of logic, 3.1 ns of repeaters and -0.34 ns of clock skew on average, over 754 um on average and up to 1,743 um. The largest groups by TNS:

.. code-block:: text

    start                                          end                                                     count    worst        TNS
    u_ring_merge.apply_sum_window                  g_bank[*].u_bank.g_retired[*].u_record.q                  227   -2.106   -336.752
    u_ring_merge.ring_written_record               g_bank[*].u_bank.g_bank[*].g_slot[*].u_slot.q             313   -1.777   -255.570
    g_bank[*].u_bank.column_valid_q                g_bank[*].u_bank.g_entry[*].u_record.q                    360   -1.333   -229.381
    g_bank[*].u_bank.intake_parity_q               g_bank[*].u_bank.g_entry[*].u_record.q                    424   -1.091   -219.324
    g_bank[*].u_bank.column_valid_q                g_bank[*].u_bank.g_bank[*].g_slot[*].u_slot.q             229   -1.867   -203.626

The worst path, ``g_bank[1].u_bank.intake_parity_q`` to ``next_unmatchable[1]``, has 30 cells of logic and placement buffers for 9.77 ns of data path.

The scan enable
---------------

In ``routed-eighteenth`` placement repair's buffer ``fanout86736`` drove seven scan flip-flops and the event path's shift gate 2 mm apart. In this placement the shift gate stands at (1,455, 1,421) um among the other loads of its net, and on the global route estimate at the slow corner no pin exceeds its slew limit in either mode. This was read before the ECO and is not a sign-off figure.

Not checked
-----------

No skew stage result, ECO, final database, DRC, LVS, view or sign-off of this layout exists. The stage databases up to the skew stage's input are kept in the build folder of the checkout that ran it. The tree stage on main has changed since (``runs/clock_leaf_room.rst``, the flip-flop move), so ``make signoff`` of main starts again at the tree, and only a checkout with the tree stage of ``328452d`` can start from the skew stage.
