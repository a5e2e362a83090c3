Release 2.1: the 1.1 GHz speed grade
====================================

The design was built from a fresh clone of commit 7adc7c9, made without tags,
with an empty build folder, by ``make signoff SIGNOFF_ARGS=--record``
(``CPUS=0-7 SYNTH_CPUS=8-11``), in 51 minutes 38 seconds, make exit 0. The RTL
is release 2.0's (``git diff b533f37 7adc7c9 -- rtl`` is empty). The run
synthesized it, laid the block out with ``clk`` at 909 ps, ran the project's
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
    figures: ... die_area_um2=47048 ... cell_area_um2=11245 ... power_mw=60.516
      period_ns=0.909 setup_slack_ns=0.041902 hold_slack_ns=0.008571 ... max_delays_ns=0.909
    SIGNOFF PASS doha_lkp: 31 passed; not applicable: antenna, levels, record

The lines above are a selection of sign-off's report (times left out); the
whole report is ``build/signoff/doha_lkp/report.json`` of the run. The
working build of commit afc3dee, whose layout inputs equal 7adc7c9's, gave the
same GDS, netlist and SPEF, byte for byte, and the hand-off views committed
from it (commit b6840b7) equal the ones this run built (``rebuilt``, 9 of 9).
The synthesized netlist is release 2.0's, byte for byte (SHA-256
``cb29edad...a8f7a``).

The starting point: release 2.0 timed at 909 ps
-----------------------------------------------

Release 2.0's routed layout (run r10) was judged by sign-off's ``slack`` check
alone with the 1.1 GHz grade's limits and constraints (``signoff run --only
slack``): setup at SS in ``func`` was -20.4 ps, and hold at FF +10.2 ps as at
1.0 GHz. ``make closure-report`` on that layout with sign-off's SS parasitics
(``scripts/closure_report.tcl``, which gives the same worst slack, -20.4 ps)
counted the endpoints within 50 ps of failing by unit and band of slack::

    unit            < -50  -50..-20  -20..-10    -10..0     0..20    20..50     worst
    u_quotient          0         1         7        10        42       174     -20.4
    u_stream_in         0         0         4         4         4         4     -19.9
    u_sort              0         0        11       192       458        36     -17.2
    u_merge             0         0         6       169       497       506     -13.0
    u_run_banks         0         0         0         2         2         1      -2.3
    u_build             0         0         0         0        18       108      +4.9
    u_ctrl              0         0         0         0         3         5     +11.1
    u_stream_out        0         0         0         0         0        11     +46.5

406 endpoints failed, 2,275 lay within 50 ps. The worst path of each unit, and
of the SRAMs, taken apart (cell and wire delay from the launching clock pin,
cells on the path by threshold class, the largest fanout on it, and the
capturing minus the launching clock arrival, derates and pessimism removal
included)::

    unit            slack   cells   wires  cells on it (LVT/RVT/SLVT)  fanout  capture-launch
    u_quotient      -20.4   848.4     2.6  23 (9/4/10)                      6     -29.5
    u_stream_in     -19.9   833.6     7.8  22 (7/6/9)                       7     -37.7
    u_sort          -17.2   834.4     8.1  30 (6/2/22)                     31     -28.4
    u_merge         -13.0   833.3     7.7  30 (5/1/24)                     30     -30.5
    u_run_banks      -2.3   777.5    45.0  20 (9/2/9), to bank 1's address 13      -8.6
    SRAM outputs   +248.0   541.3    26.6   6 (0/5/0) and the macro         2     -41.5
    merge to SRAMs  +72.2   708.4    28.1  19 (8/2/9), to a prefetch enable  33     -19.8

The reading:

- Every failing path is made of cells. Wires add 2.6 to 8.1 ps to the worst
  paths of the multiplier, the input stream, the sort network and the merger
  (under 1%), and 45 ps (5.5%) to the bank address, the one path that crosses
  a bank's channel.
- The numerator multiplier's worst path (``low_part_qq[2]`` to
  ``product_q[25]``, the reduction's partial product to the product register)
  spends 2.6 ps in wires: the 92 by 13 um guide along the notch's south edge
  does not lengthen it, and no new guide is called for.
