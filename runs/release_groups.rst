Release 1.1 timed at placement and global route
===============================================

Release 1.1 (run ``routed-seventh``) misses setup at the slow corner by 1.330 ns, all of it inside ``u_ring_merge``. Its routed database was not kept on the machine that built it, so this run builds the same commit again from a clean clone of ``c26d37c`` (the RTL of ``fd95532`` and the flow of ``5abec5e``), with ``make global_route NUM_CORES=8``, and reads every failing group at placement and at global route. These two databases are the baseline against which the repair settings and the merge cuts are judged.

Stage times at 8 threads: synthesis 422 s, global placement 510 s, placement repair 811 s, detailed placement 162 s, clock tree 667 s, global route 876 s.

.. list-table:: Setup at the slow corner
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - global placement, before repair
     - -3.48
     - -1,819
     -
   * - detailed placement (``7_placed.odb``, placement estimate, ideal clocks)
     - -0.887
     - -628
     - 1,759
   * - clock tree (stage report)
     - -1.624
     - -1,251
     -
   * - global route (``9_global_route.odb``, global-route estimate, propagated clocks)
     - -2.016
     - -2,570
     - 3,851
   * - ``routed-seventh``, extracted, after the ECO (sign-off)
     - -1.330
     - -729
     - 1,725

Global route ends with zero overflow. The placed design has 125,552 cells and 2,793,459 um2 with the macros, and CI's legalized global placement reads 47.2% utilization (1,915,137 um2 of cells).

What the groups show
--------------------

The tables below list every failing register group pair, with every index written as ``[*]`` (``scripts/report_setup_paths.tcl``, ``families_all.txt``). Its new column ``own`` counts the levels of a path less the repeaters that placement and repair added, so it is the depth of the synthesized logic.

No failing group is deeper than 24 levels of synthesized logic, and most are at 12 to 23. What makes them long is the rest: 2 to 5 ns of repeaters on paths of 30 to 40 levels, over distances of 500 to 2,400 um. The merge is spread over most of the core. At placement the registers of window bank 0 sit around x 1,831 um, y 971 um (median), those of bank 1 around x 1,555 um, y 1,678 um, the registered reduction (``apply_*``) around x 1,188 um, y 661 um, the seam pools around x 900 to 1,000 um, y 780 um, and the new-record queue (``u_queue``) at x 287 um, y 1,398 um, against the west edge of the merge. The longest groups cross between these places: the queue's head into the banks' write counts (2,103 um), the held records' select into the ring port registers (1,401 um), and the reduction into the retired records (1,013 um).

The largest group is still the reduction into the retired records (``apply_sum`` into ``g_retired[*]``, 230 endpoints, -112 ns at placement and 205 endpoints, -274 ns at global route), followed at global route by the copy address into the window entries and the read-ahead slots (``copy_address``, 709 endpoints, -375 ns) and ``retired_source_q`` into the retired records (113 endpoints, -144 ns). The seam pools' stored leads (``seam_update_enable`` or ``assigned_lane`` into ``leads``) reach 21 to 24 levels over 300 to 730 um. Note that the global-route estimate reads 0.7 ns worse than the extracted sign-off of ``routed-seventh``, whose skew stage and ECO came after global route.

In the tables, times are mean ns over the group's endpoints (logic includes the repeaters), ``lv`` and ``own`` are mean levels, ``max`` is the largest ``own``, and the distances are the mean and largest in um. ``m.`` stands for ``u_ring_merge.`` and ``bank.`` for ``g_bank[*].u_bank.``.

Every failing group at placement
--------------------------------

