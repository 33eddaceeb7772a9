# Whistler-CSI

Whistler-CSI is the massive-MIMO channel-state and user-selection engine of one carrier in the L1 accelerator of a
32T32R baseband SoC. It averages the uplink channel estimates of 32 users on 8 subbands into its channel store, keeps
each subband's Gram matrix current as the estimates change, and once a slot picks up to 16 layers per subband by
greedy zero-forcing selection, with the Cholesky factor of each selected set on its result stream. The precoder reads
channel vectors back through a read port, and a 100 MHz register ring configures it. It is built in ASAP7 at 800 MHz
as one top level, `whistler_csi`, with 17 SRAMs and a hardened complex MAC lane, `csi_mac_lane`, placed twice.

![Placed top level](runs/whistler_csi_place.png)

The design is **not signed off**. The hardened lane gives SIGNOFF PASS (`runs/lane_signoff.rst`). The RTL is frozen
and the top's outline is fixed (a 3:2 die of 305.748 x 204.120 um). The top's global route now ends without overflow,
after the lanes were moved 36 um north of the SRAM row and the clock nets were held to M5 to M7
(`runs/top_routing.rst`). Its detailed route came down to 41 violations in
nine passes and then stopped converging; it was stopped, so the top has no routed database, no GDS and no whole
sign-off run yet. The open items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column, on the commit given there. The top's figures are from its
flow stages, with estimated or globally routed wires, not from a detailed-routed layout.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS | 1.25 ns | top 0.0 ps after global routing and its repair (+1.3 ps after the clock tree, +23.2 ps placed); lane +181.6 ps signed off | flow, commit 7877af4 (`runs/top_routing.rst`) |
| hold at FF | 0 | top -0.9 ps after global routing and its repair (+14.0 ps after the clock tree), 7,865 + 192 hold cells | flow, commit 7877af4 |
| lane, whole sign-off run | SIGNOFF PASS | PASS: setup +181.6 ps (SS), hold +7.8 ps (FF), IR drop 0.23% against 0.5%, skew 9.5 ps | `signoff`, configuration of fad9a4a (`runs/lane_signoff.rst`) |
| clock insertion, core domain | 350 ps | free flops 321 to 351 ps, all core flops up to 390 ps at SS, estimated wires (over the limit) | flow, commit 7877af4 |
| clock skew, core domain | 80 ps | 31 ps over the free flops alone at SS, estimated; gated flops and SRAM pins add their feed errors, and the whole domain spreads over more than 80 ps | flow, commit 7877af4 |
| top global route | no overflow | none, after 15 congestion passes with a 15% margin (24,205 overflowing edges in a two-pass trial before the lanes moved) | flow, commit 7877af4 (`runs/top_routing.rst`) |
| row update, SRS saturated | 256 cycles (4 lanes), 512 scaled to 2 lanes | 512 cycles | bench, CI dry run on 52f2a0d |
| selection, worst subband | 2,000 cycles (4 lanes), 4,000 scaled | 2,673 cycles | bench, CI dry run on 52f2a0d |
| read latency | 4 cycles | 3 cycles | bench, CI dry run on 52f2a0d |
| selector step loop | 14 cycles | 4 cycles (assertion in the RTL) | bench |
| cells | about 49,000 | 74,271 top without lanes at synthesis, 10,193 a lane; 85,381 top cells after global routing and its repair | flow, commits a87c596 and 7877af4 |
| starting utilization | 53%, 3:2 outline | 52.9% of a 61,313 um2 core, die 305.748 x 204.120 um | floorplan check, commit a87c596 |
| hold-buffer area, SLVT share | 10%, 32% | not measured on a final layout (6.8% and 2.7% after the clock tree of commit 3719e61) | `scripts/check_layout.py`; flow |
| mutants, top | 85% all, 70% control | 93.3% (28 of 30), 85% (17 of 20) | `signoff --only mutants`, CI dry run on 52f2a0d |
| mutants, lane | 85% all, 70% control | 96.7% (29 of 30), 100% (20 of 20) with the lane's own bench; 83.3% (25 of 30) and 70% by the top's bench alone | `signoff --only mutants`, commit 325d15c (`runs/lane_mutants.rst`) |
| coverage | 90% lines and branches | 99.71% lines, 99.30% branches | `signoff --only coverage`, commit 325d15c |
| four-state simulation | no control output unknown after reset | none unknown over 4,000 core cycles | `make check-xprop`, in CI |
| IR drop of the top | 2.5% | not measured | needs the routed top |
| top detailed route | no violation | 41 after nine passes, then no progress; stopped before it wrote its database | flow, commit 7877af4 (`runs/top_routing.rst`) |

