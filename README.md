# ILION-SED

ILION-SED is the darkfield scattering event detector of an unpatterned-wafer inspection ASIC. It takes eight photomultiplier lanes of 12-bit samples per cycle, removes a running baseline, filters each lane along track, finds local maxima, follows each cluster from one revolution of the wafer to the next in two SRAM record rings, and sends one 64-bit event per closed cluster on an AXI4-Stream. Registers are on AXI4-Lite. The block is hardened flat on IHP SG13G2 at 120 MHz with seven SRAM macros.

<img src="doc/layout.png" alt="Routed design" width="360">

The picture is the routed layout of run `routed-third`, the frozen RTL: the keep-out in the south-west corner, the filter lanes to the west above it, the ring merge filling the middle up to the mouths of the track SRAM channels, the track SRAM pairs and the event FIFO pair on the east edge, and the size table beside the keep-out. The vertical lines are the TopMetal1 supply straps.

**The design is not signed off.** The RTL is frozen, and `make signoff` has run from a clean clone to GDS, the hand-off views and a whole recorded sign-off run (`runs/routed_third.rst`). The layout is clean in DRC, LVS, antennas, routing and IR drop, and hold is met in both modes at every corner. It misses the clock by 2.074 ns at the slow corner after routing, six SRAM read data pins carry more than the macro's 64 fF, and 16 seam pool clock pins see edges slower than 150 ps at the typical corner.

