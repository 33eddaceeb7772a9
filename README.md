# Whistler-CSI

Whistler-CSI is the massive-MIMO channel-state and user-selection engine of one carrier in the L1 accelerator of a
32T32R baseband SoC. It averages the uplink channel estimates of 32 users on 8 subbands into its channel store, keeps
each subband's Gram matrix current as the estimates change, and once a slot picks up to 16 layers per subband by
greedy zero-forcing selection, with the Cholesky factor of each selected set on its result stream. The precoder reads
channel vectors back through a read port, and a 100 MHz register ring configures it. It is built in ASAP7 at 800 MHz
as one top level, `whistler_csi`, with 17 SRAMs and a hardened complex MAC lane, `csi_mac_lane`, placed twice.

![Routing layers M2 to M7 of the top level](runs/whistler_csi_route.png)

The design is **not signed off**. The hardened lane gives SIGNOFF PASS (`runs/lane_signoff.rst`). The RTL is frozen
(one change after freeze, with its reason, in the specification's section RTL freeze). The top has a routed layout
and a GDS on the frozen outline, and its latest whole sign-off run, in both modes, ends SIGNOFF OPEN: 26 checks pass,
among them setup and hold at every corner, slew, clock slew, IR drop, DRC, the RTL comparison, equivalence and the
gate-level simulation; routing (25 violations, 23 of them at the north mouths of two SRAM channels), LVS (3 shorts
among them) and the goals stand open in `signoff/pending`, each with its figure (`runs/top_signoff.rst`,
`runs/top_routing.rst`). The project's own checks all pass on that layout.

## Targets and results

Figures come from the runs named in the last column, on the commit given there. The top's sign-off figures are
from its fourth whole sign-off run, on the GDS of the flow of commit 7e295ae (12 threads), built from the RTL of
0a37c4a (`runs/top_signoff.rst`, `runs/top_routing.rst`, tenth run). The own checks ran on the same layout.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS | 1.25 ns | top +22.7 ps; lane +181.6 ps signed off | `signoff`, flow of 7e295ae |
| hold, every corner | 0 | top +8.9 ps (worst corner FF) | `signoff`, flow of 7e295ae |
| top, whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 26 passed (27 with the record check of the run before); routing, lvs, goals open | `signoff`, flow of 7e295ae (`runs/top_signoff.rst`) |
| lane, whole sign-off run | SIGNOFF PASS | PASS: setup +181.6 ps (SS), hold +7.8 ps (FF), IR drop 0.23% against 0.5%, skew 9.5 ps; repeated on the same GDS after the RTL change of 0a37c4a: PASS | `signoff`, configuration of fad9a4a (`runs/lane_signoff.rst`) |
| clock insertion, core domain | 350 ps | 347.6 ps at SS, 273.9 ps at TT, 234.0 ps at FF, over 11,706 flops and 21 SRAM clock pins, lanes included | `make checks`, flow of 7e295ae |
| clock skew, core domain | 80 ps | 68.6 ps at SS, 52.7 ps at TT, 45.8 ps at FF | `make checks`, flow of 7e295ae |
| clock slew | 60 ps at TT | 32.5 ps (129.3 ps on 151 pins on the last layout) | `signoff`, flow of 7e295ae |
| slew | 320 ps | pass at every corner (11 pins over on the last layout) | `signoff`, flow of 7e295ae |
| IR drop of the top | 2.5% | 2.21% (13.9 mV) | `signoff`, flow of 7e295ae |
| top detailed route | no violation | 25 after eight passes, in the router's report and in sign-off's (shorts at 3 places), 23 at the north mouths of two SRAM channels (open) | flow of 7e295ae (`runs/top_routing.rst`) |
| DRC | no class beyond a stock block's | pass | `signoff`, flow of 7e295ae |
| row update, SRS saturated | 256 cycles (4 lanes), 512 scaled to 2 lanes | 512 cycles | `signoff` bench, flow of 7e295ae |
| selection, worst subband | 2,000 cycles (4 lanes), 4,000 scaled | 2,673 cycles | `signoff` bench, flow of 7e295ae |
| read latency | 4 cycles | 3 cycles | `signoff` bench, flow of 7e295ae |
| selector step loop | 14 cycles | 4 cycles (assertion in the RTL) | bench |
| cells | about 49,000 | 74,793 top without lanes at synthesis, 10,193 a lane; 88,986 top cells in the final layout | `signoff` size; flow of 7e295ae |
| outline | frozen 3:2 die, 305.748 x 204.120 um | 305.748 x 204.120 um (62,409 um2), core 303.588 x 201.960 um, given as fixed in the floorplan settings | flow of 7e295ae |
| starting utilization | 53%, 3:2 outline | 53.0% of a 61,313 um2 core | `make checks`, flow of 7e295ae |
| pin order | the pin-order record | no pin changed | `make checks`, flow of 7e295ae |
| hold-buffer area, SLVT share | 10%, 32% | 8.51%, 2.74% of cells | `make checks`, flow of 7e295ae |
| power | none | 106.6 mW on the workload (each lane with its own run's 2.54 mW) | `signoff`, flow of 7e295ae |
| scan shift | every chain | 16 chains, 12,036 flops, pass | `make checks`, flow of 7e295ae |
| mutants, top | 85% all, 70% control | 93.3% (28 of 30), 85% (17 of 20); the survivors are listed in the run's notes | `signoff`, flow of 7e295ae |
| mutants, lane | 85% all, 70% control | 96.7% (29 of 30), 100% (20 of 20) with the lane's own bench; 83.3% (25 of 30) and 70% by the top's bench alone | `signoff --only mutants`, commit 325d15c (`runs/lane_mutants.rst`) |
| coverage | 90% lines and branches | 99.71% lines, 99.30% branches | `signoff`, flow of 7e295ae |
| four-state simulation | no control output unknown after reset | none unknown over 4,000 core cycles | `make checks`, flow of 7e295ae; CI |

The throughput goals assume 4 lanes. The first synthesis put a lane at 10,193 cells and the top without lanes at
75,209, so 2 lanes bring the design nearest the planned size, and the specification sets `LANES` to 2 (see the
specification, section Sizing). The locked goals of 256 and 2,000 cycles therefore stand open in `signoff/pending`
until they are scaled by 4/`LANES`.

## Status

Done:
- Specification, interface specification and design review table in `doc/`, with the clock tree, the floorplan
  and RTL freeze (as of commit a87c596, outline from the frozen synthesis, one change after freeze in commit 0a37c4a
  with its reason) in the specification.
- Python reference model (`model/`), bit-exact with the specification, with its tests and an accuracy run against
  double precision (`runs/model_accuracy.txt`).
- Full RTL of every unit (`rtl/`), the self-checking testbench (`tb/`) with nine runs from generated cases
  (`tests/`), with coverage and mutants in CI.
- Constraints by mode for both levels (`constraints/`) and the sign-off configurations (`signoff/`).
- The flow (`Makefile`, `flow/`): both levels from RTL to GDS. The lane has LEF and one Liberty view per corner
  (signed off). The top has its own clock tree (`flow/top_tree.tcl`, `flow/top_cts.tcl`), a global-route stage
  (`flow/top_grt.tcl`, saved as `5_grt.odb`) that takes the tree's non-default rule off its root nets, repairs
  slew (with `test_mode` freed), setup and hold with the margins that extraction took on an earlier run and pads
  the cells at the north mouth of every channel between channel SRAMs, a
  detailed-route stage from that database that ends after `droute_end_iter` passes (`flow/top_route.tcl`), a
  scripted ECO stage for the routed database (`flow/top_eco.tcl`, `make eco-top`: slew, setup and hold repaired on
  the extracted layout, the cells at a routing spot spread, the router's violations and the repair's nets routed
  again; on the top it ended once, with 25 violations taken to 6, and its output does not yet feed the grid
  stage), a grid stage that draws the M8 and M9 meshes again on the routed
  database (`flow/top_grid.tcl`, `make grid-top`) and the final stage with GDS (`make final-top`).
- RTL change after freeze (commit 0a37c4a): registers that the RTL held twice are held once, two-entry arrays are
  packed and the result stream's state registers keep their encoding, since the sign-off comparison of registers
  could not pair what synthesis had merged, folded or recoded. Bench, coverage and mutants are unchanged, and the
  comparison now passes.
- The floorplan takes the frozen outline as a fixed core (commit 7e295ae), so the layout's pins sit on the
  pin-order record again. The clock tree replaces the tree builder's leaf buffers that stood far from their flops
  or spread over them, and its feed taps group feeds by distance, with relay buffers to distant feeds.
- Four whole sign-off runs of the top in both modes, SIGNOFF OPEN, with every miss in `signoff/pending`
  (`runs/top_signoff.rst`), each with the lane's whole run at SIGNOFF PASS on the same lane GDS. The fourth run,
  on the layout of commit 7e295ae, passes 26 checks, among them setup and hold at every corner, slew, clock slew,
  IR drop, DRC, the RTL comparison, equivalence and the gate-level simulation; routing, LVS and the goals stay
  open.
- The project's own checks, which `make signoff` runs after the sign-off command and each of which has refused
  broken inputs (`make selftest`, `runs/own_checks.rst`): flat timing across both levels with insertion, skew,
  clock-path slew and the per-macro clock table (`scripts/flat_timing.py`; the table of the third run's layout is
  `runs/whistler_csi_macro_clock.rst`), hold-buffer area, SLVT share, utilization, pin order and layers
  (`scripts/check_layout.py`), scan shift through every chain (`scripts/scan_shift.py`) and the four-state
  simulation (`scripts/xprop_sim.py`, also in CI). On the fourth run's layout all of them pass
  (`runs/top_signoff.rst`); on the third run's they failed on the core clock's insertion and skew at SS and on the
  pin positions.
- The pin-order record of the three south interfaces (`doc/pin_order.csv`, from `scripts/pin_order.py`).
- CI (`.ci/run`, which runs `make ci`) passed on a clean clone with an empty HOME on commit 338d693, 9 steps in
  about 28 minutes beside the ECO run, and on 7e295ae, the flow change, in about 54 minutes beside a sign-off run,
  the own checks and a routing run (about 29 minutes alone on deaf560). The commits after it change only records
  and this README.

Open:
- Top routing: 25 violations in sign-off after eight passes of detailed routing (102 on the last layout), 23 of
  them at the north mouths of the channels between `u_chan[2]` and `u_chan[3]` and between `u_chan[4]` and
  `u_chan[5]`, where both SRAMs' read-data nets meet their neighbours, and one short where a clock leaf net crosses
  lane `u_lane[1]` on M6 and meets its VSS strap; hence 3 LVS shorts. The count still halved with each of the last
  passes. The ECO stage (`make eco-top`), run on that routed database afterwards, ended its route for the first
  time on the top, with 6 violations left (the clock net's short over the lane among them); the grid and final
  stages do not yet read its output, so sign-off has not judged it (`runs/top_routing.rst`).
- Timing margin: setup +22.7 ps and hold +8.9 ps in sign-off; the global route's setup estimate was 14.5 ps
  pessimistic on this layout and 15.5 ps optimistic on the last, so it does not predict the sign-off.
- Clock tree: insertion 347.6 ps and skew 68.6 ps at SS against 350 and 80 ps (own check), close to the limit on
  insertion. The SDC sets no clock-path transition limit, so the flow does not repair clock slew; sign-off's clock
  check passes on this layout. SRAM clock pins behind a delay chain see about 79 ps at TT in the tree stage's
  estimate, since each chain ends in a `BUFx2`.
- Scan: 16 chains stitched by place, 15 in the core domain of 610 to 795 flops and the ring domain's of 330 flops;
  they are not balanced further.
- Lane: a release run judges its mutants by the top's bench alone, 25 of 30 against 26 needed. The five survivors
  cannot be shown at the top's ports, for the reasons in `runs/lane_mutants.rst`.
- Size: the synthesized top passes the size check with 74,793 cells at 2 lanes against a ceiling of 75,000, with
  little margin, and the design as a whole is nearly twice the planned 49,000 cells.
- Machine: detailed routing of the top held up to 41.8 GB on 12 threads, and the ECO's incremental route up to
  46.8 GB, at this machine's 47 GB; a routing run beside a sign-off run swapped.
- CI takes about 29 minutes alone against the aim of 20.

## Use

The project needs the tools of this machine: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, the ASAP7 kit in
`$PDK_ROOT` and the flow platform in `$FLOW_HOME`, Python 3 with pytest, and `signoff`, the sign-off command, which
judges every level. The test command, which CI runs, is

    make ci

It runs the model's tests, checks the committed cases against the model, runs the four-state simulation and
`signoff` on the bench with coverage and mutants, takes the lane through its views and the top through global placement, runs `signoff --early` on both
levels and holds them to the floorplan with `scripts/check_floorplan.py`. Other targets: `make place-lane`,
`make route-lane`, `make views-lane`, `make place-top`, `make route-top`, `make eco-top`, `make grid-top`,
`make power-sources` (the IR-drop bump points from the grid stage's straps), `make final-top`,
`make signoff` (every level from a clean checkout to GDS, both sign-off runs, then `make checks`), `make selftest`
and `make accuracy` for the model's accuracy run. Builds go to `build/`. Runs repeat exactly at a fixed thread
count: the top's recorded layout was built with `THREADS=12` (the Makefile's default is 8, which places and routes
differently).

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
