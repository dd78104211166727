First routed pass
=================

Run ``routed-first`` carried the RTL of ``b73eb63`` from its clock-tree database through global route, detailed route, fill, the ECO stage, the final reports, the GDS and the hand-off views, and then through a whole sign-off run in both modes. It was made to see every class of failure on a real layout, not to close timing, which the RTL still misses by several nanoseconds. The flow scripts are those of ``d319e82`` to ``88c9e01``. The sign-off run read this layout's own sources, the RTL of ``b73eb63`` with the bench of ``c63a822``.

.. image:: routed_first_pass.png
   :width: 600

Global route reached zero overflow in its 7th round once the Metal3 and Metal5 reserves were lowered (``global_route_channels.rst``). Detailed routing took 2 hours 29 minutes on 8 threads and 8.8 GB, and ended with no router violations and six antenna nets after its one antenna round::

    [INFO DRT-0199]   Number of violations = 75144.      (first pass)
    [INFO DRT-0199]   Number of violations = 154.        (5th pass)
    detail_route: 0 router violations, 6 antenna violations

The ECO stage first stopped in the detailed router on 53 nets with ``DRT-1010 Unsupported non-orthogonal wire``. Extraction in the same session had altered the router's patches. The stage now extracts in a session of its own, and its second run repaired hold (worst -0.093 ns with the register ports left out), routed the 170 touched nets again and took one antenna round. It left setup alone, since a 5 ns miss is the RTL's to fix. The final database has no antenna violation.

The final stage itself first stopped on odb's wire length, which Tcl cannot read here, and was run again without it.

The whole sign-off run (``signoff run signoff/ilion_sed.toml``, both modes, slow, typical and fast corners, 62 minutes on 10 cores) ended in ``SIGNOFF FAIL`` with 24 checks passed::

    PASS  drc          3 of 3 items passed, 3715 s
    PASS  lvs          12 of 12 items passed, 1241 s
    PASS  ir           2 of 2 items passed, 1259 s
    FAIL  slack        37 of 39 items passed, 510 s
    FAIL  electrical   5 of 19 items passed, 497 s
    FAIL  clocks       13 of 16 items passed, 753 s
    SIGNOFF FAIL ilion_sed (not signed off): 24 passed; failed: structure, slack, clocks, electrical, record; open: size

.. list-table:: Failures by class
   :header-rows: 1

   * - Class
     - Finding
     - What follows
   * - setup
     - -5.237 ns at the slow corner in ``func``, 4,009 of 23,266 endpoints, all in the ring merge. The worst paths run from ``head_select_q`` into the entry clock gates and from ``assigned_index`` into the seam pools.
     - Both were cut in the RTL of ``c57b6b4``. Three rounds of retiming since have brought placed WNS from -3.56 to -1.79 ns (``e6a5df0``).
   * - hold
     - -0.021 ns in ``shift`` at the fast corner, 18 endpoints from ``s_axil_wdata`` into the register file. Hold in ``func`` is met at every corner (+0.041, +0.062 and +0.028 ns).
     - The flow repairs hold in ``func`` only. The register ports are left out of its hold repair, so the shift-mode input paths get none.
   * - electrical
     - 29 slew misses (worst 3.466 ns on a window bank slot's clock gate enable), 31 capacitance misses (worst 101.6 fF on ring B's SRAM read data pins, against 64 fF), and 11 clock root buffers of the window banks' gated clocks with 16 loads against 8.
     - The repair after routing does not run ``repair_design``, and the tree's gated branches need the fanout limit at their roots.
   * - clocks
     - Port register skew 0.581 ns against 0.5 (9 of 219 port registers), and clock slew 261.9 ps against 150 ps at 58 pins at the typical corner.
     - The own clock tree check shows the same spread: core register arrivals from 2.773 to 4.019 ns, and three SRAM clock pins outside the 0.5 to 0.8 ns lead (0.450 and 0.852 ns).
   * - structure
     - Eight outputs held at zero by the event and response formats, and six address and data bits that no register reads.
     - Listed with their reasons in the sign-off configuration of ``b888d2d``; the check then passes on the same netlist.
   * - size
     - 107,584 logic cells against at most 96,000.
     - Listed in ``signoff/pending``.
   * - record
     - The run was made without ``--record``.
     - The next whole run records its figures.

Figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die and core
     - 2,870 x 2,210 um (6.34 mm2), core 2,849.76 x 2,188.62 um
   * - Placed cells and cell area
     - 148,178, 2,065,674 um2, with 821,070 um2 of macros
   * - Utilization
     - 46.3% by sign-off's basis (keep-out counted as core)
   * - Wire length and vias
     - 10,498,248 um, 1,085,103
   * - Power in the workload run
     - 70.9 mW, 24.5 mW of it in the clock network
   * - Static IR drop
     - 1.45% (17.4 mV), fed at the straps' assumed crossings
   * - DRC, LVS, antennas, routing
     - clean

The project's own checks on the same layout: the TopMetal2 check passes and rejects its bad case, and the scan shift simulation passes through all eight chains of 1,416 flip-flops. Its bad case first stopped early, because the case did not follow the chain through hold delay cells; after the fix of ``6298f1c`` it is rejected as intended. The clock tree check fails as above and rejects its bad case.
