Seventeenth run, the new-record repairs with the filter's area cut
=================================================================

This run lays out the RTL of ``95aa3f7``: the queue of ``888c027``, the stretch cut of ``eb7fa83``, both rules by which new records pass previous records that can only close (``0c89842``, ``8b819bb``), one registered window update for both banks (``08553ff``) and the filter's area cut, with the tree stage of ``29286ca``. It is one ``make signoff NUM_CORES=10`` in a clean clone of ``95aa3f7``. Synthesis through global placement were taken from a placement of the same commit at 12 threads, whose stages have the same inputs. The run was stopped when detailed routing began, because global route read -2.501 ns, 0.65 ns worse than ``routed-fifteenth`` at the same stage, and no layout from there could meet the -1.048 ns that the repairs must keep.

.. image:: routed_seventeenth.png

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
     - 1,058 s
   * - detailed placement
     - -1.70 ns
     - -1,452 ns
     -
     - 118 s
   * - clock tree
     - -2.141 ns
     - -2,216 ns
     - +0.030 ns
     - 614 s
   * - global route, overflow 0
     - -2.501 ns
     - -3,439 ns
     - +0.029 ns
     - 532 s

Synthesis gave 216,044 cells, against 217,045 for ``routed-fifteenth``. The tree builder copied no clock gate in this run, so the tree stage's fix of ``29286ca`` was not exercised. The tree's mean register arrival was 2.676 ns at the slow corner, and every SRAM lead was 0.605 to 0.707 ns.

What placed worse
-----------------

``make setup-paths`` on both detailed placements (placement parasitics, ideal clocks) groups the failing paths by register group. The same groups lead in both, the ring writer's walk into the close stage, the queue's head registers and the ring port write data, and their logic depth is unchanged, but in this run their repeaters take about 0.9 ns more and their ends lie further apart:

.. list-table::
   :header-rows: 1

   * - Group
     - Run
     - Worst
     - TNS
     - Own levels
     - Repeaters
     - Distance
   * - bank 0 ``column_valid_q`` to its close stage
     - ``routed-fifteenth``
     - -0.775 ns
     - -21.7 ns
     - 19.5
     - 2.97 ns
     - 849 um
   * -
     - ``routed-seventeenth``
     - -1.493 ns
     - -115.5 ns
     - 17.3
     - 3.84 ns
     - 1,078 um
   * - bank 0 ``column_valid_q`` to the queue's head
     - ``routed-fifteenth``
     - -0.748 ns
     - -16.5 ns
     - 18.9
     - 3.21 ns
     - 967 um
   * -
     - ``routed-seventeenth``
     - -1.441 ns
     - -48.5 ns
     - 18.6
     - 4.36 ns
     - 763 um

One group is new. Paths from ``column_reach``, the merge's register of the column's reach, with which synthesis merged both banks' copies of it (``column_high_q``), reach the queue's head registers over 21 own levels at -1.696 ns, the worst endpoint. No path of that group fails in ``routed-fifteenth``. In all, 2,768 endpoints fail at detailed placement against 1,636, and 2,727 of them lie inside the ring merge.

Not checked
-----------

Nothing after global route ran: no detailed routing, skew stage, ECO, views, sign-off run or own checks on this layout.