The throughput goals assume 4 lanes. The first synthesis put a lane at 10,193 cells and the top without lanes at
75,209, so 2 lanes bring the design nearest the planned size, and the specification sets `LANES` to 2 (see the
specification, section Sizing). The locked goals of 256 and 2,000 cycles therefore stand open in `signoff/pending`
until they are scaled by 4/`LANES`.

## Status

Done:
- Specification, interface specification and design review table in `doc/`, with the clock tree, the floorplan
  and RTL freeze (as of commit a87c596, outline from the frozen synthesis) in the specification.
- Python reference model (`model/`), bit-exact with the specification, with its tests and an accuracy run against
  double precision (`runs/model_accuracy.txt`).
- Full RTL of every unit (`rtl/`), the self-checking testbench (`tb/`) with nine runs from generated cases
  (`tests/`), with coverage and mutants in CI.
- Constraints by mode for both levels (`constraints/`) and the sign-off configurations (`signoff/`).
- The flow (`Makefile`, `flow/`): both levels from RTL through placement, the lane through GDS, LEF and one Liberty
  view per corner (signed off), the top through its own clock tree (`flow/top_tree.tcl`, `flow/top_cts.tcl`), its
  own global-route stage with its repair (`flow/top_grt.tcl`, saved as `5_grt.odb`), a detailed-route stage that
  starts from that database (`flow/top_route.tcl`) and a scripted ECO stage for the routed database (`flow/top_eco.tcl`,
  `make eco-top`).
- The project's own checks, which `make signoff` runs after the sign-off command and each of which has refused
  broken inputs (`make selftest`, `runs/own_checks.rst`): flat timing across both levels with insertion, skew,
  clock-path slew and the per-macro clock table (`scripts/flat_timing.py`), hold-buffer area, SLVT share,
  utilization, pin order and layers (`scripts/check_layout.py`), scan shift through every chain
  (`scripts/scan_shift.py`) and the four-state simulation (`scripts/xprop_sim.py`, also in CI).
- The pin-order record of the three south interfaces (`doc/pin_order.csv`, from `scripts/pin_order.py`).
- CI (`.ci/run`, which runs `make ci`) passed on a clean clone with an empty HOME on commit 2f2f5d8: 9 steps in
  about 30 minutes, beside other flow runs on the same machine (on 7877af4 too, in about 32). Later commits change
  only the README and `runs/`.

Open:
- Top: detailed routing to zero violations (it stalled at 41 on M2 to M4 after nine passes; the route stage now
  restarts from the saved global route), the ECO stage for the last misses, GDS, a whole sign-off run in both
  modes, and the own checks on its final layout. No top figure from a detailed-routed layout exists yet.
- Flow: the top's global route and detailed route ran as one stage on 7877af4. Split, the detailed-route stage was
  run on the saved `5_grt.odb` only up to its first pass (it read the guides from the database, as many as the single
  stage did) and then stopped. Detailed routing of the top held about 40 GB on 8 threads, close to this machine's 47 GB.
- Scan: 16 chains stitched by place, 15 in the core domain of 683 to 790 flops and the ring domain's of 330 flops;
  they are not balanced further.
- Top clock tree: insertion and skew are over the specification's 350 ps and 80 ps before routing, and about 1,700
  flop clock pins in the gated subtrees see more than 60 ps of slew at SS with estimated wires
  (`runs/top_clock_tree.rst`, on an earlier placement). The SDC sets no clock-path transition limit, so the flat
  timing check reports that plainly, and the sign-off's clock check judges clock-pin slew.
- Lane: a release run judges its mutants by the top's bench alone, 25 of 30 against 26 needed. The five survivors
  cannot be shown at the top's ports, for the reasons in `runs/lane_mutants.rst`.
- Size: the synthesized top passes the size check with 74,271 cells at 2 lanes against a ceiling of 75,000, with
  little margin, and the design as a whole is nearly twice the planned 49,000 cells.

## Use

The project needs the tools of this machine: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, the ASAP7 kit in
`$PDK_ROOT` and the flow platform in `$FLOW_HOME`, Python 3 with pytest, and `signoff`, the sign-off command, which
judges every level. The test command, which CI runs, is

    make ci

It runs the model's tests, checks the committed cases against the model, runs the four-state simulation and
`signoff` on the bench with coverage and mutants, takes the lane through its views and the top through global placement, runs `signoff --early` on both
levels and holds them to the floorplan with `scripts/check_floorplan.py`. Other targets: `make place-lane`,
`make route-lane`, `make views-lane`, `make place-top`, `make route-top`, `make final-top`, `make eco-top`,
`make signoff` (every level from a clean checkout to GDS, both sign-off runs, then `make checks`), `make selftest`
and `make accuracy` for the model's accuracy run. Builds go to `build/`.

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
| `scripts/` | the project's own checks, pin-order record, power source points |
| `tests/checks/` | self-tests of the own checks on broken inputs |
