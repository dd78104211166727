Setup paths of routed-third
===========================

Run ``routed-third`` (commit ``9f2ef3b``) misses setup at the slow corner in ``func`` by -2.074 ns. Almost all of it is inside the ring merge, on paths of 25 to 30 cells that run about 1,000 um between a window bank's select or intake registers and its entry, retired or close-stage records. Three things add up on those paths: the logic depth, the repeaters that the distance needs, and a clock that reaches the gated records 0.3 to 0.6 ns before the ungated registers that launch into them. The placement estimate gave the same 50 worst paths a mean slack of -0.02 ns, so the placed figure is no guide to the routed one.

The figures come from ``scripts/report_setup_paths.tcl``, which loads one database at the slow corner alone with the ``func`` SDC. Its parasitics come from a SPEF file or are estimated from the placement or the global route. On the routed database with sign-off's own slow SPEF it gives the same figures as sign-off (``timing/func/slow_1p08V_125C``, worst -2.073667 ns, 3,365 endpoints under zero, -2,995.35 ns in all)::

    paths: setup WNS -2.074 ns, TNS -2995.351 ns, 3365 failing endpoints

The flow reads the SRAM libraries from the PDK and sign-off reads a copy of the platform's. The two differ only in their header dates and in one ``max_capacitance`` value written as a string, so no correction was needed. As in sign-off, the SPEF is read before the SDC, because the SDC times the ports from the register nearest the mean clock arrival, which it picks while reading.

Running the script
------------------

The script takes its settings from the environment and runs with the flow's variables::

    make --eval 'x: ; $(OPENROAD) scripts/report_setup_paths.tcl' x NUM_CORES=4 \
      PATHS_ODB=build/flow/final/ilion_sed.odb \
      PATHS_PARASITICS=build/signoff/parasitics/slow_1p08V_125C.spef PATHS_OUT=build/paths/final

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
     - Default
   * - ``PATHS_ODB``
     - database to time
     - ``build/flow/final/ilion_sed.odb``
   * - ``PATHS_PARASITICS``
     - a SPEF file, ``placement`` or ``global_routing``
     - ``build/flow/final/ilion_sed_slow.spef``
   * - ``PATHS_CLOCK_TREE``
     - 1 once the tree exists (propagated clocks), 0 for ideal clocks
     - 1
   * - ``PATHS_PAIRS``
     - a ``pairs.tsv`` from an earlier run; only those pairs are timed
     - none
   * - ``PATHS_OUT``
     - output folder
     - ``build/paths``
   * - ``PATHS_WORST``
     - number of worst endpoints broken down
     - 50

It writes ``units.txt`` (failing endpoints by start and end unit), ``families.txt`` and ``registers.txt`` (the same by register group, with and without the generate indices), ``worst.txt`` (the worst endpoints broken down), ``pairs.tsv`` and ``endpoints.tsv``. With ``PATHS_PAIRS`` it writes ``pairs_timed.txt``, each pair with the same breakdown and its reference slack. The unit is the first element of the register's name. An input or output port counts as ``port``, and a register with no unit prefix counts as ``top`` (no failing endpoint of this run has one). Logic is the sum of every cell arc, the launch register's clock-to-output included, and the buffers and inverters among them are also shown on their own (repeat). Wire is the sum of the net arcs. Skew is the capture clock latency less the launch latency, so a negative skew costs setup. Note that the net arcs hold only the RC delay of the wire, and the load of a wire shows up in the delay of the cell that drives it.

Groups
------

