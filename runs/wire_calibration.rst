Wire estimate calibrated on routed-third
========================================

Run ``routed-third`` (commit ``9f2ef3b``) read setup at -0.834 ns after placement and -1.662 ns after global route, and sign-off read -2.074 ns on the extracted layout. Part of that gap is the netlist changing between stages, and part is the wire estimate. To separate the two, the final database of that run was timed at the slow corner under three kinds of parasitics: ``estimate_parasitics -placement``, ``estimate_parasitics -global_routing`` after a fresh ``global_route`` on a copy (same layer adjustments as the flow, without ``pin_access``), and sign-off's own SPEF. The SDC and libraries were sign-off's, and the SPEF run reproduced sign-off's figure::

    calib: spef setup WNS -2.074 ns TNS -2995.351 ns
    calib: placement_stock setup WNS -1.138 ns TNS -574.040 ns
    calib: global_routing_stock setup WNS -1.694 ns TNS -1769.005 ns

So on the same netlist the platform's wire values alone made placement 0.94 ns and global route 0.38 ns optimistic.

Cause
-----

For each of the 125,926 nets the routed length by layer and the vias were read from the final DEF, and the total resistance and capacitance from sign-off's SPEF (slow corner, capacitance scaled by 1.12). A least-squares fit over the 121,642 routed signal nets gives each layer's resistance and capacitance per um and each via's resistance. The fit leaves an rms residual of 0.8 ohm and 4.9 fF per net.

.. list-table:: Signal wire by layer, slow corner
   :header-rows: 1

   * - Layer
     - Share of wire
     - Extracted fF/um
     - Platform fF/um
     - Extracted ohm/um
     - Platform ohm/um
   * - Metal1
     - 0.8%
     - 0.108
     - 0.000
     - 0.685
     - 8.55
   * - Metal2
     - 22.4%
     - 0.154
     - 0.169
     - 0.440
     - 2.54
   * - Metal3
     - 38.6%
     - 0.204
     - 0.183
     - 0.441
     - 1.54
   * - Metal4
     - 19.7%
     - 0.198
     - 0.166
     - 0.437
     - 0.63
   * - Metal5
     - 18.6%
     - 0.211
     - 0.086
     - 0.439
     - 0.68
   * - each via
     -
     - 0.180 fF
     -
     - 20.1 ohm
     - 2.0 ohm

The extracted capacitance includes the slow corner's 1.12. The per-layer resistance is the extraction rules' value (0.00044 kohm/um at 0.2 um width), and the via resistance is the RESISTANCE of each via in the technology LEF. Vias dominate a net's resistance here (8.2 vias and 164 ohm per signal net on average, against 33 ohm of wire). Clock nets gave the same resistances and 0.150 to 0.226 fF/um on Metal2 to Metal5.

Routed signal wire is 4% longer than the placement estimate's Steiner tree (8.96 m against 8.62 m), with no trend over net length. Clock wire came out 9% shorter than its estimate. Global route's guides were 3% shorter than the routed wire in all, and up to 8% shorter on one layer (Metal4).

.. list-table:: Totals over all routed nets
   :header-rows: 1

   * - Parasitics
     - Signal C (pF)
     - Clock C (pF)
     - Signal R (kohm)
   * - extracted, slow corner
     - 1,862
     - 132
     - 24,024
   * - placement estimate, platform values
     - 1,492
     - 106
     - 18,717
   * - placement estimate, project values
     - 1,974
     - 140
     - 21,481
   * - global-route estimate, platform values
     - 1,610
     - 122
     - 20,021
   * - global-route estimate, project values
     - 2,195
     - 158
     - 27,094

Both estimates were short of capacitance, the placement one by 20% and the global-route one by 14%. Most of the global-route shortfall is on Metal5, where the platform gives half the extracted value.

Fix
---

``flow/scripts/wire_rc.tcl`` replaces the platform's file in every stage and in the clock tree check. It takes the rules' resistance, the LEF's via resistance and the fitted capacitance at nominal, and scales capacitance at each corner by ``RC_SCALE_SLOW`` or ``RC_SCALE_FAST``, as the extraction does. The placement values are the extracted totals over the Steiner length. With these alone (total capacitance matched) setup still read optimistic::

    calib: placement_cal1 setup WNS -1.731 ns TNS -2497.604 ns
    calib: global_routing_cal1 setup WNS -1.836 ns TNS -1923.776 ns

On the worst extracted path the last gate (``_271674_``, an ``sg13g2_a21oi_1``) drives 334 um of mostly Metal4 wire, 39% longer than its Steiner tree, that extracts at 83.5 fF, 48 fF of it coupling, where the estimate gave 55 fF. Capacitance scaled by 1.10 put placement at -2.058 ns and global route at -2.193 ns. The file uses 1.06:

.. list-table:: Setup at the slow corner, same routed netlist
   :header-rows: 1

   * - Parasitics
     - WNS (ns)
     - TNS (ns)
     - Against extracted WNS (ns)
   * - placement estimate, platform values
     - -1.138
     - -574
     - +0.936
   * - placement estimate, project values
     - -1.939
     - -3,243
     - +0.135
   * - global-route estimate, platform values
     - -1.694
     - -1,769
     - +0.380
   * - global-route estimate, project values
     - -2.045
     - -2,549
     - +0.029
   * - extracted
     - -2.074
     - -2,995
     -

Single endpoints still differ more than the worst slack does. Over the 100 worst extracted endpoints the estimate minus the extracted slack was as follows.

.. list-table:: Endpoint slack error over the 100 worst extracted endpoints (ns)
   :header-rows: 1

   * - Estimate
     - Mean
     - 90th percentile
     - Largest
   * - placement, platform values
     - +1.307
     - +1.460
     - +1.535
   * - placement, project values
     - +0.311
     - +0.434
     - +0.477
   * - global route, platform values
     - +0.895
     - +1.042
     - +1.221
   * - global route, project values
     - +0.270
     - +0.652
     - +1.261

``SETUP_SLACK_MARGIN`` is set to 0.3 ns from the placement mean. The plan gives the reasoning.

Hold at the fast corner reads better with more capacitance, since the data arrives later. Sign-off read 0.014 ns of hold slack, the placement estimate 0.004 ns with the platform's values and 0.030 ns with the project's. Over the 100 worst extracted hold endpoints the project's values read 0.058 ns optimistic on average (0.110 at the 90th percentile), more than ``HOLD_SLACK_MARGIN`` of 0.03 ns. The ECO repairs hold on extracted wires, so this affects only how much hold repair is left to it.

The flow's extraction (``flow/scripts/extract.tcl`` in the ECO, and the final stage) wrote the same SPEF as sign-off, byte for byte apart from the date line and a final newline. Sign-off sets the LEF's resistances on the cut layers first, and the flow's databases carry 2 ohm there, which the platform's file wrote. The extractor takes via resistance from each via's own definition (20 ohm), not from the cut layer, so both give 20.1 ohm per via and the flow's extraction needs no change.

Not checked
-----------

- The values were fitted and tested on one database. No flow run has been made with them, so their effect on placement repair, run time and cell area is unknown.
- The global-route estimate was made from a fresh route of the final database, without ``pin_access``. Reading back the route gave 48 warnings of a missing route to a hold buffer's output (EST-0026).
- The timing sessions loaded one corner, as sign-off does. With both corners loaded, as in the flow, the placement estimate gave the same WNS and a TNS of -3,259 ns. Nothing else was compared in that setting.
- Hold was compared at placement only. The global-route estimate was not timed at the fast corner.