## Targets

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock, slow corner | 8.333 ns | routed and extracted: WNS -2.074 ns, TNS -2,995 ns, 3,365 of 25,277 endpoints (sign-off) | `routed-third`, `9f2ef3b` (RTL of `6148b19`) |
| | | placed: WNS -0.834 ns, TNS -104 ns | `routed-third`, `9f2ef3b` |
| Throughput | 1000 columns per 1,000 cycles | 1000 | bench `test=workload`, `6148b19` |
| Column-to-candidate latency | at most 13 cycles | 10 cycles at 5 taps, with up to half the columns blank | latency check, `6148b19` |
| Utilization at RTL freeze | 46% | 46.2% by the plan's definition after placement, in a core of 2,915 x 2,240 um | `routed-third`, `9f2ef3b`, floorplan check |
| Placed cells | planned size 186,000 cells, twice the frozen RTL's 93,000 logic cells (the hand-off sheet's estimate was 32,000) | 92,641 logic cells after synthesis (sign-off's count, flat synthesis) | `routed-third`, `9f2ef3b` |
| Setup and hold uncertainty | 250 ps and 50 ps | in both SDCs | `flow/sdc` |
| Port budgets | 3.3 ns samples, 3.8 ns stream, 8.3 ns registers | sign-off's `sdc`, `constrained` and `exceptions` pass | `routed-third` |
| Hold at the slow and fast corners | met | met in `func` and `shift` at every corner (sign-off) | `routed-third` |
| SRAM clock lead | 0.5 to 0.8 ns ahead of the register mean | 0.592 to 1.027 ns at the slow corner after routing; seven of eleven pins lead by more than 0.8 ns (ring A 1.027 ns, size table 0.932 ns, event FIFO 0.862 ns) | `routed-third`, own clock tree check |
| Static IR drop | 3% per rail | 0.12% (1.4 mV) on VDD and 0.06% on VSS, fed where the chip's TopMetal2 straps are taken to cross | `routed-third` |
| Global-route overflow before detailed routing | zero | zero after 7 extra rounds | `routed-third` |
| DRC and LVS | clean, no waiver | clean: 862 KLayout rules with no marker, LVS 12 of 12 items | `routed-third` |

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and the review table (`doc/design_review.rst`), with every finding of the first two reviews covered by a bench run that passes. Of the third review's cases, R-7 is fixed in the RTL (`09c01c2`), R-8 to R-12 are settled by the specification, and R-7 to R-11 are run by the bench.
- The full-size RTL of every unit at 5 taps, frozen at `6148b19`, the reference model and the self-checking bench of twelve runs. Sign-off's design, bench, coverage (100% of lines, 99.8% of branches) and mutant checks pass, and CI runs them. With the bench of `8893ad8` the mutant check catches 29 of 30 mutants in the general draw and 18 of 20 in control logic.
- The block's size: 92,641 logic cells after synthesis with flat synthesis and ABC's stock script (`runs/synth_flat.rst`), against a planned size of 186,000 cells. The plan gives the reason for that size (the seam pools, the close queue and the retiming registers).
- RTL freeze and its outline at 46.2% utilization (below).
- Constraints for the `func` and `shift` modes, and the flow from synthesis to GDS and the hand-off views, with eight scan chains of 1,541 or 1,542 flip-flops.
- A routed GDS of the frozen RTL and a whole sign-off run in both modes with `--record` (`routed-third`, `runs/signoff.csv`). It ended in `SIGNOFF FAIL` with 25 checks passed, among them drc, lvs, antenna, routing, grid, ir, equiv, gatesim, crossings, coverage, mutants and power. Slack, electrical and clocks fail, and record failed only on the pending row that this run cleared. The failures are sorted by class in `runs/routed_third.rst`, and each stands in `signoff/pending` with its figure.
- The project's own checks, each seen to fail on its bad case: latency, four-state, undriven wires in the RTL as Yosys elaborates it, floorplan (utilization, keep-out, pin sides, macro orientation, chains, routing layers), TopMetal2, clock tree and scan shift. On the final layout of `routed-third` the latency, four-state, undriven, TopMetal2 and scan shift checks pass (the shift runs through all eight chains of 12,331 flip-flops), and the clock tree check fails on the SRAM clock lead (below).

Open:
- Routed timing: -2.074 ns at the slow corner, from a window bank's retired record select into its close stage, with 3,365 endpoints missing. Routed and extracted setup read 1.24 ns worse than placed here (-0.834 ns), against 1.7 to 1.8 ns in the two earlier routed runs, so the placed figure carries no routed margin. An RTL change for timing after the freeze takes its reason from these reports.
- SRAM read data: six `A_DOUT` pins of the track SRAMs carry 65 to 104 fF against the macro's 64 fF, because the read register and the wire to it load the pin directly. Repair leaves nets that a macro drives alone. Global-route repair now keeps 30% below the slew and capacitance limits, and the slew misses and the capacitance misses on other pins, which run `routed-second` had, are gone.
- Clock slew at the typical corner: 168.1 ps against 150 ps at 16 clock pins of the seam pools' entry records, down from 356.9 ps at 56 pins. Their leaf buffers drive registers spread across the merge.
- SRAM clock lead: routed and extracted, seven of the eleven SRAM clock pins lead the core register mean by 0.86 to 1.03 ns, outside the plan's 0.5 to 0.8 ns, although the clock tree stage hung them at 0.69 to 0.74 ns on its estimate. Hold is met everywhere, so the extra lead costs only setup margin on the paths into those SRAMs.
- An ECO with electrical repair on the extracted parasitics was tried again on the `routed-second` database. It limited the repair to the failing nets and estimated changed nets at 2.5 times their placed length, but its incremental detailed route stalled at 126 violations, so it was not measured and is not in the flow.
- Mutants: the survivors left are believed unreachable from the ports: the track count's saturation at 15 (each extension lowers the lane by at least 3, so the count stays at 3 or below), the first swap after reset (the bank is still in its reset state), and the seam pool's busy flag (it only decides whether a strobe two columns after another is accepted, which the specification leaves free). Three earlier survivors got bench tests that check the ports against the model: the seam pool's order bit when the second entry of a pair is taken alone (run `dr3`), the read-ahead head's closed bit (run `dr9`) and an old record's write beside a deferred close (run `dr6`), which gave 30 extra events with the mutant in, so it is not equivalent.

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