- The sort network's and the merger's worst paths already hold 22 and 24
  SLVT cells of 30; the multiplier's and the input stream's hold 10 and 9 of
  23 and 22, and the block 4.66% SLVT against the 28% allowed, so sizing and
  threshold swaps have room.
- The capturing clock arrives 28 to 38 ps before the launching one, derates
  included, on the four worst paths: the spread of the gated subtrees and the
  5% derate of each side's own branch.
- The SRAMs' read data has 248 ps to spare, and the merger's choice of the
  next run reaches the run buffers with +72.2 ps.

The plan taken from it: lay the block out anew at 909 ps with the flow's own
repair (sizing, threshold swap and buffering, with setup repaired to 40 ps of
margin after the tree and at global route); change neither RTL nor guides, nor
spend skew on purpose; then cut the hold cells that a shorter period makes
costly on near-critical paths, and take the spare stage's congestion map from
this release's layout.

The netlist stays release 2.0's. A netlist synthesized against 909 ps
(``SYNTH_SDC=constraints/doha_lkp_func.sdc``) has 56,053 cells and 16,986.4
um2 (release 2.0's 56,622 cells and 17,013.0 um2); it fills the fixed outline
to 45.932%, inside the band, but its derivation gives a width of 265.248 um,
which the floorplan check refuses, so the speed is found in the layout.
Synthesis reads ``constraints/doha_lkp_synth.sdc``, release 2.0's functional
constraints, and rebuilt release 2.0's netlist byte for byte (SHA-256
``cb29edad...a8f7a``).

Attempts
--------

Each attempt is a working build of the whole flow at 909 ps, judged by
sign-off's ``slack`` check on its routed layout; the hold cells come from
``make closure-report`` on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Flow, setup / hold (ps)
     - Sign-off, setup SS / hold FF (ps)
     - Hold cells (scan links, port inputs, functional)
     - On the worst 200 setup paths
     - Cell area (um2)
   * - release 2.0 at 909 ps
     - none, r10's layout
     - -
     - -20.4 / +10.2
     - 11,579 (9,164, 789, 1,626)
     - 93 cells on 47 paths
     - -
   * - 1
     - the flow at 909 ps, its own repair (commit ecdd1b7)
     - +35.9 / +10.1
     - +44.4 / +9.9
     - 11,433 (8,929, 847, 1,657), BUFx2 and BUFx4
     - 98 cells on 54 paths
     - 20,448
   * - 2
     - hold repair with the kit's hold cells HB1xp67 to HB4xp67; the
       congestion map from attempt 1's clock-tree layout
     - +34.4 / +11.4
     - +42.9 / +10.4
     - 11,795 (9,980, 581, 1,234), 99% of them HB1xp67 to HB4xp67
     - 57 cells on 49 paths
     - 20,268
   * - 3
     - hold margin 7 ps in place of 10 ps; the tree's repair held to 25 ps
       of skew in place of 30 ps
     - +38.0 / +8.3
     - +45.8 / +7.4
     - 9,499 (8,353, 447, 699)
     - 53 cells on 48 paths
     - 20,145

All three met setup with more than the +20 ps aimed at as the top's margin.
Attempt 2 kept about as many hold cells as attempt 1 but took 180 um2 less
area with them. Attempt 3's hold margin cut the hold cells by 17% and kept
sign-off's hold 2.4 ps above the +5 ps aimed at; sign-off's hold read 0.2,
1.0 and 0.9 ps below the flow's last figure in the three attempts. The tighter
tree repair gained nothing (the registers' arrivals after the tree spread over
50.0 to 52.1 ps, against 52.8 ps in attempt 2, and 49.2 ps at the end against
48.2 ps), so it was taken back; release 2.1 is attempt 2 with attempt 3's
hold margin.

The result
----------

Figures are run r11's; release 2.0's (run r10, at 1.0 GHz) stand in
parentheses.

Setup and hold
~~~~~~~~~~~~~~

