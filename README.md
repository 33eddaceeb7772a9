# Whistler-CSI

Whistler-CSI is the massive-MIMO channel-state and user-selection engine of one carrier in the L1 accelerator of a
32T32R baseband SoC. It averages the uplink channel estimates of 32 users on 8 subbands into its channel store, keeps
each subband's Gram matrix current as the estimates change, and once a slot picks up to 16 layers per subband by
greedy zero-forcing selection, with the Cholesky factor of each selected set on its result stream. The precoder reads
channel vectors back through a read port, and a 100 MHz register ring configures it. It is built in ASAP7 at 800 MHz
as one top level, `whistler_csi`, with 17 SRAMs and a hardened complex MAC lane, `csi_mac_lane`, placed twice.

![Routing layers M2 to M7 of the top level](runs/whistler_csi_route.png)

The design is **not signed off**. The hardened lane gives SIGNOFF PASS (`runs/lane_signoff.rst`). The RTL is frozen
and the top's outline is fixed (a 3:2 die of 305.748 x 204.120 um). The top now has a routed layout and a GDS, and
its first whole sign-off run, in both modes, ends SIGNOFF OPEN: 20 checks pass, and slack, slew, routing, LVS, IR
drop, equivalence, the RTL comparison and the gate-level simulation stand open in `signoff/pending`, each with its
figure (`runs/top_signoff.rst`). Detailed routing leaves 41 violations, all in one spot above the corner of SRAM
`u_chan[5]` (`runs/top_routing.rst`, sixth run).

## Targets and results

