Eighteenth run, the four repairs laid out and signed off
========================================================

This run lays out the RTL of ``60d9904`` with the flow of ``8c8bb15``, which differs from it only in the documents: the queue of ``888c027``, the stretch cut of ``eb7fa83``, both rules by which new records pass previous records that can only close (``0c89842``, ``8b819bb``, ``a7712cf``), the reset repairs of ``71640c4`` and ``2a05c7e``, the window loss count of ``8c0c65a``, the single registered window update of ``08553ff``, the filter's area cut of ``95aa3f7`` and the tree stage of ``29286ca``. It is one ``make signoff NUM_CORES=11`` in a clean clone of ``8c8bb15``, from synthesis on, in one sitting. Every stage up to global route gave the same figures as ``routed-seventeenth`` (10 threads), which was stopped there.

.. image:: routed_eighteenth.png

Stages
------

Slow corner setup and fast corner hold, from each stage's log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS, fast
     - Time
   * - placement repair
     - -1.61 ns
     - -1,373 ns
     - not repaired
     - 1,037 s
   * - detailed placement
     - -1.70 ns
     - -1,452 ns
     -
     - 130 s
   * - clock tree
     - -2.141 ns
     - -2,216 ns
     - +0.030 ns
     - 628 s
   * - global route, overflow 0
     - -2.501 ns
     - -3,439 ns
     - +0.029 ns
     - 567 s
   * - detailed route, skew stage, extracted
     - -1.955 ns
     - -1,392 ns
     - -0.048 ns
     - 5,082 s and 2,561 s
   * - after the ECO's two rounds, final
     - -1.902 ns
     - -1,385 ns
     - +0.042 ns
     - 3,584 s

Detailed routing ended with no router violations and three antenna violations. The ECO's antenna rounds left six, and the final database one.

The skew stage took the register clock spread from 0.756 to 0.486 ns, but its mean from 2.642 to 2.748 ns, over the plan's 2.5 ns, as in ``routed-fifteenth``::

    skew: before  clk_core 13408 registers, mean 2.642 ns, from 2.335 to 3.091 ns, spread 0.756 ns
    skew: round2  clk_core 13408 registers, mean 2.748 ns, from 2.617 to 3.103 ns, spread 0.486 ns

Sign-off
--------

The sign-off run's lines (``build/signoff``, ``--record``), ::

    PASS  design       14 of 14 items passed, 2 s
    PASS  placement    3 of 3 items passed, 55 s
    PASS  size         2 of 2 items passed, 67 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  bench        15 of 15 items passed, 154 s
    FAIL  antenna      0 of 1 items passed, 155 s
        fail nets: 1 nets break an antenna rule: u_ring_merge.g_bank[0].u_bank.copy_record[36] on Metal3 at hold88231/A (ratio 490.46, at most 200.00)
    PASS  grid         7 of 7 items passed, 169 s
    PASS  crossings    4 of 4 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 201 s
    PASS  coverage     3 of 3 items passed, 378 s
    PASS  parasitics   3 of 3 items passed, 482 s
    FAIL  electrical   17 of 19 items passed, 482 s
        fail slew/func/slow_1p08V_125C: 10 pins over; worst u_event_path.u_shift_gate.u_cell/SCE 3.246 ns (at most 2.507), ANTENNA_68/A 3.246 ns (at most 2.507)
        fail slew/shift/slow_1p08V_125C: 10 pins over; worst u_event_path.u_shift_gate.u_cell/SCE 3.246 ns (at most 2.507), ANTENNA_68/A 3.246 ns (at most 2.507)
    OPEN  slack        38 of 39 items passed, 526 s
        fail setup/func/slow_1p08V_125C: -1.902 ns (at least 0), u_ring_merge.g_bank[1].u_bank.g_held[3].u_record.q[1]$_DFF_PN0_/Q
        to u_ring_merge.u_queue.head_angle[51]$_DFFE_PN0P_/D; 2684 of 27705 endpoints miss, by 1385 ns in all [open: ...]
    PASS  corners      12 of 12 items passed, 527 s
    PASS  macros       15 of 15 items passed, 753 s
    PASS  exceptions   3 of 3 items passed, 758 s
    PASS  constrained  19 of 19 items passed, 759 s
    PASS  clocks       16 of 16 items passed, 759 s
    PASS  sdc          20 of 20 items passed, 760 s
    PASS  power        3 of 3 items passed, 891 s
    PASS  gatesim      24 of 24 items passed, 983 s
    PASS  mutants      2 of 2 items passed, 1051 s
    PASS  routing      6 of 6 items passed, 1054 s
    PASS  ir           2 of 2 items passed, 1468 s
    PASS  lvs          12 of 12 items passed, 1548 s
    PASS  rtl          7 of 7 items passed, 1590 s
    PASS  drc          3 of 3 items passed, 4232 s
        note: density was not checked
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL ilion_sed (not signed off): 25 passed; failed: antenna, electrical; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Hold passes in both modes at every corner, and equivalence passes, so the tree stage's fix of ``29286ca`` holds on this layout. The antenna net carries a bit of the write data that the reading bank copies (``copy_record``), into a hold buffer. The slew miss is on a branch of the scan enable. Placement repair made it: the buffer ``fanout86736`` (``sg13g2_buf_1``, in ``6_repair.odb`` and every later database) drives seven scan flip-flops around (553, 1,346) um and the event path's shift gate at (1,759, 533) um, about 2 mm away, where the ECO later put the diode ``ANTENNA_68`` beside the gate. Why repair grouped that far pin with the others was not traced, nor the cause of the antenna net.

Where the setup loss comes from
-------------------------------

The worst slack grows by 0.44 ns from detailed placement to the tree and by 0.36 ns more at global route. ``make setup-paths`` on the tree and global route databases gives the clock skew of each failing path, capture arrival less launch arrival: -0.32 ns on average over the 4,080 failing endpoints at global route, and about -1 ns at the 27 clock gate enables that fail, which are timed at a gate clock about 1 ns ahead of the registers that the gate drives. Runs ``placed-dense-85`` and ``placed-write-data`` (``runs/placed_write_data.rst``) act on this. The RTL and the flow have changed accordingly since this run (``601c930``), so this layout is no longer the RTL on main.

Not checked
-----------

The project's own checks (``scripts/run_checks.sh``), which ``make signoff`` starts after the sign-off command, were still running when this record was written, so none of them is reported here. The sign-off run's own lock comparison did not apply in the clean clone.
