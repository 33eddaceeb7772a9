Release 1.2 breakdown: power, hold cells and clock insertion
============================================================

Release 1.2's signed-off layout is broken down here before release 2.0 changes the core clock tree and hold repair.
Every figure comes from the clean build of commit 7202834 (the clone that ``make signoff`` built for release 1.2):
the layout ``build/flow/whistler_csi_eco1`` (``6_final.v``, ``6_final.spef``, ``6_final.odb``), the lane
``build/flow/csi_mac_lane`` and the sign-off run ``whistler_csi-eco1`` (``report.json`` and
``power/instances.tsv``). Sign-off was not run again. Its outputs were only read.

The tables were made by ``scripts/layout_breakdown.py``::

   python3 scripts/layout_breakdown.py --build /var/cache/whistler-csi/clean17/main/build \
     --out /var/cache/whistler-csi/breakdown/release_1_2

It runs six OpenSTA sessions (``func`` and ``shift`` at SS, FF and TT, 4 threads each, 99 to 157 s each) on both
netlists with the top's SPEF and the lane's SPEF under each lane instance, set up as in the flat timing check. The
``shift`` sessions free ``test_mode`` as that check does. One OpenROAD session reads the final database for the
routed length of the clock nets on the traced paths. The run ended::

   layout_breakdown: func SS: session took 157 s, every loaded driver annotated
   layout_breakdown: wires of 32 clock nets read from .../whistler_csi_eco1/6_final.odb in 2 s
   layout_breakdown: PASS, tables in /var/cache/whistler-csi/breakdown/release_1_2

Release 2.0's layout is broken down with the same command and ``--layout whistler_csi_r2 --signoff-run
whistler_csi-r2`` on its own build.

Power
-----

Sign-off's groups on the workload at SS, func mode:

================  =========  ==============================================================
group             mW         contents
================  =========  ==============================================================
clock             5.568      cells that drive a clock net, dummy loads included
sequential        3.171      flops and latches off the clock network
combinational     2.041      other standard cells, hold cells included
macro             97.463     SRAM Liberty 47.509, SRAM stated figures 43.500, lanes 2 x 3.227
leakage           3.966      standard cells and SRAM Liberty
switching         2.878      standard cells and SRAM Liberty
internal          51.444     standard cells and SRAM Liberty
total             108.243    clock + sequential + combinational + macro
================  =========  ==============================================================

The script checks that the instance table adds up to these groups. Clock, sequential and combinational together
equal the table's standard cells (10.780 mW). Internal, switching and leakage (58.29 mW together) equal its
columns. The macro group is the SRAMs' Liberty power plus the stated figures of the power limits plus each lane's
own run, and the stated figures (43.5 mW) come out as the remainder.

So the 58 mW that were counted as the top's own cells hold 47.5 mW of SRAM Liberty power, which is mostly internal
power of the fakeram views. The top's standard cells draw 10.78 mW, and half of that is the clock tree:

===============  =======  =========  ======
class            cells    total mW   share
===============  =======  =========  ======
clock tree       2,836    5.568      51.7%
sequential       11,362   3.171      29.4%
combinational    63,939   1.972      18.3%
hold cell        10,732   0.069      0.6%
===============  =======  =========  ======

Clock tree means every cell that drives a clock net (buffers, taps, relays, feeds, delay cells and the 109 clock
gates) and the builder's dummy loads. This class equals sign-off's clock group to the µW, and sequential equals its
group too. By unit, the selector's flops draw 1.665 mW, the tracker's 0.702 mW and the channel store's 0.502 mW.
Every other unit's flops stay under 0.1 mW. The combinational cells carry no unit in their names (63,794 of 63,939
have no hierarchy in them), so the unit table cannot split them.

Hold cells
----------

