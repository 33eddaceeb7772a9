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
and a GDS, and its latest whole sign-off run, in both modes, ends SIGNOFF OPEN: 22 checks pass, among them setup and
hold at every corner, the RTL comparison, equivalence and the gate-level simulation; routing (97 violations at the
north mouths of two SRAM channels), LVS (12 shorts there), DRC (2 markers there), slew (11 pins, 5 of them clock-
feed inputs), clock slew (151 pins, the worst behind the scheduler's clock gates), IR drop (VSS 2.535% against 2.5%;
VDD passes) and the goals stand open in `signoff/pending`, each with its figure (`runs/top_signoff.rst`,
`runs/top_routing.rst`). The new synthesis widened the die by 0.216 um, which the frozen outline does not allow (see
Open).

## Targets and results

Figures come from the runs named in the last column, on the commit given there. The top's sign-off figures are
from its third whole sign-off run, on the GDS of the flow of commit aee98ad, built from the RTL of 0a37c4a
(`runs/top_signoff.rst`, `runs/top_routing.rst`, eighth run). The own checks ran on the same layout.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS | 1.25 ns | top +9.3 ps; lane +181.6 ps signed off | `signoff`, flow of aee98ad |
| hold, every corner | 0 | top +9.3 ps (worst corner FF) | `signoff`, flow of aee98ad |
| top, whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 22 passed; routing, lvs, drc, electrical, clocks, ir, goals open | `signoff`, flow of aee98ad (`runs/top_signoff.rst`) |
| lane, whole sign-off run | SIGNOFF PASS | PASS: setup +181.6 ps (SS), hold +7.8 ps (FF), IR drop 0.23% against 0.5%, skew 9.5 ps; repeated on the same GDS after the RTL change of 0a37c4a: PASS | `signoff`, configuration of fad9a4a (`runs/lane_signoff.rst`) |
| clock insertion, core domain | 350 ps | 363.3 ps at SS (over), 277.7 ps at TT, 239.5 ps at FF, over 11,706 flops and 21 SRAM clock pins, lanes included | `make checks`, flow of aee98ad |
| clock skew, core domain | 80 ps | 90.4 ps at SS (over), 57.1 ps at TT, 50.6 ps at FF | `make checks`, flow of aee98ad |
| clock slew | 60 ps at TT | 129.3 ps on 151 of 11,346 clock pins (open) | `signoff`, flow of aee98ad |
| slew | 320 ps | 11 pins over at SS, worst 377 ps at clock feed buffers; 6 data pins up to 353 ps (open) | `signoff`, flow of aee98ad |
| IR drop of the top | 2.5% | VSS 2.535% (open); VDD passes | `signoff`, flow of aee98ad |
| top detailed route | no violation | 102 in the router's report, 97 in sign-off's (25 shorts), at the north mouths of two SRAM channels (open) | flow of aee98ad (`runs/top_routing.rst`) |
| DRC | no class beyond a stock block's | 2 markers of M4.AUX.3 at the same spot (open), on 131 of 651 windows | `signoff`, flow of aee98ad |
| row update, SRS saturated | 256 cycles (4 lanes), 512 scaled to 2 lanes | 512 cycles | `signoff` bench, flow of aee98ad |
| selection, worst subband | 2,000 cycles (4 lanes), 4,000 scaled | 2,673 cycles | `signoff` bench, flow of aee98ad |
| read latency | 4 cycles | 3 cycles | `signoff` bench, flow of aee98ad |
| selector step loop | 14 cycles | 4 cycles (assertion in the RTL) | bench |
| cells | about 49,000 | 74,793 top without lanes at synthesis, 10,193 a lane; 89,477 top cells in the final layout | `signoff` size; flow of aee98ad |
| outline | frozen 3:2 die, 305.748 x 204.120 um | 305.964 x 204.120 um (62,453 um2): the floorplan computes the die from the synthesized area, so the new synthesis widened it (open) | flow of aee98ad |
| starting utilization | 53%, 3:2 outline | 52.9% of a 61,356 um2 core | `make checks`, flow of aee98ad |
| pin order | the pin-order record | 571 pins 48 to 256 nm off the record, on their recorded layers and sides, from the wider die (open) | `make checks`, flow of aee98ad |
| hold-buffer area, SLVT share | 10%, 32% | 8.95%, 2.57% of cells | `make checks`, flow of aee98ad |
| power | none | 106.5 mW on the workload (each lane with its own run's 2.54 mW) | `signoff`, flow of aee98ad |
| scan shift | every chain | 16 chains, 12,036 flops, pass | `make checks`, flow of aee98ad |
| mutants, top | 85% all, 70% control | 93.3% (28 of 30), 85% (17 of 20); the survivors are listed in the run's notes | `signoff`, flow of aee98ad |
| mutants, lane | 85% all, 70% control | 96.7% (29 of 30), 100% (20 of 20) with the lane's own bench; 83.3% (25 of 30) and 70% by the top's bench alone | `signoff --only mutants`, commit 325d15c (`runs/lane_mutants.rst`) |
| coverage | 90% lines and branches | 99.71% lines, 99.30% branches | `signoff`, flow of aee98ad |
| four-state simulation | no control output unknown after reset | none unknown over 4,000 core cycles | `make checks`, flow of aee98ad; CI |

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
  (`flow/top_grt.tcl`, saved as `5_grt.odb`) that takes the tree's non-default rule off its root nets and repairs
  slew (with `test_mode` freed), setup and hold with the margins that extraction took on an earlier run, a
  detailed-route stage from that database that ends after `droute_end_iter` passes (`flow/top_route.tcl`), a
  scripted ECO stage for the routed database (`flow/top_eco.tcl`, `make eco-top`: slew, setup and hold repaired on
  the extracted layout, the cells at a routing spot spread, the router's violations and the repair's nets routed
  again; it has not yet ended on the top), a grid stage that draws the M8 and M9 meshes again on the routed
  database (`flow/top_grid.tcl`, `make grid-top`) and the final stage with GDS (`make final-top`).
- RTL change after freeze (commit 0a37c4a): registers that the RTL held twice are held once, two-entry arrays are
  packed and the result stream's state registers keep their encoding, since the sign-off comparison of registers
  could not pair what synthesis had merged, folded or recoded. Bench, coverage and mutants are unchanged, and the
  comparison now passes.
- Three whole sign-off runs of the top in both modes, SIGNOFF OPEN, with every miss in `signoff/pending`
  (`runs/top_signoff.rst`), each after the lane's whole run gave SIGNOFF PASS on the same lane GDS. The third run,
  on the layout built from the new RTL, passes setup and hold at every corner, the RTL comparison, equivalence,
  the gate-level simulation and 18 more checks; routing, LVS, DRC, slew, clock slew, VSS drop and the goals stay
  open.
- The project's own checks, which `make signoff` runs after the sign-off command and each of which has refused
  broken inputs (`make selftest`, `runs/own_checks.rst`): flat timing across both levels with insertion, skew,
  clock-path slew and the per-macro clock table (`scripts/flat_timing.py`; the table of the third run's layout is
  `runs/whistler_csi_macro_clock.rst`), hold-buffer area, SLVT share, utilization, pin order and layers
  (`scripts/check_layout.py`), scan shift through every chain (`scripts/scan_shift.py`) and the four-state
  simulation (`scripts/xprop_sim.py`, also in CI). On the third run's layout they fail on the core clock's
  insertion and skew at SS and on the pin positions (`runs/own_checks.rst`).
- The pin-order record of the three south interfaces (`doc/pin_order.csv`, from `scripts/pin_order.py`).
- CI (`.ci/run`, which runs `make ci`) passed on a clean clone with an empty HOME on commit deaf560: 9 steps in
  about 29 minutes (and on 0a37c4a, the RTL change, in about 30 beside a flow run). The commit after it changes
  only this README.

Open:
- Top routing: 97 violations in sign-off (102 in the router's report, 25 shorts, hence 12 LVS shorts and 2 DRC
  markers), at the north mouths of the channels between `u_chan[4]` and `u_chan[5]` and between `u_chan[2]` and
  `u_chan[3]`, where both SRAMs' pins, their read multiplexers, write-data buffers and hold cells meet. Padding the
  cells in one window moved the spot next to it; padding every cell on those SRAMs' nets halved the count (45) but
  cost 20 ps of setup (trial, not kept; `runs/top_routing.rst`). The ECO stage has not yet ended a route on the top.
- Outline: the floorplan computes the die from the synthesized area at 53%, so the new synthesis made the die
  0.216 um wider than the frozen outline (305.964 against 305.748 um) and moved 571 south pins by 48 to 256 nm
  against the pin-order record. The outline has to be given as fixed dimensions in the floorplan settings.
- Clock tree: insertion 363.3 ps and skew 90.4 ps at SS against 350 and 80 ps (own check); clock slew over 60 ps
  at TT on 151 pins, the worst on leaf nets of the scheduler's gated subtrees that span up to 60 x 50 um; one tap
  net feeds 7 feed buffers from x 1.8 to 239.6 um, and two of them see 377 ps of slew. The SDC sets no clock-path
  transition limit, so the flow does not repair clock slew.
- IR drop: VSS 2.535% against 2.5% at the channel store's read-data registers; VDD passes. The margin was already
  small on the previous layout (2.37%). The floorplan's grid script still draws the old meshes, which the grid stage
  replaces.
- Timing margin: setup +9.3 ps and hold +9.3 ps in sign-off; the global route's estimate was still 15 ps
  optimistic on setup against extraction.
- Scan: 16 chains stitched by place, 15 in the core domain of 622 to 794 flops and the ring domain's of 330 flops;
  they are not balanced further.
- Lane: a release run judges its mutants by the top's bench alone, 25 of 30 against 26 needed. The five survivors
  cannot be shown at the top's ports, for the reasons in `runs/lane_mutants.rst`.
- Size: the synthesized top passes the size check with 74,793 cells at 2 lanes against a ceiling of 75,000, with
  little margin, and the design as a whole is nearly twice the planned 49,000 cells.
- Machine: detailed routing of the top held up to 42.2 GB on 12 threads, and the ECO's incremental route up to
  46.8 GB, at this machine's 47 GB.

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
