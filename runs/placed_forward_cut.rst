Placement with the update deferred into the retired records
===========================================================

Run ``routed-fifth`` misses setup at the slow corner by 1.714 ns before its ECO ("Fifth run, the merge cuts with the narrow gated clock roots"). Timed with ``scripts/report_setup_paths.tcl`` on its filled database and slow SPEF, the largest register groups all end in a window bank's retired records::

    u_ring_merge.apply_sum                         u_ring_merge.g_bank[*].u_bank.g_retired[*].u_record.q    193   -1.714   -204.417   8.31   2.19   0.09  -0.42   31.2    961
    u_ring_merge.g_bank[*].u_bank.retired_source_q u_ring_merge.g_bank[*].u_bank.g_retired[*].u_record.q    151   -1.591   -151.386   8.30   2.89   0.10  -0.36   29.2   1052
    u_ring_merge.apply_peak                        u_ring_merge.g_bank[*].u_bank.g_retired[*].u_record.q     76   -0.981    -50.538   7.96   2.96   0.12  -0.34   28.7    820
    u_ring_merge.apply_sum                         u_ring_merge.g_bank[*].u_bank.late_record                 54   -1.370    -26.889   7.96   2.01   0.08  -0.31   29.6    800

The columns are endpoints, worst slack, TNS, then the mean logic, repeater, wire and skew delay in ns, levels and distance in um. Together these four groups hold 474 of the 2,105 failing endpoints and -433 ns of the -1,060 ns.

Cause
-----

A record retires from the window at the same edge as the update that the registered reduction (``apply_sum``, ``apply_peak``) lands on it. The retired copy took the next value of the entry, so the path ran from the reduction register in the merge through the entry's sum adder and saturation, the one-hot select of the head, the retire multiplexers and into the retired record, about 1,000 um away. The worst path (``apply_sum[90]`` into ``g_bank[1].u_bank.g_retired[0].u_record.q[43]``, 30 levels, 1,113 um) spends about 3.3 ns in the adder and 5.2 ns in the saturation, the multiplexers and the repeaters behind it. The second group is the same addition one cycle later: a record retired with an update still in the reduction is finished from a copy, and ``retired_source_q`` picks the reduction output that is added to it.

Cut
---

Each retired record now keeps the peak and sum of its last update apart, in a 34-bit register beside the record (``g_retired[*].u_deferred``). At retirement the record takes the entry as stored, with the lane and count of the update that lands at that edge, and the deferred register takes the update's peak and sum, or zero when no update lands. The writer adds the deferred update when it reads a record out, through two update units on the read side. A record finished one cycle later first adds its deferred update from registers and then defers the late update in its place.

The invariant is that the record with its deferred update added equals the record that the old design retired, at every edge. The peak is a maximum and the sum a saturating sum of non-negative values, so adding two updates one after the other gives the same result in either grouping. Every read of a retired record's peak or sum goes through that addition, and the angle, lane, count and closed bit are stored as before, so the walk, the write data and the closes are the same in every cycle. The path from the reduction into the retired records is now a select and two multiplexers without an adder. The adder moves onto the record data of the walk, which had about 4 ns of slack in ``routed-fifth`` (4.21 ns into the write data registers and 3.77 ns into the close stage from the retired sum bits).

Two other cuts were considered and not taken:

.. list-table::
   :header-rows: 1

   * - Candidate
     - Why it was not taken
   * - Retire from a registered copy one cycle later
     - The freed entry can be loaded at the retiring edge, so the entry register does not keep the updated record. Holding the load, or holding the record back from the writer for a cycle, moves the window fill and the ring writes by one cycle and with them the loss counters at full load.
   * - Compute the retire select one cycle earlier
     - The select is already a register (``head_select_q``). The depth is in the adder and the distance from the reduction register, which an earlier select does not remove.

Checks
------

The latency is unchanged, since no decision moves to another cycle. On the changed RTL:

- ``signoff run --only design,bench``: design 14 of 14, bench 15 of 15, ``bench_columns_per_kcycle`` 1000.
- ``scripts/run_checks.sh latency four_state undriven``: 6 passed, 0 failed, the bad cases rejected.
- ``signoff run --only coverage,mutants``: 100% of lines (2,061 of 2,061) and 99.84% of branches (630 of 631), mutants 29 of 30 and 18 of 20. The three survivors are those that the README lists.

The old and the new merge were also simulated side by side on the same random columns, with the scratch testbench of "Placement with cuts in the ring merge", section Checks (Verilator, not kept in the repository), comparing every close output and loss counter in every cycle. In 24 runs of 200,000 cycles with random tolerances, strobes, densities and close stalls, no cycle differed. The runs had 116,412 retirements with an update landing at the retiring edge, 51,851 of them with a late update as well. With the deferred update left out of the late finish, the same testbench reported 4,361 differing cycles in one run, and with it left out of the read side 25,591.

Results
-------

