Due compare in the queue, and the pass rule's cost
==================================================

These two runs judge, at detailed placement and global route, why run ``routed-seventeenth`` (``95aa3f7``) placed 0.8 ns worse than ``routed-fifteenth`` (``0c89842``). Each is a clean clone of ``95aa3f7`` with one change, taken through ``make global_route NUM_CORES=7``, both side by side on one machine.

- ``placed-due-compare`` applies ``runs/placed_due_compare.diff`` (against ``95aa3f7``). The ring writer's walk lets a running revolution's new record pass previous records that can only close when the record's angle lies below the expiry bound (``8b819bb``). The bank compared the queue's head register with its registered bound in front of the walk. The change makes the queue compare each record that can become a head in the next cycle (the stored records and this cycle's pushes) with the next bound, picks the result by the pop count as it picks the head, and hands the bank a registered flag. It is an exact retiming. A copy of the bench with an assertion that the flag equals the old compare in every cycle passed all 15 runs, and sign-off's bench passes 15 of 15.
- ``placed-no-pass`` leaves the rule of ``8b819bb`` out (the due flag held at 0), to measure what the rule costs. It breaks the bench step that the rule mends, so it is a measurement only.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells at floorplan
     - Detailed placement
     - Clock tree
     - Global route, overflow 0
   * - ``routed-fifteenth`` (``0c89842``)
     -
     - -0.877 ns, TNS -456 ns
     -
     - -1.854 ns, TNS -2,155 ns
   * - ``routed-seventeenth`` (``95aa3f7``)
     - 1,567,359 um2
     - -1.70 ns, TNS -1,452 ns
     - -2.141 ns, TNS -2,216 ns
     - -2.501 ns, TNS -3,439 ns
   * - ``placed-due-compare``
     - 1,577,712 um2
     - -1.64 ns, TNS -1,216 ns
     - -2.287 ns, TNS -1,705 ns
     - -2.262 ns, TNS -2,621 ns
   * - ``placed-no-pass``
     - 1,567,631 um2
     - -1.22 ns, TNS -417 ns
     - -2.226 ns, TNS -872 ns
     - -2.658 ns, TNS -1,932 ns

The pass rule accounts for most of the TNS that ``routed-seventeenth`` lost: without it the global route reads -1,932 ns against -3,439 ns, near ``routed-fifteenth``'s -2,155 ns. Its logic costs no area (272 um2 at the floorplan). The worst slack does not follow the TNS. Without the rule it reads -2.658 ns at global route, 0.8 ns worse than ``routed-fifteenth``, so the single registered window update of ``08553ff`` or the spread between placements also costs the worst paths. A placement of equal logic has moved by 0.36 ns before, which bounds what one run of each can tell.

The due compare in the queue takes 818 ns of TNS and 0.24 ns of WNS off at global route, and about half of the rule's cost stays. It adds 10,353 um2 of cells at the floorplan, while CI's placement of ``95aa3f7`` is 141 um2 inside the floorplan check's window, so it is not in the RTL.

Not checked: the routed slack of any of these, the mutant and coverage checks on the changed RTL, and CI's placement area of ``placed-due-compare``.
