# Whistler-CSI

Whistler-CSI is the massive-MIMO channel-state and user-selection engine of one carrier in the L1 accelerator of a
32T32R baseband SoC. It averages the uplink channel estimates of 32 users on 8 subbands into its channel store, keeps
each subband's Gram matrix current as the estimates change, and once a slot picks up to 16 layers per subband by
greedy zero-forcing selection, with the Cholesky factor of each selected set on its result stream. The precoder reads
channel vectors back through a read port, and a 100 MHz register ring configures it. It is built in ASAP7 at 800 MHz
as one hard block, `whistler_csi`, with 17 SRAMs and a hardened complex MAC lane, `csi_mac_lane`, placed twice. Every
summary beat of the result stream carries the number of its selection.

![Release 2.1's ECO over the units of release 2.0's final layout: SRAM row, channels, lanes, and the 41 new gates and their nets by the register ring](runs/whistler_csi_eco2.png)

**Release 2.1 is the release and is signed off.** It repairs the two transfers between the ring and the core as an
ECO on release 2.0's final database: `eco/eco2/rtl.patch` on the released RTL and release 1.2's patch, 41 gates
added, 2 removed, no released cell moved or resized, and only the changed nets routed again (`runs/release_2_1.rst`).
In a clean clone of 1a181c8 its sign-off run and its release run gave SIGNOFF PASS, its own checks passed and
`make handoff-eco2` wrote its views. Since commit 593f553, `make signoff` rebuilds the lane, release 2.0 and release 2.1 from a clean
checkout and judges all three, and `make handoff` writes release 2.1's views. Releases 2.0 and earlier can start a
configuration transfer part-way through a write frame's bytes, can answer a 16-bit read with bytes of two status
transfers, and load the held banks during a reset (specification, section Release 2.1).

Release 2.0 (commit 89dd7ae, `runs/release_2_0.rst`) was the release before it: a new layout of release 1.2's RTL at
release 1.2's outline, pins, macro row, lane placement, grid and layers, with the core clock tree, the scan order and
the ECO stage designed again. It stays buildable as `make signoff-r2` and `make handoff-r2`, whose rules release 2.1
left as they were, and release 2.1 starts from its final database.

Release 1.2 (commit 7202834) stays buildable: `git checkout 7202834 && make signoff` rebuilds it as it was released
(`runs/release_1_2.rst`, `runs/history.rst`), and in this checkout `make signoff-1.2` and `make handoff-1.2` print
the same commands under `make -n -B` as `make signoff` and `make handoff` did before release 2.0's switch (neither
was run again here).

## Targets and results

Release 2.1's figures come from a clean clone of 1a181c8 with an empty `build/`, an empty HOME and the lock beside
it: `make signoff` (which then ran `make signoff-r2`) built and judged the lane and release 2.0, and in the same
clone release 2.1's ECO and final stages, its sign-off run with `--record`, `make checks-eco2`, its release run and
`make handoff-eco2` followed (`runs/release_2_1.rst`). Release 2.0's come from its second whole run
(`runs/release_2_0.rst`), and release 1.2's are in `runs/history.rst`. Timing, power and IR drop rest on the SRAMs'
typical-only views, so they are estimates.

