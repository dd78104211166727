# ILION-SED

ILION-SED is the darkfield scattering event detector of an unpatterned-wafer inspection ASIC. It takes eight photomultiplier lanes of 12-bit samples per cycle, removes a running baseline, filters each lane along track, finds local maxima, follows each cluster from one revolution of the wafer to the next in two SRAM record rings, and sends one 64-bit event per closed cluster on an AXI4-Stream. Registers are on AXI4-Lite. The block is hardened flat on IHP SG13G2 at 120 MHz with seven SRAM macros.

<img src="doc/layout.png" alt="Routed design" width="360">

The picture is the routed layout of run `routed-third`, the frozen RTL: the keep-out in the south-west corner, the filter lanes to the west above it, the ring merge filling the middle up to the mouths of the track SRAM channels, the track SRAM pairs and the event FIFO pair on the east edge, and the size table beside the keep-out. The vertical lines are the TopMetal1 supply straps.

**The design is not signed off.** The last routed and signed-off layout is that of run `routed-third` (`runs/routed_third.rst`): clean in DRC, LVS, antennas, routing and IR drop, with hold met in both modes at every corner, but 2.074 ns short of the clock at the slow corner, six SRAM read data pins over the macro's 64 fF, and 16 seam pool clock pins with edges slower than 150 ps at the typical corner. The flow fixes that its reports called for ran in `routed-fourth` (`runs/routed_fourth.rst`). They reached global route with zero overflow, SRAM clock leads of 0.71 to 0.81 ns and short SRAM read wires, but setup stayed at -2.045 ns on the calibrated estimate, and detailed routing stopped converging at 71 violations on the root nets of gated clock trees. Run `routed-fifth` (`runs/routed_fifth.rst`) took the RTL with the merge cuts through the flow with those root nets narrowed: detailed routing came to zero violations, and the routed and extracted layout reads -1.714 ns and -1,060 ns at the slow corner before the ECO. That run stopped in its ECO, so it has no sign-off figures yet.

