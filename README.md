# Whistler-CSI

Whistler-CSI is the massive-MIMO channel-state and user-selection engine of one carrier in the L1 accelerator of a
32T32R baseband SoC. It averages the uplink channel estimates of 32 users on 8 subbands into its channel store, keeps
each subband's Gram matrix current as the estimates change, and once a slot picks up to 16 layers per subband by
greedy zero-forcing selection, with the Cholesky factor of each selected set on its result stream. The precoder reads
channel vectors back through a read port, and a 100 MHz register ring configures it. It is built in ASAP7 at 800 MHz
as one hard block, `whistler_csi`, with 17 SRAMs and a hardened complex MAC lane, `csi_mac_lane`, placed twice. Every
summary beat of the result stream carries the number of its selection.

![Units of release 2.0's final layout: SRAM row, channels, lanes and the units around them](runs/whistler_csi_r2_units.png)

**Release 2.0, commit 89dd7ae, is the release and is signed off.** It is a new layout of release 1.2's RTL (the
released RTL with `eco/eco1/rtl.patch`) at release 1.2's outline, pins, macro row, lane placement, grid and layers,
with the core clock tree, the scan order and the ECO stage designed again (`runs/release_2_0.rst`). `make signoff`
rebuilds the lane and release 2.0 from a clean checkout, and `make handoff` writes release 2.0's views.

Release 2.1, which repairs the two transfers between the ring and the core, is in work and is not signed off. Its RTL
and bench patches, its ECO flow on release 2.0's final database and its sign-off configuration are in place, but the
ECO has not yet run on that database (`runs/release_2_1.rst`). Releases 2.0 and earlier can start a configuration
transfer part-way through a write frame's bytes, can answer a 16-bit read with bytes of two status transfers, and
load the held banks during a reset (specification, section Release 2.1).

Release 1.2 (commit 7202834) was the release before it and stays buildable: `git checkout 7202834 && make signoff`
rebuilds it as it was released (`runs/release_1_2.rst`, `runs/history.rst`), and in this checkout
`make signoff-1.2` and `make handoff-1.2` print the same commands under `make -n -B` as `make signoff` and
`make handoff` did before the switch (neither was run again here).

## Targets and results

Release 2.0's figures come from `make signoff-r2` in a clean clone with an empty `build/` and the lock beside it
(second whole run, `runs/release_2_0.rst`), and release 1.2's from `make signoff` at 7202834
(`runs/release_1_2.rst`). Timing, power and IR drop rest on the SRAMs' typical-only views, so they are estimates.

| target | limit | release 1.2 | release 2.0 | run |
| --- | --- | --- | --- | --- |
| whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 31 passed; release run SIGNOFF PASS | SIGNOFF PASS, 30 passed (lane: 27 passed); release runs SIGNOFF PASS | `signoff` |
| core clock, setup at SS | 1.25 ns; release 2.0: at least +15.0 ps | +15.0 ps | +16.9 ps | `signoff` |
| hold, every corner | 0; release 2.0: at least +4.2 ps | +4.2 ps at FF | +5.5 ps at FF | `signoff` |
| core clock insertion at SS | 350 ps; release 2.0: at most 340 ps | 348.1 ps | 331.4 ps | own flat timing check |
| core clock skew at SS and FF | 80 ps | 65.0 ps, 51.4 ps | 75.8 ps, 76.7 ps | own flat timing check |
| clock slew at TT | 60 ps | 28.8 ps | 30.2 ps | `signoff` |
| hold-cell area | 10%; release 2.0: at most 8.28% | 8.28% | 7.37% | own layout check |
| SLVT share of cells | 32% | 2.73% | 3.07% | own layout check |
| block power on the workload | release 2.0: at most 108.24 mW | 108.24 mW | 108.13 mW | `signoff` |
| static IR drop of the top | 2.5% | 2.06% | 2.06% | `signoff` |
| detailed route, DRC, LVS | no violation, no class beyond a stock block's | pass | pass | `signoff` |
| scan shift | every chain | 16 chains, 12,052 flops | 16 chains, 12,058 flops | own scan shift check |
| four-state simulation | no control output unknown | none | none | own check; CI |
| mutants | 85% all, 70% control | 93.3%, 90% | 93.3%, 90% | `signoff`; CI |
| coverage | 90% lines and branches | 99.71%, 99.65% | 99.71%, 99.65% | `signoff`; CI |
| clean `make signoff` | about 3 h for release 2.0 | about 4 h 45 min | 2 h 52 min for `make signoff-r2` | clean clones |

## Status

Closed:

- Release 2.0: `make signoff-r2` in a clean clone with an empty `build/`, an empty HOME and the
  lock beside it gave SIGNOFF PASS for the lane and release 2.0, and every own check passed. The clone started at
  86c0953 and was fast-forwarded to 89dd7ae during its route stage, before its ECO stage. Every database up to the
  routed one equals the first whole run's byte for byte, and at 89dd7ae `make final-top-r2 views-lane` in the clone
  found no stage to redo (`runs/release_2_0.rst`, second whole run). Every target of the table is met.
- `make signoff` and `make handoff` now build and write release 2.0. Release 1.2's rules stay as `make signoff-1.2`
  and `make handoff-1.2`, whose `make -n -B` prints the same commands as the old `make signoff` and `make handoff`.
