Seam pool order cut, placed and globally routed
===============================================

This is the third RTL attempt of the setup closure after release 1.1. After the retired records, the seam pools' stored order of their entries (``g_ahead[*].g_pair[*].g_stored.leads``) and their state registers are among the deepest groups of the release: ``assigned_lane`` or the pool's records into ``leads`` at 33 to 34 levels (24 without repair buffers) over 536 um, -0.840 ns at placement, and ``seam_update_enable`` into ``leads`` at -1.567 ns at global route. The worst path reaches ``allocate`` after 17 cells of the match, then ranks the requests and the free entries into ``take`` and picks the pair's value, another 16 cells.

Cut
---

The patch (``placed_seam_order.diff``, against ``rtl/sed_seam_pool.sv``) takes an entry in the cycle of its column's match as before, but only the fill flag and the fill slot load from the take. The state, the match flag and the order of the entry against the other entries of its pool follow one cycle later. In that cycle an entry whose fill flag is set reads as NEXT, or as PREVIOUS when the take came with an accepted strobe, and its match flag reads clear. A pair that holds the entry is ordered from the two fill slots when both entries fill, and otherwise from a compare of the column angle with the other entry's angle, registered in the cycle of the take (``column_leads_q``, 8 flip-flops per pool). The state, match and order registers load these values at the end of that cycle. This is exact because an entry is always free when it is taken and its angle changes only when it fills, so every output of the pool has the same value in every cycle. The request ranking is counted by thresholds, without adders.

Checks
------

- ``signoff run --only design,bench``: design 14 of 14, bench 15 of 15, ``bench_columns_per_kcycle`` 1000. ``scripts/run_checks.sh latency four_state undriven``: 6 passed.
- ``make compare-merge`` with the cut: 12 of 12 seeds of 100,000 cycles without a differing cycle.
- A formal comparison of the released and the retimed pool, every output in every cycle from reset (SBY, abc pdr), passed in about 80 s, and three wrong versions (bypass removed, swap ignored for the previous state, wrong request slot) each failed with a counterexample. These scratch files were not kept in the repository, so the proof is not repeatable from it.

Results
-------

The release column is run ``flow-b850140``, with the same flow.

.. list-table:: Slow corner, setup
   :header-rows: 1

   * - Stage
     - Release RTL
     - Seam order cut
   * - global placement, before repair
     - -3.48, -1,819
     - -2.18, -1,367
   * - placement (estimate, ideal clocks)
     - -0.887, -505
     - -1.25, -643
   * - clock tree (stage report)
     - -1.600, -1,020
     - -1.642, -905
   * - global route (estimate, propagated clocks)
     - -2.031, -2,359
     - -2.053, -1,886
   * - hold at global route, slow and fast
     - +0.125, +0.028
     - +0.047, +0.012

At placement only 31 failing endpoints still touch the pools (worst -0.481 ns, -5.2 ns), against 169 (-60.1 ns) in the release, and the order registers are 5 to 8 levels from their sources. The whole design is within the spread of a reordered netlist of equal logic (0.36 ns and 25% of TNS): the worst slack at global route is 0.02 ns worse and the TNS 20% better. CI's legalized global placement reads 46.9% (1,901,348 um2 of cells), and synthesis adds 15,637 um2 of Yosys area and 16 flip-flops.

Outcome
-------

By the rule of the specification ("Register cuts in the ring merge") the cut does not land on its own, since the whole design at global route is not better than the release by more than the spread. It was then placed on top of the copy match cut (run ``placed-copy-seam``, ``fe10c6f`` with the patch, 12 threads). The combination passes ``make compare-merge`` (12 of 12 seeds) and the bench, but it is worse than the copy match cut alone at every stage, by far more than the spread:

.. list-table:: Slow corner, setup
   :header-rows: 1

   * - Stage
     - Copy match cut
     - Copy match and seam order cuts
   * - global placement, before repair
     - -2.27, -1,774
     - -2.49, -2,826
   * - placement
     - -0.782, -305
     - -1.63, -1,280
   * - clock tree
     - -1.420, -581
     - -2.643, -2,073
   * - global route
     - -1.649, -1,480
     - -2.970, -3,735

The seam order cut therefore stays out of the RTL, and the patch is kept beside this record. Its own groups are gone in both placements, so what it changes is, again, how global placement spreads the merge.

Not checked
-----------

Coverage, mutants and routing were not run with the cut. One placement was made of each netlist.
