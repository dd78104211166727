# ILION-SED

ILION-SED is the darkfield scattering event detector of an unpatterned-wafer inspection ASIC. It takes eight photomultiplier lanes of 12-bit samples per cycle, removes a running baseline, filters each lane along track, finds local maxima, follows each cluster from one revolution of the wafer to the next in two SRAM record rings, and sends one 64-bit event per closed cluster on an AXI4-Stream. Registers are on AXI4-Lite. The block is hardened flat on IHP SG13G2 at 120 MHz with seven SRAM macros.

<img src="doc/layout.png" alt="Routed design" width="360">

The picture is the routed layout of run `routed-first` (RTL of `b73eb63`): the keep-out in the south-west corner, the filter lanes to the west above it, the ring merge filling the middle and reaching into the track SRAM channels, the track SRAM pairs and the event FIFO pair on the east edge, and the size table beside the keep-out. The vertical lines are the TopMetal1 supply straps.

**The design is not signed off.** The first routed pass (`runs/routed_first_pass.rst`) is clean in DRC, LVS, antennas and IR drop, but the RTL that it carries misses the clock by 5.2 ns at the slow corner after routing. The RTL and the flow have moved on since: two more timing rounds, flat synthesis that brings the block under its size bar, and a denser placement (placed WNS -0.308 ns at `6148b19`). A second full run, of `e6a5df0`, routed clean but was stopped before its ECO (`runs/routed_second_stopped.rst`); it read -3.608 ns routed against -1.791 ns placed, so placement is optimistic by some 1.8 ns here. No routed layout of the current RTL exists yet, and the RTL is not frozen.

## Targets

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock, slow corner | 8.333 ns | routed and extracted: WNS -5.237 ns, TNS -7,567 ns (sign-off) | `routed-first`, `88c9e01` (RTL of `b73eb63`) |
| | | routed and extracted, before the ECO: WNS -3.608 ns, TNS -5,967 ns (sign-off) | `routed-second`, `0bad345` (RTL of `e6a5df0`) |
| | | placed: WNS -0.308 ns, TNS -46 ns | `placed-dense-5`, `6148b19` |
| Throughput | 1000 columns per 1,000 cycles | 1000 | bench `test=workload`, `6148b19` |
| Column-to-candidate latency | at most 13 cycles | 10 cycles at 5 taps, with up to half the columns blank | latency check, `6148b19` |
| Utilization at RTL freeze | 46% | 46.3% by sign-off's basis, which counts the keep-out as core, in a core of 2,849.76 x 2,188.62 um; no freeze yet | `routed-first` |
| | | 48.1% by the plan's definition after placement, in the same core | `placed-dense-5`, `6148b19`, floorplan check |
| Placed cells | about 32,000 (estimate); sign-off's bar is 96,000 logic cells | 92,641 logic cells after synthesis (sign-off's count, flat synthesis) | `placed-dense-5`, `6148b19` |
| | | 148,178 placed cells after routing, from 107,584 logic cells under the earlier hierarchical synthesis | `routed-first` |
| Setup and hold uncertainty | 250 ps and 50 ps | in both SDCs | `flow/sdc` |
| Port budgets | 3.3 ns samples, 3.8 ns stream, 8.3 ns registers | sign-off's `sdc`, `constrained` and `exceptions` pass | `routed-first` |
| Hold at the slow and fast corners | met | `func`: +0.041 ns slow, +0.028 ns fast; `shift`: -0.021 ns fast on 18 register-port paths | `routed-first` |
| SRAM clock lead | 0.5 to 0.8 ns ahead of the register mean | 0.450 to 0.852 ns at the slow corner after routing; three of eleven pins outside | `routed-first`, own clock tree check |
| Static IR drop | 3% per rail | 1.45% (17.4 mV), fed where the chip's TopMetal2 straps are taken to cross | `routed-first` |
| Global-route overflow before detailed routing | zero | zero in the router's 7th round | `grt-reserves`, `d319e82` |
| DRC and LVS | clean, no waiver | clean | `routed-first` |

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and the review table (`doc/design_review.rst`), with every finding of the first two reviews covered by a bench run that passes. Of the third review's cases, R-7 is fixed in the RTL (`09c01c2`) and run by the bench, and R-8 to R-12 are settled by the specification.
- The full-size RTL of every unit at 5 taps, the reference model and the self-checking bench of twelve runs. At `6148b19` signoff's design and bench checks pass (bench 15 of 15 items), and the mutant check passes at 29 of 30 and 18 of 20 with the bench of `8893ad8`. CI runs these with coverage.
- The block's size: 92,641 logic cells after synthesis at `6148b19`, under the bar of 96,000, since synthesis is flat with ABC's stock script (`runs/synth_flat.rst`).
- Placed timing within 5% of the period: WNS -0.308 ns and TNS -46 ns at the slow corner at `6148b19` (`runs/placed_dense_5.rst`), against -0.42 ns, after five rounds of exact retiming of the ring merge and the filter, flat synthesis and a denser placement. Placed WNS was -3.563 ns at `b73eb63`.
- Constraints for the `func` and `shift` modes, and the flow from synthesis to GDS and the hand-off views, with eight scan chains.
- A routed GDS and a whole sign-off run in both modes (`routed-first`): 24 checks pass, among them drc, lvs, antenna, routing, grid, ir, equiv, gatesim, crossings and power. The failures are sorted by class in `runs/routed_first_pass.rst`, and each stands in `signoff/pending` with its figure.
- The project's own checks, each seen to fail on its bad case: latency, four-state, undriven wires in the RTL as Yosys elaborates it, floorplan (utilization, keep-out, pin sides, macro orientation, chains, routing layers), TopMetal2 and scan shift. The latency, four-state and undriven checks pass at `6148b19`, and the TopMetal2 and scan shift checks pass on the final layout of `routed-first`.

