Copy match cut, placed and globally routed
==========================================

This is the second RTL attempt of the setup closure after release 1.1, and the first that lands. The group tables of the release (``release_groups.rst``) show the copy address of each window bank among the largest at global route: ``copy_address`` into the window entries (366 endpoints, -1.267 ns, -214 ns) and into the read-ahead slots (343 endpoints, -1.282 ns, -160 ns), at 12 to 20 levels of synthesized logic but up to 1,816 um. The bank registered the other bank's write address (``copy_address``) so that the copy would start beside its entries, but the placer put that register beside the other bank's write port, which drives it, and left the compare, the take chain and the loads of 512 entry bits on the far side of the wire.

Cut
---

The compare now runs before the address is registered (specification, "Copy match"). For each number of copies that the bank takes in the cycle (none, one or two) and for the restart of the count at a drain, the other bank's write address is compared with the two indices that the copy will expect after the edge, and only the two results are registered (``copy_hit_q``). The 18 flip-flops of ``copy_address`` go, 2 come in, and the path from the other bank's write counts to the new registers is a multiplexer and a 9-bit compare.

Checks
------

- ``signoff run --only design,bench``: design 14 of 14, bench 15 of 15, ``bench_columns_per_kcycle`` 1000.
- ``make compare-merge``: 12 of 12 seeds of 100,000 cycles without a differing cycle against the merge of release 1.1. The bad case ``tests/cases/merge_compare_copy_count.patch``, which leaves the copies taken in the cycle out of the match, differs at every seed (``FAIL: seed 1 cycle 235: close_valid differs, released 3, working 1``), and so does the earlier bad case of the late update.
- A second bad case that leaves out the restart at a drain was not caught by the test in three seeds. The restart matters only for a write of the other bank in the first cycle after a swap, and that bank's first write comes two cycles after it becomes active at the earliest, so the case cannot be reached from the ports. The restart stays in the RTL, which keeps the cut exact without that argument.

Results
-------

.. image:: placed_copy_match.png

The picture is the placement of the cut (``make flow-reports``). The merge still fills the middle of the core from the filter lanes to the mouths of the track SRAM channels.

Both runs have the flow of ``b850140``: the settled placement repair and a mode for each corner (``corner_modes.rst``). The release column is run ``flow-b850140``.

.. list-table:: Slow corner, setup
   :header-rows: 1

   * - Stage
     - Release RTL
     - Copy match cut
   * - global placement, before repair
     - -3.48, -1,819
     - -2.27, -1,774
   * - placement (estimate, ideal clocks)
     - -0.887, -505, 1,442 endpoints
     - -0.782, -305, 984 endpoints
   * - clock tree (stage report)
     - -1.600, -1,020
     - -1.420, -581
   * - global route (estimate, propagated clocks)
     - -2.031, -2,359, 3,701 endpoints
     - -1.649, -1,480, 2,729 endpoints
   * - hold at global route, slow and fast
     - +0.125, +0.028
     - +0.057, +0.005

Every stage is better than the release by more than a reordered netlist of equal logic moves it (0.36 ns and 25% of TNS at placement, ``repair_settings.rst``), by 0.38 ns and 37% of TNS at global route. No group from the copy registers is left above 3 ns of TNS at global route. The largest groups are now the reduction into the retired records, the case of the deferred update::

    start                           end                             count   worst      TNS  rep    lv  own max  dist
    m.apply_sum                     m.bank.g_retired[*]             234  -1.556   -268.1  2.19  29.1  22.2  23  1037
    m.apply_sum                     m.seam.g_entry[*]               230  -1.310   -122.4  0.42  24.0  22.9  23   159
    m.bank.reader_active_q          m.write_data                    126  -1.199   -107.0  3.31  39.0  20.8  22   911
    filter.g_lane[*].coefficient    filter.g_lane[*].group_sum       91  -1.602    -71.1  1.10  24.4  21.0  23   194
    m.apply_peak                    m.bank.g_retired[*]             116  -1.129    -57.8  2.11  25.5  21.3  23   859

Global route ends with zero overflow. Stage times at 4 threads: synthesis 261 s, global placement 327 s, placement repair 1,512 s, detailed placement 127 s, clock tree 724 s, global route 920 s.

Area
----

CI's legalized global placement reads 46.8% (1,891,955 um2 of cells), 23,182 um2 under the release's 1,915,137 um2, so the cut gives area back to the budget of the review case SC-1. Synthesis gives 3,058,567 um2 against 3,063,013 um2 of Yosys area, and the placement has 124,490 cells against 125,713.

Not checked
-----------

The cut was not routed, so its extracted timing is not known, and one placement was made. Coverage and mutants ran in CI on the commit of the cut.