Sign-off's worst setup path at SS in ``func`` (+41.9 ps; release 2.0 +70.6 ps
at 1.0 GHz) runs from a sort-network input register to the first stage,
through 28 SLVT cells, with the capturing clock 60 ps earlier than the
launching one less 13.5 ps of pessimism removed::

    Startpoint: u_sort.g_input[1].data_q[1]$_DFF_P_
    Endpoint: u_sort.g_stage[0].g_lane[0].data_q[29]$_DFF_P_
       0.2637 ^ u_sort.g_input[1].data_q[1]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
       0.3194 v u_sort.g_input[1].data_q[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
       ...    (27 cells, all SLVT)
       1.0358   data arrival time
       1.1122 ^ u_sort.g_stage[0].g_lane[0].data_q[29]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
      -0.0300   clock uncertainty
       0.0135   clock reconvergence pessimism
      -0.0179   library setup time
       1.0778   data required time
       0.0419   slack (MET)

Shift mode's worst setup is +636.4 ps (+717.3), the 909 ps bound on the
crossing from ``u_apb_regs.gamma_q[5]`` to ``u_ctrl.gamma[5]``. Hold at FF is
+8.6 ps in both modes (+10.2), at a scan link of the denominator multiplier
(``full_product_q[8]`` to ``full_product_q[45]``); at SS +27.7 ps (+30.7).
The flow's last figures were +34.3 ps and +8.6 ps.

``make closure-report`` on this layout with sign-off's SS parasitics (at
commit a2d468c, after the run) found no endpoint failing and 56 within 50 ps,
all in the sort network (the worst 41.9 ps). Taken apart::

    unit            slack   cells   wires  cells on it (LVT/RVT/SLVT)  fanout  capture-launch
    u_sort          +41.9   767.6     4.7  29 (1/0/28)                     16     -47.0
    SRAM inputs     +66.6   732.2    22.1  18 (5/1/12), bank 1's address   11      -8.0
    SRAM outputs   +254.7   500.3    39.4   5 (0/4/0) and the macro         2     -55.2
    merge to SRAMs +118.1   670.2    39.8  13 (3/5/5), to bank 1's data    63      -0.8

Hold cells
~~~~~~~~~~