- Release 1.2's breakdown (`runs/release_1_2_breakdown.rst`) and release 2.0's (`runs/release_2_0.rst`).
- Release 2.0's tree: the port buffer drives the trunk and one BUFx16f heading the tap branch, the root is a
  BUFx16f, no upper-level buffer stands in the lanes' band, and the chains are ordered by clock arrival
  (picture `runs/whistler_csi_r2_tree.png`).
- Release 2.0's ECO stage replaces fill only on the sites that it frees, resizes eight clock cells for skew, and
  mends pin slew, clock-pin slew and the clock cells in the unstrapped rows by the lanes. The threshold-voltage
  recovery runs in a stage of its own that keeps every wire.
- Release 2.0's release runs (`signoff run --release`) of the lane and the top: SIGNOFF PASS, 27 and 30 passed.
  `make handoff` wrote and checked its views into `build/handoff_r2` (per-macro clock table
  `runs/whistler_csi_r2_macro_clock.rst`).
- CI takes release 2.0's top through global placement, with `signoff --early` and the floorplan check on it. Before
  release 2.1's steps were added it passed alone on a clean clone of d8d5e1b with an empty HOME: 14 steps, 856 s of
  `make ci`, 14 min 20 s with the package installs.
- The specification's clock-tree and release 2.0 sections, and the design review's rows R1 to R5.
- Release 1.2 and every release before it, with their records in `runs/` (`runs/history.rst`).
- Release 2.1's repair (`eco/eco2/rtl.patch`) and its two bench runs, `configuration` and `status`, which fail on
  release 1.2's RTL and pass with the repair; coverage and mutants of its bench pass. CI runs its four-state
  simulation and its bench.
- The interface specification's additions on offers, broken vectors, frames, the timing of writes and resets, the
  status bit and the core's registers after a core reset, and the Gram rounding sentence of the specification.

Open:

- Release 2.1 is not laid out or signed off. Its ECO stage (`make eco-top-eco2`) ran only as trials on release
  2.0's placed and globally routed databases, without its detailed route: there sign-off's equivalence,
  structure, crossing and frozen checks and its gate-level simulation passed on the changed netlist. The stage on release 2.0's
  final database, the sign-off run of `whistler_csi-eco2`, the own checks and the hand-off views are the next work
  (`make signoff-eco2`, `make handoff-eco2`). On this machine a whole run of release 2.0 takes about twice as long
  as the recorded one (global route 4,339 s against 2,133 s), so it did not fit beside the work.
- The routed level-2 net into the north-west group of the core tree runs 41.0 um through the gap between the
  lanes, and the tap branch 17.8 um, though no buffer stands there (release 1.2: 129 um of tree wire and two
  buffers in the gap). It stands in `signoff/pending` as `r2_gap`.
- One clean `make signoff` after the switch has not been run to its end: the run above was `make signoff-r2`, whose
  commands `make signoff` now runs. A clean run of `make signoff` at de2c79c passed the lane (SIGNOFF PASS, 27
  passed) and was in release 2.0's detailed route when work stopped.
- CI on a clean clone of dc33334 passed 17 steps in 1,484 s of `make ci` wall time, over the 20-minute aim, but it ran
  beside that `make signoff`, which held 8 threads, so it was not alone; its flow steps took 509 s and 756 s against
  339 s and 413 s alone at d8d5e1b. Release 2.1's bench step adds 368 s to the bench branch.
- Mutants: the top's survivors 2, 20, 97 and 105 and the lane's 16 have no test (`runs/top_mutants.rst`,
  `runs/lane_mutants.rst`).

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
| `make signoff` | release 2.0: runs `make signoff-r2`, the lane and release 2.0's top to GDS from a clean checkout, both sign-off runs and `make checks-r2` |
| `make handoff` | release 2.0: runs `make handoff-r2`, which writes and checks its hand-off views into `build/handoff_r2` (`doc/integration.rst`) |
| `make signoff-1.2`, `make handoff-1.2` | release 1.2: the lane, release 1.1's top and the ECO, the three sign-off runs and the own checks of both top layouts; the views of releases 1.1 and 1.2 |
| `make synth-top-r2` to `make final-top-r2` | release 2.0's stages (`gpl`, `place`, `tree`, `cts`, `grt`, `route`, `eco`, `power`, `grid`), into `build/flow/whistler_csi_r2` |
| `make checks-r2`, `make handoff-r2` | release 2.0's own checks and hand-off views |
| `make eco-top-eco1`, `make checks-eco1`, `make eco-proof` | release 1.2's ECO stage, its own checks and the selection number's proof |
| `make eco2-sources`, `make eco-top-eco2`, `make final-top-eco2` | release 2.1: patched sources in `build/eco2`, its ECO stage on release 2.0's final database, its final views |
| `make signoff-eco2`, `make checks-eco2`, `make handoff-eco2` | release 2.1: sign-off of the lane, release 2.0 and release 2.1 with the own checks of both tops; its own checks; its hand-off views |
| `make X.units.png`, `make X.tree.png` | the units of a database, and the core tree's upper levels over them |
| `make selftest` | the own checks on broken inputs |

Builds go to `build/`. Each stage's thread count is set in its level's settings (`flow/settings/`), since placement
and routing differ with it, and `build/flow/*/logs/times.txt` records each stage's time and peak memory.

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
