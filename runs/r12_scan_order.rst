Release 2.2: scan chains ordered by clock gate
==============================================

The design was built from a fresh clone of commit 967baf0, made without tags,
with an empty build folder, by ``make signoff SIGNOFF_ARGS=--record``
(``CPUS=0-7 SYNTH_CPUS=8-11``), in 59 minutes 42 seconds, make exit 0. The RTL is release
2.1's (``git diff a6be782 967baf0 -- rtl`` is empty). The run synthesized it,
laid the block out with the chains ordered by clock gate, ran the project's
own checks and the equivalence proofs, and judged the result by sign-off::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  frozen       25 of 25 items passed
    PASS  faults       18 of 18 items passed
    PASS  rebuilt      9 of 9 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=47048 ... cell_area_um2=10805 wire_length_um=6.6546e+05 power_mw=60.137
      period_ns=0.909 setup_slack_ns=0.033945 hold_slack_ns=0.008049 ... max_delays_ns=0.909
    SIGNOFF PASS doha_lkp: 31 passed; not applicable: antenna, levels, record

The lines above are a selection of sign-off's report (times left out); the
whole report is ``build/signoff/doha_lkp/report.json`` of the run. The
working build that the committed views come from (commit 967baf0) has the same
hand-off manifest as the run, so its GDS, netlist, SPEF and text views are the
run's byte for byte (``rebuilt``, 9 of 9). The synthesized netlist is release
2.0's and 2.1's, byte for byte (SHA-256 ``cb29edad...a8f7a``).

A second clean run, from a fresh clone of commit 8412971 (the release's code
with the closure report's hold-cell list) made without tags into an empty
build folder, ended in SIGNOFF PASS with 31 checks passed, make exit 0, in 59
minutes 23 seconds; its hand-off manifest and ``runs/signoff.csv`` equal
r12's. That run also printed the closure report's hold-cell area by class
(16.0, 67.0 and 82.6 um2), as quoted below.

The starting point: release 2.1's scan links
--------------------------------------------

Release 2.1's layout holds 9,583 hold cells, 8,361 of them on scan links.
``make scan-links`` (``scripts/scan_links.tcl``) walks each scan flip-flop's
scan input back through hold cells and buffers to the flip-flop that launches
it, and counts the link by whether both flip-flops hang under the same clock
gate. On release 2.1's routed layout with its extraction (release 2.1's
working build, whose views equal run r11's; the script at commit aef27a0,
its lines condensed)::

    gates        links  with cells  hold cells  capture - launch of those with cells
    same          3247          20          20   0.8 ps
    ungated        395           7           7   1.6 ps
    different     9683        7511        8323   0.7 ps
    scan inputs     16                      28
    links between scan flops 36,209 um long in all, flop to flop in x plus y

Three links in four ran between gates, because the chains were cut into 15
strips by x and ordered by y within each strip, so that neighbors on a chain
belonged to whatever gates stood side by side. Of those links 78% took a hold
cell; of the links within one gate, 0.6%.

The capturing minus the launching clock arrival at FF (midway between early
and late) averaged under 1 ps on the links with a cell, and lay within 20 ps
either way on every link, so the arrival spread across the gates (123.1 to
155.0 ps at FF) was not the cause. The cause is the derate on the clock paths
that a link's two flip-flops do not share. Two links of release 2.1 at FF,
each launched about 130 ps and captured about 150 ps after the clock edge::

    within u_gate_a_buffer of build lane 6:   clock reconvergence pessimism -23.0 ps   slack +15.5 ps, no cell
    u_gate_setup of ctrl to an ungated leaf:  clock reconvergence pessimism  -4.1 ps   hold cell HB1xp67 (23.2 ps)

A link under one gate shares the clock path down to the gate's subtree, and
timing gives back about 23 ps of the 5% derate's pessimism; a link between
gates shares only the tree's root and trunk and gets back about 4 ps. With the
kit's scan flip-flop (clock to QN 29 to 48 ps at FF, scan input hold 4 to 6
ps), the 8 ps of hold uncertainty and the flow's 7 ps of margin, the link
between gates falls short and takes a cell, and the link within a gate keeps
about 15 ps. This confirms the cause stated for the release, with the derate
rather than the skew as the part that costs.

The plan taken from it: keep each clock gate's flip-flops together on a chain,
so that only the steps from one gate's group to the next run between gates.
The gates are known in the netlist when the chains are stitched (at the first
global placement), so no clock arrival is needed to order them.

Attempts
--------

