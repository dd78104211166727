Deferred update of the retired records, placed and globally routed
==================================================================

This is the first cut of the setup closure after release 1.1: the deferred update of the retired records, in the exact form that the review case SC-3 states (``doc/design_review.rst``). It is the patch kept beside ``placed_forward_cut.rst`` (``placed_forward_cut.diff``), which applies to the release RTL unchanged. The record takes the lane and count of the update that lands at its retiring edge at once, keeps only that update's peak and sum in a 34-bit register beside it, and a late update first adds the kept one into the record and is then kept in its place. The ring writer adds the kept update as it reads the record out.

Checks
------

- ``signoff run --only design,bench``: design 14 of 14, bench 15 of 15, ``bench_columns_per_kcycle`` 1000.
- ``make compare-merge`` with the cut as the working merge: 12 of 12 seeds of 100,000 cycles without a differing cycle. The seeds had 31,937 updates landing at a retiring edge, 61,249 late updates and 4,092 retirements with both, the case of SC-3.
- The same test with the kept update left out of the late finish (``.group_peak`` and ``.group_sum`` of ``u_settle`` tied to zero) differs at every seed, for example ``FAIL: seed 3 cycle 514: close_record_0 differs, released 9034bf221d0fdd52, working 902bb2a21d0fdd52``.

Area
----

CI's legalized global placement reads 48.4% (1,985,854 um2 of cells, 70,717 um2 over the release's 1,915,137 um2), inside the floorplan check's window and within the budget of about 100,000 um2 that the cuts share (SC-1). After placement repair the cut has 129,816 cells and 69,742 um2 more than the release under the same settings.

A smaller form that reads the late record and its kept update back out of the retired slot, in place of the copies of ``late_record`` and the two kept updates, has 204 fewer flip-flops but read 48.7% (2,001,401 um2), because synthesis built more logic around the read-back multiplexers (3,179,110 against about 3,146,000 um2 of Yosys area). It was dropped.

Timing
------

Both runs used the placement repair of ``repair_settings.rst`` (every endpoint for 20 passes, then the worst alone) and the release's clock tree and global route stages.

.. list-table:: Slow corner
   :header-rows: 1

   * - Stage
     - Release RTL
     - Deferred update
   * - global placement, before repair
     - -3.48, -1,819
     - -4.21, -3,209
   * - placement (estimate, ideal clocks)
     - -0.887, -505, 1,442 endpoints
     - -1.980, -2,013, 3,189 endpoints
   * - clock tree (stage report)
     - -1.600, -1,022
     - -2.471, -2,930
   * - global route (estimate, propagated clocks)
     - -2.032, -2,380, 3,709 endpoints
     - -2.812, -4,364, 4,651 endpoints

The cut's own groups are gone. At placement no path from ``apply_sum``, ``apply_peak`` or ``retired_source_q`` into the retired records fails, where the release has 230 endpoints at -0.887 ns and 104 at -0.775 ns. At global route the only group left into the retired records from the reduction side is the local finish of a late record (``late_deferred_sum`` into ``g_retired[*]``, 204 endpoints, -1.282 ns, 24 levels over 179 um), and the read-side addition shows as ``retired_skip_q`` into the ring port registers (85 endpoints, -1.942 ns).

The whole design is worse, by far more than the spread of a netlist that is the same in logic (0.36 ns and 25% of TNS at placement, ``repair_settings.rst``). The largest groups at global route are control registers of the banks into the window entries and the read-ahead slots, with 12 to 16 levels of synthesized logic and 3.8 to 5.1 ns of repeaters::

    start                           end                             count   worst      TNS  rep    lv  own max  dist
    m.bank.not_draining_q           m.bank.g_entry[*]               500  -1.611   -535.9  3.87  22.7  12.4  15   476
    m.bank.fifo_count_q             m.bank.g_entry[*]               415  -1.850   -412.8  3.84  27.8  15.7  18  1245
    m.bank.count_q                  m.bank.slot                     360  -2.123   -351.7  5.11  22.3  11.1  12  1217
    m.bank.late_deferred_sum        m.bank.g_retired[*]             204  -1.282   -176.8  0.45  24.9  23.6  24   179
    m.apply_sum                     m.bank.g_entry[*]                93  -1.783   -117.6  1.23  27.8  23.5  25   364

In the release under the same settings they are smaller or absent: ``not_draining_q`` into the entries has 106 endpoints at -1.170 ns (-59 ns), ``fifo_count_q`` into the entries 758 at -1.188 ns (-290 ns), and ``count_q`` into the read-ahead slots does not fail. The cut adds 272 flip-flops and their logic to each bank, whose registers grow from 2,526 to 2,804. Global placement then spreads each bank further: bank 1's registers span x 844 to 1,909 um (10th to 90th percentile) against 959 to 1,964 um, and its read-ahead slots end up 1,200 um from the window count that decides their loads.

Outcome
-------

The cut is not in the RTL. It removes its own groups, but the whole design at global route is 0.78 ns and 1,984 ns of TNS worse than the release, more than a reordered netlist moves. This is the first RTL attempt of the setup closure after release 1.1. The next cuts have to shorten the long control nets inside the banks, whose loads lie 500 to 1,200 um from their registers, before the retired records gain anything from this one.

Not checked
-----------

The cut was not routed, so its extracted timing and hold are not known. One placement was made with each repair setting.