9,583 hold cells (11,579), of which 8,361 on scan links (9,164), 458 at port
inputs (789) and 764 on functional paths (1,626); 8,645 HB1xp67, 503 HB2xp67,
151 HB3xp67, 135 HB4xp67 and 149 BUFx2 to BUFx4. 60 of them lie on 47 of the worst 200 setup paths, 2.6 ns of delay in
all (release 2.0's layout at 909 ps: 93 on 47 paths). Their power on the
workload is 0.374 mW (0.629 mW at 1.0 GHz). The flow's margin of 7 ps left
+8.6 ps at sign-off, 3.6 ps above the +5 ps aimed at.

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
     - 238.3 (244.4)
     - 215.3, 263.3 (223.6, 259.1)
     - 14.8 (16.4)
   * - ``clk``
     - FF
     - 140.8 (144.2)
     - 123.1, 155.0 (131.6, 154.2)
     - 12.2 (9.1)
   * - ``pclk``
     - SS
     - 91.5 (87.7)
     - 86.2, 88.8 (82.0, 85.7)
     - 1.5 (2.5)
   * - ``pclk``
     - FF
     - 53.6 (51.8)
     - 50.2, 52.8 (47.9, 51.1)
     - 1.3 (2.3)

Sign-off's clock skew is 45.5 ps (34.4 ps), its port-register skew 14.8 ps
in ``func`` against its limit there of 45.45 ps (5% of the period) and 19.0
ps in shift mode (18.7 ps), and the clock slew at TT 33.9 ps (33.9 ps). The
registers' arrivals at SS spread over 48.0 ps in the flow's final report,
against the 35 ps aimed at (35.5 ps). ``make clock-spread`` on this layout
groups them by the gate above them::

    clock-spread: 13051 registers of clk at SS, arrival 215.3 to 261.9 ps (spread 46.6 ps), mean 237.4 ps, 313 groups
    u_merge.u_gate_pointer.u_icg                  48   215.3   218.1   216.9
    u_fill.u_gate_pass.u_icg                      71   218.3   219.9   219.1
    u_sort.g_stage[0].g_lane[5].u_gate_stage      32   218.6   219.6   219.2
    ...
    u_sort.g_stage[2].g_lane[5].u_gate_stage      32   259.3   260.2   259.9
    u_sort.g_input[7].u_gate_input                32   260.6   261.9   261.4
    ungated registers 295, arrival 223.3 to 239.9 ps

The sort network's first-stage subtrees are among the earliest and its input
and third-stage subtrees the latest, so the spread lies across the network's
own worst paths; setup met the grade without it, and no skew was spent on
purpose. Beside attempt 3's tighter tree repair, a scratch build of commit
ada4962 with sink clusters of up to 36 registers (``CTS_ARGS="-max_skew 55
-max_slew 50 -sink_clustering_size 36"``), so that a 32-register gate's group
fits one cluster, left 52.9 ps after the tree (52.8 ps), and was not taken.
The spread stays open against its aim.

Power
~~~~~

On the workload run at 909 ps (``+period_ns=0.909``), at TT, the standard
cells draw 17.38 mW (15.77 mW at 1.0 GHz) against 18.4 mW allowed: 15.80 pJ a
cycle (15.77 pJ). By class (``scripts/power_units.py`` on sign-off's
instance table): registers 5.66 mW, clock tree 4.77 mW, clock gates 0.33 mW,
logic 6.62 mW. By unit, with the cells that repair adds at the top level::

    unit            registers    logic  gates  tree   total mW  change
    top level           0.000    2.780  0.000  4.770    7.551   +0.644
    u_merge             2.140    1.691  0.090  0.000    3.921   +0.431
    u_quotient          0.891    0.655  0.036  0.000    1.582   +0.133
    u_run_banks         0.238    0.626  0.015  0.000    0.879   +0.050
    u_build             0.456    0.133  0.061  0.000    0.649   +0.063
    u_fill              0.433    0.112  0.027  0.000    0.571   +0.053
    u_stream_out        0.233    0.232  0.024  0.000    0.489   +0.038
    u_stream_in         0.435    0.015  0.036  0.000    0.486   +0.044
    u_sort              0.324    0.106  0.034  0.000    0.463   +0.077
    u_prefetch          0.051    0.263  0.008  0.000    0.322   +0.038
    u_ctrl, u_apb_regs, resets                               0.468   +0.039

By threshold class: LVT 25,579 cells 12.06 mW, leakage 0.062 mW (0.059);
RVT 41,718 cells 3.54 mW, leakage 0.003 mW (0.005); SLVT 8,354 cells 1.79
mW, leakage 0.080 mW (0.034). The SLVT share is 11.0% (4.7%), against 28%
allowed. The repair took SLVT on the critical units' paths: the sort network
holds 2,190 SLVT cells of 4,491 (48.8%; 1,028 in release 2.0), the merger
2,374 of 10,210 (23.3%; 1,112), and the cells that repair adds 2,781
(866); the numerator and denominator multipliers 255 of 11,522 (2.2%). The
SLVT cost 0.046 mW of leakage at TT over release 2.0's, 0.3% of the standard
cells' power. The macros count at 43.13 mW, 4.31 mW an SRAM (40.44 mW, 4.04
mW); the whole block 60.52 mW (56.21 mW).

IR drop, with each SRAM at 4.31 mW: VDD 1.26% (8.8 mV), VSS 1.49% (10.4 mV)
(1.08% and 1.12%), at the clock leaf beside the input stream's registers,
against 3% per rail.

Layout
~~~~~~

.. image:: ../doc/layout.png
   :width: 480
   :alt: the routed layout of run r11, M3 and M4 shown

Global routing started detailed routing with 0 overflow: 16.74% of the M2 to
M7 tracks in use (16.31%), the tightest area at 120% of what detailed routing
can fill, 3.0% of the die above 100% (3.0%). ``make congestion-picture`` with
release 2.0's clock-tree layout as reference: the network's mean gcell use
44.8% (44.4%), 0 gcells at 90% or more; the die outside the macros and the
notch 32.1% (31.6%). The final clock-tree layout's congestion map holds 72
squares, 66 of them in the map the spare stage used (71, from attempt 1).

Spares: 86 groups, 1,548 cells, 215.7 um2, the farthest functional register
21.5 um from a spare of each kind (25 um allowed). Standard-cell area 11,245.2
um2 (11,424.0), wire 671,094 um (653,216), cells placed 81,617 with taps and
spares (82,029). DRC 0 violations (53,965 stock markers not judged), LVS
clean, the router's check only the 134 findings at the term pins' ends. Wire
share on the worst 200 sort and merge paths: 0.8% driver to load (0.6 to
1.2% a path) and 5.8% with the wires' load (4.4 to 9.2%) (0.9% and 8.1%); the
costliest nets of the ten worst are ``u_sort._04410_`` (38.8 um, three
paths) and nets of 5.8 to 20.1 um.

Ports
~~~~~

Sign-off's margins beyond the port budgets in ``func``, at SS for setup and at
FF for hold, in and out (ps); the budgets are release 2.0's delays::

    input stream   setup 134.0, 113.6 (239.4, 144.3)   hold 10.0, 96.4 (12.1, 103.9)
    output stream  setup  90.0,  96.0 (136.8, 152.5)   hold 23.7, 48.0 (28.0, 46.8)
    term port      setup 188.1, 218.7 (254.0, 154.8)   hold 15.2, 47.6 (21.6, 45.3)
    APB            setup 5,840.9, 5,775.8              hold 13.6, 51.0
    scan pins      setup 125.1, 166.8 (269.6, 180.5)   hold 13.7, 50.1 (12.1, 49.1)

Checks
~~~~~~

In the same run: ``make check-floorplan`` passed (46.000% at the floorplan,
45.997% by the check), the hand-off step's pin table check (712 of 712 pins
equal ``flow/pins.csv``), ``make check-notch-pins`` (67 of 67), ``make
compare-release`` against release 2.0 (12 runs, 660,976 cycles, 0 reads
differ), ``make gate-duty``, ``make scan-shift`` (16 chains, 13,341 scan
flops), ``make sim-xcheck``, ``make sim-gates``, ``make term-timing`` and the
equivalence proofs of the synthesized, placed and final netlists. ``make
signoff`` at 7adc7c9 did not run the whole ``make check-pin-positions``; it
ran after the run on r11's own abstract (``PIN_LEF`` set to it, at commit
e00d63a): the macro lines and 712 pins equal release 2.0's abstract read from
commit b533f37, and 710 signal pins equal release 1.4's moved by the rule.
CI ran it on the committed abstract, which equals r11's (``rebuilt``), at
7adc7c9 and ada4962, and from commit 64db593 ``make signoff`` runs it. A
second clean run, from a fresh clone of commit 613f071 made without tags into
an empty build folder, ran it among the own checks (macro lines and 712 pins
equal release 2.0's, 710 signal pins equal release 1.4's moved) and ended in
SIGNOFF PASS with 31 checks passed, make exit 0, in 49 minutes 20 seconds; its
figures, ``runs/signoff.csv`` and hand-off manifest equal r11's. Sign-off's ``faults`` caught all 18
planted faults, the new ``moved_pin_against_release_2_0`` among them.

Hand-off views
~~~~~~~~~~~~~~

``doha_lkp.gds`` ``93c4fc08...71ac9d``, ``doha_lkp.v`` ``5dca1c0d...88eb1d``,
both SPEF ``4f957444...3f`` (one RC model); the full hashes are in the release
notes. The committed text views equal the ones the run built.

What stays open
~~~~~~~~~~~~~~~

The registers' clock arrival spread (48.0 ps against the 35 ps aimed at), the
fill unit's surviving mutant, the 134 router findings at the term pins' ends
(by design), the congestion map taken from the release's first layout, and
release 1.2's standing items, as the README lists them.
