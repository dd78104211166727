Thirteenth run, the new-record queue and the stretch cut, to global route
=========================================================================

This run lays out the RTL of ``6b1745d``: the new-record queue in which each window bank takes its own records (``888c027``), the window loss stretches folded from registers (``eb7fa83``), and the placement regions that put the queue's per-bank heads, counts and positions beside the banks. It is one ``make signoff NUM_CORES=12`` in a clean clone of ``6b1745d``, stopped after global route, because the worst path of ``routed-twelfth`` got an RTL change of its own (``4a51065``) and the next run carries it (``routed-fourteenth``). No picture is kept, since the run did not reach a routed layout.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - ``routed-twelfth``
   * - placement repair, setup WNS
     - -0.63 ns (1,158 s)
     - -0.77 ns (1,147 s)
   * - global route, setup WNS and TNS, slow corner
     - -1.919 ns, -1,976 ns, 3,223 endpoints
     - -1.930 ns, -2,183 ns, 3,617 endpoints
   * - global route, hold WNS, fast corner
     - +0.016 ns
     - +0.029 ns
   * - global route, overflow
     - 0
     - 0
   * - CI's legalized global placement, utilization
     - 48.9% (``12ff404``, the same RTL)
     - 48.5% (``1fd1e04``)

Paths
-----

``make setup-paths`` on the global route database (``PATHS_PARASITICS=global_routing``) finds no window loss stretch group among the failing ones, where ``routed-twelfth`` had the stretch update at up to -1.25 ns and about 265 ns of TNS. The largest groups are now the retired records' source select into the retired records (-1.361 ns, 224 ns), the held-record select into the close stage (-1.706 ns, 155 ns), the registered reduction into the retired records (-1.592 ns, 152 ns), the held-record select into the ring port write data (-1.635 ns, 147 ns) and the registered reduction into the seam entries (-1.502 ns, 136 ns).

The queue's head registers still lead paths from the held records (-1.605 ns, 52 ns), because synthesis names them after the queue's outputs (``head_angle``, ``head_lane``) and the region pattern ``head_q*`` matched none of them: they stayed in the queue's own region. ``c3a7451`` matches them by those names.

What followed: ``4a51065`` loads the ring port write data registers in every cycle, which removes the clock gating check that was the worst path of ``routed-eleventh`` and ``routed-twelfth``, and ``c3a7451`` corrected the region pattern. With the head registers beside the banks, their next state comes from the queue's entries across the merge, and the first placement of ``routed-fourteenth`` stopped its repair at -2.04 ns (TNS -1,693 ns) on ``head_angle``, against -0.63 ns in this run. ``6abdcbf`` keeps the head registers in the queue's region again, as here, and ``routed-fourteenth`` was started again from global placement.