``make placed NUM_CORES=4`` ran in a scratch clone of ``39e186c`` with the cut, and ``scripts/report_setup_paths.tcl`` timed ``7_placed.odb`` on the placement estimate with ideal clocks. The reference is the placement of ``routed-fifth`` (CI's run ``ci-merge-cuts``, 8 threads), timed by the same script::

    ci-merge-cuts  paths: setup WNS -0.887 ns, TNS -625.478 ns, 1755 failing endpoints
    forward cut    paths: setup WNS -1.957 ns, TNS -2226.541 ns, 3223 failing endpoints

To separate the cut from the clone and the thread count, the same clone also placed ``39e186c`` without the cut at 4 threads. It reproduced the reference exactly: the same repair log (-2.089 ns before setup repair, -0.749 ns after) and the same placed report, 125,501 cells and 2,792,708 um2 with the macros::

    slow  setup WNS   -0.887 ns  TNS   -625.478 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ci-merge-cuts``
     - With the cut
   * - Slow-corner WNS after placement
     - -0.887 ns
     - -1.957 ns
   * - TNS
     - -625 ns
     - -2,227 ns
   * - Failing endpoints
     - 1,755
     - 3,223
   * - ``apply_sum`` into the retired records
     - 231, -0.887 ns, -113 ns
     - none failing
   * - ``retired_source_q`` into the retired records
     - 104, -0.775 ns, -56 ns
     - none failing
   * - ``apply_sum`` into ``late_record``
     - 33, -0.734 ns, -10 ns
     - none failing
   * - Worst slack before setup repair (repair log)
     - -2.089 ns
     - -3.438 ns
   * - Logic cells after synthesis (``synth_cells_by_unit.txt``)
     - 95,244
     - 98,673
   * - Flip-flops and clock gates after synthesis
     - 13,129 and 169
     - 13,673 and 181
   * - Placed cells
     - 125,501
     - 129,642
   * - Standard-cell area after placement, utilization
     - 1,971,638 um2, 48.1%
     - 2,042,412 um2, 49.4%

No path from the reduction or from ``retired_source_q`` into the retired records fails any more, and no failing path starts at a retired record, so the adders on the read side do not show at placement. The new paths behind the cut are the local finish of a late record (``late_deferred_sum`` into the retired records, 70 endpoints, worst -0.409 ns, 207 um) and the retire decision into the deferred registers (worst -0.784 ns), which has the same depth as the decision into the records.

The worst slack and TNS are still worse than those of ``ci-merge-cuts``, and the failing paths of the cut's placement are control paths of the banks whose logic the cut does not touch. Timed on the placement of ``ci-merge-cuts``, the same 50 worst register pairs read between -0.719 and +0.973 ns. The read-ahead slots' path from ``count_q`` reads +0.972 ns there and -1.891 ns here, with the same 24 levels, because the fanout of ``count_q`` runs through a chain of ``sg13g2_buf_1`` repeaters with slews up to 0.94 ns where the reference has ``sg13g2_buf_8`` and ``sg13g2_buf_16``. Setup repair works on the worst endpoint alone (``-repair_tns 0``): it stopped after 131 iterations at -1.970 ns on ``u_queue.head_record``, against 635 iterations in the reference, and left those chains as they were. The baseline placement shows that the difference comes from the cut's netlist and not from the clone. Since the failing paths carry none of the cut's logic, it is the placement and repair answering a changed netlist, and one placement cannot tell how much of it a further change would undo. Earlier records saw single placements move by 0.3 to 0.5 ns, and this is more.

The cut costs 544 flip-flops (a 34-bit deferred update in each of the twelve retired records and four late copies), 12 clock gates and about 2,900 other cells. At 49.4% the placed design fails the floorplan check's window of 46% plus or minus 3 points, which CI runs::

    FAIL: utilization 49.4% (cells 2042412 um2, macros 821070 um2, core less keep-out 5801493 um2), target 46%, more than 3 points off

``routed-fifth`` was at 48.1%, so the window left about 50,000 um2 of placed cells for any change. A smaller form that defers the sum alone and forwards the peak as before was also checked (scratch copy, not in the patch). It passes the bench, the latency, four-state and undriven checks and 24 side-by-side runs without a differing cycle, and has 256 fewer flip-flops, but synthesis gives it 3,129,173 um2 against 3,146,261 um2 for the full cut and 3,063,013 um2 without a cut (Yosys chip area with ABC's buffers). Scaled by the full cut's placement, it would place at about 49.1%, which still misses the window, and it keeps the comparator of ``apply_peak`` on the path into the retired records (-0.981 ns in ``routed-fifth``).

Outcome
-------

The cut is not in the design. It takes the placed design over the utilization window of the floorplan check, and its placement reads 1.07 ns worse in WNS. The RTL stays as it was at ``fd95532``. The patch is kept beside this record (``placed_forward_cut.diff``, against ``rtl/sed_window_bank.sv``), so that a later attempt can start from it with the area that it needs.

Not checked
-----------

Neither form went past detailed placement, so the clock tree, routed timing, hold and the routed effect on the worst slack are not known. The placed figures rest on one placement of each RTL. The equivalence of the old and new merge was not proved formally: it rests on the invariant above, the side-by-side simulation and the bench, which compares the events and loss counts at the ports with the reference model. Coverage and mutants ran on the full cut only. The sum-only form was not placed.