By unit, routed and extracted:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ns)
     - TNS (ns)
     - Mean logic, repeat (ns)
     - Mean skew (ns)
     - Mean distance (um)
   * - ``u_ring_merge``
     - ``u_ring_merge``
     - 3,301
     - -2.074
     - -2,969.6
     - 8.15, 2.97
     - -0.42
     - 975
   * - ``u_matched_filter``
     - ``u_matched_filter``
     - 49
     - -1.031
     - -14.3
     - 7.85, 0.44
     - -0.22
     - 197
   * - ``u_compaction``
     - ``u_ring_merge``
     - 11
     - -1.076
     - -9.0
     - 8.40, 3.19
     - -0.12
     - 640
   * - ``u_capture``
     - ``u_ring_merge``
     - 3
     - -0.889
     - -2.4
     - 8.40, 2.39
     - -0.06
     - 865
   * - ``port``
     - ``u_event_path``
     - 1
     - -0.082
     - -0.1
     - 9.51, 0.27
     - 1.96
     - 662

Inside the ring merge, by register group with the generate indices folded (``g_bank[*]`` covers both window banks):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ns)
     - TNS (ns)
     - Mean logic, repeat (ns)
     - Mean skew (ns)
     - Mean distance (um)
   * - ``g_bank[*].intake_even_q``
     - ``g_bank[*].g_entry[*]`` records
     - 472
     - -1.552
     - -472.9
     - 8.12, 3.43
     - -0.53
     - 984
   * - ``leader_choice``
     - ``g_bank[*].g_retired[*]`` records
     - 220
     - -1.950
     - -292.8
     - 8.67, 3.14
     - -0.30
     - 1,093
   * - ``g_leader[*]`` group
     - ``g_seam[*]`` pool entry records
     - 311
     - -1.307
     - -219.5
     - 8.01, 2.41
     - -0.36
     - 1,326
   * - ``g_leader[*]`` group
     - ``g_bank[*].g_retired[*]`` records
     - 142
     - -1.806
     - -162.2
     - 8.69, 1.91
     - -0.07
     - 1,390
   * - ``g_bank[*].copy_count_q``
     - ``g_bank[*].g_entry[*]`` records
     - 199
     - -1.261
     - -143.2
     - 7.75, 4.25
     - -0.55
     - 1,548
   * - ``g_bank[*].retired_select_q``
     - ring write data
     - 126
     - -1.780
     - -143.0
     - 8.43, 2.74
     - -0.36
     - 715
   * - ``g_bank[*].due_select``
     - ``g_bank[*].g_entry[*]`` records
     - 112
     - -1.556
     - -126.6
     - 8.16, 2.67
     - -0.56
     - 533
   * - ``g_bank[*].retired_select_q``
     - ``g_bank[*].u_close_stage``
     - 132
     - -2.074
     - -120.8
     - 8.02, 2.81
     - -0.54
     - 926
   * - ``apply_bank``
     - ``g_bank[*].g_entry[*]`` records
     - 88
     - -2.028
     - -119.9
     - 8.42, 2.54
     - -0.59
     - 460
   * - ``g_bank[*].head_select_q``
     - ``g_bank[*].g_retired[*]`` records
     - 82
     - -2.032
     - -114.3
     - 8.63, 3.80
     - -0.39
     - 1,126
   * - ``g_leader[*]`` group
     - ``g_bank[*].g_entry[*]`` records
     - 70
     - -1.605
     - -80.3
     - 8.63, 2.23
     - -0.20
     - 684

The budget of a register-to-register path is the period less 0.25 ns of uncertainty and about 0.34 ns of setup time, plus some 0.04 ns of reconvergence credit, so about 7.78 ns. The mean ring merge path spends 8.28 ns on logic and wire and loses another 0.42 ns to skew.

The worst paths
---------------

The 50 worst endpoints have a mean launch latency of 3.351 ns and a mean capture latency of 2.975 ns. The worst eight and five others:

