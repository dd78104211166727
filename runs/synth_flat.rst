Flat synthesis for size
=======================

At the RTL of ``e6a5df0`` the size check counted 108,393 logic cells after synthesis, buffers and ties aside, against the bar of 96,000. The synthesis was hierarchical with ABC's delay script (``ABC_AREA = 1``). Eight synthesis settings were measured with ``signoff run --only size`` on the synthesized netlist, and six of them were placed with ``make placed`` at 2 threads. Each ran in a scratch clone of ``fa60eba``.

.. list-table:: Synthesis settings at the RTL of ``e6a5df0``
   :header-rows: 1

   * - Setting
     - Logic cells
     - Cell area (um2)
     - Flip-flops
     - Placed WNS / TNS (ns)
   * - hierarchical, ``ABC_AREA = 1`` (before)
     - 108,393
     - 1,409,318
     - 11,419
     - -1.791 / -1,404
   * - hierarchical, ``ABC_AREA = 0``
     - 96,956
     - 1,443,621
     - 11,419
     - -3.006 / -2,465
   * - flat, ``ABC_AREA = 1``
     - 103,792
     - 1,360,110
     - 11,317
     - -1.824 / -1,622
   * - flat, ``ABC_AREA = 0``
     - 89,389
     - 1,348,598
     - 11,317
     - -1.796 / -1,568
   * - hierarchical, ``SYNTH_OPT_HIER = 1``
     - 108,022
     - 1,407,535
     - 11,369
     - not placed
   * - hierarchical, ``SYNTH_MINIMUM_KEEP_SIZE = 2000``, ``ABC_AREA = 0``
     - 93,665
     - 1,407,160
     - 11,375
     - -4.855 / -3,600
   * - flat, ``ABC_AREA = 0``, Booth multipliers
     - 92,779
     - 1,382,728
     - 11,317
     - not placed
   * - flat, ``ABC_AREA = 0``, seam pool order bits halved (after)
     - 89,022
     - 1,340,029
     - 11,261
     - -1.758 / -1,094

Kept hierarchical, the stock script loses over a nanosecond, because the worst paths run from one window bank through the other into the queue and ABC cannot restructure them across the module boundaries. Flat, the stock script maps the same paths as well as the delay script did and takes 19,000 fewer cells. Flat synthesis also merges 102 equal registers across units: copies of coefficient bits that no tap reads at ``TAPS = 5``, tolerance bits that are always zero, and the release stages of the divider's reset synchronizer, whose output nothing reads.

The seam pool change stores only one bit of each pair of its order matrix, since both bits of a pair always load together with opposite values, and clears the closed flag on the way into an entry, where it is always zero. Every bench log is identical before and after, over the twelve runs and 24 more runs at other seeds. Placed TNS moves by several hundred nanoseconds between netlists that differ by a few hundred cells, so its change here is noise.

What changed in the flow: ``SYNTH_HIERARCHICAL = 0`` and ``ABC_AREA = 0``. Flat names separate levels with a dot, so both SDC files and the clock tree script find the divider's gate by the pattern ``u_clock_divider*``. ``check-design`` in both modes, ``check-floorplan`` (eight chains of 1,407 to 1,408 flip-flops) and sign-off's ``design`` and ``gatesim`` checks on the synthesized netlist pass with the new settings. The netlist holds about 97,000 ABC buffers, which the floorplan stage removes. Equivalence, structure and crossings need a final layout and were not run on it.