| target | limit | release 2.0 | release 2.1 | run |
| --- | --- | --- | --- | --- |
| whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 30 passed (lane: 27 passed); release runs SIGNOFF PASS | SIGNOFF PASS, 30 passed, with the lane and release 2.0 passed in the same clone; release run SIGNOFF PASS, 31 passed | `signoff` |
| ECO bounds of release 2.1 | cells added at most 60, removed at most 10, none resized or moved, nets rerouted at most 150 | | 41 added, 2 removed, 0, 0, 96 rerouted; frozen placement, pins, pin order, outline and clock tree | `signoff` (`goals`, `frozen`) |
| core clock, setup at SS | 1.25 ns; release 2.0: at least +15.0 ps | +16.9 ps | +16.9 ps | `signoff` |
| hold, every corner | 0; release 2.0: at least +4.2 ps | +5.5 ps at FF | +5.7 ps at FF | `signoff` |
| core clock insertion at SS | 350 ps; release 2.0: at most 340 ps | 331.4 ps | 331.4 ps | own flat timing check |
| core clock skew at SS and FF | 80 ps | 75.8 ps, 76.7 ps | 75.8 ps, 76.7 ps | own flat timing check |
| clock slew at TT | 60 ps | 30.2 ps | 30.2 ps | `signoff` |
| hold-cell area | 10%; release 2.0: at most 8.28% | 7.37% | 7.37% | own layout check |
| SLVT share of cells | 32% | 3.07% | 3.07% | own layout check |
| block power on the workload | release 2.0: at most 108.24 mW | 108.13 mW | 108.13 mW | `signoff` |
| static IR drop of the top | 2.5% | 2.06% | 2.06% | `signoff` |
| detailed route, DRC, LVS | no violation, no class beyond a stock block's | pass | pass | `signoff` |
| scan shift | every chain | 16 chains, 12,058 flops | 16 chains, 12,058 flops | own scan shift check |
| four-state simulation | no control output unknown | none | none | own check; CI |
| mutants | 85% all, 70% control | 93.3%, 90% | 93.3%, 90% | `signoff`; CI |
| coverage | 90% lines and branches | 99.71%, 99.65% | 99.72%, 99.65% | `signoff`; CI |
| clean `make signoff` | about 3 h for release 2.0 | 2 h 52 min for `make signoff-r2` in its record; in release 2.1's clone 4 h 56 min to both sign-off runs' end, with stages 1.8 to 2 times longer than in that record, and 19 min of own checks | release 2.1's parts after release 2.0's: ECO and final stages 27 min, sign-off run 41 min beside its own checks (19 min) | clean clones |

## Status

Closed:

- Release 2.1: in a clean clone of 1a181c8 with an empty `build/`, an empty HOME and the lock beside it, the ECO
  stage on release 2.0's final database added 41 gates and removed 2 and routed the changed nets with no violation;
  the sign-off run of `whistler_csi-eco2` gave SIGNOFF PASS (30 passed, `frozen` and `goals` among them), and its
  release run SIGNOFF PASS (31 passed); `make checks-eco2` passed every own check, and `make handoff-eco2` wrote and
  checked its views into `build/handoff_eco2` (per-macro clock table `runs/whistler_csi_eco2_macro_clock.rst`).
  Every target of the table is met (`runs/release_2_1.rst`).
- `make signoff` and `make handoff` now build and write release 2.1 (`make signoff-eco2`, `make handoff-eco2`).
  Release 2.0's rules stay as `make signoff-r2` and `make handoff-r2`, and release 1.2's as `make signoff-1.2` and
  `make handoff-1.2`.
- Release 2.1's repair (`eco/eco2/rtl.patch`) and its two bench runs, `configuration` and `status`, which fail on
  release 1.2's RTL and pass with the repair; coverage and mutants of its bench pass. CI runs its four-state
  simulation and its bench.
- One clean `make signoff` of release 2.0 after its switch: in the same clone at de2c79c the lane and release 2.0
  gave SIGNOFF PASS (27 and 30 passed); its own checks were stopped with the session and then passed in full with
  `make checks-r2` at 1a181c8, with no stage to redo (`runs/release_2_1.rst`, section Release 2.0's clean make
  signoff).
- Release 2.0: `make signoff-r2` in a clean clone gave SIGNOFF PASS for the lane and release 2.0, and every own
  check passed; its release runs of the lane and the top gave SIGNOFF PASS, 27 and 30 passed, and `make handoff-r2`
  wrote its views (`runs/release_2_0.rst`). Its tree, scan order and ECO stage are recorded there (picture
  `runs/whistler_csi_r2_tree.png`).
- Release 1.2's breakdown (`runs/release_1_2_breakdown.rst`) and release 2.0's (`runs/release_2_0.rst`).
- CI takes release 2.0's top through global placement, with `signoff --early` and the floorplan check on it, and runs
  every release's bench. `.ci/run` alone on a clean clone of 593f553 with an empty HOME passed 17 steps in 1,114 s of
  `make ci` wall time, 18 min 38 s with the package installs (`runs/release_2_1.rst`, CI).
- The specification's clock-tree, release 2.0 and release 2.1 sections, and the design review's rows R1 to R5 and
  its release 2.1 section.
- Release 1.2 and every release before it, with their records in `runs/` (`runs/history.rst`).
- The interface specification's additions on offers, broken vectors, frames, the timing of writes and resets, the
  status bit and the core's registers after a core reset, and the Gram rounding sentence of the specification.

Open:

- `make signoff` since the switch ran only in the clean clone whose stages were already built: at 593f553 release
  2.1's sign-off run, beside release 2.0's, was killed for memory; since c6f67f9 the rule runs the sign-off runs one
  at a time, and there the whole `make signoff` passed (lane 27, release 2.0 30 and release 2.1 31 passed, every own
  check passed). A run from an empty `build/` after the switch was not made (`runs/release_2_1.rst`).
- Release 2.1's bench has no test for a carry of `select_count`, a partial write of `sinr_threshold`, or the
  configuration bank's load during a ring reset (`runs/release_2_1.rst`, Bench).
- The routed level-2 net into the north-west group of the core tree runs 41.0 um through the gap between the
  lanes, and the tap branch 17.8 um, though no buffer stands there (release 1.2: 129 um of tree wire and two
  buffers in the gap). It stands in `signoff/pending` as `r2_gap`, and release 2.1 keeps release 2.0's tree.
- Mutants: the top's survivors 2, 20, 97 and 105 (2, 21, 97 and 105 in release 2.1's draw, the same four
  mutations) and the lane's 16 have no test (`runs/top_mutants.rst`, `runs/lane_mutants.rst`).

## Use

The project needs the tools of this machine: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, the ASAP7 kit in `$PDK_ROOT` and the flow platform in `$FLOW_HOME`, Python 3 with pytest, and `signoff`,
the sign-off command, which judges every level. The test command, which CI runs, is

    make ci

It runs the model's tests, checks the releases' committed cases against the model, runs the four-state simulation of
releases 1.1, 1.2 and 2.1 and the selection number's proof, and `signoff` on each release's bench with coverage and
mutants, takes the lane through its views and release 2.0's top through global placement, runs `signoff --early` on
both levels and holds them to the floorplan with `scripts/check_floorplan.py`. Each step is timed, and the run ends
with the count of the steps that passed and failed and the wall time.

| command | what it does |
| --- | --- |
| `make signoff` | release 2.1: runs `make signoff-eco2`, the lane and release 2.0's top to GDS from a clean checkout, release 2.1's ECO on release 2.0's final database, the three sign-off runs and the own checks of both tops |
| `make handoff` | release 2.1: runs `make handoff-eco2`, which writes and checks its hand-off views into `build/handoff_eco2` (`doc/integration.rst`) |
| `make signoff-r2`, `make handoff-r2` | release 2.0: the lane and release 2.0's top, both sign-off runs and `make checks-r2`; its views into `build/handoff_r2` |
| `make signoff-1.2`, `make handoff-1.2` | release 1.2: the lane, release 1.1's top and the ECO, the three sign-off runs and the own checks of both top layouts; the views of releases 1.1 and 1.2 |
| `make synth-top-r2` to `make final-top-r2` | release 2.0's stages (`gpl`, `place`, `tree`, `cts`, `grt`, `route`, `eco`, `power`, `grid`), into `build/flow/whistler_csi_r2` |
| `make checks-r2`, `make handoff-r2` | release 2.0's own checks and hand-off views |
| `make eco-top-eco1`, `make checks-eco1`, `make eco-proof` | release 1.2's ECO stage, its own checks and the selection number's proof |
| `make eco2-sources`, `make eco-top-eco2`, `make final-top-eco2` | release 2.1: patched sources in `build/eco2`, its ECO stage on release 2.0's final database, its final views |
| `make checks-eco2`, `make build/flow/whistler_csi_eco2/6_final.eco2.png` | release 2.1: its own checks; the picture of its changes |
| `make X.units.png`, `make X.tree.png` | the units of a database, and the core tree's upper levels over them |
| `make selftest` | the own checks on broken inputs |

Release 2.1's ECO stage peaks at 25.7 GB and a top's sign-off run at 15.6 GB in one process, so `make signoff` runs
them one at a time. Builds go to `build/`. Each stage's thread count is set in its level's settings
(`flow/settings/`), since placement and routing differ with it, and `build/flow/*/logs/times.txt` records each stage's
time and peak memory.

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbenches, macro simulation models, case generator and generated cases |
| `model/` | reference model and its tests |
| `constraints/` | SDC of each level by mode |
| `flow/`, `Makefile` | synthesis, physical flow of both releases and hand-off views |
| `signoff/` | locked limits, configurations, pending items |
| `eco/` | release 1.2's and release 2.1's RTL and bench patches, the selection number's proof and release 2.1's gates |
| `runs/` | run table, run records, pictures |
| `scripts/` | the project's own checks, breakdown, pin-order record, power source points, hand-off checks, CI steps |
| `tests/checks/` | self-tests of the own checks on broken inputs |
