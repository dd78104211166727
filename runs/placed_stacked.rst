Stacked track column and per-bank copies
========================================

These four runs judge the second and third steps of the setup closure plan at detailed placement, without placement regions: the ring A and ring B pairs stacked in the track column (``TRACK_STACK = 1``), and a copy of the registered reduction beside each window bank with a per-bank copy of the queue's head record. Each run is a clean clone taken through ``make placed NUM_CORES=4``, all four at the same thread count and side by side on one machine. The RTL is that of ``82daeac`` (the evt_tready change of ``af440cc`` on release 1.2's RTL), with ``runs/placed_broadcast_copies.diff`` applied where the copies are named. The stacked column and the copies went into the flow and the RTL (``162c1b6`` and ``d16c52d``), and they are in release 1.3's layout run.

Results
-------

Placement estimate at the slow corner with ideal clocks, from each stage's log and ``scripts/report_setup_paths.tcl`` on ``7_placed.odb``:

.. list-table::
   :header-rows: 1

   * - Run
     - Column
     - Copies
     - After repair
     - Detailed placement
     - Failing endpoints
   * - ``placed-base``
     - released, mouths 794 um apart
     - no
     - -1.41 ns, TNS -544 ns
     - -1.468 ns, TNS -629 ns
     - 1,427
   * - ``placed-copies``
     - released
     - yes
     - -1.65 ns, TNS -467 ns
     - -1.704 ns, TNS -525 ns
     - not read
   * - ``placed-stacked-only``
     - stacked, mouths 548 um apart
     - no
     - -0.97 ns, TNS -325 ns
     - -0.997 ns, TNS -382 ns
     - 1,153
   * - ``placed-stacked``
     - stacked
     - yes
     - -1.03 ns, TNS -331 ns
     - -1.084 ns, TNS -376 ns
     - 888

``placed-base`` reads 0.69 ns worse than release 1.2's own placement (-0.782 ns at 7 threads on release 1.2's netlist). The netlists differ only in the event path's skid gates, and the thread count differs, which bounds again how far one placement can be trusted. The runs are compared with each other here, not with release 1.2.

The stacked column is the gain. It takes the worst slack from -1.47 to -1.00 ns and the TNS by 40%, whether or not the copies are in. The copies do what they were meant to do in their own groups. The reduction's groups into the window entries and retired records, among the 60 worst register groups, go from 361 failing endpoints and -176 ns (``placed-base``) and 224 endpoints and -83 ns (``placed-stacked-only``) to 194 endpoints and -56 ns (``placed-stacked``). The whole design is within a placement's spread of the stacked column alone, with 265 fewer failing endpoints. The copies cost 392 registers and about 22,000 um2. With the released column the copies read worse at the worst endpoint, where the window loss count register led at -2.0 ns before the second repair pass, a path that the copies do not touch.

What fails now
--------------

The worst groups of ``placed-stacked`` all start at bank 0's held select, which chooses the records that the bank hands to the new-record queue. Means over each group, in ns and um::

    start                             end                               count   worst      TNS  logic repeat  own  dist
    m.g_bank[0].u_bank.held_select_q  m.bank_new_record                    86  -1.048    -83.2   8.20   3.51  19.7  1195
    m.g_bank[0].u_bank.held_select_q  m.u_queue.head_q                     43  -0.993    -37.3   8.21   3.53  19.6  1844
    m.g_bank[0].u_bank.held_select_q  m.u_queue.read_select_q              32  -1.034    -31.6   8.30   3.69  19.2  1998
    m.g_bank[0].u_bank.held_select_q  m.g_bank[0].u_bank.u_close_stage.q   49  -1.036    -27.0   8.04   3.60  20.6   432

These are the groups that the plan puts on the cut list: their distance lies inside the logic cone from the bank's select through the queue's intake, 1,200 to 2,000 um, with 3.5 ns of repeaters. The queue still sits at the west edge of the merge (centre 553, 1,601 um), over 1,000 um from bank 0 (1,583, 1,038 um).

.. figure:: placed_stacked.png
   :width: 600

   Run ``placed-stacked`` after detailed placement (``scripts/unit_map.py``): window bank 0 red, bank 1 blue, the match and reduction green, the close path orange, the port registers brown, the seam pools yellow, the queue purple, the rest of the block grey, macros black.

Not run
-------

None of the four went to the clock tree or global route. The stacked column's mouths were judged for overflow at global route in release 1.3's own layout run, not here. ``placed-copies`` had no path report.
