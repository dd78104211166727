Eighth run, the copy match cut routed
=====================================

This is the first whole run since release 1.1. It routes the RTL of ``ed94fe8`` (the copy match cut) with the flow of ``b850140`` (a timing mode for each corner from the clock tree on) and the placement repair of ``a2b4ac9``. ``make signoff NUM_CORES=14`` ran in a clean clone of ``e22ffbf``, in two sittings in the same clone:

- The first sitting ran synthesis through the skew stage and stopped in the ECO stage. The setup repair tried to remove a buffer on the worst path, and the incremental global route's tree for the joined net reached one of its two loads (``RSZ-0074``).
- A first change, routing the hold buffers' nets globally between the hold and the setup repair, stopped at the same net in a short second sitting and was dropped.
- Commit ``4529739`` changed only ``flow/scripts/eco.tcl``: a miss beyond the ECO's window of 0.5 ns gets no buffer removal, as it already got no new buffers. The clone was moved to that commit, and ``make signoff NUM_CORES=14`` kept every stage through the skew stage, since their inputs had not changed, and ran the ECO, the final stage, the GDS, the views, the whole sign-off run with ``--record`` and the own checks.
- The own checks also ran once beside the sign-off command, in the same clone on the same final database (``scripts/run_checks.sh`` with the list of ``make signoff``, 2 threads). The figures below are from that run. ``make signoff`` started them again after the sign-off command, and that second pass was stopped at the clock tree check, after latency, four-state, undriven and TopMetal2 had passed again, so ``make signoff`` itself did not finish.

Commits ``9975bd9`` and ``a295b8a`` came after it and change no stage's result: a report (``make clock-groups``) and the clock gate walk of the tree stage moved into a file of its own, which changes the tree stage's hash but not what it does.

.. image:: routed_eighth.png

Stages
------

.. list-table:: Slow corner unless named; stage times at 14 threads
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS and TNS (ns)
     - Hold WNS slow and fast (ns)
   * - synthesis to scan and grid
     - 359
     -
     -
   * - global placement
     - 323
     -
     -
   * - placement repair
     - 1,435
     - -0.71, -228 after repair; -0.78, -305 after detailed placement
     -
   * - clock tree
     - 391
     - -1.420, -581
     - +0.124, +0.030
   * - global route (overflow 0)
     - 440
     - -1.649, -1,480
     - +0.057, +0.005
   * - detailed route
     - 4,470
     -
     -
   * - skew stage
     - 1,679
     -
     -
   * - ECO
     - 936
     - -1.233, -438 before; -1.201, -421 after
     - -0.017 fast before; +0.093, +0.011 after
   * - final, GDS, views
     - 372, 18, 529
     - -1.201, -421
     - +0.093, +0.011

Placement, the clock tree and global route repeat run ``placed-copy-match`` exactly, which ran the same commit's stages at 4 threads. Detailed routing took 74 minutes. Its violations fell from 74,928 after the first pass to none after 11 passes. Antenna repair then added 143 diodes on 87 nets, and a second routing cleared what they broke. Against ``routed-seventh``, before the ECO the slow corner reads -1.233 ns against -1.528 ns, and after it -1.201 ns (TNS -421 ns, 1,231 endpoints) against -1.330 ns (-729 ns, 1,725 endpoints).

ECO
---

The hold repair added 6 buffers for 55 endpoints at the fast corner, and the setup repair sized 4 cells and swapped pins on 16, routing 142 nets again. The setup repair's estimate went from -1.233 to -1.084 ns, and the extraction after it reads -1.201 ns. The path that it worked on, from ``g_bank[1].u_bank.reader_active_q`` into the clock gate of a ring port's write data register, is a clock gating check: the gate is clocked at 1.57 ns, 1.0 ns before the registers, so the path has 1.0 ns less than a register-to-register path of the same depth.

Clock tree
----------

The tree misses two of the plan's targets at the slow corner, where ``routed-seventh`` met them all. From the skew stage's report (``build/flow/reports/skew.txt``)::

    before  mean 2.522 ns  earliest 2.099 ns  latest 2.911 ns  spread 0.813 ns
    round 1  floor 2.461 ns  chains 742  ahead of a leaf driver 422  without room 0  pad buffers 796 in all  pad delay taken 0.100 ns
    round1  mean 2.562 ns  earliest 2.406 ns  latest 2.913 ns  spread 0.507 ns
    round 2  floor 2.463 ns  chains 45  ahead of a leaf driver 32  without room 0  pad buffers 841 in all  pad delay taken 0.130 ns
    round2  mean 2.564 ns  earliest 2.435 ns  latest 2.913 ns  spread 0.477 ns