The top holds 10,732 hold cells with 999.74 um2, 8.28% of the 12,072.23 um2 of standard cells, which agrees with
the layout check. They come from four repairs, as the logs count them::

   4_cts.log    [INFO RSZ-0032] Inserted 7458 hold buffers.    (HB4xp67_ASAP7_75t_R)
   5_grt.log    [INFO RSZ-0032] Inserted 3253 hold buffers.    (BUFx2_ASAP7_75t_R)
   5_1_eco.log  [INFO RSZ-0032] Inserted 5 hold buffers.       (BUFx2_ASAP7_75t_R)
   7_eco.log    16 delay cells on the ECO's scan inputs          (HB1, HB2, HB3, named u_number.hold_N)

A chain is a run of hold cells in which each cell drives the next. Its endpoint kind is taken from the worst-slack
endpoint behind its last cell at func FF:

=============  ======  =========  ======  ========  ============
endpoint kind  chains  endpoints  cells   area um2  of cell area
=============  ======  =========  ======  ========  ============
SRAM input     565     562        565     55.45     0.46%
scan input     9,448   9,438      9,482   886.74    7.35%
lane pin       0       0          0       0.00      0.00%
other          669     580        685     57.55     0.48%
all            10,682  10,580     10,732  999.74    8.28%
=============  ======  =========  ======  ========  ============

Scan hops carry 88% of the hold cells. SRAM inputs, for which the plan budgeted two cells each, have 565 cells on
562 of their 2,274 pins. No top path into a lane needed one. The "other" chains all end on flop ``D`` pins, most of
them in the ingest (236), the selector (143) and the scheduler (114).

For each chain and each scene we read the worst hold slack through its last cell, and the chain's delay as the early
arrival at that cell's output less the early arrival at its first cell's input. Both are read for the rising and
the falling transition. A chain counts for a scene when its slack less its delay is below zero, that is when removing
it alone would make hold fail there:

=============  =======  =======  =======  ========  ========  ========  =====  =====  =============
endpoint kind  func SS  func FF  func TT  shift SS  shift FF  shift TT  any    none   any at +10 ps
=============  =======  =======  =======  ========  ========  ========  =====  =====  =============
SRAM input     0        134      3        0         134       3         134    431    372
scan input     755      3,168    1,937    755       3,167     1,937     3,261  6,221  5,866
other          87       165      115      98        160       114       180    505    392
all            842      3,467    2,055    853       3,461     2,054     3,575  7,157  6,630
=============  =======  =======  =======  ========  ========  ========  =====  =====  =============

The entries count cells. FF needs the most, and 2 cells are needed in func alone. By this estimate 7,157 cells
(636.8 um2, 5.3% of the cell area) would be needed in no scene. With a 10 ps margin in every scene, 6,630 cells are
needed and 4,102 are not. At func FF the median scan chain has 41.6 ps of slack with its cell and would keep 4.8 ps
without it, so its cell adds about 37 ps to a hop that holds without it. The CTS repair worked with a 15 ps margin on
placement estimates (its first endpoint read -53.0 ps, 7,825 endpoints violated) and the GRT repair with 22 ps on
global routes.

The estimate approximates the layout without the chain. It keeps the driver's load and the wires as they are, while
removing a cell changes the load of its driver and joins its two wires. It judges each chain alone, although 72
endpoints have two or more chains (for example a scan input behind an input buffer with a chain on each side of it,
or a mux input per branch), and removing several chains together can fail where removing each alone does not. It
was not checked by removing chains and timing the changed layout.

Clock insertion
---------------

The paths are traced in flat timing of func mode. Arrivals are the mean of the early and late arrival on the rising
edge, as in the flat timing check, so the 5% derates cancel. Each of the four pins below is the latest of its kind
at SS and was traced at FF as well. The first wire (about 8 ps at SS) is the delay of the SDC's BUFx2 driving cell
into the port buffer.

=====================================================  ========  ========
pin                                                    SS (ps)   FF (ps)
=====================================================  ========  ========
free flop ``u_selector.m1_high_q[25]``                 348.1     239.6
gated flop ``u_result_tx.g_record[15].record_q[8]``    344.5     229.6
SRAM ``u_chan_store.u_chan[6].u_macro/clk``            309.3     202.2
lane ``u_mac_array.u_lane[1]``, first cell inside      219.7     136.4
latest lane flop ``u_lane[1]/acc_i[4]``                328.1     202.9
=====================================================  ========  ========

