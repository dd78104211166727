# ILION-SED

ILION-SED is the darkfield scattering event detector of an unpatterned-wafer inspection ASIC. It takes eight photomultiplier lanes of 12-bit samples per cycle, removes a running baseline, filters each lane along track, finds local maxima, follows each cluster from one revolution of the wafer to the next in two SRAM record rings, and sends one 64-bit event per closed cluster on an AXI4-Stream. Registers are on AXI4-Lite. The block is hardened flat on IHP SG13G2 at 120 MHz with seven SRAM macros.

<img src="doc/layout.png" alt="Placed design" width="360">

The picture is the placement of the RTL of commit `4fa746c` (run `placed-held`): the keep-out in the south-west corner, the filter lanes to the west above it, the ring merge filling the middle and reaching the mouths of the track SRAM channels, the track SRAM pairs and the event FIFO pair on the east edge with the gaps between the pairs kept free, and the size table beside the keep-out. The vertical lines are the TopMetal1 supply straps.

**The design is not signed off.** After the clock tree the ring merge is still 3.8 ns short of the clock at the slow corner, the block is 1.7 times its planned size after synthesis, the RTL is not frozen, and no database has been routed in detail.

## Targets

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock, slow corner | 8.333 ns | WNS -3.563 ns after placement, -3.777 ns after the clock tree (TNS -4,537 ns); fast corner +2.190 ns. The RTL of `4fa746c` placed at -3.086 ns. | `cts-final`, `31984cd` (RTL of `b73eb63`) |
| Throughput | 1000 columns per 1,000 cycles | 1000 | bench `test=workload`, `b73eb63` |
| Column-to-candidate latency | at most 13 cycles | 10 cycles at 5 taps, with up to half the columns blank | latency check, `b73eb63` |
| Utilization at RTL freeze | 46% | 48.1% after global placement in a core of 2,850 x 2,190 um; no freeze yet | `placed-held`, `4fa746c` |
| Placed cells | about 32,000 (estimate) | 140,855; 107,623 after synthesis, 81,080 of them in the ring merge | `cts-final`, `31984cd` |
| Setup and hold uncertainty | 250 ps and 50 ps | in both SDCs | `flow/sdc` |
| Port budgets | 3.3 ns samples, 3.8 ns stream, 8.3 ns registers | in the SDCs; the early sign-off passes `sdc`, `constrained` and `exceptions` on the clock-tree database | `cts-held` |
| Hold at the slow and fast corners | met | +0.049 ns slow and +0.005 ns fast after the clock tree, each corner timed alone; not judged after routing | `cts-final`, `31984cd` |
| SRAM clock lead | 0.5 to 0.8 ns ahead of the register mean | 0.515 to 0.748 ns at the slow corner after the clock tree | `cts-final`, `31984cd` |
| Static IR drop | 3% per rail | not measured | |
| Global-route overflow before detailed routing | zero | zero in the router's 14th round for the RTL of `4fa746c` (slow-corner WNS -4.35 ns with global-route parasitics); for the RTL of `b73eb63` not zero after 80 rounds, when the run was stopped | `cts-held`, flow of `725b4ad`; `cts-final`, `31984cd` |

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and the review table (`doc/design_review.rst`), with every finding of the first two reviews covered by a bench run that passes. The third review's findings (R-7 to R-12) are open, below.
- The full-size RTL of every unit at 5 taps, the reference model and the self-checking bench of twelve runs. signoff's design, bench, coverage and mutant checks pass with the bench of `c63a822` on the RTL of `b73eb63` (bench 15 of 15 items, lines 100%, branches 99.81%, mutants 27 of 30 and 18 of 20), and CI runs all four.
- Constraints for the `func` and `shift` modes, and the flow through the clock tree with eight scan chains balanced within one flip-flop. The register clock is balanced to the core clock and the SRAM clocks lead the registers as planned.
- The project's own latency, four-state, floorplan and scan shift checks, each seen to fail on its bad case. The latency and four-state checks pass at `b73eb63`. The scan shift simulation passes on a placed database (run `placed-gaps`).

Open:
- Mutants: five survivors. Four are believed unreachable from the ports: the track count's saturation at 15 (each extension lowers the lane by at least 3, so the count stays at 3 or below), the fourth slot's group select (a fourth peak lies in lane 6 or 7, which no record can match), the first swap after reset (the bank is still in its reset state), and the seam pool's busy flag (it only decides whether a strobe two columns after another is accepted, which the specification leaves free). One has no test yet: the second ring write slot of window bank 1 forced free for a carried close, which needs a carried close during a drain on the same ring.
- The third review's cases (`doc/design_review.rst`): R-7, window records lost while a stopped revolution drains with the stream stalled, is fixed in the RTL of `09c01c2` and run by the bench. R-8 to R-12 are settled by the specification. R-8 is a load beyond the rings' two writes per cycle (bench run `dr6` with `+stop_columns=60` still expects no loss and fails, so it is not run), and R-9 and R-10 were shown in bench steps that are not part of the bench.
- Timing of the ring merge, which is also about seven times its planned size. In the placement of `b73eb63` the worst paths run from the new-record queue's read select into the seam close shares (-3.56 ns), and from the registered match assignment into the seam pool's read-ahead (-3.34 ns). After the tree of run `cts-final` the worst are the held closed records' read into the second close stage and the seam shares (-3.78 ns), and the window head select into the entry clock gates (-3.74 ns). 2,935 endpoints miss after placement, every one in the ring merge. The core domain's synchronous reset, which missed by 1.9 ns in a clock-tree run of `dc80239`, now meets with 1.98 ns to spare after the tree.
- The block's size: 107,980 cells after synthesis by sign-off's count (`4fa746c`, buffers and ties aside) against at most 96,000, 1.5 times the locked planned size of 64,000. It is listed in `signoff/pending`.
- RTL freeze and the final outline at 46% utilization.
- Detailed routing, GDS, the hand-off views and a whole sign-off run in both modes. The back-end stages exist (`flow/backend.mk`) and global routing reached zero overflow for the RTL of `4fa746c` but not yet for the current RTL, and no database has been routed in detail, because setup is still several nanoseconds short.
- The own checks that need a final layout: the scan shift simulation on the final database, no TopMetal2 shape (`scripts/check_topmetal2.py`, not yet run on a GDS), and the clock-tree measurement on the routed tree.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | what CI runs: sign-off's lock, design, bench, coverage and mutant checks, the own checks with their bad cases, and the flow through global placement with the early sign-off |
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
