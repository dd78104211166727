Each corner in a mode of its own
================================

A clean build of ``c26d37c`` at 8 threads ran to global route, and its clock tree and global route databases were timed with ``make check-corner-timing``. The clock tree and global route stages were then run again from the same placement with the scripts that give each corner a mode of its own, at 4 threads.

Cause
-----

The released stages read hold misses of about 1.2 ns on the ``s_axil_`` ports at both corners, where sign-off read those paths on the release layout at +0.16 and +0.38 ns. The stages left these ports out of hold repair on the belief that the slow corner's latency up to the divider reached the fast corner. The check times the global route database in the stages' session, with both corners in one mode, and then each corner alone::

    corner timing: slow axil_aclk_launch_latency   flow   0.9245  alone   2.1672  disagrees
    corner timing: fast axil_aclk_capture_latency  flow   2.3953  alone   1.0218  disagrees
    corner timing: slow s_axil_wdata_29_hold       flow  -1.2465  alone   0.1250  disagrees
    corner timing: slow s_axil_rdata_hold          flow  -0.3921  alone   0.4400  disagrees
    corner timing: fast s_axil_wdata_29_hold       flow  -0.7937  alone   0.0384  disagrees
    corner timing: fast s_axil_rdata_hold          flow  -1.2923  alone   0.1360  disagrees

The forwarded clock launches the inputs at the fast corner's latency at both corners, and it captures the outputs at the slow corner's latency at both corners. OpenROAD's timer keeps a generated clock's source latency in the mode and looks it up by edge and by early or late alone, as the symbols of the installed ``openroad`` show::

    sta::Genclks::Genclks(sta::Mode const*, sta::StaState*)
    sta::Genclks::insertionDelay(sta::Clock const*, sta::Pin const*, sta::RiseFall const*, sta::MinMax const*) const

With both corners in one mode, the early latency of ``clk_axil`` and ``axil_aclk`` is therefore the smaller of the two corners and the late latency the larger, at every corner. The slow corner takes the fast corner's early latency as well, which the old explanation missed. The paths between ``clk_core`` and ``clk_axil`` are affected too (``register_to_core_hold`` at the slow corner, +0.029 against +0.814 ns, and ``core_to_register_hold`` at the fast corner, +0.037 against +0.832 ns), so hold repair padded them. On a small netlist with a gated divider and a forwarded clock port, the paths inside the divided clock read the same in both sessions, because the clock reconvergence credit removes the shared part. So did every path with ideal clocks, as before the tree, where no source latency is computed. The stages up to placement therefore keep one mode for both corners.

Fix
---

The stages from the clock tree on (``cts.tcl``, ``global_route.tcl``, ``eco.tcl`` and ``final.tcl``) read the libraries without corners. ``read_constraints`` in ``setup.tcl`` then defines a scene for each corner in a mode of its own and reads the functional constraints into each mode, and ``propagate_clocks`` propagates the clocks in both. The false paths on the ``s_axil_`` ports before hold repair are gone from the clock tree, global route and ECO stages. Three behaviours of the timer's modes shaped ``read_constraints``:

- A mode that holds no clocks when the next scene is defined is never timed. On the small netlist its worst slack read ``1e+30`` and ``report_checks -scenes slow`` gave ``No paths found.``, so each scene is defined just before its constraints are read.
- A reference pin takes its arrival in the command scene. Read into the fast mode while the slow scene was the command scene, the sample inputs lost their reference, and the first clock tree run put 364 hold buffers on them, after which setup at the slow corner read -5.269 ns. With the line that sets the command scene taken out, the check fails on the clock tree database::

      corner timing: fast sample_inputs_hold         flow  -0.9471  alone   0.0073  disagrees
      corner timing: fast event_outputs_hold         flow   1.1453  alone   0.1909  disagrees

- ``set_scene`` fails (``invalid command name "set_scene_cmd"``), so the scene is chosen through ``sta::set_cmd_scene``.

The sign-off helper keeps one record of the input delays that it gave a reference pin, so ``read_constraints`` keeps one for each mode.

Results
-------

After the change, the check reads every figure in the stages' session as each corner alone reads it, on the global route database of both runs and on both clock tree databases. The stage reports read:

.. list-table::
   :header-rows: 1

   * - Figure
     - One mode (released scripts)
     - A mode per corner
   * - Clock tree, hold repair
     - 251 endpoints, 318 buffers, ``s_axil_`` left out
     - 121 endpoints, 119 buffers
   * - Clock tree, slow setup WNS and TNS (ns)
     - -1.624, -1,250.7
     - -1.624, -1,249.1
   * - Clock tree, hold WNS slow and fast (ns)
     - -1.128, -1.217
     - +0.081, +0.031
   * - Global route, hold repair
     - 187 endpoints, 184 buffers, ``s_axil_`` left out
     - 208 endpoints, 205 buffers
   * - Global route, slow setup WNS and TNS (ns)
     - -2.016, -2,569.6
     - -2.016, -2,571.9
   * - Global route, hold WNS slow and fast (ns)
     - -1.247, -1.292
     - +0.100, +0.023
   * - ``s_axil_wdata[29]`` hold slow and fast at global route, stage's session and each corner alone (ns)
     - -1.247, -0.794 against +0.125, +0.038
     - +0.125, +0.038 against +0.125, +0.038
   * - Worst ``s_axil_rdata`` hold slow and fast at global route, stage's session and each corner alone (ns)
     - -0.392, -1.292 against +0.440, +0.136
     - +0.440, +0.136 against +0.440, +0.136

The two stages placed 324 hold buffers in place of 502, since the padding of the false misses between the two clocks is gone. The clock tree itself, the SRAM clock leads and the setup repair came out the same. The two stages took about 15 and 14 minutes at 4 threads, against 11 and 15 minutes at 8 threads before. The port budgets of both runs count from the same reference register (``u_ring_merge.g_bank[0].u_bank.g_entry[3].u_flags.q[0]``) in every session. The sign-off helper looks at the arrivals of both modes when it chooses that register, so on another layout the stages could choose a different one from a session of one corner.

Not checked
-----------

Detailed route, fill, the skew stage, the ECO, the final stage and sign-off were not run with the change. The ECO and final stages read the constraints with ideal clocks first, then each corner's parasitics, then the constraints again. That order was run on the new global route database with parasitics written from its estimate, and it read the same slack as each corner alone (slow -1.675 ns setup and +0.085 ns hold, fast +2.742 ns and +0.020 ns). The skew stage times ``clk_core`` alone and keeps one mode. The hand-off constraint stage and ``make check-handoff-sdc`` still time both corners in one mode on purpose, to find one reference register for both. Their ``s_axil_`` figures carry the mix described above, but they compare like with like. ``setup.tcl`` is an input of every stage, so ``make`` runs the flow again from the floorplan. The stages before the tree read the libraries as before.

Both changes together
---------------------

``make global_route NUM_CORES=8`` of ``b850140`` in a clean clone (run ``flow-b850140``) ran the release RTL with the settled placement repair (``repair_settings.rst``) and a mode for each corner. The placement repeats that of ``repair-settings`` exactly (-0.887 ns, -504.97 ns). The clock tree stage reads setup -1.600 ns (TNS -1,020 ns) and hold +0.159 ns at the slow corner and +0.031 ns at the fast one. Global route reads setup -2.031 ns (TNS -2,359 ns) and hold +0.125 and +0.028 ns, with the register ports repaired like every other path. ``make check-corner-timing`` on its global route database::

    corner timing: slow max_worst                  flow  -2.0305  alone  -2.0305  agrees
    corner timing: slow min_worst                  flow   0.1250  alone   0.1250  agrees
    corner timing: slow axil_aclk_launch_latency   flow   2.1490  alone   2.1490  agrees
    corner timing: slow s_axil_wdata_29_hold       flow   0.1250  alone   0.1250  agrees
    corner timing: slow s_axil_rdata_hold          flow   0.4401  alone   0.4401  agrees
    corner timing: fast min_worst                  flow   0.0283  alone   0.0283  agrees
    corner timing: fast s_axil_wdata_29_hold       flow   0.0384  alone   0.0384  agrees
    corner timing: fast s_axil_rdata_hold          flow   0.1361  alone   0.1361  agrees
    corner timing: the flow's session reads every figure as the corners alone do

Stage times at 8 threads: synthesis 317 s, global placement 323 s, placement repair 877 s, detailed placement 112 s, clock tree 469 s, global route 552 s.