Open:
- Routed timing. Routed and extracted, setup read -5.237 ns at `b73eb63` (after the ECO) and -3.608 ns at `e6a5df0` (before the ECO), each about 1.7 ns worse than the same RTL placed. The placed margin at `6148b19` is 0.11 ns inside the target, so the current RTL should still miss by some 1.5 ns after routing, and the placed target carries no routed margin. Single placements of netlists that differ little have also moved by 0.3 to 0.5 ns.
- No routed layout of the current RTL and flow. The second full run (`runs/routed_second_stopped.rst`) showed that detailed routing with its antenna round takes over four hours at 8 threads, so `make signoff` has not yet run to its end, and the whole sign-off run with `--record` is still owed (`signoff/pending`, record).
- Electrical and clock misses on the routed layouts: slew on seam pool clock gate enables, outputs over 300 fF and SRAM read data pins over their 64 fF limit, clock slew at the typical corner in the seam pools' entry records (`routed-second`, before its ECO), three SRAM clock pins outside the planned lead and hold in `shift` on the register ports (`routed-first`). The clock tree's split of root buffers over the fanout limit (`0bad345`) cleared every fanout miss, and the port registers are now within the skew limit. An ECO stage with electrical repair, shift-mode hold cells on the register ports and clock pin moves was tried on the `routed-first` database: it met the shift hold, the port skew, the SRAM lead and the SRAM pin capacitance, but doubled the slew misses and added hold misses at the event FIFO's inputs, because changed nets have no parasitics until they are routed and extracted again. It is not in the flow.
- RTL freeze and the final outline at 46% utilization.
- Mutants: at the RTL of `6148b19` the mutant check passes at 29 of 30 in the general draw and 18 of 20 in control logic (bench of `8893ad8`). Three survivors got bench tests that check the ports against the model: the seam pool's order bit when the second entry of a pair is taken alone (run `dr3`), the read-ahead head's closed bit (run `dr9`) and an old record's write beside a deferred close (run `dr6`), which gave 30 extra events with the mutant in, so it is not equivalent. The survivors left are believed unreachable from the ports: the track count's saturation at 15 (each extension lowers the lane by at least 3, so the count stays at 3 or below), the first swap after reset (the bank is still in its reset state), and the seam pool's busy flag (it only decides whether a strobe two columns after another is accepted, which the specification leaves free).
- Bench run `dr6` with `+stop_columns=60` still expects no loss for a load beyond the rings' two writes per cycle (review case R-8), so it fails and is not run.

## RTL freeze

The RTL is frozen at the RTL of `6148b19`, and the outline at `8dbd3d6`: a core of 2,915 x 2,240 um and a die of 2,935 x 2,260 um (6,633,100 um2), for 46.2% utilization by the plan's definition after placement. An RTL change after the freeze needs a reason from a report, a review or a failing test, and its commit names it. Coverage and the mutant check run in CI from the freeze on (`make test`).

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | what CI runs: sign-off's lock, design, bench, coverage and mutant checks, the own checks with their bad cases, and the flow through detailed placement with the early sign-off |
| `make placed` | synthesis through detailed placement, each stage redone only when its inputs change |
| `make layout` | the back end through GDS |
| `make views` | GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC |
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
| `doc/` | specification, interface, design review |
| `runs/` | the run table and a record of each run that decided something |