.. list-table::
   :header-rows: 1

   * - #
     - Slack (ns)
     - Logic, repeat (ns)
     - Wire (ns)
     - Launch, capture (ns)
     - Levels, buffers
     - Distance (um)
     - Start, end
   * - 1
     - -2.074
     - 9.171, 2.420
     - 0.115
     - 3.322, 2.756
     - 30, 9
     - 1,048
     - ``g_bank[1].u_bank.retired_select_q[3]``, ``g_bank[1].u_bank.u_close_stage.q[111]``
   * - 2
     - -2.032
     - 9.015, 4.212
     - 0.189
     - 3.420, 2.834
     - 27, 10
     - 1,409
     - ``g_bank[1].u_bank.head_select_q[10]``, ``g_bank[1].u_bank.g_retired[1].u_record.q[34]``
   * - 3
     - -2.028
     - 9.121, 5.467
     - 0.094
     - 3.434, 2.869
     - 46, 36
     - 594
     - ``apply_bank[6]``, ``g_bank[1].u_bank.g_entry[6].u_record.q[48]``
   * - 4
     - -1.950
     - 9.297, 3.215
     - 0.105
     - 3.337, 2.996
     - 30, 8
     - 1,001
     - ``leader_choice[53]``, ``g_bank[0].u_bank.g_retired[5].u_record.q[23]``
   * - 5
     - -1.933
     - 8.964, 5.467
     - 0.091
     - 3.434, 2.797
     - 46, 36
     - 491
     - ``apply_bank[6]``, ``g_bank[0].u_bank.g_entry[6].u_record.q[48]``
   * - 6
     - -1.895
     - 9.012, 4.212
     - 0.189
     - 3.420, 2.967
     - 27, 10
     - 1,393
     - ``g_bank[1].u_bank.head_select_q[10]``, ``g_bank[1].u_bank.g_retired[5].u_record.q[34]``
   * - 7
     - -1.882
     - 9.162, 2.948
     - 0.106
     - 3.337, 3.011
     - 29, 7
     - 1,045
     - ``leader_choice[53]``, ``g_bank[0].u_bank.g_retired[3].u_record.q[29]``
   * - 8
     - -1.868
     - 9.232, 3.194
     - 0.105
     - 3.337, 3.013
     - 30, 8
     - 1,007
     - ``leader_choice[53]``, ``g_bank[0].u_bank.g_retired[4].u_record.q[23]``
   * - 10
     - -1.841
     - 8.894, 4.096
     - 0.130
     - 3.420, 2.839
     - 30, 10
     - 1,108
     - ``g_bank[1].u_bank.head_select_q[10]``, ``g_bank[1].u_bank.g_retired[1].u_record.q[55]``
   * - 12
     - -1.806
     - 9.365, 1.755
     - 0.139
     - 3.095, 3.008
     - 27, 7
     - 1,268
     - ``g_leader[1].u_group.q[26]``, ``g_bank[0].u_bank.g_retired[1].u_record.q[55]``
   * - 13
     - -1.801
     - 8.816, 2.773
     - 0.119
     - 3.434, 2.816
     - 27, 8
     - 355
     - ``apply_bank[6]``, ``g_bank[0].u_bank.g_entry[6].u_record.q[55]``
   * - 17
     - -1.780
     - 8.909, 2.858
     - 0.165
     - 3.322, 2.971
     - 30, 9
     - 938
     - ``g_bank[1].u_bank.retired_select_q[3]``, ``g_ring[0].g_port[1].u_write_data.q[63]``
   * - 49
     - -1.705
     - 8.652, 3.116
     - 0.139
     - 3.376, 2.851
     - 21, 8
     - 947
     - ``g_bank[0].u_bank.retired_select_q[9]``, ``g_bank[0].u_bank.u_close_stage.q[91]``

Rows 9, 11, 14 to 16 and 18 to 48 are ``leader_choice[53]`` or ``head_select_q[10]`` into further bits of the same retired records and look like rows 4 and 2. All names are inside ``u_ring_merge``. The full list with the repeat delay of every row is ``worst.txt``.

The same 50 paths through the stages
------------------------------------

