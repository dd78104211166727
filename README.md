# ILION-SED

ILION-SED is the darkfield scattering event detector of an unpatterned-wafer inspection ASIC. It takes eight photomultiplier lanes of 12-bit samples per cycle, removes a running baseline, filters each lane along track, finds local maxima, follows each cluster from one revolution of the wafer to the next in two SRAM record rings, and sends one 64-bit event per closed cluster on an AXI4-Stream. Registers are on AXI4-Lite. The block is hardened flat on IHP SG13G2 at 120 MHz with seven SRAM macros.

<img src="doc/layout.png" alt="Placed design" width="360">

The picture is the placement of commit `817efb8` (run `placed-gaps`): the keep-out in the south-west corner, the filter lanes to the west above it, the ring merge in the middle, the track SRAM pairs and the event FIFO pair on the east edge with the gaps between the pairs kept free, and the size table beside the keep-out.

**The design is not signed off.** The ring merge is 7.3 ns short of the clock at the slow corner after placement, the RTL is not frozen, and the flow has not yet reached a routed database or a GDS.

## Targets

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock, slow corner | 8.333 ns | placed WNS -7.296 ns, TNS -17,161 ns (fast corner +1.623 ns) | `placed-gaps`, `817efb8` |
| Throughput | 1000 columns per 1,000 cycles | 1000 | bench `test=workload`, `12d3893` |
| Column-to-candidate latency | at most 13 cycles | 10 cycles at 5 taps, with up to half the columns blank | latency check, `12d3893` |
| Utilization at RTL freeze | 46% | 46.1% after global placement in a core of 2,850 x 2,190 um; no freeze yet | CI run of `ee67d20` |
| Placed cells | about 32,000 (estimate) | 135,547, of which 104,922 in the ring merge | `placed-gaps`, `817efb8` |
| Setup and hold uncertainty | 250 ps and 50 ps | in both SDCs | `flow/sdc` |
| Port budgets | 3.3 ns samples, 3.8 ns stream, 8.3 ns registers | in the SDCs; the early sign-off passes `sdc`, `constrained` and `exceptions` | CI, `12d3893` |
| Hold at the slow and fast corners | met | not judged after routing | |
| Static IR drop | 3% per rail | not measured | |
| Global-route overflow before detailed routing | zero | not yet run on the blocked-gap placement | |

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and the review table (`doc/design_review.rst`), with every review finding covered by a bench run that passes.
- The full-size RTL of every unit at 5 taps, the reference model and the self-checking bench of twelve runs. signoff's lock, design, bench and mutant checks pass (mutants 26 of 30 and 17 of 20 in control logic, at `12d3893`).
- Constraints for the `func` and `shift` modes, and the flow through detailed placement with eight scan chains balanced within one flip-flop.
- The project's own latency, four-state and floorplan checks, each seen to fail on its bad case.

Open:
- Timing of the ring merge, which is also about nine times its planned size. The worst paths run from the match assignment through the update sums into the window and retired records, and into the seam allocation. The next steps are a pipelined update stage and speculative seam allocation in the RTL.
- RTL freeze, the final outline at 46% utilization, and coverage in CI.
- The clock tree, global and detailed routing, GDS, the hand-off views and a whole sign-off run in both modes. The back-end stages exist (`flow/backend.mk`) and the clock tree has run, but no database has been routed.
- The own checks that need a layout: the scan shift simulation through every chain, no TopMetal2 shape (`scripts/check_topmetal2.py`, not yet run on a GDS), and the clock-tree measurement on the final layout.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | what CI runs: sign-off's lock, design, bench and mutant checks, the own checks with their bad cases, and the flow through global placement with the early sign-off |
| `make placed` | synthesis through detailed placement, each stage redone only when its inputs change |
| `make layout` | the back end through GDS |
| `make views` | GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC |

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
