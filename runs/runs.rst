Runs
====

Each row is a flow run that decided something. Timing is at the slow corner with scan flip-flops, clock gates, 5% derates and 250 ps of setup uncertainty. The records beside this table give the report lines, the diagnosis and what followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``trial-synth``
     - ``b45280b``
     - synthesis
     -
     -
     -
     -
     -
     - 117,092
     - 2,258,142
   * - ``trial-placed``
     - ``b45280b``
     - detailed placement
     - -13.468
     - -33,408
     - not repaired
     - not run
     - not run
     - 155,327
     - 1,976,511 cells and 821,070 macros

   * - ``placed-5taps``
     - ``46580d3``
     - detailed placement
     - -7.469
     - -16,248
     - not repaired
     - not run
     - not run
     - 131,505
     - 1,282,939 cells and 821,070 macros
   * - ``placed-gaps``
     - ``817efb8``
     - detailed placement
     - -7.296
     - -17,161
     - not repaired
     - see ``placed_gaps.rst``
     - not run
     - 135,547
     - 1,280,034 cells and 821,070 macros
   * - ``ci-outline``
     - ``ee67d20``
     - global placement
     - not reported
     -
     -
     -
     -
     -
     - 1,735,067 cells and 821,070 macros, 46.1%
   * - ``cts-clone``
     - ``0de85e7``
     - clock tree (stopped)
     - not reported
     -
     -
     - not run
     - not run
     - 135,547 before the tree
     -
   * - ``backend-trial``
     - ``b45280b``
     - global route (stopped)
     - -13.27 after the tree
     - -35,879
     - 0.043 slow, 0.030 fast
     - did not converge
     - not run
     - 155,327 before the tree
     - 2,943,876 with macros
   * - ``placed-unchained``
     - ``0d097fe``
     - detailed placement
     - -7.059
     - -14,646
     - not repaired
     - not run
     - not run
     - 135,547
     - 1,280,034 cells and 821,070 macros
   * - ``cts-gathered``
     - ``5a63484``
     - clock tree
     - -6.702
     - -15,253
     - 0.060 slow, 0.029 fast
     - 1,418 after 3 rounds (see ``global_route_channels.rst``)
     - not run
     - 135,547 before the tree
     - 2,748,944 with macros
   * - ``placed-reduction``
     - ``dc80239``
     - detailed placement
     - -2.840
     - -2,129
     - not repaired
     - not run
     - not run
     - 137,942
     - 1,385,469 cells and 821,070 macros
   * - ``placed-held``
     - ``4fa746c``
     - detailed placement
     - -3.086
     - -3,676
     - not repaired
     - not run
     - not run
     - 141,007
     - 1,406,505 cells and 821,070 macros
   * - ``cts-held``
     - ``725b4ad``
     - clock tree, then global route
     - -3.562 after the tree
     - -5,167
     - 0.029 slow, 0.030 fast
     - 0 (see ``global_route_channels.rst``)
     - not run
     - 141,007 before the tree
     - 2,876,032 with macros
   * - ``cts-final``
     - ``31984cd``
     - clock tree, then global route (stopped)
     - -3.777 after the tree (-3.563 placed)
     - -4,537
     - 0.049 slow, 0.005 fast, each corner alone
     - not zero after 80 rounds
     - not run
     - 140,855 before the tree
     - 1,404,064 cells and 821,070 macros
   * - ``grt-reserves``
     - ``d319e82``
     - global route of the ``cts-final`` tree (RTL of ``b73eb63``)
     - -4.264 with global-route parasitics
     - -4,661
     - met without the register ports (two-corner session)
     - 0 in the 7th round
     - not run
     - 140,855 before the tree
     - 2,883,930 with macros
   * - ``routed-first``
     - ``88c9e01`` (RTL of ``b73eb63``)
     - GDS, views, whole sign-off run
     - -5.237 extracted
     - -7,567
     - -0.021 in shift at the fast corner (sign-off)
     - 0
     - 0 router violations; sign-off drc below
     - see ``routed_first_pass.rst``
     - 2,886,744 with macros
   * - ``placed-retimed``
     - RTL of ``c57b6b4``, scratch checkout, 4 threads
     - detailed placement
     - -2.929
     - -2,170
     - not run
     - not run
     - not run
     - 108,918 after synthesis
     - not recorded
   * - ``placed-retimed-2``
     - RTL of ``3f7e93d``, scratch checkout, 4 threads
     - detailed placement
     - -2.352
     - -1,659
     - not run
     - not run
     - not run
     - merge 81,428 after synthesis
     - not recorded
   * - ``placed-retimed-3``
     - RTL of ``e6a5df0``, scratch checkout, 4 threads
     - detailed placement
     - -1.791
     - -1,404
     - not run
     - not run
     - not run
     - 108,430 after synthesis
     - 2,230,779 cells after synthesis
   * - ``synth-flat``
     - ``e6a5df0`` RTL with the seam pool change, scratch checkout, 2 threads
     - detailed placement
     - -1.758
     - -1,094
     - not run
     - not run
     - not run
     - 89,022 logic cells after synthesis
     - 1,340,029 cells after synthesis
   * - ``placed-retimed-4``
     - RTL of ``c5a1223`` under the hierarchical flow of ``0bad345``, scratch checkout, 3 threads
     - detailed placement
     - -0.900
     - -449
     - not run
     - not run
     - not run
     - 107,967 after synthesis
     - not recorded
   * - ``placed-flat-4``
     - ``c5a1223``, scratch checkout, 3 threads
     - detailed placement
     - -1.199
     - -588
     - not run
     - not run
     - not run
     - 91,274 logic cells after synthesis
     - not recorded
   * - ``placed-dense-4``
     - ``c5a1223`` with placement density 0.70 and a 1.0 ns slew limit in placement repair, scratch checkout, 3 threads
     - global route
     - -1.640 placed
     - -447 placed
     - not run
     - 0
     - not run
     - not recorded
     - not recorded
   * - ``routed-second``
     - ``0bad345`` (RTL of ``e6a5df0``), clean clone, 8 threads
     - fill, stopped at the start of the ECO
     - -3.608 routed, before the ECO (sign-off)
     - -5,967 routed, before the ECO (sign-off)
     - -0.106 before the ECO
     - 0
     - 0 router violations, 11 antennas left for the ECO
     - not recorded
     - not recorded
   * - ``placed-dense-5``
     - ``6148b19``, scratch clone, 4 threads
     - detailed placement
     - -0.308
     - -46
     - not run
     - not run
     - not run
     - 92,641 logic cells after synthesis, 118,974 after placement
     - 2,670,221 with the macros after placement
   * - ``routed-third``, first attempt
     - ``8dbd3d6`` (RTL of ``6148b19``, outline of the freeze), clean clone, 13 threads
     - global route, stopped after 145 rounds with overflow
     - -1.054 placed
     - -227 placed
     - not run
     - 17 and 1,095 after five rounds (two probes, ring A channel)
     - not run
     - not recorded
     - not recorded
   * - ``routed-third``
     - ``9f2ef3b`` (RTL of ``6148b19``, outline of the freeze), clean clone, 15 threads
     - whole sign-off run, recorded
     - -2.074 routed (sign-off); -0.834 placed
     - -2,995 routed (sign-off); -104 placed
     - met in both modes at every corner (sign-off)
     - 0
     - 0 router violations, 0 antennas, DRC and LVS clean (sign-off)
     - 92,641 logic cells after synthesis
     - 1,857,884 placed, with 821,070 of macros
   * - ``placed-read-registers``
     - ``432915f`` global placement on the grid of ``routed-third``, scratch checkout, 4 threads
     - detailed placement
     - -0.437
     - -139
     - not run
     - not run
     - not run
     - as ``routed-third``
     - not recorded
   * - ``wire-calibration``
     - the routed database of ``routed-third``, estimates against sign-off's extraction (see ``wire_calibration.rst``)
     - timing only
     - -1.939 placement estimate, -2.045 global-route estimate, -2.074 extracted
     - -3,243, -2,549 and -2,995
     - not judged
     - not run
     - not run
     - as ``routed-third``
     - as ``routed-third``
   * - ``placed-abc-delay``
     - ``5cd2b7f`` with ``ABC_AREA = 1`` (RTL of ``6148b19``, outline of the freeze), clean clone, 4 threads
     - detailed placement
     - -1.188
     - -863
     - -0.158 placed, before hold repair
     - not run
     - not run
     - 106,822 logic cells after synthesis
     - 1,879,074 placed, with 821,070 of macros
   * - ``placed-merge-cuts``
     - cuts in the ring merge on ``7e4fed3`` (see ``placed_merge_cuts.rst``), scratch clone, 3 threads
     - detailed placement
     - -1.179 (-1.162 placed in ``routed-fourth`` without the cuts)
     - -675 (-1,483 without the cuts)
     - not run
     - not run
     - not run
     - 95,244 after synthesis by the unit report (92,650 without the cuts), 125,081 after placement
     - 1,963,587 placed, with 821,070 of macros
   * - ``ci-merge-cuts``
     - ``fd95532`` (RTL with the merge cuts), clean clone, CI at 8 threads
     - detailed placement
     - -0.887
     - -625
     - not run
     - not run
     - not run
     - not recorded
     - 1,971,638 placed, with 821,070 of macros (48.1%)
   * - ``routed-fourth``
     - ``a9f3ae2`` (RTL of ``6148b19``), clone restarted from the floorplan, 12 threads (see ``routed_fourth.rst``)
     - detailed route, stopped after 12 passes at 71 violations
     - -2.045 global-route estimate; -1.162 placed
     - -3,975 global-route estimate; -1,483 placed
     - repaired to +0.030 ns at the tree and global route on the estimate, register ports aside
     - 0
     - 71 router violations when stopped
     - 92,641 logic cells after synthesis
     - not recorded (45% by the global route's count)
   * - ``routed-fifth``
     - ``9ea9614`` (RTL with the merge cuts of ``fd95532``), CI's clone, 14 threads from the clock tree, 10 from the ECO (see ``routed_fifth.rst``)
     - sign-off (``SIGNOFF FAIL``, setup open), own checks; the release 1.0 layout
     - -1.636 sign-off; -1.714 routed before the ECO; -2.833 global-route estimate; -0.887 placed
     - -1,048 sign-off (2,115 endpoints); -1,060 before the ECO; -3,304 global-route estimate; -625 placed
     - +0.010 sign-off (fast corner, ``func``); met in both modes at every corner
     - 0
     - 0 (sign-off's DRC and LVS clean)
     - 199,967 after synthesis by sign-off's count; 95,244 logic cells by the unit report
     - 2,145,330 final by sign-off, 1,971,638 placed, with 821,070 of macros (48.1% placed)
   * - ``eco-repair-tns``
     - the ECO stage of ``39e186c`` with ``ECO_REPAIR_TNS = 100`` and no setup margin, on the filled database of ``routed-fifth``, 3 threads (see ``routed_fifth.rst``)
     - ECO, stopped by RSZ-0074 in the incremental global route
     - -1.508 on the extraction, as with the worst endpoint alone
     - -1,031 after 60 iterations (-1,067 before)
     - +0.031 on the extraction, register ports aside
     - not run
     - not run
     - as ``routed-fifth``
     - as ``routed-fifth``
   * - ``cts-second``
     - ``39e186c`` with the clock tree changes of ``cts_second.rst``, on the placed database of ``routed-fifth``, 4 threads
     - global route
     - -2.053 global-route estimate; -1.625 after the tree
     - -2,567 global-route estimate; -1,273 after the tree
     - -1.243 on the estimate with both corners in one session, register ports included
     - 0
     - not run
     - as ``routed-fifth``
     - not recorded
   * - ``placed-forward-cut``
     - ``39e186c`` with the update deferred into the retired records, scratch clone, 4 threads (see ``placed_forward_cut.rst``)
     - detailed placement
     - -1.957 (-0.887 without the cut in the same clone, as in ``ci-merge-cuts``)
     - -2,227 (-625 without the cut)
     - not run
     - not run
     - not run
     - 98,673 after synthesis by the unit report, 129,642 after placement
     - 2,042,412 placed, with 821,070 of macros (49.4%, over the floorplan check's window)
   * - ``routed-sixth``
     - ``4608bfe`` (RTL of ``fd95532``, the second clock tree), clean clone, 14 threads (see ``routed_sixth.rst``)
     - whole sign-off run (``make signoff`` resumed at ``4e2a4a2``): ``SIGNOFF OPEN``, 27 passed, setup open; views built
     - -1.391 sign-off; -1.527 routed before the ECO; -2.016 global-route estimate; -0.887 placed
     - -739 sign-off (1,730 endpoints); -749 before the ECO; -2,570 global-route estimate; -628 placed
     - +0.018 sign-off (fast corner, ``func``); met in both modes at every corner
     - 0
     - 0 (sign-off's DRC and LVS clean)
     - 199,967 after synthesis by sign-off's count; 131,252 placed
     - 2,139,149 final, with 821,070 of macros
   * - ``routed-seventh``
     - ``5abec5e`` (RTL of ``fd95532``, the skew stage), stages to fill from ``routed-sixth``, skew and ECO at 6 threads, the rest at 8 (see ``routed_seventh.rst``); release 1.1
     - whole sign-off run in ``make signoff``: ``SIGNOFF OPEN``, 27 passed, setup open; views built; own checks pass
     - -1.330 sign-off; -1.528 routed before the ECO
     - -729 sign-off (1,725 endpoints); -743 before the ECO
     - +0.017 sign-off (fast corner); met in both modes at every corner
     - 0 (the global route of ``routed-sixth``)
     - 0 (sign-off's DRC and LVS clean)
     - 199,967 after synthesis by sign-off's count; 131,314 placed
     - 2,139,586 final, with 821,070 of macros
   * - ``corner-modes``
     - ``c26d37c`` with a timing mode for each corner from the clock tree on, clock tree and global route from the placement of a clean build of ``c26d37c``, 4 threads (see ``corner_modes.rst``)
     - global route
     - -2.016 global-route estimate (-2.016 with one mode)
     - -2,572 global-route estimate (-2,570 with one mode)
     - +0.023 (fast corner) on the estimate, ``s_axil_`` ports repaired; -1.292 with one mode, on the ``s_axil_`` ports that its repair left out
     - 0
     - not run
     - 130,716 placed
     - 2,132,130 placed, with 821,070 of macros
   * - ``release-groups``
     - ``c26d37c`` (RTL of ``fd95532``), clean clone, 8 threads (see ``release_groups.rst``)
     - global route
     - -0.887 placed; -1.624 after the tree; -2.016 global-route estimate (the same as ``routed-sixth``)
     - -628 placed (1,759 endpoints); -1,251 after the tree; -2,570 global-route estimate (3,851 endpoints)
     - not judged (register ports left out of hold repair)
     - 0
     - not run
     - 95,244 after synthesis by the unit report, 125,552 placed
     - 1,972,389 placed, with 821,070 of macros (47.2% at CI's legalized global placement)
   * - ``repair-settings``
     - ``release-groups`` with placement repair over every endpoint for 20 passes, then the worst alone, 4 threads (see ``repair_settings.rst``)
     - global route
     - -0.887 placed; -1.600 after the tree; -2.032 global-route estimate
     - -505 placed (1,442 endpoints); -1,022 after the tree; -2,380 global-route estimate (3,709 endpoints)
     - not judged
     - 0
     - not run
     - 125,713 placed
     - 1,977,901 placed, with 821,070 of macros
   * - ``placed-null``
     - ``repair-settings`` with two register blocks of ``sed_window_bank.sv`` in the other order, no change of logic (see ``repair_settings.rst``)
     - detailed placement
     - -1.25
     - -631
     - not run
     - not run
     - not run
     - 124,120 placed
     - 1,953,813 placed, with 821,070 of macros
   * - ``placed-deferred-update``
     - ``c26d37c`` with ``placed_forward_cut.diff`` and the placement repair of ``repair-settings``, 4 and 5 threads (see ``placed_deferred_update.rst``)
     - global route
     - -1.980 placed; -2.471 after the tree; -2.812 global-route estimate
     - -2,013 placed (3,189 endpoints); -2,930 after the tree; -4,364 global-route estimate (4,651 endpoints)
     - not judged
     - 0
     - not run
     - 129,816 placed
     - 2,047,643 placed, with 821,070 of macros (48.4% at CI's legalized global placement)
   * - ``flow-b850140``
     - ``b850140`` (release RTL, settled placement repair, a mode for each corner), clean clone, 8 threads (see ``corner_modes.rst``)
     - global route
     - -0.887 placed; -1.600 after the tree; -2.031 global-route estimate
     - -505 placed; -1,020 after the tree; -2,359 global-route estimate
     - +0.125 slow and +0.028 fast on the estimate, register ports included
     - 0
     - not run
     - 125,713 placed
     - 1,977,901 placed, with 821,070 of macros
   * - ``placed-copy-match``
     - ``1f568a0`` (flow of ``b850140``) with the copy match cut, the RTL of ``ed94fe8``, clean clone, 4 threads (see ``placed_copy_match.rst``)
     - global route
     - -0.782 placed; -1.420 after the tree; -1.649 global-route estimate
     - -305 placed (984 endpoints); -581 after the tree; -1,480 global-route estimate (2,729 endpoints)
     - +0.057 slow and +0.005 fast on the estimate
     - 0
     - not run
     - 124,490 placed
     - 1,959,543 placed, with 821,070 of macros (46.8% at CI's legalized global placement)
   * - ``placed-seam-order``
     - ``1f568a0`` (flow of ``b850140``, release RTL) with ``placed_seam_order.diff``, the seam pool order cut, clean clone, 4 threads (see ``placed_seam_order.rst``)
     - global route
     - -1.25 placed; -1.642 after the tree; -2.053 global-route estimate
     - -643 placed; -905 after the tree; -1,886 global-route estimate
     - +0.047 slow and +0.012 fast on the estimate
     - 0
     - not run
     - 124,850 placed
     - 1,964,640 placed, with 821,070 of macros (46.9% at CI's legalized global placement)
   * - ``placed-copy-seam``
     - ``fe10c6f`` (the copy match cut) with ``placed_seam_order.diff``, clean clone, 12 threads (see ``placed_seam_order.rst``)
     - global route
     - -1.63 placed; -2.643 after the tree; -2.970 global-route estimate
     - -1,280 placed; -2,073 after the tree; -3,735 global-route estimate
     - +0.137 slow and +0.002 fast on the estimate
     - 0
     - not run
     - 123,015 placed
     - 1,946,664 placed, with 821,070 of macros
   * - ``routed-eighth``
     - ``e22ffbf`` (RTL of ``ed94fe8``, the copy match cut; flow with a timing mode for each corner) through the skew stage, then ``4529739`` (no buffer removal in the ECO's setup repair) in the same clean clone, 14 threads (see ``routed_eighth.rst``)
     - whole sign-off run in ``make signoff``: ``SIGNOFF FAIL``, 26 passed, clock slew at the typical corner failed, setup open; views built; own checks 18 passed, clock tree failed
     - -1.201 sign-off; -1.233 routed before the ECO; -1.649 global-route estimate
     - -421 sign-off (1,231 endpoints); -438 before the ECO
     - +0.011 sign-off (fast corner); met in both modes at every corner
     - 0
     - 0 (sign-off's DRC and LVS clean)
     - 199,629 after synthesis by sign-off's count; 130,734 placed
     - 2,132,490 final, with 821,070 of macros
   * - ``routed-ninth``
     - ``038d940`` through detailed placement, then ``479321a`` (the tree stage balanced to the ungated registers) through the views and ``943dadd`` (pending rows) for the sign-off run, in the same clean clone, 14 threads; release 1.2 (see ``routed_ninth.rst``)
     - whole sign-off run in ``make signoff``: ``SIGNOFF OPEN``, setup open; views built; own checks 19 passed
     - -1.048 sign-off; -1.267 routed before the ECO; -1.694 global-route estimate
     - -361 sign-off (1,050 endpoints); -388 before the ECO
     - +0.017 sign-off (fast corner); met in both modes at every corner
     - 0
     - 0 (sign-off's DRC and LVS clean)
     - 199,629 after synthesis by sign-off's count; 130,190 placed
     - 2,129,716 final, with 821,070 of macros
   * - ``placed-regions-1``, ``placed-regions-2``
     - release 1.2's synthesized netlist with the merge's regions (``e8eb379``), the released column and the stacked one, 7 threads; see ``placed_regions.rst``
     - through detailed placement only
     - -3.61 and -2.771 placement estimate, against -0.782 for release 1.2's placement
     - -9,484 and -6,182 placement estimate
     - not run
     - not run
     - not run
     - not counted
     - not counted
   * - ``placed-base``, ``placed-copies``, ``placed-stacked-only``, ``placed-stacked``
     - ``82daeac``, with the per-bank copies in the second and fourth and the stacked column in the third and fourth, 4 threads; see ``placed_stacked.rst``
     - through detailed placement only
     - -1.468, -1.704, -0.997 and -1.084 placement estimate
     - -629, -525, -382 and -376 placement estimate
     - not run
     - not run
     - not run
     - not counted
     - not counted

   * - ``routed-tenth``
     - ``162c1b6``: the three repairs, the stacked column and the per-bank copies, ``make signoff NUM_CORES=10`` in a clean clone; see ``routed_tenth.rst``
     - sign-off, ``SIGNOFF FAIL`` on crossings and fast-corner hold
     - -1.1916 sign-off (-1.831 at global route, -0.95 placed)
     - -492.3 sign-off, 1,355 endpoints
     - -0.0044 fast, 1 endpoint
     - 0
     - 0, sign-off DRC clean
     - 201,208 after synthesis
     - 2,974,358 final design area with macros
   * - ``routed-eleventh``
     - ``949da7b``: the synchronizer of ``2a05c7e`` and the tree stage's SRAM re-hang, ``make signoff NUM_CORES=10`` in a clean clone; see ``routed_eleventh.rst``
     - sign-off, ``SIGNOFF FAIL`` on the parasitics of one split net
     - -1.2288 sign-off (-1.925 at global route, -0.66 after placement repair)
     - -421.5 sign-off, 1,263 endpoints
     - +0.0296 fast
     - 0
     - 0, sign-off DRC clean
     - 206,125 after synthesis
     - 3,000,474 final design area with macros
   * - ``routed-twelfth``
     - ``5360b76``: the window loss stretches of ``8c0c65a`` and the split-net reroute, ``make signoff NUM_CORES=12`` in a clean clone; see ``routed_twelfth.rst``
     - sign-off, ``SIGNOFF FAIL`` on setup (listed) and on hold at 13 register outputs in ``shift``
     - -1.2701 sign-off (-1.930 at global route, -0.77 after placement repair)
     - -537.2 sign-off, 1,329 endpoints
     - +0.0267 fast ``func``, -0.0203 fast ``shift``
     - 0
     - 0, sign-off DRC clean
     - 210,926 after synthesis
     - 2,255,981 cells, 821,070 macros
   * - ``routed-thirteenth``
     - ``6b1745d``: the new-record queue of ``888c027`` and the stretch cut of ``eb7fa83``, ``make signoff NUM_CORES=12`` in a clean clone, stopped after global route, restarted, and lost in detailed routing with its machine; see ``routed_thirteenth.rst``
     - global route
     - -1.919 global route (-0.63 after placement repair)
     - -1,976 global route, 3,223 endpoints
     - +0.016 fast
     - 0
     -
     -
     - 48.9% at CI's placement of the same RTL
   * - ``routed-fourteenth``
     - ``4a51065``: the ring port write data loaded in every cycle, ``make signoff NUM_CORES=12`` in a clean clone, stopped in detailed routing; see ``routed_fourteenth.rst``
     - global route
     - -2.647 global route (-2.04 after placement repair)
     - -3,834 global route
     - +0.008 fast
     - 0
     -
     -
     -
   * - ``routed-fifteenth``
     - ``0c89842``: the finished revolution's new records written ahead of unread drain records, ``make signoff NUM_CORES=10`` in a clean clone; see ``routed_fifteenth.rst``
     - sign-off, ``SIGNOFF FAIL``: the tree stage put 72 seam registers on the divided clock (equiv, electrical, power and IR drop), setup listed
     - -1.4577 sign-off (-1.854 at global route, -0.777 after placement repair)
     - -753.3 sign-off, 2,026 endpoints
     - +0.029 fast
     - 0
     - 0 router violations
     - 217,045 after synthesis
     -
   * - ``routed-seventeenth``
     - ``95aa3f7``: the new-record repairs with the filter's area cut and the tree stage of ``29286ca``, ``make signoff NUM_CORES=10`` in a clean clone; see ``routed_seventeenth.rst``
     - global route, stopped as detailed routing began
     - -2.501 global route (-1.70 after detailed placement)
     - -3,439 global route
     - +0.029 fast
     - 0
     -
     - 216,044 after synthesis
     - 2,021,521 at CI's placement
   * - ``placed-due-compare``
     - ``95aa3f7`` with ``placed_due_compare.diff``: the pass rule's compare retimed into the queue, ``make global_route NUM_CORES=7``; see ``placed_due_compare.rst``
     - global route
     - -2.262 global route (-1.64 after detailed placement)
     - -2,621 global route
     - +0.028 fast
     - 0
     -
     -
     - 1,577,712 at the floorplan
   * - ``placed-no-pass``
     - ``95aa3f7`` without the pass rule of ``8b819bb``, a measurement only; see ``placed_due_compare.rst``
     - global route
     - -2.658 global route (-1.22 after detailed placement)
     - -1,932 global route
     - +0.022 fast
     - 0
     -
     -
     - 1,567,631 at the floorplan
   * - ``routed-eighteenth``
     - ``8c8bb15`` (RTL of ``60d9904``): the four repairs, ``make signoff NUM_CORES=11`` in a clean clone; see ``routed_eighteenth.rst``
     - sign-off, ``SIGNOFF FAIL`` on one antenna net and the scan enable's slew, setup listed, 25 checks passed
     - -1.902 sign-off (-2.501 at global route, -1.70 after detailed placement)
     - -1,385 sign-off, 2,684 endpoints
     - +0.042 fast
     - 0
     - 0 router violations
     - 216,044 after synthesis
     - 2,021,521 at CI's placement
   * - ``placed-dense-85``
     - ``8c8bb15`` with the placement density at 0.85, ``make global_route NUM_CORES=4``; see ``placed_write_data.rst``
     - global route
     - -2.655 global route (-1.38 after detailed placement)
     - -2,808 global route
     - +0.011 fast
     - 0
     -
     -
     - 1,567,359 at the floorplan
   * - ``placed-write-data``
     - ``8c8bb15`` with ``placed_write_data.diff`` (ring write data without clock gates) and the density at 0.85, ``make global_route NUM_CORES=4``; see ``placed_write_data.rst``
     - global route
     - -1.957 global route (-1.14 after detailed placement)
     - -2,934 global route
     - +0.006 fast
     - 0
     -
     -
     - 1,575,012 at the floorplan
   * - ``routed-nineteenth``
     - ``f1e666a``, ``make final NUM_CORES=12`` in a clean clone, stopped in detailed routing; see ``clock_leaf_room.rst``
     - detailed routing, stopped
     - -1.957 global route (-1.526 after the tree)
     - -2,934 global route
     - +0.006 fast
     - 0
     -
     -
     - 1,575,012 at the floorplan
   * - ``routed-leaf-room``
     - ``8a10007``, the tree stage's room for spread leaves, from the stages of ``routed-nineteenth`` up to detailed placement; see ``clock_leaf_room.rst``
     - detailed routing, stopped in its third iteration
     - -2.229 global route (-1.737 after the tree)
     - -3,314 global route
     - +0.012 fast
     - 0
     -
     -
     - 1,575,012 at the floorplan
   * - ``global-route-flop-move``
     - the tree stage with the flip-flop move, as committed with this row, from the stages of ``routed-nineteenth`` up to detailed placement, ``make global_route NUM_CORES=3``; see ``clock_leaf_room.rst``
     - global route
     - -2.202 global route (-1.737 after the tree)
     - -3,310 global route
     - +0.020 fast
     - 0
     -
     -
     - 1,575,012 at the floorplan
   * - ``routed-twentieth``
     - ``328452d``, ``make signoff NUM_CORES=12`` from the tree on, with the stages of ``routed-leaf-room`` up to detailed placement; see ``routed_twentieth.rst``
     - skew stage, stopped when the session ended
     - -2.229 global route (-1.737 after the tree)
     - -3,314 global route
     - +0.012 fast
     - 0
     - 0 router violations, 2 antenna violations after detailed routing
     -
     - 1,575,012 at the floorplan

Cell counts leave out the buffers that ABC adds. Area is standard-cell area, with the macros given apart.
