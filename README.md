# Whistler-CSI

Whistler-CSI is the massive-MIMO channel-state and user-selection engine of one carrier in the L1 accelerator of a
32T32R baseband SoC. It averages the uplink channel estimates of 32 users on 8 subbands into its channel store, keeps
each subband's Gram matrix current as the estimates change, and once a slot picks up to 16 layers per subband by
greedy zero-forcing selection, with the Cholesky factor of each selected set on its result stream. The precoder reads
channel vectors back through a read port, and a 100 MHz register ring configures it. It is built in ASAP7 at 800 MHz
as one hard block, `whistler_csi`, with 17 SRAMs and a hardened complex MAC lane, `csi_mac_lane`, placed twice. Every
summary beat of the result stream carries the number of its selection.

![Units of the top level: SRAM row, channels, lanes and the units around them](runs/whistler_csi_units.png)

**Release 1.2, commit 7202834, is the release and is signed off.** It is release 1.1's layout (commit db1c6a7) with
the selection number added as an ECO on release 1.1's final database (`eco/eco1/`, `runs/eco1.rst`,
`runs/release_1_2.rst`). `make signoff` rebuilds it from a clean checkout.

Release 2.0, a new layout of release 1.2's RTL with the core clock tree designed again, is built beside it and is
**not signed off**. Its first whole run met the insertion, hold, hold-cell and power targets and missed setup, skew,
IR drop, clock slew, pin slew and the routing, DRC and LVS checks (`runs/release_2_0.rst`). Release 1.2 therefore
stays the release, and `make signoff` still builds it.

## Targets and results

Release 1.2's figures come from `make signoff` at 7202834 (`runs/release_1_2.rst`). Release 2.0's come from
`make signoff-r2` in a clean clone of 325394c with an empty `build/`, fast-forwarded to a230077 before its ECO stage
(`runs/release_2_0.rst`, first whole run). Timing, power and IR drop rest on the SRAMs' typical-only views, so they
are estimates.

| target | limit | release 1.2 | release 2.0, first whole run | run |
| --- | --- | --- | --- | --- |
| whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 31 passed; release run SIGNOFF PASS | SIGNOFF FAIL, 23 passed; routing, ir, drc, lvs, clocks, electrical and record failed | `signoff` |
| core clock, setup at SS | 1.25 ns; release 2.0: at least +15.0 ps | +15.0 ps | +8.9 ps | `signoff` |
| hold, every corner | 0; release 2.0: at least +4.2 ps | +4.2 ps at FF | +7.8 ps at FF | `signoff` |
| core clock insertion at SS | 350 ps; release 2.0: at most 340 ps | 348.1 ps | 337.4 ps | own flat timing check |
| core clock skew at SS and FF | 80 ps | 65.0 ps, 51.4 ps | 80.8 ps, 88.2 ps | own flat timing check |
| clock slew at TT | 60 ps | 28.8 ps | 73.1 ps | `signoff` |
| hold-cell area | 10%; release 2.0: at most 8.28% | 8.28% | 7.37% | own layout check |
| SLVT share of cells | 32% | 2.73% | 3.07% | own layout check |
| block power on the workload | release 2.0: at most 108.24 mW | 108.24 mW | 108.13 mW | `signoff` |
| static IR drop of the top | 2.5% | 2.06% | 2.59% | `signoff` |
| detailed route, DRC, LVS | no violation, no class beyond a stock block's | pass | 44,819 routing violations, 31,787 V1 enclosure markers, 8 wires missing from the GDS | `signoff` |
| scan shift | every chain | 16 chains, 12,052 flops | 16 chains, 12,058 flops | own scan shift check |
| four-state simulation | no control output unknown | none | none | own check; CI |
| mutants | 85% all, 70% control | 93.3%, 90% | 93.3%, 90% | `signoff`; CI |
| coverage | 90% lines and branches | 99.71%, 99.65% | 99.71%, 99.65% | `signoff`; CI |
| clean `make signoff` | about 3 h for release 2.0 | about 4 h 45 min | 3 h 20 min for `make signoff-r2` | clean clones |

## Status

Closed:

- Release 1.2 and every release before it, with their records in `runs/` (`runs/history.rst` keeps the README's
  figures and status of releases 1.0 to 1.2).
- Release 2.0's flow beside the released one: its own settings, build folder, targets and sign-off configuration,
  with the released rules, stamps and scripts unchanged (`make -n -B` of `signoff`, `handoff` and both releases'
  checks prints the same as before).
