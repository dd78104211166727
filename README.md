# ILION-SED

ILION-SED is the darkfield scattering event detector of an unpatterned-wafer inspection ASIC. It takes eight photomultiplier lanes of 12-bit samples per cycle, removes a running baseline, filters each lane along track, finds local maxima, follows each cluster from one revolution of the wafer to the next in two SRAM record rings, and sends one 64-bit event per closed cluster on an AXI4-Stream. Registers are on AXI4-Lite. The block is hardened flat on IHP SG13G2 at 120 MHz with seven SRAM macros.

<img src="doc/layout.png" alt="Final layout" width="360">

The picture is the final layout of run `routed-fifth`, which release 1.0 hands off, drawn without fill (`make final-image`): the keep-out in the south-west corner, the filter lanes to the west above it, the ring merge filling the middle up to the mouths of the track SRAM channels, the track SRAM pairs and the event FIFO pair on the east edge, and the size table beside the keep-out. The vertical lines are the TopMetal1 supply straps.

**The design is not signed off.** Release 1.0 hands off the layout of run `routed-fifth` (`runs/routed_fifth.rst`), built by `make signoff` from commit `9ea9614`. Its sign-off run ended in `SIGNOFF FAIL`: setup at the slow corner misses by 1.636 ns in the ring merge, and the clock tree misses the plan's spread and insertion delay targets. DRC, LVS, antennas, routing, IR drop, the electrical limits and the clock slew pass, and hold is met in both modes at every corner. Run `routed-sixth` took the second clock tree of `4608bfe` to a final layout at -1.391 ns, with the clock insertion delay and SRAM leads inside the plan, and sign-off's checks, run in parts, pass on it apart from setup, DRC and LVS included. It is not the release, since it was not taken through one `make signoff` and its views were not built (`runs/routed_sixth.rst`).

## Targets