Each attempt is a working build of the whole flow, judged by sign-off's
``slack`` check on its routed layout; the hold cells come from ``make
closure-report`` and ``make scan-links`` on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Flow, setup / hold (ps)
     - Sign-off, setup SS / hold FF (ps)
     - Hold cells (scan links, port inputs, functional)
     - Links between gates; their length
     - Design area in the flow (um2)
     - Standard-cell power (mW)
   * - release 2.1
     - none, run r11's layout
     - +34.3 / +8.6
     - +41.9 / +8.6
     - 9,583 (8,361, 458, 764)
     - 9,683; 36,209 um
     - 20,149
     - 17.38
   * - 1
     - chains ordered by clock gate (``flow/scan_stitch.tcl``)
     - +34.5 / +8.1
     - +41.3 / +8.2
     - 2,396 (272, 908, 1,216)
     - 320; 42,226 um
     - 19,661
     - 16.92
   * - 2
     - the spare stage's congestion map from attempt 1's clock-tree layout
     - +26.4 / +7.9
     - +33.9 / +8.0
     - 2,424 (264, 914, 1,246)
     - 320; 42,235 um
     - 19,709
     - 17.01

The design area in the flow is the flow's last report, the SRAMs included;
sign-off measured the standard cells alone at 11,245.2 um2 in release 2.1 and
10,805.2 um2 in release 2.2. Power is sign-off's ``power`` check on the
workload at 909 ps, less the SRAMs (attempt 1 by ``signoff run --only
power`` on its working build).

Attempt 1 met the 1,000 cells aimed at with the first ordering: 272 hold
cells on scan links, 3% of release 2.1's. The groups are lined up west to east
by their mean x and cut into 15 chains of equal count, so a gate's group
takes one chain, or two where a cut falls in it; the 287 ungated ``clk``
flip-flops form one group a chain by x. Within a chain the groups west of the
chain's middle are taken going north and the others going south, so both ends
stay at the south edge, and each group's flip-flops are walked nearest first.
At the first global placement the stitch counted 327 groups and 326 links
between them. Attempt 2 only takes the spare stage's congestion map from
attempt 1's own clock-tree layout (73 squares, 68 of them in release 2.1's
71), as the release asks. Its placement read as attempt 1's before the tree
(worst slack +11.9 ps at placement, 18,968 um2 of design area), and the
tree and routing then differed a little: the sort network's input to its
first stage, +42.9 ps in attempt 1 behind the merger's +41.3 ps, came out at
+33.9 ps. Release 2.2 is attempt 2. No third attempt was needed for the aim.

The chains' links grew from 36,209 to 42,235 um (flop to flop in x plus y),
17% longer, because a gate's flip-flops spread wider than a 17 um strip. They
are short local wires, about 6% of the block's 665,456 um of routed wire,
which is 5,638 um less than release 2.1's, and global route kept 0 overflow.

The result
----------

Figures are run r12's; release 2.1's (run r11) stand in parentheses.

Setup and hold
~~~~~~~~~~~~~~