The clock tree check on the final layout::

    clock tree: clk_core 12958 registers, insertion delay mean 2.562 ns, from 2.434 to 2.912 ns, spread 0.478 ns
    FAIL: clk_core mean insertion delay 2.562 ns, over 2.50 ns
    clock tree: clk_axil   139 registers, insertion delay mean 2.340 ns, from 2.263 to 2.372 ns, spread 0.109 ns
    clock tree: worst register clock pin slew 291.7 ps at u_capture.g_lane[0].accumulator[15]$_DFF_PN0_/CLK
    FAIL: u_ring_merge.u_ring_b_odd.u_macro/A_CLK is 0.810 ns ahead of the register mean, outside 0.5 to 0.8 ns

Where the late registers come from, read with ``make clock-groups`` on the filled database and the skew stage's first extraction, before any pad buffer:

.. list-table:: Core clock arrivals before the skew stage, slow corner, extracted
   :header-rows: 1

   * - Registers
     - Count
     - Mean (ns)
     - Earliest to latest (ns)
     - Worst setup slack into them (ns)
   * - under no clock gate
     - 5,666
     - 2.467
     - 2.099 to 2.618
     -
   * - under the 156 clock gates
     - 7,292
     - 2.564
     -
     -
   * - ``u_event_path.u_table_access_gate``
     - 25
     - 2.908
     - 2.907 to 2.911
     - +2.022
   * - ``g_ring[1].g_port[0].u_write_data``
     - 64
     - 2.796
     - 2.779 to 2.815
     - -0.149
   * - ``u_event_path.g_queue[1]``, ``[4]``, ``[7]``
     - 189
     - 2.735 to 2.769
     - 2.724 to 2.778
     - +1.579 at worst
   * - ``g_bank[1].u_bank.g_retired[1]``, ``[2]``, ``[4]``, ``[5]``
     - 252
     - 2.708 to 2.746
     - 2.695 to 2.765
     - -0.747 to -0.933
   * - ``g_bank[1].u_bank.u_close_stage``
     - 126
     - 2.708
     - 2.659 to 2.776
     - -0.252

What this shows:

- The tree stage's estimate put the register mean at 2.535 ns before the skew stage, against 2.429 ns for the release RTL in run ``flow-b850140`` with the same flow. The tree builder's own tree for this placement came out 0.10 ns deeper (2.453 ns against 2.350 ns before the stage moved any gate), with the same sinks and settings.
- On the extracted wires the gated registers come out 0.10 ns later than the ungated ones, where the tree stage's estimate balanced them. ``routed-sixth`` showed the same split by branch (``routed_sixth.rst``).
- The clock gate of the size table access, ``u_event_path.u_table_access_gate``, hangs on a leaf net of the register tree at 2.35 ns, the best tap within the stage's reach of 400 um, so its 25 registers are the latest of all at 2.91 ns. The skew stage then pads everything below 2.46 ns: 742 chains in the first round against 66 in ``routed-seventh``, which raises the mean from 2.522 to 2.564 ns.
- Many of the late gated groups are the capture registers of failing setup paths: the bank 1 retired records, its close stage and a ring port's write data. Their lateness is what those paths use. Hanging these gates earlier to meet the mean would take the same amount off their setup slack.
- The chains end in ``sg13g2_buf_2`` pad buffers that drive up to seven registers each. The capture unit's accumulators, the earliest registers before the stage, got the longest chains, and their clock edges reach 292 ps at the slow corner and 175 ps at the typical one, over the limit of 150 ps there (sign-off's ``clocks``, below).

The fixes are in the tree stage and the skew stage, and none is in this run: hang the table access gate within reach of an earlier tap, give a chain's last pad buffer the drive of the leaf buffer that it replaces, and bring the gated branches and the mean in together, since the mean misses by 0.06 ns before the skew stage adds anything.

Setup at sign-off
-----------------