## Targets

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock, slow corner | 8.333 ns | routed and extracted: WNS -2.074 ns, TNS -2,995 ns, 3,365 of 25,277 endpoints (sign-off) | `routed-third`, `9f2ef3b` (RTL of `6148b19`) |
| | | global route, calibrated estimate: WNS -2.045 ns, TNS -3,975 ns; placed -1.162 ns | `routed-fourth`, `a9f3ae2` (RTL of `6148b19`) |
| | | routed and extracted before the ECO, RTL with the merge cuts: WNS -1.714 ns, TNS -1,060 ns, 2,105 endpoints (slow corner alone, sign-off's extraction method, own script) | `routed-fifth`, `9ea9614` (RTL of `fd95532`) |
| Throughput | 1000 columns per 1,000 cycles | 1000, with and without the merge cuts | bench `test=workload`, `6148b19` and `fd95532` |
| Column-to-candidate latency | at most 13 cycles | 10 cycles at 5 taps, with up to half the columns blank | latency check, `6148b19` and `fd95532` |
| Utilization at RTL freeze | 46% | 46.2% by the plan's definition after placement, in a core of 2,915 x 2,240 um | `routed-third`, `9f2ef3b`, floorplan check |
| Placed cells | planned size 186,000 cells, twice the frozen RTL's 93,000 logic cells (the hand-off sheet's estimate was 32,000) | 92,641 logic cells after synthesis (sign-off's count, flat synthesis); 95,244 with the merge cuts (unit report) | `routed-third`, `9f2ef3b`; `placed-merge-cuts` |
| Setup and hold uncertainty | 250 ps and 50 ps | in both SDCs | `flow/sdc` |
| Port budgets | 3.3 ns samples, 3.8 ns stream, 8.3 ns registers | sign-off's `sdc`, `constrained` and `exceptions` pass | `routed-third` |
| Hold at the slow and fast corners | met | met in `func` and `shift` at every corner (sign-off) | `routed-third` |
| SRAM clock lead | 0.5 to 0.8 ns ahead of the register mean | 0.592 to 1.027 ns at the slow corner after routing; seven of eleven pins lead by more than 0.8 ns (ring A 1.027 ns, size table 0.932 ns, event FIFO 0.862 ns) | `routed-third`, own clock tree check |
| | | 0.713 to 0.814 ns on the global-route estimate, six pins over 0.8 ns by at most 0.014 ns | `routed-fourth`, own clock tree check |
| Clock tree, slow corner (the plan's targets) | register spread at most 0.5 ns, mean insertion delay at most 2.5 ns | spread 0.793 ns, mean insertion delay 3.405 ns on the global-route estimate | `routed-fourth`, own clock tree check |
| Static IR drop | 3% per rail | 0.12% (1.4 mV) on VDD and 0.06% on VSS, fed where the chip's TopMetal2 straps are taken to cross | `routed-third` |
| Global-route overflow before detailed routing | zero | zero after 7 extra rounds | `routed-third` |
| DRC and LVS | clean, no waiver | clean: 862 KLayout rules with no marker, LVS 12 of 12 items | `routed-third` |

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and the review table (`doc/design_review.rst`), with every finding of the first two reviews covered by a bench run that passes. Of the third review's cases, R-7 is fixed in the RTL (`09c01c2`), R-8 to R-12 are settled by the specification, and R-7 to R-11 are directed steps of the bench: R-8 in run `dr6` (the loss at 60 stopped columns against `CANDIDATE_LOST` and the model), R-9 in `dr4`, R-10 in `dr3` and R-11 in `dr1`, each seen to fail on a wrong expected count.
- The full-size RTL of every unit at 5 taps, the reference model and the self-checking bench of twelve runs. Sign-off's design, bench, coverage (100% of lines, 99.8% of branches) and mutant checks pass on the RTL with and without the merge cuts, and CI runs them. The mutant check catches 29 of 30 mutants in the general draw and 18 of 20 in control logic.
- The block's size: 92,641 logic cells after synthesis with flat synthesis and ABC's current script (`runs/synth_flat.rst`), against a planned size of 186,000 cells. ABC's other script gave 106,822 cells and slower logic (`runs/placed_abc_delay.rst`).
- RTL freeze and its outline at 46.2% utilization (below).
- Constraints for the `func` and `shift` modes, and the flow from synthesis to GDS and the hand-off views, with eight scan chains.
- A routed GDS of the frozen RTL and a whole sign-off run in both modes with `--record` (`routed-third`, `runs/signoff.csv`), which ended in `SIGNOFF FAIL` with 25 checks passed, among them drc, lvs, antenna, routing, grid, ir, equiv, gatesim, crossings, coverage, mutants and power.
- The failures of `routed-third` read from its database: the failing endpoints by unit and register group, and the worst 50 paths split into logic, repeaters, wire and skew at placement, tree, global route and routing (`runs/routed_third_paths.rst`, `scripts/report_setup_paths.tcl`).
- The placement and global-route wire estimate, calibrated against the extraction of `routed-third` (`flow/scripts/wire_rc.tcl`, `runs/wire_calibration.rst`). On that layout's netlist it reads -1.939 ns at placement and -2.045 ns at global route against -2.074 ns extracted. Setup repair keeps 0.3 ns for the error at single endpoints.
- The hand-off views and the integration notes (`doc/integration.rst`): abstract LEF with the L-shaped outline, Liberty per corner, SPEF extracted as sign-off extracts, stand-alone SDC per mode, and checks of each view as the chip reads it, built by `make views` and tried on the final database of `routed-third`.
- The project's own checks, each seen to fail on its bad case: latency, four-state, undriven wires, floorplan, TopMetal2, clock tree, scan shift, abstract and views. The clock tree check now reports both corners before it fails, with the plan's spread and insertion targets.

Open:
- Setup at the slow corner: -2.074 ns routed in `routed-third` (the last sign-off figure), -2.045 ns at global route in `routed-fourth` after the flow fixes, and -1.714 ns routed and extracted in `routed-fifth` with the merge cuts, whose worst paths run from the registered reduction `apply_sum` into the retired records over about 1,100 um. The calibrated estimate shows that the flow alone does not close it: the clock tree costs about 1.3 ns against ideal clocks, through a register spread of 0.8 ns and clock gates whose clock pins lie high in the tree, and the merge's paths have 25 to 30 levels over about 1,000 um. The merge cuts of `fd95532` take apart the groups that the report names. Routed with the flow fixes in `routed-fifth`, the layout reads 0.36 ns better in WNS than `routed-third` and a third of its TNS; the cuts and the flow fixes were not separated there.
- Clock tree: the spread of 0.79 ns and the insertion delay of 3.4 ns miss the plan's 0.5 and 2.5 ns. The SRAM leads are now near the window (0.71 to 0.81 ns on the global-route estimate).
- Detailed routing of `routed-fourth` stopped at 71 Metal2 violations, 61 of them on root nets of gated clock trees with the double-spacing rule. The rule now stays on the trunk alone (`166cc07`), and `routed-fifth` routed to zero violations in 67 minutes with it.
- The electrical misses of `routed-third` (six SRAM read pins over 64 fF, clock slew of 168 ps at 16 pins at the typical corner) have fixes in the flow (`432915f`, `5c51997`), measured only on estimates so far: the read data nets of `routed-fourth` span at most 42 um.
- The abstract check fails on the layout of `routed-third`, whose edge cells reach 0.24 um into the keep-out; the rows now start 1.44 um clear of it and the GDS boundary leaves the keep-out out (`0b44602`), not yet checked on a final layout.
- CI took 2,862 s at `fd95532`, over its aim of 20 minutes. The placement repair stage takes 26 to 28 minutes since the calibrated estimate, against 8 to 9 before, and this has not been traced.
- Release 1.0 has not been made, since no layout signs off.
- Mutants: the survivors left are believed unreachable from the ports: the track count's saturation at 15, the first swap after reset, and the seam pool's busy flag. The bench's R-11 step checks the counts that the specification states but does not see the window's read yield: with the yield term taken out of the RTL, the bench still passes.

## RTL freeze

The RTL was frozen at the RTL of `6148b19`, and the outline at `8dbd3d6`: a core of 2,915 x 2,240 um and a die of 2,935 x 2,260 um (`die_area_um2` 6,633,100), for 46.2% utilization by the plan's definition after placement in run `routed-third`. Sign-off's own basis, which counts the keep-out as core, reads 43.8% on the final layout. An RTL change after the freeze needs a reason from a report, a review or a failing test, and its commit names it. Coverage and the mutant check run in CI from the freeze on (`make test`).

One change has been made since: six register cuts in the ring merge (`fd95532`), each at a register group of the routed setup report of `routed-third` (`runs/routed_third_paths.rst`). Every register keeps its value at every edge and the latency is unchanged. At placement it halves the setup TNS (-675 against -1,483 ns) and leaves the worst slack at -1.18 ns, now in the matched filter (`runs/placed_merge_cuts.rst`, 48.0% utilization). It has not been routed yet: the routed figures in this README come from run `routed-fourth`, which ran the RTL of `6148b19`.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | what CI runs: sign-off's lock, design, bench, coverage and mutant checks, the own checks with their bad cases, and, side by side with them, the flow through detailed placement with the early sign-off |
| `make placed` | synthesis through detailed placement, each stage redone only when its inputs change |
| `make layout` | the back end through GDS |
| `make views` | GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC (`doc/integration.rst` tells the chip team how to use them) |
| `make check-views` | the views read back: abstract against the GDS, hand-off SDC against the originals, each model against the block |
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
