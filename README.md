# Whistler-CSI

Whistler-CSI is the massive-MIMO channel-state and user-selection engine of one carrier in the L1 accelerator of a
32T32R baseband SoC. It averages the uplink channel estimates of 32 users on 8 subbands into its channel store, keeps
each subband's Gram matrix current as the estimates change, and once a slot picks up to 16 layers per subband by
greedy zero-forcing selection, with the Cholesky factor of each selected set on its result stream. The precoder reads
channel vectors back through a read port, and a 100 MHz register ring configures it. It is built in ASAP7 at 800 MHz
as one top level, `whistler_csi`, with 17 SRAMs and a hardened complex MAC lane, `csi_mac_lane`, placed twice.

![Placed top level](runs/whistler_csi_place.png)

The design is **not signed off**. The hardened lane gives SIGNOFF PASS (`runs/lane_signoff.rst`). The top is placed
and has a first clock tree, and the open items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column, on the commit given there. The top's figures are at placement
(SS, ideal clocks), not from a routed layout.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS | 1.25 ns | +29.0 ps worst slack, top at detailed placement; lane +196.7 ps | flow, commit fbdd904 (`runs/top_placement.rst`) |
| lane, whole sign-off run | SIGNOFF PASS | PASS: setup +181.6 ps (SS), hold +7.8 ps (FF), IR drop 0.23% against 0.5%, skew 9.5 ps | `signoff`, configuration of fad9a4a (`runs/lane_signoff.rst`) |
| top clock tree | 350 ps insertion, 80 ps skew, no negative slack | -13.7 ps setup at SS, +10.7 ps hold at FF, insertion up to 544 ps, skew about 245 ps | flow, commit fad9a4a (`runs/top_clock_tree.rst`) |
| row update, SRS saturated | 256 cycles (4 lanes), 512 scaled to 2 lanes | 512 cycles | bench, CI dry run on fbdd904 |
| selection, worst subband | 2,000 cycles (4 lanes), 4,000 scaled | 2,673 cycles | bench, CI dry run on fbdd904 |
| read latency | 4 cycles | 3 cycles | bench, CI dry run on fbdd904 |
| selector step loop | 14 cycles | 4 cycles (assertion in the RTL) | bench |
| cells | about 49,000 | 74,439 top without lanes at synthesis, 10,193 a lane, 94,825 in all | flow, commit fbdd904 (`runs/sizing.rst`) |
| starting utilization | 53%, 3:2 outline | 52.9% of a 61,389 um2 core | floorplan check |
| mutants, top | 85% all, 70% control | 93.3% (28 of 30), 85% (17 of 20) | `signoff --only mutants`, commit c931df2 |
| mutants, lane | 85% all, 70% control | 96.7% (29 of 30), 100% (20 of 20), with the lane's own bench | `signoff --only mutants`, commit c931df2 |
| coverage | 90% lines and branches | passed | CI dry run on fbdd904 |
| clock insertion, skew, hold buffers, SLVT share, IR drop of the top | 350 ps, 80 ps, 10%, 32%, 3% | not measured yet | needs the routed top |

The throughput goals assume 4 lanes. The first synthesis put a lane at 10,193 cells and the top without lanes at
75,209, so 2 lanes bring the design nearest the planned size, and the specification sets `LANES` to 2 (see the
specification, section Sizing). The locked goals of 256 and 2,000 cycles therefore stand open in `signoff/pending`
until they are scaled by 4/`LANES`.

## Status

Done:
- Specification, interface specification and design review table in `doc/`.
- Python reference model (`model/`), bit-exact with the specification, with its tests and an accuracy run against
  double precision (`runs/model_accuracy.txt`: the selected sets agree in 200 of 200 drops with users spread over
  40 dB).
- Full RTL of every unit (`rtl/`), the self-checking testbench (`tb/`) with nine runs from generated cases
  (`tests/`), passing on the RTL and on the RTL as Yosys reads it, with coverage and mutants.
- Constraints by mode for both levels (`constraints/`) and the sign-off configurations (`signoff/`).
- The flow (`Makefile`, `flow/`): synthesis, scan, floorplan, pins, power grid and placement of both levels, and the
  lane through clock tree, routing, GDS, LEF and one Liberty view per corner, signed off.
- CI through global placement of the top, with early sign-off runs on both levels and the floorplan check.

Open:
- Top level: a clock tree that meets the plan (the first one misses setup by 13.7 ps and skew by far,
  `runs/top_clock_tree.rst`), routing, GDS and a whole sign-off run; the project's own scripts for flat timing, scan shift,
  four-state simulation, insertion and skew, hold-buffer area, SLVT share and clock-path slew.
- Lane: its own bench counts as an extra bench, which a release run does not take, so a release would read the
  lane's mutants as 25 of 30 against 26.
- Size: the synthesized top passes the size check with 74,439 cells at 2 lanes against a ceiling of 75,000
  (`signoff --only size`, commit d7af99e), with little margin, and the design as a whole is nearly twice the planned
  49,000 cells.
- RTL freeze and the final outline.

## Use

The project needs the tools of this machine: Yosys with read_slang, OpenROAD, Verilator, KLayout, the ASAP7 kit in
`$PDK_ROOT` and the flow platform in `$FLOW_HOME`, Python 3 with pytest, and `signoff`, the sign-off command, which
judges every level. The test command, which CI runs, is

    make ci

It runs the model's tests, checks the committed cases against the model, runs `signoff` on the bench with coverage
and mutants, takes the lane through its views and the top through global placement, runs `signoff --early` on both
levels and holds them to the floorplan with `scripts/check_floorplan.py`. Other targets: `make place-lane`,
`make route-lane`, `make views-lane`, `make place-top`, and `make accuracy` for the model's accuracy run. Builds go to
`build/`.

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, macro simulation models, case generator and generated cases |
| `model/` | reference model and its tests |
| `constraints/` | SDC of each level by mode |
| `flow/`, `Makefile` | synthesis and physical flow |
| `signoff/` | locked limits, configurations, pending items |
| `runs/` | run table, run records, pictures |
| `scripts/` | floorplan and scan target check, power source points |
