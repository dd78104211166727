Placement with cuts in the ring merge
=====================================

Run ``routed-third`` misses setup after routing by -2.074 ns, almost all of it inside the ring merge ("Setup paths of routed-third", section Groups). This run changes the merge's RTL at the register groups that the report names and times the result at placement. The flow is that of commit ``7e4fed3`` with its calibrated wire estimate. The reference is the placement of run ``routed-fourth`` without the RTL change, whose flow (commit ``2068ab9``) differs from that one only in starting the rows beside the keep-out 1.44 um further east. This run went no further than detailed placement.

Cuts
----

Every cut keeps the value that each register has in every cycle, or adds a register that holds a function of values that the old design already had at that edge. No decision moves to another cycle, so the window still advances in one cycle, the ring writer still takes its step in one cycle, and the latency from column to candidate is unchanged.

.. list-table::
   :header-rows: 1

   * - Group in the report (endpoints, worst)
     - Cut
     - Why the behaviour is the same
   * - a leader group or ``leader_choice`` into entry, retired and seam records (743 and 220, -1.950 ns)
     - The leaders' groups are reduced onto the entries ahead of the register, and the merge registers the reduced peak, sum and lane of every entry with its hit flags. This replaces the leader group registers and the leader choices.
     - The reduction reads the same assignment registers and group values that were registered before. A group was only read through a choice bit that carried its leader flag, so the reduced value is the one that the old reduction formed a cycle later from the registered copies.
   * - ``apply_bank`` into the window entries (88, -2.028 ns)
     - Each window bank updates its entries with adders of its own, and the merge registers an update enable per bank in place of the bank flag of each entry.
     - An update was only written into the bank that the flag named, from that bank's own entry and match flag, which is what the bank now reads.
   * - ``head_select_q`` into the retired records (82, -2.032 ns)
     - The retiring record takes the next value of the selected entry, which already holds the update that lands at this edge, instead of adding the update after the select.
     - The head select is one-hot, so updating the selected entry and selecting the updated entry give the same record.
   * - ``retired_select_q`` into the close stage and the ring write data (132 and 126, -2.074 ns)
     - The walk reads the angles and lanes of the retired records through the one-hot selects, and the records that it only moves through inverse copies of the selects.
     - The inverse copies reset to the complement and rotate by the same count, so they stay the complement of the selects.
   * - ``intake_even_q`` into the window entries (472, -1.552 ns)
     - The angle, lane, closed bit and the unmatchable flag of the next two read-ahead records are registered in ring order, loaded from the heads and the parity after the edge. The parity copy now drives only the record multiplexers.
     - The new registers are loaded every cycle with the values that the head registers and the parity take at the same edge, so they always equal what the multiplexers selected before.
   * - ``copy_count_q`` into the window entries (199, -1.261 ns)
     - The copied records are ordered by an inverted copy of the copy count's low bit. The take decision reads the closed bit and lane of both copied records through the count.
     - The inverted copy is loaded from the count's next value at every edge.

The group ``due_select`` into the window entries (112, -1.556 ns) was not cut. Its path is the retire decision, the retire count and the entry load, which together are the window advance, so a register there would make the advance take two cycles.

Results
-------

From the reports of both runs::

    without the cuts  placed  slow  setup WNS   -1.162 ns  TNS  -1483.485 ns
    without the cuts  placed  fast  setup WNS    2.725 ns  TNS      0.000 ns
    with the cuts     placed  slow  setup WNS   -1.179 ns  TNS   -674.654 ns
    with the cuts     placed  fast  setup WNS    2.805 ns  TNS      0.000 ns