The 50 start and end pairs were timed again in each stage database. The placed database was timed with ideal clocks and the placement estimate, the tree database with propagated clocks and the placement estimate, and the global-route database with the estimate from its own guides, which the database holds (125,581 of 125,594 nets). The whole-design figures of each session agree with the flow's reports (-0.834, -1.138 and -1.662 ns).

.. list-table::
   :header-rows: 1

   * - Database
     - Whole design WNS, TNS (ns), failing endpoints
     - Mean slack of the 50 (ns)
     - Mean logic, repeat (ns)
     - Mean skew (ns)
     - Mean levels, buffers
   * - ``7_placed``
     - -0.834, -103.8, 807
     - -0.022
     - 7.619, 2.690
     - 0 (ideal)
     - 29.1, 9.2
   * - ``8_cts``
     - -1.138, -575.0, 2,067
     - -0.272
     - 7.679, 2.708
     - -0.253
     - 29.2, 9.2
   * - ``9_global_route``
     - -1.662, -1,762.3, 3,037
     - -0.694
     - 8.083, 2.810
     - -0.303
     - 29.4, 9.5
   * - final, sign-off SPEF
     - -2.074, -2,995.4, 3,365
     - -1.787
     - 9.028, 3.253
     - -0.376
     - 29.2, 9.2

.. list-table:: Slack of the worst 15 in each database (ns)
   :header-rows: 1

   * - #
     - Placed
     - Tree
     - Global route
     - Routed
   * - 1
     - -0.211
     - -0.463
     - -1.162
     - -2.074
   * - 2
     - -0.144
     - -0.500
     - -0.712
     - -2.032
   * - 3
     - -0.656
     - -0.985
     - -1.505
     - -2.028
   * - 4
     - -0.092
     - -0.319
     - -0.775
     - -1.950
   * - 5
     - -0.554
     - -0.955
     - -1.471
     - -1.933
   * - 6
     - -0.155
     - -0.398
     - -0.633
     - -1.895
   * - 7
     - 0.049
     - -0.214
     - -0.645
     - -1.882
   * - 8
     - -0.041
     - -0.252
     - -0.742
     - -1.868
   * - 9
     - 0.055
     - -0.154
     - -0.579
     - -1.865
   * - 10
     - -0.229
     - -0.606
     - -1.164
     - -1.841
   * - 11
     - 0.067
     - -0.196
     - -0.660
     - -1.824
   * - 12
     - -0.271
     - -0.367
     - -0.589
     - -1.806
   * - 13
     - -0.133
     - -0.600
     - -0.769
     - -1.801
   * - 14
     - -0.045
     - -0.252
     - -0.588
     - -1.799
   * - 15
     - 0.044
     - -0.202
     - -0.629
     - -1.792

The 50 lose 1.77 ns on average from placed to routed. Of that, 1.43 ns is logic and wire delay and 0.38 ns is skew. The cells on the paths are the same in every stage (29 levels and 9 buffers on average), so the 1.43 ns is the estimates falling short of the extracted wires, about 0.46 ns by the global route and 0.95 ns after it. Note that the slow SPEF scales every capacitance by 1.12 and neither estimate does, which explains part of the last step. That share was not measured. Path 49 shows the spread best, at +0.525 ns placed and -1.705 ns routed.

Causes
------