Figures come from the runs named in the last column, on the commit given there. The top's sign-off figures are
from its whole sign-off run on the GDS of the flow of commit 4221bbb (`runs/top_signoff.rst`); the own checks ran on
the same layout.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS | 1.25 ns | top -31.2 ps on 8 endpoints (open); lane +181.6 ps signed off | `signoff`, flow of 4221bbb |
| hold, every corner | 0 | top -16.0 ps at FF on 33 endpoints, -11.4 ps at SS, -6.1 ps at TT (open) | `signoff`, flow of 4221bbb |
| top, whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 20 passed; gatesim, equiv, rtl, routing, ir, lvs, slack, electrical, goals open | `signoff`, flow of 4221bbb (`runs/top_signoff.rst`) |
| lane, whole sign-off run | SIGNOFF PASS | PASS: setup +181.6 ps (SS), hold +7.8 ps (FF), IR drop 0.23% against 0.5%, skew 9.5 ps; run again on the same GDS before the top's run: PASS | `signoff`, configuration of fad9a4a (`runs/lane_signoff.rst`) |
| clock insertion, core domain | 350 ps | 342.6 ps at SS, 240.3 ps at FF, over 11,716 flops and 21 SRAM clock pins, lanes included | `make checks`, flow of 4221bbb |
| clock skew, core domain | 80 ps | 89.6 ps at SS (over), 74.4 ps at TT, 66.9 ps at FF | `make checks`, flow of 4221bbb |
| slew | 320 ps | 559 pins over at SS, worst 4.45 ns on the unbuffered `test_mode` net (open) | `signoff`, flow of 4221bbb |
| IR drop of the top | 2.5% | VDD 3.96%, VSS 2.57% (open) | `signoff`, flow of 4221bbb |
| top detailed route | no violation | 41 (8 shorts), one spot at x 134 to 137 um, y 89 to 94 um (open) | flow of 4221bbb (`runs/top_routing.rst`) |
| DRC | no class beyond a stock block's | pass, on 131 of 651 windows | `signoff`, flow of 4221bbb |
| row update, SRS saturated | 256 cycles (4 lanes), 512 scaled to 2 lanes | 512 cycles | `signoff` bench, flow of 4221bbb |
| selection, worst subband | 2,000 cycles (4 lanes), 4,000 scaled | 2,673 cycles | `signoff` bench, flow of 4221bbb |
| read latency | 4 cycles | 3 cycles | `signoff` bench, flow of 4221bbb |
| selector step loop | 14 cycles | 4 cycles (assertion in the RTL) | bench |
| cells | about 49,000 | 74,252 top without lanes at synthesis, 10,193 a lane; 85,381 top cells in the final layout | `signoff` size; flow of 4221bbb |
| starting utilization | 53%, 3:2 outline | 52.9% of a 61,313 um2 core, die 305.748 x 204.120 um | `make checks`, flow of 4221bbb |
| hold-buffer area, SLVT share | 10%, 32% | 6.91%, 2.72% of cells | `make checks`, flow of 4221bbb |
| power | none | 106.5 mW on the workload (each lane with its own run's 2.54 mW) | `signoff`, flow of 4221bbb |
| scan shift | every chain | 16 chains, 12,046 flops, pass | `make checks`, flow of 4221bbb |
| mutants, top | 85% all, 70% control | 93.3% (28 of 30), 85% (17 of 20); the survivors are listed in the run's notes | `signoff`, flow of 4221bbb |
| mutants, lane | 85% all, 70% control | 96.7% (29 of 30), 100% (20 of 20) with the lane's own bench; 83.3% (25 of 30) and 70% by the top's bench alone | `signoff --only mutants`, commit 325d15c (`runs/lane_mutants.rst`) |
| coverage | 90% lines and branches | 99.71% lines, 99.30% branches | `signoff`, flow of 4221bbb |
| four-state simulation | no control output unknown after reset | none unknown over 4,000 core cycles | `make checks`, flow of 4221bbb; CI |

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
- The flow (`Makefile`, `flow/`): both levels from RTL to GDS. The lane has LEF and one Liberty view per corner
  (signed off). The top has its own clock tree (`flow/top_tree.tcl`, `flow/top_cts.tcl`), a global-route stage with
  its repair (`flow/top_grt.tcl`, saved as `5_grt.odb`), a detailed-route stage from that database that ends after
  `droute_end_iter` passes (`flow/top_route.tcl`), a scripted ECO stage for the routed database (`flow/top_eco.tcl`,
  `make eco-top`: the router's violations routed again in widening windows; setup repair by flavour swaps, off by a
  setting) and
  the final stage with GDS (`make final-top`).
- A whole sign-off run of the top in both modes, SIGNOFF OPEN, with every miss in `signoff/pending`
  (`runs/top_signoff.rst`), after the lane's whole run gave SIGNOFF PASS on the same lane GDS.
- The project's own checks, which `make signoff` runs after the sign-off command and each of which has refused
  broken inputs (`make selftest`, `runs/own_checks.rst`): flat timing across both levels with insertion, skew,
  clock-path slew and the per-macro clock table (`scripts/flat_timing.py`; the table of the final layout is
  `runs/whistler_csi_macro_clock.rst`), hold-buffer area, SLVT share, utilization, pin order and layers
  (`scripts/check_layout.py`), scan shift through every chain (`scripts/scan_shift.py`) and the four-state
  simulation (`scripts/xprop_sim.py`, also in CI). On the final layout they fail on flat timing only
  (`runs/top_signoff.rst`).
- The pin-order record of the three south interfaces (`doc/pin_order.csv`, from `scripts/pin_order.py`).
- CI (`.ci/run`, which runs `make ci`) passed on a clean clone with an empty HOME on commit 47fa87c: 9 steps in
  about 30 minutes (and on 4221bbb in about 33, beside a sign-off run). Later commits change only the README and
  `runs/`.

Open:
- Top routing: 41 violations where nets of the channel SRAMs' read multiplexers meet at the north-west corner of
  `u_chan[5]` (the cells' area there is only 35%); a remedy needs a run from placement. The ECO stage's
  incremental detailed route counted over a million violations on the top, since the stage extracted the layout
  before routing; with extraction moved after routing (commit 47fa87c) its first pass behaved until it stopped on
  a pin without an access point (DRT-1231) on a net it had not taken up, so the ECO has no result yet
  (`runs/top_routing.rst`). `make final-top` reads the routed database, not the
  ECO's.
- Top timing: setup -31.2 ps and hold -16.0 ps after extraction, where the global route's estimate gave 0.0 and
  -0.9 ps; the global route's repair needs margins of about that size, or an ECO that routes.
- Slew: `test_mode` reaches 109 clock-gate test enables with no buffer (4.45 ns), since the flow's timing holds it
  constant and never repairs it.
- IR drop: 3.96% on VDD and 2.57% on VSS against 2.5%, not studied yet.
- Equivalence and RTL comparison: the lanes' scan inputs are tied low in the RTL and joined to their chains by the
  flow, which the configuration cannot list; 1,348 registers loaded from SRAM read data and 41 macro inputs are not
  proved equal to the RTL, cause not traced.
- Gate-level simulation: the synthesized netlist from one random start gives a result beat in the first cycle of
  power-up, before the reset reaches the core. The test stays in as it is; whether the bench or the reset path is
  at fault is not settled.
- Own checks: flat timing fails on the slack and skew above and finds no timed path out of either lane in shift
  mode (not traced).
- Top clock tree: skew 89.6 ps at SS against 80 ps. The SDC sets no clock-path transition limit, so the flat timing
  check reports clock slew plainly (worst 301.9 ps at SS).
- Scan: 16 chains stitched by place, 15 in the core domain of 683 to 790 flops and the ring domain's of 330 flops;
  they are not balanced further.
- Lane: a release run judges its mutants by the top's bench alone, 25 of 30 against 26 needed. The five survivors
  cannot be shown at the top's ports, for the reasons in `runs/lane_mutants.rst`.
- Size: the synthesized top passes the size check with 74,252 cells at 2 lanes against a ceiling of 75,000, with
  little margin, and the design as a whole is nearly twice the planned 49,000 cells.
- Machine: detailed routing of the top held up to 43.6 GB on 12 threads, close to this machine's 47 GB.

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