``make setup-paths`` on the final database and its slow SPEF gives the same -1.201 ns, -421.273 ns and 1,231 endpoints. The largest groups, with the mean logic, repeater, wire and skew delay in ns, levels and distance in um::

    start                                          end                                             count    worst        TNS  logic repeat   wire   skew levels    own ownmax   dist distmax
    u_ring_merge.apply_sum                         u_ring_merge.g_bank[*].u_bank.g_retired[*].u_record.q    240   -1.107   -149.082   8.08   2.03   0.10  -0.18   28.8   21.6     23   1049   1220
    u_ring_merge.g_bank[*].u_bank.reader_active_q  u_ring_merge.g_ring[*].g_port[*].u_write_data.q    126   -0.834    -62.085   7.95   3.15   0.12  -0.19   38.1   19.8     21    911   1116
    u_ring_merge.apply_peak                        u_ring_merge.g_bank[*].u_bank.g_retired[*].u_record.q    113   -0.811    -23.117   7.74   2.14   0.09  -0.14   25.6   21.1     23    938   1176
    u_ring_merge.g_bank[*].u_bank.read_pointer     u_ring_merge.g_bank[*].u_bank.u_close_stage.q      73   -0.858    -15.702   7.56   3.11   0.17  -0.25   33.8   18.8     21    597    767
    u_ring_merge.g_bank[*].u_bank.read_pointer     u_ring_merge.u_queue.read_select_q                 29   -0.618    -14.168   7.85   2.84   0.23  -0.26   31.1   18.1     19   2160   2213
    u_ring_merge.g_bank[*].u_bank.read_pointer     u_ring_merge.u_queue.head_record                   27   -0.630    -13.968   7.90   3.02   0.22  -0.24   32.7   18.4     19   1962   2069

By unit, 1,163 of the 1,231 failing endpoints and 400 of the 421 ns lie inside the ring merge, 39 run from the compaction into it, and 26 lie in the matched filter (worst -0.638 ns). The reduction into the retired records is now a third of the TNS, over about 1,050 um. The two worst endpoints are the clock gating checks above, from ``reader_active_q`` over 850 um and 39 levels, 18 of them buffers.

Sign-off
--------

``signoff run --record`` in ``make signoff``, on the final layout::

    OPEN  slack        38 of 39 items passed, 514 s
            fail setup/func/slow_1p08V_125C: -1.2011 ns (at least 0), u_ring_merge.g_bank[1].u_bank.reader_active_q$_DFF_PN0_/Q to u_ring_merge.g_ring[0].g_port[1].u_write_data.u_gate.u_cell/GATE; 1231 of 26795 endpoints miss, by 421.3 ns in all
    FAIL  clocks       14 of 16 items passed, 951 s
            fail slew/func/typ_1p20V_25C: 174.94 ps (at most 150), u_capture.g_lane[0].accumulator[15]$_DFF_PN0_/CLK; 20 of 13097 pins over
            fail slew/shift/typ_1p20V_25C: 174.94 ps (at most 150), u_capture.g_lane[0].accumulator[15]$_DFF_PN0_/CLK; 20 of 13097 pins over
    PASS  drc          3 of 3 items passed, 4200 s
    SIGNOFF FAIL ilion_sed (not signed off): 26 passed; failed: clocks; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off timing, worst slack in ns
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - ``func``, slow
     - -1.201 (1,231 endpoints, TNS -421)
     - +0.093
   * - ``func``, typical
     - +1.722
     - +0.072
   * - ``func``, fast
     - +2.699
     - +0.011
   * - ``shift``, slow
     - +10.945
     - +0.093
   * - ``shift``, typical
     - +12.902
     - +0.072
   * - ``shift``, fast
     - +13.991
     - +0.011

The clock slew failure was not on the pending list when the run started, so the verdict is ``SIGNOFF FAIL``. It is listed now, with the clock tree check's two misses, and the cause is in the clock tree section above. Every other check passes: DRC (862 rules, no marker), LVS (12 of 12 items), antennas, routing (no open, short or rule violation), the power grid, static IR drop of 0.28% on VDD and 0.14% on VSS, the electrical limits, equivalence, gate-level simulation, bench, coverage, mutants and crossings. Sign-off counts 199,629 cells after synthesis (95,081 logic cells and 13,097 registers) and 130,734 placed, 2,132,490 um2 of cell area with 821,070 um2 of macros (45.3% by sign-off's basis, which counts the keep-out as core), 9.52 m of wire and 100.7 mW. Its record went to the clone's ``runs/signoff.csv`` and is not committed, since this layout is not a release; ``runs/signoff.csv`` stays that of release 1.1.

Own checks
----------

18 passed and 1 failed, each with its bad case rejected where it has one: latency, four-state, undriven, TopMetal2, scan shift through the eight chains, the abstract against the GDS, and the views (each mode's hand-off SDC gives the same 36 slacks as the original, and each timing model was compared with the block) passed. The clock tree check failed at the slow corner on the mean insertion delay and ring B odd's SRAM lead, as above, and passed at the fast corner.

What follows
------------

The setup miss is 0.129 ns smaller than in release 1.1 and its TNS 42% smaller, but this layout is not a better hand-off: it misses the plan's mean insertion delay, one SRAM lead and sign-off's clock slew limit, which release 1.1 met. The next run needs the tree stage and the skew stage fixed first (the clock tree section), and then the reduction into the retired records and the clock gating checks of the ring port write data, which now lead the setup miss.