The latest free flop at SS, piece by piece (cell delay, then the wire to the next cell with its routed length):

==================  ===========================  =====  ======  ======  ============================
piece               cell                         in     cell    wire    wire to next
==================  ===========================  =====  ======  ======  ============================
port                core_clk                     0.0    0.0     8.1     driving cell, 1.2 um
port buffer         ``clkbuf_port_core_clk``     8.1    22.1    13.1    92 um, 6 loads (5 taps)
repair buffer       ``wire12767``                43.3   32.1    19.4    84.5 um, 22 loads (21 taps)
root                ``clkbuf_0_core_clk``        94.8   30.9    7.1     37.7 um
tree level 1        ``clkbuf_1_0_0_core_clk``    132.8  31.4    5.5     39.6 um
tree level 2        ``clkbuf_2_1_0_core_clk``    169.7  28.0    6.1     46.4 um
tree level 2        ``clkbuf_2_1_1_core_clk``    203.8  29.0    4.3     35.6 um
tree level 3        ``clkbuf_3_2_0_core_clk``    237.1  28.0    7.3     26.1 um
tree level 5        ``clkbuf_5_9_0_core_clk``    272.5  30.8    12.5    73.0 um
leaf                ``clkbuf_leaf_31_core_clk``  315.7  31.4    1.0     7.9 um
flop clock pin                                   348.1
==================  ===========================  =====  ======  ======  ============================

The root's input is reached at 94.8 ps and its output at 125.7 ps. The repair buffer's net is 99.3 um long, 72 um of
it on M6 and 10 um on M7. Below the root's output the path takes six buffers, two of them at level 2 on a long branch,
and 222.4 ps.

The latest gated flop shares the port buffer and the repair buffer, then takes a tap on the repair buffer's net:

==================  ==================================  =====  =====  =====
piece               cell                                in     cell   wire
==================  ==================================  =====  =====  =====
port buffer         ``clkbuf_port_core_clk``            8.1    22.1   13.1
repair buffer       ``wire12767``                       43.3   32.1   3.4
tap                 ``clktap_early_60980_14``           78.8   32.1   19.3
relay               ``clkrelay_early_60980_14_1``       130.2  34.0   20.2
delay cells (2)     ``clkpad_early_109_0``, ``_1``      184.4  54.2   0.2
feed buffer         ``clkfeed_early_109``               239.1  21.2   0.4
clock gate          ``u_record_gate.u_icg`` (ICGx4)     260.8  16.1   0.1
gated root          ``clkbuf_0_..record_clk``           276.9  25.6   7.0
gated tree level 2  ``clkbuf_2_1__f_..record_clk``      309.5  30.0   5.0
flop clock pin                                          344.5
==================  ==================================  =====  =====  =====

The latest SRAM clock pin hangs on a tap of tree level 1 (arrival 164.6 ps), then a relay, two delay cells
(``HB1``, ``BUFx2``, 43.8 ps) and its feed buffer, and reaches 309.3 ps. The latest lane takes a tap on the port
buffer's own net, at 31.1 ps, a relay, three delay cells (``HB3`` and two ``BUFx2``, 89.6 ps) and its feed buffer,
and its first cell inside is reached at 219.7 ps. The lane's own tree adds 108.4 ps to its latest flop. The tables
of every step, both corners and the lane's inside are in ``insertion_SS.txt`` and ``insertion_FF.txt`` of the
output folder.

What was not checked
--------------------

- Sign-off was not run. The power figures are its run's, on its workload, and the SRAM figures rest on the typical-
  only fakeram views, so they are estimates.
- The hold estimate was not checked against a layout with chains removed, and ring-clock paths count like any other.
- Setup was not read. Removing hold cells would shorten the paths that they sit on, but that was not timed.
- The unit split covers only cells that keep a hierarchical name, the flops, SRAMs and the ECO's cells.
- Wire lengths are those of the whole net, other loads included. The lane's inner nets are not in the top's database,
  so the lane's inside has no lengths.