Both placed databases were timed with ``scripts/report_setup_paths.tcl`` on the placement estimate with ideal clocks. The groups are those of the routed report, taken from the failing endpoints of each run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the cuts
     - With the cuts
   * - Slow-corner WNS after placement
     - -1.162 ns
     - -1.179 ns
   * - TNS
     - -1,483 ns
     - -675 ns
   * - Failing endpoints
     - 2,910
     - 1,661
   * - Inside the ring merge: endpoints, worst, TNS
     - 2,833, -1.159 ns, -1,436 ns
     - 1,575, -1.112 ns, -625 ns
   * - ``intake_even_q`` into the entries
     - 750, -1.116 ns, -328 ns
     - none failing
   * - leader groups (after: registered reduction) into entry, retired and seam records
     - 1,043, -1.071 ns, -582 ns
     - 311, -1.001 ns, -136 ns
   * - ``head_select_q`` into the retired records
     - 125, -1.159 ns, -96 ns
     - none failing
   * - ``copy_count_q`` into the entries
     - 71, -0.978 ns, -38 ns
     - none failing
   * - ``retired_select_q`` into the close stage, and into the write data
     - 126 and 130, worst -0.970 ns, -121 ns
     - none failing
   * - Matched filter, internal
     - 33, -0.557 ns, -9 ns
     - 42, -1.179 ns, -15 ns
   * - Logic cells after synthesis (``synth_cells_by_unit.txt``)
     - 92,650
     - 95,244
   * - Placed cells
     - 123,936
     - 125,081
   * - Standard-cell area after placement, utilization
     - 1,927,174 um2, 47.4%
     - 1,963,587 um2, 48.0% (floorplan check passes, target 46 +- 3%)
   * - Scan flip-flops
     - 12,331 (frozen RTL, run ``routed-third``)
     - 13,129 in 8 chains of 1,641 or 1,642

The ring merge's failing endpoints fall by 44% and its TNS by 56%. The worst slack did not move, because the worst path is now in the matched filter, whose RTL is unchanged (``g_lane[2].coefficient`` into ``group_sum``, 25 levels as before). It has 1.23 ns of repeaters over 215 um against 0.48 ns over 153 um without the cuts, so the filter was placed more spread out. The worst merge endpoints are now ``candidate_strobe`` of compaction into ``window_near`` (-1.130 ns), the ring writer's walk from ``pick_window_q`` and ``running_slots_for_q`` into the write counts and the new-record queue (-1.112 and -1.085 ns), and the registered reduction ``apply_sum`` into the retired records (228 endpoints, -1.001 ns, 1,137 um), which is the forward of an update into a record that retires at the same edge.

The merge has 794 more flip-flops. The registered reduction and its enables take 920 bits in place of the 252 bits of leader registers, choices and bank flags, and each bank adds 63 for the ordered read-ahead fields, the inverse selects and the copy order. The eight shared update adders became sixteen, one per entry in each bank.

Checks
------

On the changed RTL the bench passes all 15 items with ``bench_columns_per_kcycle`` 1000, and the latency, four-state and undriven checks pass with their bad cases rejected. Coverage reads 100% of lines and 99.84% of branches, and mutants 29 of 30 and 18 of 20, as before. The three survivors are those listed in the README. Two comment lines in ``sed_ring_merge.sv`` were reworded after the coverage, mutant and flow runs, and the bench and checks were run again after that.

The old and new merge were also simulated side by side (Verilator, a scratch testbench that is not kept in the repository) on the same random columns, with revolutions of 100 to 300 columns, random extra strobes, random tolerances up to three column pitches and the close port stalled in bursts. Every close output and loss counter was compared in every cycle. Eighteen runs of 200,000 cycles, at peak densities from light to beyond the queue's capacity, gave no cycle with a difference. The same testbench with the forward taken from the entries instead of their next values reported 185,460 differing cycles in one run, so it does see a wrong forward.

Not checked
-----------

No run went past detailed placement, so the clock tree, the routed timing, hold and the skew of the new registers are not known. Equivalence of the old and new merge was not proved formally. It rests on the arguments above, the side-by-side simulation and the bench, which compares the events and loss counts at the ports with the reference model. The placement estimate's spread with source structure was not measured on this pair of runs, so the filter's loss of 0.6 ns may be placement noise and is not explained.

A second placement of the same RTL came from the CI run of ``fd95532`` (``bash .ci/run`` on a clean clone, 8 threads, 2,862 s), whose flow is that of ``routed-fourth``. It read -0.887 ns and -625 ns at the slow corner, with 48.1% utilization and eight chains of 1,641 or 1,642 flip-flops. Against the -1.162 ns of ``routed-fourth``'s placement without the cuts, that is 0.28 ns better, which lies within the 0.3 to 0.5 ns that single placements have moved in earlier runs. The TNS agrees with this run's.