- Release 1.2's breakdown of power, hold cells and insertion (`runs/release_1_2_breakdown.rst`).
- Release 2.0's tree: the port buffer drives the trunk and one BUFx16f heading the tap branch, the feeds hang on that
  branch or below the root, the root is a BUFx16f, and no upper-level buffer stands in the lanes' band. Its picture
  over the units of the first run's layout is `runs/whistler_csi_r2_tree.png` (`make X.tree.png`).
- Scan chains ordered by clock arrival at the tree stage, which took the clock-tree stage's hold cells from 7,663 to
  5,425.
- The ECO stage's fill is replaced only on the sites that its repair frees; its incremental route converged in one
  run with no DRT-1231 stop.
- CI takes release 2.0's top through global placement, with `signoff --early` and the floorplan check on it, in
  place of release 1.1's.
- The specification's clock-tree section describes release 2.0's tree, and the design review has its rows R1 to R5.

Open:

- Release 2.0 is not signed off. Each miss stands in `signoff/pending` with its figure and cause.
  - The ECO stage of the first run wrote its database again after its own extraction, which changes every routed
    wire and caused the routing, DRC and LVS failures. The threshold-voltage recovery now runs in a stage of its own
    (`make power-top-r2`), keeps every swapped cell's output slew under 288 ps and must leave every wire as it was.
    A trial of it on the same routed database, with the ECO stage's setup margin at 22 ps, passed sign-off's
    routing, DRC, LVS and slack checks (setup +15.4 ps) and left one pin over the slew limit (332.6 ps against
    320 ps, a lane input), the two clock pins and IR drop at 2.52%. No clean run of it has been made.
  - Setup: the placement's nets are 24% longer than release 1.1's (1,199 mm routed against 944 mm), after the
    placer's last timing-driven rebuffering. A trial that kept no rebuffering stopped on `GRT-0183` at global route.
    The ECO stage's setup margin is now 22 ps.
  - Skew, clock slew and IR drop need the tree's late `data_high` gate feed, two slow leaf pins and the trunk's
    repair buffer to be reworked.
  - No upper-level buffer stands between the lanes, but the routed level-2 net into the north-west group still runs
    41.8 um through the gap (picture `runs/whistler_csi_r2_tree.png`).
- Release 2.0's hand-off views, its release run and the switch of `make signoff` to it wait for a signed-off run.
- CI passed on a clean clone of a13075d with an empty HOME in 787 s wall (13 minutes, 14 steps), with release 2.0's
  top in place of release 1.1's. It ran beside one partial sign-off run, not alone.
- Mutants: the top's survivors 2, 20, 97 and 105 and the lane's 16 have no test (`runs/top_mutants.rst`,
  `runs/lane_mutants.rst`).

## Use

The project needs the tools of this machine: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, the ASAP7 kit in `$PDK_ROOT` and the flow platform in `$FLOW_HOME`, Python 3 with pytest, and `signoff`,
the sign-off command, which judges every level. The test command, which CI runs, is

    make ci

It runs the model's tests, checks both releases' committed cases against the model, runs the four-state simulation
of both releases and the selection number's proof, and `signoff` on each release's bench with coverage and mutants,
takes the lane through its views and release 2.0's top through global placement, runs `signoff --early` on both
levels and holds them to the floorplan with `scripts/check_floorplan.py`. Each step is timed, and the run ends with
the count of the steps that passed and failed and the wall time.

| command | what it does |
| --- | --- |
| `make signoff` | release 1.2: rebuilds the lane, release 1.1's top and the ECO from a clean checkout, runs the three sign-off runs and the own checks of both top layouts |
| `make handoff` | writes and checks the hand-off views of release 1.1 and release 1.2 (`doc/integration.rst`) |
| `make signoff-r2` | release 2.0: the lane and release 2.0's top to GDS, both sign-off runs and `make checks-r2` |
| `make synth-top-r2` to `make final-top-r2` | release 2.0's stages (`gpl`, `place`, `tree`, `cts`, `grt`, `route`, `eco`, `power`, `grid`), into `build/flow/whistler_csi_r2` |
| `make checks-r2`, `make handoff-r2` | release 2.0's own checks and hand-off views |
| `make eco-top-eco1`, `make checks-eco1`, `make eco-proof` | release 1.2's ECO stage, its own checks and the selection number's proof |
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
| `eco/` | release 1.2's RTL and bench patches and the selection number's proof |
| `runs/` | run table, run records, pictures |
| `scripts/` | the project's own checks, breakdown, pin-order record, power source points, hand-off checks, CI steps |
| `tests/checks/` | self-tests of the own checks on broken inputs |
