Trial synthesis
===============

The first synthesis of the full design at 7 taps (``make synth``, ORFS with the slang front end, hierarchical, ``ABC_AREA = 1``) gave 117,092 cells, against the hand-off sheet's estimate of 32,000 placed cells and the plan's 40,000.

.. list-table:: Cells by unit, ABC buffers left out
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Plan's estimate
   * - ``u_ring_merge``
     - 85,325
     - 1,601,652
     - 11,000
   * - ``u_matched_filter``
     - 21,104
     - 261,344
     - 16,000
   * - ``u_event_path``
     - 3,741
     - 293,118 (with the three macros)
     - 2,500
   * - ``u_peak_finder``
     - 3,061
     - 39,588
     - 2,500
   * - ``u_capture``
     - 2,553
     - 41,174
     - 2,500
   * - ``u_registers``
     - 700
     - 11,382
     - 2,000
   * - ``u_compaction``
     - 567
     - 8,974
     - 1,200
   * - total
     - 117,092
     - 2,258,142
     - 40,000

The filter is a third over its estimate because IHP has no full-adder cell and each of the 32 pre-added pairs is multiplied in gates. ``TAPS`` was therefore set to 5, the value nearest the hand-off sheet's estimate, which a unit-level synthesis puts at 15,443 cells for the filter. The latency becomes 10 cycles.

The ring merge is almost eight times its estimate. It duplicates the reader, writer and retire path for each window bank and holds about 6,300 flip-flops, and its control decisions chain across blocks in one cycle, so a synthesis estimate puts it 22 ns over the period. It is being restructured. Until then the design cannot meet 46% utilization in the plan's outline, and the trial floorplan was grown to a core of 2,990 by 2,300 um.