.. list-table::
   :header-rows: 1

   * - Group
     - Cause
     - Verdict on the suspected cause
   * - a window bank's ``retired_select_q`` into its close stage
     - The worst path, but only 132 endpoints and -121 ns. 28 levels, 2.8 ns of repeaters over 926 um, skew -0.54 ns. Bank 1's close stage is placed at y of about 845 um beside ring A, while its retired records and select registers are near ring B (y 1,360 to 1,550 um).
     - confirmed as the worst path, not as the largest group
   * - ``intake_even_q``, ``due_select`` and ``copy_count_q`` into the window entry records
     - The largest group (783 endpoints, -743 ns). The entries are placed at x of about 900 um, next to the match logic, while the intake and copy registers sit 1,000 to 1,550 um away. Repeaters take 2.7 to 4.3 ns on average and the gated entries' clock arrives 0.53 to 0.56 ns early.
     - not on the list of suspects; spread and skew
   * - a leader group or ``leader_choice`` into window entry, retired and seam records
     - 743 endpoints, -755 ns, at 27 to 30 levels over 700 to 1,400 um. Skew is smaller (-0.07 to -0.36 ns). This was the worst placed group (``g_leader[1].u_group.q[16]`` to ``g_entry[6].u_record.q[48]``, -0.834 ns).
     - confirmed: logic depth and distance
   * - ``head_select_q`` into the retired records
     - 82 endpoints, -114 ns, 3.8 ns of repeaters over 1,126 um.
     - spread
   * - ``apply_bank[6]`` into entry 6
     - 46 levels, 36 of them buffers, mostly a chain of ``sg13g2_buf_1`` repeaters (5.5 ns in all), over 491 to 594 um.
     - repair chain, not distance
   * - column amplitude into the later sums
     - 5 endpoints, worst -0.933 ns, -2.7 ns
     - refuted as a large group
   * - the filter's pair sums into its group sums
     - 7 endpoints, worst -1.031 ns. The whole filter has 49 endpoints and -14 ns at under 200 um and 0.44 ns of repeaters, so it is logic depth alone.
     - confirmed as logic depth, small
   * - clock skew
     - Gated records capture 0.3 to 0.6 ns before the ungated select and intake registers that launch into them. Path 1 is launched at 3.322 ns through the ungated branch, which has four delay buffers (``delaybuf_95`` to ``98``) ahead of ``clkbuf_regs_0``, and captured at 2.756 ns through ``u_close_stage.u_gate``.
     - confirmed, 0.38 ns on the worst 50 and 0.42 ns on the mean merge path
   * - placed estimate too kind
     - WNS -0.834 against -2.074 ns (1.24 ns). For the worst 50 it is 1.77 ns, 1.43 ns of it wire load.
     - confirmed, and larger on the paths that matter

Fixes that follow
-----------------

Ranked by expected gain on the routed worst paths:

#. Place the logic of each window bank in one region. Keep its entry, retired and close-stage records within a few hundred um of its intake and select registers, for example with a region per bank at the mouth of its SRAM channel. The repeaters on the leading groups take 2.7 to 4.3 ns over 900 to 1,550 um, so halving the distance is worth about 1 to 1.5 ns on them.
#. Balance the gated record clocks against the ungated registers, or give the record groups a later clock. The worst 50 lose 0.38 ns on average and the large entry groups about 0.55 ns to skew.
#. Time placement against the routed parasitics, with a setup margin of about 1.2 ns at placement or a capacitance scale on the placement estimate. That makes the repair work on these paths. The worst 50 were at -0.02 ns placed, so placement repair never saw them.
#. Cut the depth of the match-to-record paths in the RTL (``intake_even_q``, ``leader_choice`` and the leader groups into the records, 27 to 30 levels). With the spread and the skew fixed, 5.0 to 5.5 ns of non-repeater logic still fits the 7.78 ns budget, so this step follows the two above.
#. Replace the chain of ``sg13g2_buf_1`` repeaters from ``apply_bank[6]`` with a sized buffer or a register copy near entry 6. This is worth up to about 1 ns on two endpoint groups of 20 each.

The column amplitude and the matched filter pair sums need nothing before these, since they hold under 0.6% of the TNS.

Not checked
-----------

Hold, the typical and fast corners and ``shift`` were not timed. The split of the estimate error between the slow corner's 1.12 capacitance scale and the wire routes was not measured. The split of a path's delay into logic and wire gives the wire only its RC delay, so the load of a long wire is counted in the driving cell, and the repeater delay and the distance are the better measure of spread. Placement regions, a change to the clock tree and an RTL change were not tried, so every gain above is an estimate from these figures.