Sign-off's worst setup path at SS in ``func`` (+33.9 ps; release 2.1 +41.9
ps) is the same kind as release 2.1's: a sort-network input register to the
first stage, through 29 cells (28 of them SLVT), with the capturing clock 50.8
ps earlier than the launching one less 8.6 ps of pessimism removed::

    Startpoint: u_sort.g_input[0].data_q[1]$_DFF_P_
    Endpoint: u_sort.g_stage[0].g_lane[0].data_q[4]$_DFF_P_
       0.2867 ^ u_sort.g_input[0].data_q[1]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
       0.3418 ^ u_sort.g_input[0].data_q[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
       ...
       1.0628   data arrival time
       1.1449 ^ u_sort.g_stage[0].g_lane[0].data_q[4]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
      -0.0300   clock uncertainty
       0.0086   clock reconvergence pessimism
      -0.0267   library setup time
       1.0968   data required time
       0.0339   slack (MET)

Shift mode's worst setup is +630.1 ps (+636.4), the 909 ps bound on the
crossing from ``u_apb_regs.gamma_q[12]`` to ``u_ctrl.gamma[12]``. Hold at FF
is +8.0 ps in both modes (+8.6), on the same path in both, a scan link
within one gate of the merger that has no hold cell; at SS +27.6 ps (+27.7). The flow's last figures were
+26.4 ps and +7.9 ps, so sign-off read hold 0.1 ps above the flow and setup
7.5 ps above it::

    Startpoint: u_merge.g_loop[0].high_data_q[4]$_DFF_P_
    Endpoint: u_merge.g_loop[0].high_data_q[3]$_DFF_P_
       0.1339 ^ u_merge.g_loop[0].high_data_q[4]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
       0.1603 v u_merge.g_loop[0].high_data_q[4]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
       0.1604 v u_merge.g_loop[0].high_data_q[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
       0.1571 ^ u_merge.g_loop[0].high_data_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.0080   clock uncertainty
      -0.0185   clock reconvergence pessimism
       0.0058   library hold time
       0.1523   data required time
       0.0080   slack (MET)

``make closure-report`` in the run (flow's extraction) found no endpoint
failing and 117 within 50 ps, 74 in the sort network (worst 27.8 ps) and 43 in
the merger (worst 43.7 ps).

Hold cells
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Power on the workload (mW)
   * - scan links
     - 264 (8,361)
     - 16.0 (493.3)
     - 0.004 (0.164)
   * - port inputs
     - 914 (458)
     - 67.0 (36.5)
     - 0.036 (0.017)
   * - functional paths
     - 1,246 (764)
     - 82.6 (50.1)
     - 0.219 (0.193)
   * - all
     - 2,424 (9,583)
     - 165.5 (579.9)
     - 0.259 (0.374)

The classes are ``make closure-report``'s, its area by class and its list of
the cells (commit d374889, after the run, on the same layout), and the power
is the sum of those cells' rows in sign-off's instance table. 1,454 are
HB1xp67, 529 HB2xp67, 116 HB3xp67, 231 HB4xp67 and 94 BUFx2 or BUFx4. 61
of them lie on 54 of the worst 200 setup paths, 2.8 ns of delay in all (60
on 47). The hold cells draw 1.5% of the standard cells' power (2.2%).

``make scan-links`` in the run counted the links again::

    scan-links: gates        links  with cells  hold cells  capture - launch, cells
    scan-links: same         12430          24          29                   0.7 ps
    scan-links: ungated        575           8           9                   6.5 ps
    scan-links: different      320         184         212                   1.3 ps
    scan-links: scan inputs 16 links, 26 hold cells
    scan-links: links between scan flops 42235.3 um long in all, flop to flop in x plus y
    scan-links: ok, 276 hold cells on scan links, at most 4180

It counts every hold cell on the path back from a scan input, 276 in all;
``make closure-report`` counts a cell as a scan link's only if it feeds scan
inputs alone, so 12 cells that also feed a functional input are counted
there among the functional paths (17 in release 2.1: 8,378 against 8,361).
The rest of the scan links' cells are for:

- the 320 steps between groups, 184 of which took 212 cells, for the reason
  found in release 2.1 (a step between gates shares only the trunk);
- the first flip-flop of each chain behind its scan input, 26 cells, since
  the scan inputs keep the input stream's budget from the mean arrival;
- 24 of the 12,430 links within a gate and 8 of the 575 ungated ones, 38
  cells, which the reading did not take further.

None of them comes from the spread across the sort network's subtrees, so
the spread was left as it is.

The port inputs' cells doubled (458 to 914), almost all at the input
stream's port registers (853 in ``u_stream_in``). The input budget counts from
the register nearest the mean clock arrival; in this layout the input lanes'
gated subtrees arrive later than in release 2.1 against that reference: on
the worst path the port register's clock arrives at 162.7 ps at FF against
the reference's 130.9 ps (release 2.1: 143.9 against 132.7 ps), and the 256
lane registers at 152.2 ps on average (144.3 ps), because the tree builder
put the input lanes' gates one buffer level deeper. The functional paths' cells rose from 764 to 1,246. Followed to the inputs
they feed (``scripts/closure_report.tcl``'s list on the working builds of
both releases), most of the rise lies at the prefetch SRAMs' inputs (236
inputs, 44 in release 2.1), the quotient unit's register inputs (180, 39) and
the output stream's (86, 0); the prefetch SRAMs' clocks arrive 3 to 6 ps later
at FF than in release 2.1 (143.3 and 144.9 ps against 139.9 and 139.2 ps).
The launching side of those paths was not taken apart. Both rises stay far
below what the scan links gave back.

Clock tree
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion delay, sign-off (ps)
     - Earliest and latest register, flow (ps)
     - Port registers from the mean, sign-off (ps)
   * - ``clk``
     - SS
     - 247.3 (238.3)
     - 218.6, 261.4 (215.3, 263.3)
     - 24.5 (14.8)
   * - ``clk``
     - FF
     - 146.6 (140.8)
     - 128.8, 160.8 (123.1, 155.0)
     - 14.6 (12.2)
   * - ``pclk``
     - SS
     - 92.7 (91.5)
     - 86.5, 90.2 (86.2, 88.8)
     - 1.9 (1.5)
   * - ``pclk``
     - FF
     - 54.2 (53.6)
     - 50.2, 53.2 (50.2, 52.8)
     - 1.7 (1.3)

Sign-off's clock skew is 42.2 ps (45.5 ps), its port-register skew 24.5 ps
in ``func`` against its limit there of 45.45 ps and 24.8 ps in shift mode
(19.0 ps), at ``u_ctrl.nomatch_count``, and the clock slew at TT 37.9 ps
(33.9 ps) against 60 ps. The registers' arrivals at SS spread over 42.8 ps in
the flow's final report (48.0 ps), against the 35 ps aimed at. ``make
clock-spread`` on the working build, whose layout is the run's::

    clock-spread: 13051 registers of clk at SS, arrival 218.6 to 261.4 ps (spread 42.9 ps), mean 244.1 ps, 313 groups
    u_ctrl.u_gate_nomatch_count.u_icg                 33   218.6   219.8   219.1
    u_stream_in.g_entry[1].g_lane[2].u_gate_entry     32   219.9   220.6   220.3
    ...
    u_stream_in.g_entry[1].g_lane[5].u_gate_entry     32   259.3   261.4   260.4
    u_sort.g_input[0].u_gate_input                    36   259.3   261.2   260.6

The sort network's input gates are again among the latest, which sets the
worst setup path's 50.8 ps; the earliest groups are now the controller's
no-match counter and one of the input stream's entry lanes. The spread stays
open against its aim.

Power
~~~~~

On the workload run at 909 ps, at TT, the standard cells draw 17.01 mW
(17.38 mW) against 18.4 mW allowed, 15.46 pJ a cycle (15.80 pJ). By class
(``scripts/power_units.py`` on sign-off's instance table): registers 5.73 mW,
clock tree 4.47 mW, clock gates 0.32 mW, logic 6.49 mW. By unit, with the
change from release 2.1::

    unit            registers    logic  gates  tree   total mW  change
    top level           0.000    2.608  0.000  4.473    7.081   -0.470
    u_merge             2.193    1.745  0.084  0.000    4.021   +0.100
    u_quotient          0.880    0.661  0.037  0.000    1.577   -0.005
    u_run_banks         0.239    0.624  0.015  0.000    0.878   -0.002
    u_build             0.461    0.130  0.056  0.000    0.647   -0.002
    u_fill              0.432    0.109  0.025  0.000    0.566   -0.005
    u_stream_out        0.236    0.242  0.022  0.000    0.500   +0.010
    u_stream_in         0.437    0.016  0.034  0.000    0.487   +0.001
    u_sort              0.344    0.108  0.034  0.000    0.485   +0.022
    u_prefetch          0.051    0.234  0.007  0.000    0.292   -0.030
    u_ctrl, u_apb_regs, resets                               0.470   +0.003

The top level drew 0.47 mW less: 0.30 mW in the clock tree, whose leaves
are shorter now that each gate's flip-flops stand together, and 0.17 mW in
the logic there, the hold cells (0.115 mW less) among it. The merger and the
sort network drew 0.12 mW more, so the standard cells saved 0.38 mW in all. The hold
cells on scan links drew little on the workload even in release 2.1 (0.164
mW), because a link switches only with its flip-flop's functional data, so
the recovery is mostly area (477 um2 of hold cells on scan links) and cells
(7,182 fewer placed).

By threshold class: LVT 26,556 cells 12.05 mW, leakage 0.062 mW (0.062);
RVT 33,901 cells 3.32 mW, leakage 0.003 mW (0.003); SLVT 8,012 cells 1.64
mW, leakage 0.077 mW (0.080). The SLVT share is 11.7% (11.0%), against 28%
allowed; the share rose because the standard cells are fewer, with 342 SLVT
cells fewer than release 2.1's. The macros count at 43.13 mW, 4.31 mW an SRAM;
the whole block 60.14 mW (60.52 mW).

IR drop, with each SRAM at 4.31 mW: VDD 1.26% (8.8 mV), VSS 1.19% (8.3 mV)
(1.26% and 1.49%), at the clock buffer beside the input stream's registers,
against 3% per rail.

Layout
~~~~~~

.. image:: ../doc/layout.png
   :width: 480
   :alt: the routed layout of run r12, M3 and M4 shown

Global routing started detailed routing with 0 overflow: 16.66% of the M2 to
M7 tracks in use (16.74%), the tightest area at 120% of what detailed routing
can fill, 3.0% of the die above 100% (3.0%). ``make congestion-picture`` with
release 2.1's clock-tree layout as reference: the sort and merge network's
mean gcell use 45.5% (44.8%), 0 gcells at 90% or more; the die outside the
macros and the notch 31.9% (32.1%). The final clock-tree layout's congestion
map holds 73 squares, the same 73 that the spare stage used (from attempt 1).

Spares: 85 groups, 1,530 cells, 213.2 um2, the farthest functional register
21.6 um from a spare of each kind (25 um allowed); 86 groups and 21.5 um in
release 2.1, one group fewer in the network region. Standard-cell area
10,805.2 um2 (11,245.2), wire 665,456 um (671,094), cells placed 74,435 with
taps and spares (81,617). DRC 0 violations (55,455 stock markers not judged),
LVS clean, the router's check only the 134 findings at the term pins' ends.
Wire share on the worst 200 sort and merge paths: 0.8% driver to load (0.5 to
1.2% a path) and 6.5% with the wires' load (5.4 to 8.0%) (0.8% and 5.8%); the
costliest net on eight of the ten worst is ``u_sort._01688_`` (6.6 um).

Ports
~~~~~

Sign-off's margins beyond the port budgets in ``func``, at SS for setup and at
FF for hold, in and out (ps)::

    input stream   setup  55.2, 126.8 (134.0, 113.6)   hold 30.4, 79.0 (10.0, 96.4)
    output stream  setup  57.5, 175.2 ( 90.0,  96.0)   hold 31.7, 47.4 (23.7, 48.0)
    term port      setup 191.5, 183.2 (188.1, 218.7)   hold 22.0, 41.9 (15.2, 47.6)
    APB            setup 5,840.7, 5,793.2              hold 13.3, 52.3
    scan pins      setup  75.9, 150.5 (125.1, 166.8)   hold  8.4, 53.3 (13.7, 50.1)

The input stream's setup margin fell from 134.0 to 55.2 ps because the hold
cells at its port registers (two or three on a path, up to 60 ps at FF) also
lengthen the path at SS; the worst runs from ``s_axis_tdata[59]`` to
``g_port_lane[1].data_q[27]``. The scan inputs' worst margin (75.9 ps, at
``scan_in[0]``) falls for the same reason, since chain 0 begins at one of
those port registers.

Checks
~~~~~~

In the same run: ``make check-floorplan`` (46.000% at the floorplan, the
scan chains checked), ``make check-pin-positions`` (712 of 712 pins equal
``flow/pins.csv``; the macro lines and 712 pins equal release 2.0's abstract
read from commit b533f37; 710 signal pins equal release 1.4's moved by the
rule), ``make check-notch-pins`` (67 of 67), ``make compare-release`` against
release 2.1 (commit a6be782: 12 runs, 660,976 cycles, 0 reads differ), ``make
gate-duty``, ``make scan-shift`` (16 chains flushed, 13,341 scan flops, each
on exactly one chain), ``make scan-links`` (276 hold cells on scan links,
bar 4,180), ``make check-spares``, ``make slvt-share``, ``make
network-report``, ``make closure-report``, ``make sim-xcheck``, ``make
sim-gates``, ``make term-timing`` and the equivalence proofs of the
synthesized, placed and final netlists, all passed. Sign-off's ``faults``
caught all 18 planted faults, the stale chain table's among them with its
patch made for the new table. ``make scan-links-selftest`` (commit aef27a0,
on attempt 1's layout) showed the new check failing on a missing layout,
missing parasitics and a bar of 0 cells.

Hand-off views
~~~~~~~~~~~~~~

``doha_lkp.gds`` ``68b4a38e...00c5b275``, ``doha_lkp.v``
``31e2699a...c8dc7a``, both SPEF ``684b27fe...c100b05`` (one RC model); the
full hashes are in the release notes. The committed text views equal the ones
the run built.

What stays open
~~~~~~~~~~~~~~~

The registers' clock arrival spread (42.8 ps against the 35 ps aimed at), the
port inputs' hold cells that follow the input lanes' arrival against the
budget's reference (914), the fill unit's surviving mutant, the 134 router
findings at the term pins' ends (by design), and release 1.2's standing
items, as the README lists them.