From ``7_placed.odb``: setup WNS -0.887 ns, TNS -628.181 ns, 1,759 failing endpoints, 113 groups::

    start                           end                           count   worst      TNS logic   rep  wire  skew    lv   own max  dist  dmax
    m.apply_sum                     m.bank.g_retired[*]             230  -0.887   -112.5  8.11  2.21  0.09  0.00  31.1  22.4  24  1013  1354
    m.bank.retired_source_q         m.bank.g_retired[*]             104  -0.775    -55.8  8.12  3.15  0.11  0.00  30.2  22.7  23  1030  1119
    m.bank.copy_address             m.bank.slot                     150  -0.747    -44.8  7.88  3.42  0.14  0.00  22.0  12.3  13   170   314
    m.u_queue.head_record           m.u_queue.head_record            46  -0.822    -31.9  8.07  3.26  0.34  0.00  35.6  21.3  22    74   189
    m.assigned_lane                 m.seam.leads                     56  -0.840    -30.8  8.18  2.84  0.09  0.00  33.5  21.5  24   312   536
    m.bank.held_select_q            m.bank.close_stage               72  -0.773    -21.7  7.82  3.22  0.21  0.00  37.8  20.7  22   638   909
    m.bank.close_demand             m.write_data                     70  -0.486    -21.1  7.76  3.19  0.27  0.00  34.0  20.0  22   491   841
    m.u_queue.head_record           m.u_queue.read_select_q          32  -0.750    -20.9  8.01  3.37  0.34  0.00  35.4  20.3  21   270   322
    m.bank.held_select_q            m.write_data                     69  -0.420    -15.7  7.77  2.99  0.20  0.00  35.1  20.8  21  1401  1492
    m.bank.pick_window_q            m.bank.retired_select_q          24  -0.716    -15.5  8.16  2.81  0.20  0.00  32.0  19.9  20  1264  1340
    m.bank.window_has_q             m.bank.g_entry[*]                87  -0.408    -14.9  7.50  3.84  0.37  0.00  25.2  14.0  16   666  1294
    m.bank.pick_window_q            m.write_data                     52  -0.430    -14.5  7.82  3.02  0.19  0.00  31.0  18.1  19  1174  1221
    m.bank.window_has_q             m.bank.next_angle_q              40  -0.567    -14.2  7.72  3.54  0.37  0.00  23.7  12.9  14   489   688
    m.assigned_lane                 m.seam.state                     33  -0.723    -13.7  8.05  2.85  0.08  0.00  33.6  21.4  24   323   542
    m.seam.g_entry[*]               m.seam.g_entry[*]                40  -0.427    -10.0  7.90  0.38  0.05  0.00  25.0  24.0  24   212   546
    m.apply_sum                     m.bank.late_record               32  -0.735     -9.9  7.93  2.04  0.08  0.00  29.8  21.5  24   812  1275
    m.bank.copy_address             m.bank.g_entry[*]                44  -0.431     -9.7  7.80  2.92  0.14  0.00  27.4  18.3  19  1147  1809
    filter.g_lane[*].coefficient    filter.g_lane[*].group_sum       25  -0.760     -9.0  8.04  1.14  0.04  0.00  27.1  23.0  24   212   448
    u_compaction.candidate_angle    m.seam_near                      14  -0.671     -8.1  8.22  2.59  0.05  0.00  35.6  23.7  24   653   768
    m.u_queue.head_record           m.bank.retired_select_q          21  -0.599     -7.9  7.88  2.95  0.21  0.00  33.7  20.3  21  1234  1355
    m.bank.pick_window_q            m.bank.retired_skip_q            12  -0.685     -7.5  8.15  2.81  0.19  0.00  31.4  19.4  20  1087  1132
    m.bank.held_select_q            m.bank.write_index_1             11  -0.781     -7.4  8.18  3.14  0.20  0.00  40.1  23.1  24  1684  1756
    m.u_queue.head_record           m.bank.write_index_1             11  -0.730     -7.3  8.08  3.07  0.29  0.00  33.9  21.9  23  2103  2187
    m.bank.count_q                  m.bank.g_entry[*]                25  -0.475     -6.9  7.85  3.51  0.16  0.00  25.5  14.7  15   361   536
    m.bank.close_demand             m.bank.close_stage               32  -0.613     -6.7  7.61  2.71  0.32  0.00  35.2  22.1  24   752   986
    m.bank.held_select_q            m.bank.write_count               11  -0.669     -6.5  8.13  3.26  0.20  0.00  39.8  22.6  24  1669  1756
    m.u_queue.head_record           m.bank.write_count               11  -0.732     -6.4  8.01  3.15  0.28  0.00  33.7  21.0  22  2126  2181
    m.u_queue.head_record           m.write_data                     33  -0.343     -6.1  7.74  3.49  0.17  0.00  31.8  17.7  21  1474  1788
    m.bank.retired_select_q         m.bank.close_stage               34  -0.621     -5.6  7.74  2.52  0.12  0.00  35.2  23.8  24   971  1534
    u_compaction.candidate_angle    m.bank.expired                    8  -0.718     -4.9  8.29  2.77  0.05  0.00  31.2  23.0  23   760   924
    m.bank.fifo_count_q             m.bank.next_angle_q              27  -0.437     -4.7  7.66  3.23  0.20  0.00  29.4  17.6  19   460   779
    m.bank.window_has_q             m.bank.head_angle_q              19  -0.311     -3.8  7.54  3.95  0.36  0.00  24.0  13.3  14   975  1067
    m.tolerance_q                   m.bank.expired                    8  -0.725     -3.8  8.06  2.46  0.09  0.00  30.4  20.5  21   620   674
    m.bank.not_draining_q           m.bank.g_entry[*]                36  -0.388     -3.7  7.46  3.86  0.34  0.00  29.6  17.0  18   764  1062
    m.bank.copy_even_q              m.window_near                     5  -0.745     -3.6  8.23  2.63  0.18  0.00  31.2  21.4  22  1462  1484
    m.bank.retired_select_q         m.bank.retired_skip_q             9  -0.410     -3.0  7.96  2.77  0.10  0.00  33.3  21.3  22   338   358
    m.bank.window_has_q             m.bank.fifo_head_angle_q         20  -0.296     -2.8  7.52  3.58  0.36  0.00  22.9  11.9  12   741   871
    m.assigned_lane                 m.seam.entry_matched             11  -0.483     -2.6  7.88  2.97  0.09  0.00  32.6  19.5  22   291   549
    m.u_queue.head_record           m.u_queue.count_q                 4  -0.746     -2.4  7.99  3.30  0.33  0.00  35.5  20.8  22   175   203
    m.bank.count_q                  m.bank.head_angle_q              18  -0.219     -2.2  7.62  2.58  0.22  0.00  24.7  15.6  16   134   365
    u_compaction.candidate_strobe   m.window_near                     3  -0.793     -2.2  8.32  3.55  0.13  0.00  33.3  20.0  21   575   581
    m.bank.not_draining_q           m.bank.slot                      10  -0.259     -2.1  7.65  4.36  0.30  0.00  26.0  12.0  12   517   533
    m.bank.window_has_q             m.bank.next_lane_q                6  -0.284     -1.6  7.66  3.46  0.36  0.00  23.0  13.0  13   563   573
    m.u_queue.head_record           m.u_queue.head_bank               2  -0.865     -1.6  8.13  3.16  0.38  0.00  35.5  21.5  22    91    97
    m.assigned_lane                 m.seam.filling_q                  5  -0.444     -1.5  7.96  2.95  0.08  0.00  32.4  20.4  22   220   494
    m.u_queue.head_record           m.sram_enable                     2  -0.709     -1.4  8.08  3.12  0.31  0.00  34.5  22.0  22  2316  2456
    m.u_queue.head_record           m.sram_write_enable               2  -0.675     -1.3  8.03  2.96  0.29  0.00  33.5  22.0  22  2096  2185
    m.u_queue.head_record           m.bank.copy_idle_q                2  -0.676     -1.3  8.03  2.96  0.29  0.00  33.5  22.0  22  2215  2277
    m.bank.held_select_q            m.sram_write_enable               2  -0.726     -1.3  8.17  3.02  0.19  0.00  38.0  22.0  22  1681  1695
    m.bank.held_select_q            m.bank.copy_idle_q                2  -0.726     -1.3  8.17  3.02  0.19  0.00  38.0  22.0  22  1682  1700
    m.apply_sum                     m.seam.g_entry[*]                21  -0.120     -1.3  7.71  0.45  0.04  0.00  25.0  24.0  24   280   503
    m.u_queue.head_record           m.write_data.gate                 2  -0.648     -1.3  8.23  3.15  0.29  0.00  34.5  22.0  22  2048  2143
    m.tolerance_q                   m.seam_near                       2  -0.708     -1.3  8.20  2.44  0.10  0.00  32.0  22.0  22   485   493
    m.bank.window_has_q             m.bank.from_window_q              2  -0.623     -1.2  8.05  3.01  0.30  0.00  29.0  19.0  20    23    34
    m.bank.held_select_q            m.sram_enable                     2  -0.639     -1.2  8.15  3.25  0.20  0.00  39.5  22.0  22  1797  1896
    m.bank.pick_window_q            m.bank.close_demand               2  -0.603     -1.2  8.14  2.64  0.18  0.00  32.5  20.5  21   946   976
    m.bank.window_has_q             m.bank.pick_window_q              2  -0.660     -1.2  8.02  3.10  0.30  0.00  28.0  17.5  19   150   293
    m.bank.window_has_q             m.bank.slot_held_q                2  -0.648     -1.2  8.02  3.10  0.30  0.00  28.0  17.5  19    53    60
    m.bank.held_select_q            m.write_data.gate                 2  -0.622     -1.1  8.33  3.17  0.19  0.00  39.0  22.0  22  1669  1683
    m.u_queue.head_record           m.bank.retired_skip_q             3  -0.387     -1.1  7.87  2.99  0.21  0.00  33.7  20.0  20  1504  1517
    m.bank.retired_select_q         m.bank.retired_select_q           3  -0.384     -1.1  7.93  2.73  0.13  0.00  34.3  22.0  24    68   103
    m.bank.window_has_q             m.bank.slot_due_q                 2  -0.671     -1.0  7.83  2.71  0.42  0.00  31.5  21.5  22    72    79
    m.bank.window_has_q             m.bank.next_unmatchable           2  -0.520     -1.0  7.89  3.38  0.36  0.00  25.0  15.0  15   512   518
    filter.g_lane[*].group_sum      filter.filtered_data              7  -0.232     -0.9  7.77  0.75  0.04  0.00  22.7  20.3  21   488   510
    m.bank.pick_window_q            m.bank.retired_count_q            2  -0.553     -0.9  8.00  2.41  0.18  0.00  31.5  21.0  22   967   981
    m.bank.window_has_q             m.bank.fifo_read_q                8  -0.172     -0.8  7.47  3.52  0.35  0.00  22.1  11.5  12   707   723
    u_compaction.candidate_angle    m.window_lost_q                   2  -0.710     -0.8  8.01  2.96  0.09  0.00  33.0  20.5  21   800   802
    m.bank.held_select_q            m.ring_lost_q                     2  -0.408     -0.8  7.84  2.97  0.20  0.00  37.0  21.0  21  1463  1465
    u_compaction.candidate_angle    m.bank.due_counted_q              2  -0.589     -0.8  8.01  2.75  0.10  0.00  33.5  21.5  22  1100  1435
    m.bank.window_has_q             m.bank.next_closed_q              2  -0.361     -0.7  7.75  3.62  0.36  0.00  24.0  13.0  13   590   594
    m.bank.fifo_count_q             m.bank.next_unmatchable           2  -0.412     -0.7  7.91  2.87  0.17  0.00  29.0  19.0  19   354   390
    m.bank.close_demand             m.u_queue.count_q                 1  -0.649     -0.6  7.94  2.61  0.42  0.00  36.0  23.0  23  1574  1574
    m.u_queue.head_record           m.close_dropped                   1  -0.627     -0.6  8.13  3.04  0.19  0.00  35.0  23.0  23  1557  1557
    m.bank.retired_select_q         m.close_dropped                   1  -0.593     -0.6  8.19  2.62  0.10  0.00  33.0  22.0  22   382   382
    m.bank.window_has_q             m.bank.pick_tail_q                1  -0.571     -0.6  7.99  3.12  0.30  0.00  25.0  16.0  16   201   201
    m.bank.window_has_q             m.bank.second_from_head_q         1  -0.566     -0.6  7.99  3.12  0.30  0.00  25.0  16.0  16    17    17
    m.bank.fifo_count_q             m.bank.g_entry[*]                 9  -0.334     -0.5  7.54  3.47  0.19  0.00  27.2  15.0  16  1022  1524
    m.bank.window_has_q             m.bank.fifo_count_q               2  -0.269     -0.5  7.64  3.51  0.33  0.00  23.0  13.0  13   534   537
    m.bank.not_draining_q           m.bank.head_angle_q               1  -0.460     -0.5  7.89  3.35  0.32  0.00  30.0  19.0  19   505   505
    u_capture.corrected_data        filter.g_lane[*].pair_triple      2  -0.369     -0.5  7.86  1.08  0.07  0.00  24.0  22.5  23   352   353
    m.bank.close_demand             m.bank.close_valid                1  -0.438     -0.4  7.84  2.83  0.31  0.00  35.0  22.0  22   830   830
    m.assigned_lane                 m.new_slots                       1  -0.419     -0.4  8.08  3.03  0.08  0.00  32.0  19.0  19   346   346
    u_compaction.candidate_angle    m.bank.held_due_q                 2  -0.359     -0.4  7.77  2.42  0.15  0.00  28.5  23.5  24  1289  1726
    m.bank.retired_select_q         m.bank.close_demand               1  -0.348     -0.3  7.95  2.58  0.11  0.00  34.0  22.0  22   176   176
    m.u_queue.head_record           m.bank.close_demand               1  -0.298     -0.3  7.78  2.81  0.21  0.00  34.0  21.0  21  1344  1344
    m.bank.window_has_q             m.bank.fifo_head_closed_q         2  -0.189     -0.3  7.50  3.57  0.35  0.00  23.0  12.0  12   635   644
    m.bank.window_has_q             m.bank.fifo_head_lane_q           3  -0.098     -0.3  7.44  3.46  0.36  0.00  22.0  12.0  12   630   635
    m.bank.fifo_count_q             m.bank.from_window_q              1  -0.237     -0.2  7.87  2.60  0.09  0.00  33.0  22.0  22   793   793
    m.u_queue.head_record           m.bank.retired_count_q            1  -0.229     -0.2  7.72  2.47  0.21  0.00  33.0  22.0  22  1311  1311
    m.bank.window_has_q             m.bank.held_one_q                 1  -0.227     -0.2  7.68  2.86  0.30  0.00  30.0  19.0  19    59    59
    m.bank.fifo_count_q             m.bank.slot_due_q                 1  -0.218     -0.2  7.81  2.72  0.09  0.00  33.0  22.0  22   779   779
    m.bank.held_select_q            m.bank.close_valid                2  -0.102     -0.2  7.55  2.73  0.25  0.00  36.0  21.0  21   410   416
    m.bank.count_q                  m.seam.fill_slot_q                1  -0.201     -0.2  7.69  2.38  0.09  0.00  26.0  17.0  17  1381  1381
    m.apply_peak                    m.bank.g_retired[*]               4  -0.118     -0.2  7.61  2.63  0.11  0.00  29.0  22.0  22   827   874
    m.bank.window_has_q             m.bank.intake_parity_q            1  -0.154     -0.2  7.54  3.57  0.33  0.00  25.0  14.0  14   537   537
    m.bank.window_has_q             m.bank.intake_even_q              1  -0.154     -0.2  7.54  3.57  0.33  0.00  25.0  14.0  14   536   536
    m.bank.fifo_count_q             m.bank.pick_tail_q                1  -0.154     -0.2  7.79  2.81  0.09  0.00  32.0  20.0  20   814   814
    m.bank.fifo_count_q             m.bank.second_from_head_q         1  -0.153     -0.2  7.79  2.81  0.09  0.00  32.0  20.0  20   796   796
    m.bank.window_has_q             m.bank.window_short_q             1  -0.120     -0.1  7.55  3.20  0.30  0.00  26.0  18.0  18     9     9
    m.bank.window_has_q             m.bank.window_has_q               1  -0.118     -0.1  7.55  3.20  0.30  0.00  26.0  18.0  18     0     0
    m.bank.retired_select_q         m.bank.retired_count_q            1  -0.092     -0.1  7.67  2.34  0.13  0.00  34.0  23.0  23    76    76
    m.bank.window_has_q             m.bank.g_retired[*]               1  -0.086     -0.1  7.31  4.77  0.40  0.00  22.0  10.0  10  1183  1183
    m.bank.fifo_count_q             m.bank.g_entry[*].u_flags.q       2  -0.072     -0.1  7.63  3.49  0.13  0.00  28.0  16.0  16  1560  1563
    m.bank.retired_select_q         m.bank.close_valid                1  -0.078     -0.1  7.75  2.55  0.06  0.00  34.0  22.0  22   722   722
    m.bank.fifo_count_q             m.bank.fifo_head_angle_q          1  -0.078     -0.1  7.62  3.26  0.16  0.00  28.0  17.0  17    92    92
    m.u_queue.head_record           m.ring_lost_q                     1  -0.075     -0.1  7.60  2.93  0.19  0.00  31.0  19.0  19  1531  1531
    filter.g_lane[*].pair           filter.g_lane[*].group_sum        1  -0.060     -0.1  7.70  0.38  0.02  0.00  25.0  24.0  24   233   233
    m.bank.fifo_count_q             m.bank.pick_window_q              2  -0.045     -0.1  7.68  2.80  0.09  0.00  31.5  19.5  20   782   799
    m.bank.fifo_count_q             m.bank.slot_held_q                1  -0.037     -0.0  7.70  2.75  0.09  0.00  31.0  19.0  19   761   761
    m.assigned_lane                 m.seam.fill_slot_q                2  -0.008     -0.0  7.62  3.03  0.09  0.00  30.5  18.0  18    51    70
    m.column_amplitude              m.later_sum                       1  -0.011     -0.0  7.61  1.27  0.11  0.00  29.0  24.0  24   929   929
    m.bank.copy_even_q              m.bank.g_entry[*]                 1  -0.007     -0.0  7.60  4.64  0.09  0.00  18.0   5.0   5   672   672
    u_compaction.candidate_angle    m.bank.slot_due_q                 1  -0.007     -0.0  7.63  1.98  0.10  0.00  27.0  24.0  24   842   842