Measured figures come from the sign-off run of `routed-fifth` (flow of `9ea9614`, RTL of `fd95532`) unless a row names another run.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock, slow corner | 8.333 ns | WNS -1.636 ns, TNS -1,048 ns, 2,115 of 26,859 endpoints (sign-off) | `routed-fifth`, `9ea9614` |
| | | before: WNS -2.074 ns, TNS -2,995 ns, 3,365 endpoints (sign-off of the frozen RTL) | `routed-third`, `9f2ef3b` |
| | | after: WNS -1.391 ns, TNS -739 ns, 1,730 endpoints with the second clock tree (sign-off's checks in parts, not released) | `routed-sixth`, `4608bfe` |
| Core clock, typical and fast corners | 8.333 ns | WNS +1.797 ns and +2.731 ns | `routed-fifth`, `9ea9614` |
| Hold at the slow and fast corners | met | met in `func` and `shift` at every corner, worst +0.010 ns at the fast corner (sign-off) | `routed-fifth`, `9ea9614` |
| Throughput | 1000 columns per 1,000 cycles | 1000 (sign-off's bench figure) | `routed-fifth`, `9ea9614` |
| Column-to-candidate latency | at most 13 cycles | 10 cycles at 5 taps, with up to half the columns blank | latency check, `9ea9614` |
| Utilization at RTL freeze | 46% | 46.2% by the plan's definition at the freeze; 48.1% with the merge cuts (placed, `ci-merge-cuts`) in a core of 2,915 x 2,240 um | `routed-third`, `9f2ef3b`; `routed-fifth` |
| Planned size | 186,000 cells, twice the frozen RTL's 93,000 logic cells (the hand-off sheet's estimate was 32,000) | 199,967 cells after synthesis by sign-off's count, within its limit of 1.5 times the plan; 95,244 logic cells by the unit report | `routed-fifth`, `9ea9614` |
| Setup and hold uncertainty | 250 ps and 50 ps | in both SDCs | `flow/sdc` |
| Port budgets | 3.3 ns samples, 3.8 ns stream, 8.3 ns registers | sign-off's `sdc`, `constrained` and `exceptions` pass | `routed-fifth`, `9ea9614` |
| SRAM read data load | at most the macro's 64 fF | 11.4 fF at most (sign-off's `electrical` passes) | `routed-fifth`, `9ea9614` |
| Clock slew | at most 150 ps at the typical corner | every clock pin within it (sign-off's `clocks` passes); worst register clock pin 114.4 ps at the slow corner (own check) | `routed-fifth`, `9ea9614` |
| SRAM clock lead | 0.5 to 0.8 ns ahead of the register mean, slow corner | 0.585 to 0.697 ns at ten pins; ring B's odd bank 0.837 ns | `routed-fifth`, own clock tree check |
| | | 0.511 to 0.727 ns at every pin, with the second clock tree | `routed-sixth`, `4608bfe`, own clock tree check |
| Clock tree, slow corner (the plan's targets) | register spread at most 0.5 ns, mean insertion delay at most 2.5 ns | spread 0.605 ns, mean insertion delay 3.145 ns (extracted) | `routed-fifth`, own clock tree check |
| | | spread 0.581 ns, mean insertion delay 2.435 ns (extracted) with the second tree | `routed-sixth`, `4608bfe`, own clock tree check |
| Static IR drop | 3% per rail | 0.27% (3.3 mV) on VDD and 0.07% on VSS, fed where the chip's TopMetal2 straps are taken to cross | `routed-fifth`, `9ea9614` |
| Global-route overflow before detailed routing | zero | zero | `routed-fifth`, `9ea9614` |
| DRC and LVS | clean, no waiver | clean, LVS 12 of 12 items | `routed-fifth`, `9ea9614` |

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and the review table (`doc/design_review.rst`), with every finding of the first two reviews covered by a bench run that passes. Of the third review's cases, R-7 is fixed in the RTL (`09c01c2`), R-8 to R-12 are settled by the specification, and R-7 to R-11 are directed steps of the bench: R-8 in run `dr6` (the loss at 60 stopped columns against `CANDIDATE_LOST` and the model), R-9 in `dr4`, R-10 in `dr3` and R-11 in `dr1`, each seen to fail on a wrong expected count.
- The full-size RTL of every unit at 5 taps, the reference model and the self-checking bench of twelve runs. Sign-off's design, bench, coverage (100% of lines, 99.8% of branches) and mutant checks pass, and CI runs them. The mutant check catches 29 of 30 mutants in the general draw and 18 of 20 in control logic.
- RTL freeze and its outline (below), with one change since, the merge cuts of `fd95532`.
- Constraints for the `func` and `shift` modes, and the flow from synthesis to GDS and the hand-off views, with eight scan chains.
- A routed layout of the RTL with the merge cuts and its whole sign-off run with `--record` (`routed-fifth`, `runs/signoff.csv`): `SIGNOFF FAIL` with 25 checks passed, among them drc, lvs, antenna, routing, grid, ir, equiv, gatesim, crossings, coverage, mutants and power. Setup improved from -2.074 to -1.636 ns and the TNS to a third against `routed-third`.
- The SRAM read data loads (placed read registers, `432915f`) and the clock slew at the typical corner (`5c51997`), both failing in `routed-third`, pass sign-off in `routed-fifth`.
- The failures of `routed-third` read from its database (`runs/routed_third_paths.rst`, `scripts/report_setup_paths.tcl`), and the placement and global-route wire estimate calibrated against its extraction (`runs/wire_calibration.rst`).
- The hand-off views and the integration notes (`doc/integration.rst`), built by `make views` from the final database of `routed-fifth`, and release 1.0 (below).
- The abstract and the keep-out: the rows start 1.44 um clear of the keep-out and the GDS boundary leaves it out (`0b44602`). In `make signoff` of `routed-fifth` the abstract check still failed, on the L-shaped boundary shape, because it tested each shape's box. Fixed to test the shape itself (`35343cf`), it passes on the views of `routed-fifth` (run by hand) and rejects its bad cases and the cell wells of `routed-third`.
- The project's own checks, each seen to fail on its bad case: latency, four-state, undriven wires, floorplan, TopMetal2, clock tree, scan shift, abstract and views.
- CI time: the placement repair stage took 26 to 28 minutes since the calibrated estimate, because `repair_design` estimated the 13,297-pin scan enable net again at every register that it resized. The scan enable is now split by region first (`3c8e0e5`), and the stage takes 11 minutes at 14 threads on the same netlist with the same repair results.

Open:
- Setup at the slow corner: -1.636 ns in the release layout (`routed-fifth`) and -1.391 ns (TNS -739 ns) in `routed-sixth` with the second clock tree, whose checks were run in parts and not as one `make signoff`. The failing paths run into the window banks' retired records from the registered reduction `apply_sum`, the banks' `retired_source_q` and their entries: about 30 levels over 800 to 1,000 um, so what is left is logic depth and distance and no longer clock skew (-0.15 ns mean on the worst group, against -0.42 ns in `routed-fifth`). The attempts so far: the calibrated estimate, placed read registers and the removal of repair buffer chains (`routed-fourth`); six merge cuts with narrow gated clock roots (`routed-fifth`); deferring the update into the retired records, which removed these paths at placement but placed at -1.957 ns and 49.4% utilization, over the floorplan's window (`placed-forward-cut`, not in the RTL); ECO sizing on every failing endpoint, which recovered 3% of the TNS (`eco-repair-tns`); and the second clock tree (`routed-sixth`).
- Clock tree: with the second tree (`routed-sixth`) the mean insertion delay is 2.435 ns and every SRAM clock pin leads the register mean by 0.511 to 0.727 ns, inside the plan. The register spread is 0.581 ns against 0.5 ns. The tree stage's estimate gave 0.412 ns for this tree, so the estimate reads it 0.17 ns low, which has not been traced.
- CI takes 1,918 s at `2b17075` (`bash .ci/run` on a clean clone, with a routing run beside it), against 2,676 s at `39e186c`. That is still over the aim of 20 minutes: the flow to detailed placement (synthesis 8 minutes, global placement 9, repair 10, detailed placement 2) is the longest of the three parts that run side by side.
- Mutants: the survivors left are believed unreachable from the ports: the track count's saturation at 15, the first swap after reset, and the seam pool's busy flag. The bench's R-11 step checks the counts that the specification states but does not see the window's read yield: with the yield term taken out of the RTL, the bench still passes.

## Release 1.0

Release 1.0 is the block as commit `9ea9614` builds it: the RTL of `fd95532` (the frozen RTL with the six merge cuts) and the flow of `9ea9614`. Its release run is `routed-fifth`: CI's clean clone of `fd95532` took the flow to detailed placement at 8 threads, and the same clone, moved to `9ea9614`, ran `make signoff` from the clock tree at 14 threads and from the ECO at 10. A stage runs again only when the content of its inputs changes, and `9ea9614` left the inputs of synthesis to placement as they were at `fd95532`. The placement of this flow came out the same at 4 and 8 threads, and that of `3c8e0e5` at 3 and 14, so the result is taken to be that of one `make signoff` of `9ea9614` from a clean checkout, which was not run as such.

The run ended in `SIGNOFF FAIL` (figures in the targets table, `runs/routed_fifth.rst` and `runs/signoff.csv`), so `signoff run --release` was not run, and the block is not signed off. What is open is listed above and in `signoff/pending`: setup at the slow corner (-1.636 ns) and the clock tree targets.

`make views` in the release run built the hand-off views from its final database, and `make check-views` read them back as the chip reads them:

| View | Files | Read back |
|---|---|---|
| Layout | `ilion_sed.gds`, with the kit's cell and SRAM layouts merged | by KLayout, against the abstract (pins, keep-out) |
| Abstract | `ilion_sed.lef`, 314 pins, the L-shaped outline as `OVERLAP`, obstructions on Metal1 to Metal5 and TopMetal1 | by OpenROAD with the models, and against the GDS by the abstract check |
| Timing models | `ilion_sed_slow.lib`, `ilion_sed_fast.lib`, one session per corner | by OpenROAD, each model against the block at the port budgets (below) |
| Netlist | `ilion_sed.v` | the file that sign-off's LVS and gate-level simulation read |
| Parasitics | `ilion_sed_slow.spef`, `ilion_sed_fast.spef`, extracted as sign-off extracts | by OpenROAD in the model comparison and the constraint check |
| Constraints | `ilion_sed_func.sdc`, `ilion_sed_shift.sdc`, standing alone | by OpenROAD without warnings, the same 36 slacks as the originals in each mode |

In the release run the abstract check failed on the boundary shape, whose box covers the keep-out. With the check corrected (`35343cf`) the same views pass, run by hand. The views are build output, built again by `make views` and not kept in the repository. Compared with the block's own timing at the same budgets, the models are optimistic by up to 0.51 ns in input hold and 0.43 ns in input setup at the slow corner, and pessimistic by up to 0.16 ns in output hold (`doc/integration.rst` gives the table and the margins to keep at the top).

Main has moved on since the release: the second clock tree (`4608bfe`), the faster placement repair (`3c8e0e5`) and the corrected abstract check (`35343cf`). `make views` at a later commit builds a different layout.

## RTL freeze

The RTL was frozen at the RTL of `6148b19`, and the outline at `8dbd3d6`: a core of 2,915 x 2,240 um and a die of 2,935 x 2,260 um (`die_area_um2` 6,633,100), for 46.2% utilization by the plan's definition after placement in run `routed-third`. Sign-off's own basis, which counts the keep-out as core, reads 43.8% on the final layout. An RTL change after the freeze needs a reason from a report, a review or a failing test, and its commit names it. Coverage and the mutant check run in CI from the freeze on (`make test`).

One change has been made since: six register cuts in the ring merge (`fd95532`), each at a register group of the routed setup report of `routed-third` (`runs/routed_third_paths.rst`). Every register keeps its value at every edge and the latency is unchanged. At placement it halves the setup TNS (-675 against -1,483 ns) and leaves the worst slack at -1.18 ns, now in the matched filter (`runs/placed_merge_cuts.rst`, 48.0% utilization). Run `routed-fifth` routed it, and its sign-off figures are those of the targets table. A second cut, deferring the update into the retired records, was tried and left out (`runs/placed_forward_cut.rst`).

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | what CI runs: sign-off's lock, design, bench, coverage and mutant checks, the own checks with their bad cases, and, side by side with them, the flow through detailed placement with the early sign-off |
| `make placed` | synthesis through detailed placement, each stage redone only when its inputs change |
| `make layout` | the back end through GDS |
| `make views` | GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC (`doc/integration.rst` tells the chip team how to use them) |
| `make check-views` | the views read back: abstract against the GDS, hand-off SDC against the originals, each model against the block |
| `make final-image` | the picture of the final layout, without fill, in `build/flow/reports/final_layout.png` |
| `make power-sources` | the IR-drop feed points of the final layout, written into `signoff/ilion_sed.power.toml` |
| `make signoff` | everything from a clean checkout to GDS and the views, then the whole sign-off run and the own checks on the final layout (several hours) |

Build output goes to `build/`, which is not committed.

| Folder | Content |
|---|---|
| `rtl/` | the design, one module per file, top `ilion_sed` |
| `tb/` | the reference model and the bench |
| `flow/` | settings, constraints by mode, and the stage scripts |
| `scripts/` | the project's own checks |
| `tests/` | own benches and the bad cases of the checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