Every failing group at global route
-----------------------------------

From ``9_global_route.odb``: setup WNS -2.016 ns, TNS -2,569.590 ns, 3,851 failing endpoints, 165 groups::

    start                           end                           count   worst      TNS logic   rep  wire  skew    lv   own max  dist  dmax
    m.apply_sum                     m.bank.g_retired[*]             205  -1.944   -273.7  8.79  2.27  0.07 -0.23  30.9  22.5  24  1000  1319
    m.bank.copy_address             m.bank.g_entry[*]               366  -1.267   -214.4  7.92  2.78  0.09 -0.33  27.1  18.1  20  1006  1816
    m.bank.copy_address             m.bank.slot                     343  -1.282   -160.3  7.84  3.28  0.08 -0.28  21.2  12.3  13   203   496
    m.bank.retired_source_q         m.bank.g_retired[*]             113  -1.682   -144.4  8.80  3.08  0.08 -0.16  29.6  22.4  23  1037  1172
    m.bank.close_demand             m.write_data                    118  -1.316   -122.3  8.22  3.42  0.16 -0.45  32.8  18.1  20   433   841
    m.bank.fifo_count_q             m.bank.g_entry[*]               337  -1.112   -119.1  7.70  3.40  0.11 -0.35  26.5  14.9  19  1010  1528
    m.apply_sum                     m.seam.g_entry[*]               172  -1.279   -113.9  8.11  0.42  0.04 -0.28  25.0  23.9  24   227   577
    m.apply_peak                    m.bank.g_retired[*]              90  -1.315    -89.9  8.39  2.97  0.10 -0.26  28.6  22.0  22   826   935
    m.seam.g_entry[*]               m.seam.g_entry[*]               113  -1.382    -77.7  8.27  0.41  0.04 -0.31  25.1  24.0  24   228   584
    m.seam_update_enable            m.seam.leads                     53  -1.541    -68.8  8.69  2.87  0.07 -0.45  33.6  21.4  24   514   730
    filter.g_lane[*].coefficient    filter.g_lane[*].group_sum       82  -1.919    -67.4  8.33  0.83  0.03 -0.22  25.0  22.3  24   200   505
    m.bank.held_select_q            m.bank.close_stage               82  -1.380    -64.3  8.24  3.12  0.13 -0.20  36.1  20.3  22   663   909
    m.bank.not_draining_q           m.bank.slot                     236  -0.761    -63.3  7.52  4.78  0.17 -0.34  26.6  12.2  13   466   649
    m.bank.close_demand             m.bank.close_stage               74  -1.846    -60.6  8.03  3.00  0.18 -0.39  33.2  19.3  22   726   992
    m.bank.not_draining_q           m.bank.g_entry[*]                91  -1.144    -50.6  7.83  4.10  0.19 -0.28  28.5  16.4  18   720  1127
    m.bank.held_select_q            m.write_data                     60  -1.064    -48.6  8.24  3.00  0.11 -0.25  35.0  20.7  21  1414  1545
    m.bank.close_demand             m.u_queue.head_record            33  -1.400    -40.2  8.39  3.11  0.22 -0.48  35.0  20.5  22  1625  1720
    m.bank.window_has_q             m.write_data                     42  -1.068    -38.8  8.30  3.43  0.14 -0.26  29.6  16.3  18  1180  1221
    m.bank.close_demand             m.u_queue.read_select_q          31  -1.357    -36.9  8.36  3.19  0.23 -0.46  35.2  19.9  21  1605  1656
    m.seam_update_enable            m.seam.state                     29  -1.522    -33.7  8.57  2.82  0.07 -0.43  33.6  21.2  24   506   628
    filter.g_lane[*].group_sum      filter.filtered_data             55  -1.166    -29.9  8.11  0.45  0.03 -0.28  23.7  22.4  24   325   510
    m.bank.retired_select_q         m.bank.close_stage               29  -1.433    -28.2  8.40  2.65  0.10 -0.23  35.1  23.8  24  1054  1534
    m.apply_sum                     m.bank.late_record               50  -1.402    -27.5  8.24  2.29  0.07 -0.11  30.0  21.0  24   804  1275
    m.bank.held_select_q            m.bank.retired_select_q          24  -1.335    -27.2  8.75  2.94  0.11 -0.12  36.0  21.9  22  1479  1556
    m.bank.window_has_q             m.bank.next_angle_q              40  -0.877    -24.4  8.19  3.69  0.21 -0.13  23.6  12.9  14   489   688
    m.bank.fifo_count_q             m.bank.next_angle_q              40  -0.999    -24.0  8.10  3.38  0.12 -0.27  28.9  17.2  19   411   779
    m.bank.window_has_q             m.bank.g_entry[*]                72  -0.782    -22.0  7.68  3.77  0.21 -0.19  25.0  13.6  15   579  1237
    m.bank.window_has_q             m.bank.close_stage               41  -1.674    -21.2  7.93  3.29  0.15 -0.23  31.5  16.6  18   425   680
    m.bank.g_entry[*]               m.bank.late_record               25  -1.612    -18.4  8.22  1.84  0.05 -0.23  29.0  21.7  24   615   729
    m.bank.next_angle_q             m.write_data                     20  -1.015    -17.1  8.09  2.71  0.13 -0.43  29.3  18.3  19   577   703
    u_compaction.candidate_angle    m.seam_near                      13  -1.405    -17.0  8.77  3.03  0.05 -0.32  35.6  23.7  24   667   776
    m.bank.g_retired[*]             m.u_queue.head_record            13  -1.334    -16.4  8.48  2.52  0.15 -0.41  33.1  22.3  23  1129  1230
    m.bank.count_q                  m.bank.head_angle_q              19  -0.987    -15.7  8.13  2.71  0.14 -0.43  24.6  15.6  16   138   365
    m.bank.g_entry[*]               m.bank.g_retired[*]              12  -1.419    -15.4  8.69  2.43  0.07 -0.34  30.2  21.0  22   605   666
    m.bank.held_select_q            m.bank.write_index_1             11  -1.332    -13.2  8.77  3.27  0.11 -0.16  40.6  23.2  24  1684  1756
    m.bank.close_demand             m.bank.retired_select_q          15  -1.168    -13.2  8.25  2.94  0.17 -0.36  33.5  19.2  20  1024  1132
    m.bank.window_has_q             m.bank.head_angle_q              18  -0.891    -12.5  8.10  3.55  0.21 -0.25  27.1  15.5  16   979  1067
    m.bank.held_select_q            m.bank.retired_skip_q            12  -1.215    -12.5  8.73  2.84  0.10 -0.08  34.8  21.4  22  1209  1347
    m.bank.read_pointer             m.bank.close_stage               24  -0.843    -12.4  7.76  3.19  0.19 -0.32  30.8  18.2  20   340  1127
    m.bank.held_select_q            m.bank.write_count               11  -1.183    -11.9  8.68  3.32  0.11 -0.15  39.3  22.0  24  1669  1756
    u_compaction.candidate_strobe   m.window_near                     8  -1.562    -11.5  8.82  3.20  0.11 -0.34  36.2  23.8  25   579   613
    m.bank.g_retired[*]             m.bank.retired_skip_q            12  -1.018    -11.3  8.33  2.71  0.07 -0.32  32.4  21.4  22   463   487
    m.bank.read_pointer             m.write_data                     16  -0.879    -11.1  7.99  2.95  0.11 -0.36  30.7  19.1  22   590  1193
    m.seam_update_enable            m.seam.fill_slot_q               23  -0.711    -11.0  7.89  2.80  0.07 -0.43  30.2  18.1  21   436   560
    m.seam_update_enable            m.seam.entry_matched             12  -1.236    -10.2  8.27  2.85  0.07 -0.43  32.2  19.5  22   447   614
    u_compaction.candidate_angle    m.bank.expired                    8  -1.335    -10.2  8.87  2.88  0.05 -0.23  31.2  23.0  23   760   924
    m.bank.window_has_q             m.bank.fifo_head_angle_q         37  -0.569    -10.2  7.86  3.63  0.20 -0.14  22.4  11.9  12   710   871
    m.seam_update_enable            m.seam.filling_q                 11  -1.189     -9.5  8.25  2.93  0.07 -0.46  32.1  19.5  22   553   723
    m.apply_peak                    m.bank.late_record               37  -0.567     -8.8  7.92  2.66  0.09 -0.13  25.6  19.6  22   725  1009
    m.bank.g_retired[*]             m.bank.retired_select_q           9  -1.113     -8.3  8.31  2.68  0.08 -0.30  33.4  22.0  24   190   293
    m.bank.read_pointer             m.write_data.gate                 4  -2.016     -7.8  8.69  3.26  0.17 -1.06  35.2  21.5  23   629   835
    m.bank.read_pointer             m.bank.write_count                7  -1.058     -6.0  8.28  2.62  0.22 -0.27  31.1  21.9  22   114   170
    m.bank.close_demand             m.u_queue.count_q                 5  -1.355     -6.0  8.35  3.01  0.23 -0.48  35.2  20.6  22  1590  1595
    m.tolerance_q                   m.bank.expired                    6  -1.356     -5.8  8.59  2.53  0.06 -0.16  30.3  20.5  21   626   674
    m.bank.fifo_count_q             m.bank.g_entry[*].u_flags.q      21  -0.864     -5.7  7.62  3.40  0.11 -0.30  27.2  15.2  16  1531  1614
    m.bank.window_has_q             m.bank.g_retired[*]              29  -0.676     -5.7  7.42  4.76  0.23 -0.27  21.2  10.0  10  1168  1330
    m.assigned_lane                 m.seam.state                      8  -1.139     -5.1  8.26  3.23  0.07 -0.25  32.9  19.6  23   221   310
    m.bank.close_demand             m.bank.write_index_1              5  -1.076     -5.0  8.33  2.87  0.21 -0.31  34.4  20.8  22   554   635
    m.bank.read_pointer             m.bank.write_index_1              5  -1.075     -4.9  8.41  2.40  0.22 -0.23  32.0  23.6  24   110   173
    m.column_amplitude              m.later_sum                      14  -0.734     -4.7  7.88  1.75  0.07 -0.24  29.6  23.2  24   929   986
    m.bank.not_draining_q           m.bank.g_entry[*].u_flags.q       8  -0.681     -4.3  7.73  4.14  0.17 -0.39  28.2  16.0  16  1045  1076
    m.bank.copy_even_q              m.bank.g_entry[*]                 9  -0.699     -4.1  7.76  4.76  0.10 -0.38  16.7   4.3   5   744   895
    m.tolerance_q                   m.seam_near                       3  -1.471     -4.1  8.79  2.64  0.08 -0.30  32.0  21.7  22   479   493
    m.bank.fifo_count_q             m.bank.fifo_head_angle_q         21  -0.537     -3.2  7.76  3.32  0.11 -0.20  28.5  16.7  17   166   325
    m.bank.copy_address             m.bank.g_entry[*].u_flags.q      12  -0.592     -3.1  7.50  2.41  0.07 -0.44  26.5  17.8  19  1309  1337
    m.bank.window_has_q             m.bank.next_lane_q                6  -0.525     -3.1  8.11  3.60  0.20 -0.13  23.0  13.0  13   563   573
    m.assigned_lane                 m.seam.leads                      3  -1.036     -2.9  8.50  3.22  0.08 -0.28  33.7  20.3  21   320   334
    m.bank.fifo_count_q             m.bank.next_lane_q                6  -0.556     -2.8  8.04  3.42  0.13 -0.25  29.0  16.0  16   145   161
    m.bank.fifo_count_q             m.bank.g_retired[*]              16  -0.454     -2.8  7.57  4.63  0.09 -0.26  21.2   9.8  10   672   784
    u_capture.port_data             u_capture.corrected_data         21  -0.314     -2.7  7.66  0.81  0.05 -0.20  25.7  24.0  24   793  1129
    m.bank.g_retired[*]             m.u_queue.head_bank               2  -1.408     -2.6  8.54  2.57  0.15 -0.42  33.5  22.5  23  1130  1137
    u_capture.corrected_data        filter.g_lane[*].pair_triple      4  -1.221     -2.5  8.17  1.14  0.05 -0.29  23.5  21.8  24   404   540
    m.bank.held_select_q            m.sram_write_enable               2  -1.263     -2.4  8.80  3.25  0.11 -0.12  39.5  22.0  22  1681  1695
    m.bank.held_select_q            m.bank.copy_idle_q                2  -1.262     -2.4  8.80  3.25  0.11 -0.12  39.5  22.0  22  1682  1700
    m.bank.fifo_count_q             m.bank.slot_due_q                 2  -1.194     -2.3  8.86  2.11  0.06 -0.14  27.0  19.0  19   782   785
    m.bank.window_has_q             m.bank.fifo_read_q               10  -0.316     -2.3  7.83  3.62  0.20 -0.11  21.9  11.4  12   719   771
    m.bank.held_select_q            m.sram_enable                     2  -1.153     -2.2  8.72  3.34  0.11 -0.14  40.0  22.0  22  1797  1896
    m.bank.g_retired[*]             m.bank.retired_count_q            3  -0.871     -2.2  8.08  2.31  0.09 -0.33  32.3  22.3  24   250   271
    m.bank.held_select_q            m.bank.close_demand               2  -1.155     -2.2  8.74  2.61  0.09 -0.12  35.5  22.5  23  1022  1191
    m.bank.window_has_q             m.bank.from_window_q              2  -1.081     -2.2  8.64  2.96  0.16 -0.23  33.5  23.0  24    23    34
    m.bank.count_q                  m.seam.state                      3  -0.888     -2.1  7.91  2.88  0.07 -0.59  24.7  15.7  17  1258  1263
    m.bank.fifo_count_q             m.bank.g_held[*]                 37  -0.173     -2.1  7.35  3.22  0.11 -0.35  25.9  13.9  14   755   985
    m.bank.window_has_q             m.bank.pick_window_q              2  -1.111     -2.1  8.59  3.13  0.17 -0.24  28.5  18.5  21   150   293
    m.bank.window_has_q             m.bank.slot_held_q                2  -1.081     -2.1  8.59  3.13  0.17 -0.20  28.5  18.5  21    53    60
    m.bank.held_select_q            m.bank.retired_count_q            3  -1.104     -2.0  8.36  2.55  0.11 -0.06  35.0  22.0  24  1187  1196
    u_capture.port_data             u_capture.accumulator             9  -0.466     -2.0  7.66  0.00  0.03 -0.31  23.8  23.8  24   139   197
    m.bank.close_demand             m.bank.write_count                2  -1.069     -2.0  8.33  2.99  0.21 -0.29  35.0  20.5  21   604   645
    m.bank.read_pointer             m.sram_enable                     2  -1.020     -2.0  8.36  2.64  0.24 -0.29  32.5  23.0  23   444   690
    m.bank.read_pointer             m.sram_write_enable               2  -1.107     -1.9  8.36  2.59  0.23 -0.26  32.0  23.0  23   292   354
    m.bank.read_pointer             m.bank.copy_idle_q                2  -1.118     -1.9  8.36  2.59  0.23 -0.25  32.0  23.0  23   162   191
    m.bank.held_select_q            m.ring_lost_q                     2  -1.000     -1.9  8.42  2.97  0.11 -0.18  37.0  21.0  21  1463  1465
    m.bank.g_retired[*]             m.bank.close_valid                2  -1.050     -1.9  8.29  2.58  0.06 -0.39  33.5  22.5  23  1108  1374
    m.started_q                     m.bank.expired                    2  -0.953     -1.8  8.53  2.38  0.07 -0.16  30.0  22.5  23   643   649
    m.bank.fifo_count_q             m.bank.g_held[*].gate             4  -0.639     -1.8  7.02  2.43  0.08 -1.08  22.2  13.8  15   714   728
    m.bank.write_count              m.bank.write_count                2  -0.953     -1.8  8.40  2.67  0.22 -0.22  30.5  21.0  21    34    57
    m.bank.g_retired[*]             m.bank.close_demand               2  -0.918     -1.8  8.26  2.49  0.07 -0.33  33.5  22.5  23   306   308
    m.bank.fifo_count_q             m.bank.next_unmatchable           2  -0.968     -1.8  8.51  3.02  0.11 -0.26  29.0  19.0  19   354   390
    m.bank.window_has_q             m.bank.fifo_count_q               5  -0.615     -1.8  7.94  3.54  0.19 -0.14  22.2  12.6  13   550   574
    m.seam_update_enable            m.new_slots                       3  -1.169     -1.6  7.96  2.92  0.07 -0.43  28.7  16.7  19   830   885
    m.bank.window_has_q             m.bank.next_unmatchable           2  -0.808     -1.6  8.38  3.51  0.20 -0.14  25.0  15.0  15   512   518
    u_compaction.candidate_angle    m.bank.due_counted_q              2  -1.096     -1.5  8.45  2.94  0.08 -0.10  33.5  21.5  22  1113  1439
    m.bank.fifo_count_q             m.bank.from_window_q              2  -0.929     -1.5  8.50  2.77  0.06 -0.12  32.0  21.0  22   796   799
    m.bank.fifo_count_q             m.bank.pick_window_q              2  -0.755     -1.5  8.51  3.02  0.06 -0.12  31.5  19.5  20   782   799
    m.bank.copy_address             m.bank.head_angle_q               2  -0.881     -1.5  7.96  2.08  0.10 -0.43  30.5  22.0  22  1432  1478
    m.assigned_lane                 m.seam.filling_q                  4  -0.510     -1.4  7.97  3.38  0.07 -0.26  30.8  17.0  19   243   325
    m.bank.fifo_count_q             m.bank.slot_held_q                2  -0.744     -1.3  8.41  2.92  0.06 -0.14  31.0  19.5  20   769   777
    m.bank.window_has_q             m.bank.fifo_head_lane_q           6  -0.335     -1.3  7.78  3.60  0.20 -0.14  22.0  11.5  12   628   635
    m.bank.close_demand             m.close_dropped                   1  -1.318     -1.3  8.61  2.97  0.17 -0.39  34.0  20.0  20   829   829
    m.assigned_lane                 m.seam.entry_matched              2  -0.690     -1.3  8.25  3.39  0.08 -0.27  34.5  19.5  20   186   267
    m.bank.window_has_q             m.bank.slot_due_q                 1  -1.206     -1.2  8.74  2.62  0.16 -0.20  33.0  24.0  24    65    65
    m.bank.g_retired[*]             m.u_queue.read_select_q           1  -1.204     -1.2  8.41  2.50  0.15 -0.42  32.0  22.0  22  1242  1242
    m.bank.window_has_q             m.bank.next_closed_q              2  -0.601     -1.2  8.20  3.78  0.20 -0.14  24.0  13.0  13   590   594
    m.bank.window_has_q             m.bank.g_held[*]                 13  -0.200     -1.2  7.43  3.47  0.19 -0.23  25.0  13.5  14   407   495
    m.bank.not_draining_q           m.bank.head_angle_q               1  -1.190     -1.2  8.59  3.60  0.17 -0.33  30.0  19.0  19   505   505
    m.bank.read_pointer             m.close_dropped                   1  -1.190     -1.2  8.52  2.61  0.16 -0.33  33.0  24.0  24  1343  1343
    u_capture.accumulator           u_capture.corrected_data          7  -0.264     -1.2  7.58  0.80  0.08 -0.16  25.7  24.0  24  1045  1235
    m.bank.window_has_q             m.bank.window_short_q             2  -0.683     -1.1  8.13  3.52  0.17 -0.23  25.5  16.5  18    47    85
    m.bank.fifo_count_q             m.bank.held_due_q                 1  -1.121     -1.1  8.85  2.24  0.06 -0.14  27.0  18.0  18   776   776
    m.bank.fifo_count_q             m.bank.pick_tail_q                1  -1.086     -1.1  8.59  2.99  0.06 -0.30  32.0  20.0  20   814   814
    m.bank.window_has_q             m.bank.pick_tail_q                1  -1.049     -1.0  8.60  3.12  0.17 -0.22  33.0  22.0  22   201   201
    m.bank.held_select_q            m.bank.close_valid                2  -0.540     -1.0  8.09  2.25  0.12 -0.20  33.0  21.5  22   796   802
    m.bank.window_has_q             m.bank.second_from_head_q         1  -1.010     -1.0  8.60  3.12  0.17 -0.25  33.0  22.0  22    17    17
    m.started_q                     m.window_lost_q                   1  -0.971     -1.0  8.63  3.40  0.12 -0.02  33.0  19.0  19   840   840
    m.bank.count_q                  m.seam.fill_slot_q                1  -0.950     -0.9  8.04  2.47  0.07 -0.56  26.0  17.0  17  1381  1381
    u_compaction.candidate_angle    m.bank.slot_due_q                 1  -0.911     -0.9  8.48  2.81  0.11 -0.18  30.0  24.0  24  1734  1734
    u_compaction.candidate_angle    m.bank.held_due_q                 1  -0.906     -0.9  8.49  2.87  0.11 -0.18  30.0  24.0  24  1726  1726
    m.bank.write_count              m.bank.write_index_1              1  -0.878     -0.9  8.36  2.28  0.22 -0.22  31.0  23.0  23    24    24
    m.new_slots                     m.u_queue.g_entry[*].gate         2  -0.607     -0.9  7.25  3.73  0.08 -0.87  13.5   9.0   9   361   362
    m.bank.fifo_count_q             m.bank.second_from_head_q         1  -0.834     -0.8  8.59  2.99  0.06 -0.11  32.0  20.0  20   796   796
    m.bank.copy_address             m.bank.slot.gate                  3  -0.507     -0.8  6.85  1.44  0.05 -0.99  16.7  12.0  12   115   238
    m.bank.count_q                  m.bank.g_entry[*]                 1  -0.752     -0.8  7.90  3.05  0.14 -0.41  23.0  13.0  13   601   601
    m.bank.window_has_q             m.bank.held_one_q                 1  -0.698     -0.7  8.26  2.80  0.16 -0.20  31.0  21.0  21    59    59
    m.bank.window_has_q             m.bank.fifo_head_closed_q         2  -0.417     -0.7  7.92  3.71  0.20 -0.14  23.0  12.0  12   635   644
    m.bank.window_has_q             m.bank.window_has_q               1  -0.680     -0.7  8.25  3.38  0.17 -0.25  26.0  18.0  18     0     0
    m.bank.fifo_count_q             m.bank.next_closed_q              2  -0.331     -0.7  7.94  3.52  0.10 -0.23  28.0  16.0  16    93    95
    m.bank.copy_even_q              m.bank.g_held[*]                  7  -0.158     -0.6  7.41  4.67  0.07 -0.36  17.0   5.0   5   566   582
    m.bank.fifo_count_q             m.bank.fifo_head_lane_q           4  -0.259     -0.6  7.70  3.35  0.11 -0.19  27.5  15.2  16   148   189
    m.bank.window_has_q             m.bank.g_entry[*].u_flags.q       5  -0.179     -0.5  7.34  3.27  0.20 -0.31  26.6  14.6  16   827   843
    m.bank.fifo_count_q             m.bank.g_retired[*].gate          1  -0.507     -0.5  7.26  3.69  0.08 -0.99  18.0   9.0   9   366   366
    m.bank.read_pointer             m.ring_lost_q                     1  -0.495     -0.5  7.87  2.47  0.16 -0.32  29.0  20.0  20  1293  1293
    u_compaction.candidate_angle    m.window_lost_q                   1  -0.442     -0.4  8.19  2.97  0.08 -0.05  32.0  21.0  21   825   825
    m.bank.count_q                  m.seam.entry_matched              1  -0.441     -0.4  7.66  2.84  0.07 -0.59  23.0  14.0  14  1274  1274
    m.seam.state                    m.u_seam_stage.q                  6  -0.199     -0.4  7.64  3.62  0.13 -0.20  15.8   8.7  10  1420  1521
    m.assigned_lane                 m.seam.fill_slot_q                2  -0.228     -0.4  7.85  3.24  0.07 -0.25  32.0  18.0  18   125   174
    m.bank.window_has_q             m.bank.intake_parity_q            1  -0.387     -0.4  7.98  3.68  0.19 -0.14  25.0  14.0  14   537   537
    m.bank.window_has_q             m.bank.intake_even_q              1  -0.387     -0.4  7.98  3.68  0.19 -0.14  25.0  14.0  14   536   536
    m.bank.fifo_count_q             m.bank.window_short_q             2  -0.303     -0.4  7.68  2.11  0.06 -0.30  29.5  20.5  21   794   803
    m.bank.copy_address             m.bank.matched                    1  -0.356     -0.4  7.59  2.73  0.09 -0.54  27.0  18.0  18   780   780
    m.bank.window_has_q             m.bank.g_held[*].gate             2  -0.249     -0.3  6.76  2.53  0.18 -0.98  21.5  13.5  14   376   387
    m.bank.close_demand             m.running_slots_for_q             2  -0.191     -0.3  7.45  2.94  0.14 -0.43  27.5  18.0  18   976  1248
    m.bank.close_demand             m.seam_share_for_q                2  -0.191     -0.3  7.36  2.83  0.14 -0.50  27.0  18.0  18  1036  1364
    m.bank.fifo_count_q             m.bank.held_one_q                 1  -0.311     -0.3  8.08  2.72  0.06 -0.11  30.0  19.0  19   795   795
    m.bank.fifo_count_q             m.bank.window_has_q               1  -0.303     -0.3  7.81  2.06  0.06 -0.30  30.0  21.0  21   806   806
    m.bank.fifo_count_q             m.bank.matched                    1  -0.291     -0.3  7.66  2.71  0.10 -0.42  28.0  19.0  19   942   942
    m.bank.count_q                  m.seam.filling_q                  1  -0.263     -0.3  7.45  2.89  0.07 -0.59  23.0  14.0  14  1266  1266
    m.bank.fifo_count_q             m.bank.fifo_head_closed_q         2  -0.150     -0.2  7.69  3.39  0.11 -0.21  27.5  15.0  15   139   203
    m.bank.not_draining_q           m.bank.slot.gate                  3  -0.114     -0.2  6.51  2.82  0.14 -1.04  21.0  12.0  12   536   551
    m.bank.window_has_q             m.bank.drain_left_q               2  -0.160     -0.2  7.63  3.06  0.16 -0.25  23.0  15.0  16    97   106
    m.bank.window_has_q             m.bank.g_retired[*].gate          2  -0.139     -0.2  6.84  4.24  0.22 -0.96  20.0   9.0   9   983   986
    filter.g_lane[*].history        filter.g_lane[*].pair_triple      1  -0.110     -0.1  7.76  1.56  0.03 -0.26  25.0  23.0  23   175   175
    m.bank.close_demand             m.ring_lost_q                     1  -0.104     -0.1  7.44  2.91  0.19 -0.38  31.0  17.0  17   792   792
    m.bank.not_draining_q           m.bank.matched                    1  -0.082     -0.1  7.41  3.47  0.16 -0.37  27.0  17.0  17   792   792
    m.bank.window_has_q             m.bank.matched                    2  -0.043     -0.1  7.45  3.53  0.21 -0.28  24.0  13.5  15   261   280
    m.bank.window_has_q             m.bank.count_q                    1  -0.023     -0.0  7.59  3.39  0.16 -0.25  23.0  14.0  14   153   153
    m.bank.count_q                  m.seam_pending_lane               1  -0.001     -0.0  7.48  2.83  0.06 -0.37  25.0  15.0  15   661   661

Not read
--------

The groups of ``routed-seventh`` itself, after detailed routing, the skew stage and the ECO, were not read again, because that database is gone and a routed rebuild takes about six hours. The run at 8 threads is not meant to repeat ``routed-seventh`` exactly, whose stages ran at 14 and 6 threads. Hold and the fast corner are not judged here.
