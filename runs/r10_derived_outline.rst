Release 2.0: the outline derived from the netlist
=================================================

The design was built from a fresh clone of commit 2dd2f30, made without tags,
with an empty build folder, by ``make signoff SIGNOFF_ARGS=--record``
(48 minutes, make exit 0). The RTL is release 1.4's, unchanged since
commit 3a575ee (``git diff 3a575ee 2dd2f30 -- rtl`` is empty). The run
synthesized it, derived the outline, laid the block out, ran the project's own
checks and the equivalence proofs, and judged the result by sign-off.

::

  N/A   antenna      the kit has no antenna rules
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  PASS  lock         3 of 3 items passed
  PASS  bench        16 of 16 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  faults       17 of 17 items passed
  PASS  frozen       25 of 25 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        5 of 5 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  rebuilt      9 of 9 items passed
  PASS  slack        36 of 36 items passed
  SIGNOFF PASS doha_lkp: 31 passed; not applicable: antenna, levels, record

The lines above are a selection of sign-off's report (times left out); the
whole report is ``build/signoff/doha_lkp/report.json`` of the run. A working
build of the same commit gave the same GDS, netlist and SPEF, byte for byte,
and the hand-off views committed from it equal the ones this run built
(``rebuilt``).

The outline
-----------

The floorplan counts the synthesized netlist's cells, each flip-flop at the
area of the scan flip-flop that replaces it, and the macros, and derives the
L for 46% by the specification's rule::

  Outline: cells 9448.1 um2 (13356 flops at scan-flop area), macros 8730.1 um2
  Outline: core of the L wanted = (9448.1 + 8730.1) / 0.46 = 39517.8 um2
  Outline: 1.29 H^2 - 5.40 H + 4.6656 = 39517.8 gives H = 177.121 um, 177.120 um on whole rows
  Outline: derived W x H = 265.626 x 177.120 um, notch from x = 172.638, y = 106.380
  Outline: fixed W x H = 265.626 x 177.120 um, notch from x = 172.638, y = 106.380, equals the derived one
  Outline: W x H = 265.626 x 177.120 um (1.4997:1), notch 0.350 W x 0.399 H
  Outline: core of the L 39518.0 um2, die 47047.7 um2
  Outline: utilization (9448.1 + 8730.1) / 39518.0 = 46.000 %, aim 46 %, allowed 45.9 to 46.1 %

The floorplan check counts the floorplan's DEF again, with the tap cells
apart, and derives the outline a second time::

  check: the floorplan holds 62578 components: cells 9447.0 um2 (taps apart), macros 8730.1 um2
  check: derivation: core of the L wanted (9447.0 + 8730.1) / 0.46 = 39515.4 um2; H = 177.116 um solved, 177.120 on rows; W = 265.626 um; notch from x = 172.638, y = 106.380
  check: ok   outline is the one derived from the floorplan's netlist (265.626 x 177.120 um, notch from 172.638, 106.380)
  check: ok   starting utilization of the L is 46.0 +- 0.1 % (45.997 %)
  check: spare cells take 215.7 um2, 0.55 % of the L, counted apart from the starting figure
  check: ok   placed utilization of the L is 45 to 52 % (47.82 %)

The two counts differ by 1.1 um2, because the floorplan counts the 15
synchronizer flip-flops that stay off the chains at scan-flop area. A row's
step in H moves the utilization by up to 0.07 points, so W takes the site
nearest 1.5 H that brings the core nearest the wanted area (1.4997:1).

The macros
----------

The arrangement is the specification's, with the same halos and channels. The
banks sit at the same places from the west, bank 1 moves west with the
notch's inner corner, and the prefetch pair moves down with the top edge. The
network between the banks narrows from 68.5 to 65.6 um. The floorplan check
printed every macro's place and clearances; the ten lines reduce to this.

.. list-table::
   :header-rows: 1

   * - Macros
     - Lower-left corners (um)
     - Orientation
     - Clearances
   * - bank 0, four ``fakeram_256x64``
     - x = 13.104 and 39.792, y = 1.104 and 47.088
     - FN, pins east
     - 10.0 um channel, 69.6 um to bank 1 across the network, 3.98 um
       between rows
   * - bank 1, four ``fakeram_256x64``
     - x = 126.096 and 152.832, y = 1.104 and 47.088 (129.024 and 155.760 in
       release 1.4)
     - N, pins west
     - 10.0 um channel, 69.6 um across the network, 3.98 um between rows,
       3.09 um to the notch's inner corner in x
   * - prefetch, two ``fakeram7_64x256``
     - x = 1.104 and 44.352, y = 129.264 (132.240 in release 1.4)
     - FN, pins east
     - 10.0 um channel, 93.96 um east to the notch; the top edge lies
       0.024 um above the core's, inside the 1.08 um margin, because the
       origin goes to the M4 pin grid (0.030 um in release 1.4)

The strip, numerator and denominator guides follow the outline (numerator
172.6 to 264.5 um by 92.4 to 105.3 um, denominator 157.6 to 171.6 um by 91.1
to 176.0 um). ``no cell within 2 um halos``, ``banks end west of the notch (x
= 169.55 um)`` and every pin edge's 8 um passed.

The pins
--------

The floorplan moves every signal pin of release 1.4's table
(``flow/pins_1_4.csv``) to the new edges with ``scripts/pin_derive.py``. Runs
of pins less than 2.9 um apart move as one, so that each keeps its order and
pitch, by a multiple of 0.192 um: on the die's edges to the same fraction of
the edge, on the notch's edges at the same distance from the inner corner, to within
the snap (0.036 um farther on the south-facing edge, 0.108 um nearer on the
west-facing one)::

  pin-derive: notch_south   35 pins term_last .. term_num[31]: 176.064-265.224 -> 173.184-262.344 um (move -2.880)
  pin-derive: notch_west    32 pins term_den[0] .. term_den[31]: 109.968-175.896 -> 108.240-174.168 um (move -1.728)
  pin-derive: south        269 pins m_axis_tdata[70] .. m_axis_tdata[95]: 61.184-127.032 -> 59.648-125.496 um (move -1.536)
  pin-derive: south          6 pins test_mode .. scan_en: 130.032-138.072 -> 127.728-135.768 um (move -2.304)
  pin-derive: south         79 pins apb_paddr[2] .. apb_prdata[9]: 177.600-183.288 -> 174.528-180.216 um (move -3.072)
  pin-derive: west         263 pins s_axis_tvalid .. s_axis_fetch[1]: 71.136-98.424 -> 69.600-96.888 um (move -1.536)

The sixteen scan pairs are clusters of their own and move by 0.192 to 4.416
um. ``make check-pin-positions`` then held the built abstract to the new table
and to release 1.4's abstract moved by the same rule::

  pin-positions: ok, 712 of 712 pins equal flow/pins.csv
  pin-derive: ok, 710 signal pins of build/doha_lkp/handoff/doha_lkp.lef equal build/release-1.4/doha_lkp.lef's moved to the new outline (names and directions equal; edges notch_south 35, notch_west 32, south 380, west 263; layers M4 M5 M7; 18 clusters, each with its order, sizes and pitch)

The relation check was seen failing on a copy of the abstract with one pin
moved by a track and on one with one pin's direction changed; the first is
the planted fault ``moved_pin_against_release_1_4``.

The term pins are placed 0.1 um short of the notch's edges and extended by
the pin ECO stage, as since release 1.1. ``make case-notch-edge`` on this
layout put them on the edges and rerouted their nets: the router kept 134
violations (67 ``Lef58SpacingEndOfLine``, 67 ``Short``), because it reads the
notch's blockage as metal of another net. Placing them on the edges at the
floorplan would therefore keep the 134 findings in the routed layout and in
every reroute; set back, the router's check of ``6_final`` found 0, and the
pin ECO leaves exactly those 134 at the pins' ends::

  ECO: the router's check of 6_final_drc finds 0 violations, 0 where a term pin's end meets the notch's blockage (), 0 elsewhere
  ECO: 67 term pins extended to the notch's edges, by 0.100 to 0.100 um
  ECO: the router's check of 7_pin_eco_drc finds 134 violations, 134 where a term pin's end meets the notch's blockage (67 Lef58SpacingEndOfLine, 67 Short), 0 elsewhere

Congestion at global route
--------------------------

The route stage started detailed routing from a global route without
overflow. The router's own totals, against release 1.3's layout, whose
placement release 1.4 kept::

  release 2.0  Total  6978315  1137987  16.31%  0 / 0 / 0
               Tightest area (135.7, 53.6) (137.9, 55.9) um: 121% of what detailed routing can fill; 3.0% of the die is above 100%.
  release 1.3  Total  7243635  1158060  15.99%  0 / 0 / 0
               Tightest area (131.1, 53.6) (133.4, 55.9) um: 120% of what detailed routing can fill; 2.4% of the die is above 100%.

``make congestion-picture`` routed both clock-tree layouts globally in OpenROAD
and compared the network's demand (``doc/congestion.png`` is this layout's
map)::

  network-demand: this layout: network 17556 gcells, mean use 44.4 %, 0.00 % at 90 % or more, 0.00 % at 100 % or more, highest 86.1 %
  network-demand: this layout: the die outside the macros and the notch 95864 gcells, mean use 31.6 %, 0.30 % at 90 % or more, 0.03 % at 100 % or more, highest 100.0 %
  network-demand: reference: network 18326 gcells, mean use 44.3 %, 0.00 % at 90 % or more, 0.00 % at 100 % or more, highest 88.6 %
  network-demand: reference: the die outside the macros and the notch 99819 gcells, mean use 31.3 %, 0.32 % at 90 % or more, 0.00 % at 100 % or more, highest 100.0 %
  network-demand: the network's mean use is 44.4 % against 44.3 % in the reference (+0.1 points)

The network holds the same logic in 5,770 um2 in place of 6,028 um2, and its
mean use rose by 0.1 point, with no gcell at 90%. The full places are those of
release 1.3: the prefetch channel and its mouth, the top of the input strip,
and the gap between bank 1's macro rows. The spare stage's map of full areas
(``flow/congested.csv``, 72 squares in place of 42) was taken from a first
build of this outline, made with release 1.2's map.

The clock tree
--------------

The tree builder left the registers' arrivals at SS over 52.8 ps after the
tree and 47.8 ps in the final layout, against 39.4 ps in release 1.3. The
latest branches were the gated subtrees of the sort network's inputs (a
``BUFx16f`` behind each gate driving 32 flip-flops, 257 to 261 ps) and one
input-stream gate above bank 0 (265 ps); the earliest were the numerator
multiplier's leaves at the east end (218 ps). Two well-founded changes were
tried on the same netlist.

.. list-table::
   :header-rows: 1

   * - Trial
     - After the tree (flow, SS)
     - Final layout (flow, SS)
     - Setup at SS (flow)
   * - tree builder alone (skew limit 55 ps)
     - 228.7 to 281.5 ps (52.8)
     - 218.3 to 266.1 ps (47.8)
     - +59.8 ps
   * - ``-balance_levels`` on the tree builder
     - the same tree, to the picosecond
     - not routed
     -
   * - the router's tree repair once the tree stands, judged by skew
     - 234.6 to 275.2 ps (40.6)
     - 223.6 to 259.1 ps (35.5)
     - +62.1 ps
   * - the same repair again on the routed final layout
     - 
     - 69 clock cells changed, 223.6 to 259.1 ps after it
     -

A first full sign-off of the layout without the repair, in a working build,
read setup at SS +64.5 ps, hold at FF +9.8 ps, sign-off's skew 45.7 ps and
standard-cell power 15.94 mW; its lock check failed because the new locked
limits had not been copied yet, and the planted fault ``inverted_tready``
failed to build, because the new layout drives ``s_axis_tready`` from an
inverter (commit ee83df2 swaps either kind of driver).

The flow keeps the repair once the tree stands (``tools/clock_tree.tcl``,
through ``CLOCK_TREE_HOOK``). The spread is 35.5 ps against the aim of 35
ps, and sign-off's skew is 34.4 ps (40.6 in release 1.4); the aim stays
open. What limits it is the builder's balance of 312 gated subtrees of two
depths, which the repair evens out only where a change of one clock buffer
does not slow the other sinks of its net.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers, earliest to latest (flow, final layout)
     - Mean insertion delay (sign-off)
     - Port registers from the mean, at most (sign-off)
   * - ``clk``, SS
     - 223.6 to 259.1 ps
     - 244.4 ps (244.3)
     - 16.4 ps functional, 18.7 ps shift (23.3 functional)
   * - ``clk``, FF
     - 131.6 to 154.2 ps
     - 144.2 ps (145.9)
     - 9.1 ps functional, 11.0 ps shift (23.5 functional)
   * - ``pclk``, SS
     - 82.0 to 85.7 ps
     - 87.7 ps (94.2)
     - 2.5 ps (0.6)
   * - ``pclk``, FF
     - 47.9 to 51.1 ps
     - 51.8 ps (55.6)
     - 2.3 ps (0.7)

Sign-off's clock skew is 34.4 ps (40.6) and its clock slew at TT 33.9 ps
(35.8). Release 1.4's figures are in parentheses.

Timing
------

The flow repairs hold to 10 ps at every step (``flow/setup.tcl``), in place of
5 ps, because sign-off read 2.8 ps below the flow in release 1.4. The flow's
final layout reads +62.1 ps of setup and +10.3 ps of hold. Hold buffers: 8,086
after the tree, 1,763 at global route and 1,554 in the ECO stage. Sign-off's
worst paths:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (release 1.4)
     - Path, startpoint to endpoint
   * - setup, SS, functional
     - +70.6 ps (+67.9)
     - ``u_quotient.u_mul_num.low_part_qq[2]`` to ``product_q[25]``, the
       numerator multiplier, as in release 1.4
   * - setup, SS, shift
     - +717.3 ps (+731.5)
     - ``u_apb_regs.gamma_q[12]`` to ``u_ctrl.gamma[12]``, the start's
       qualified crossing, timed at 10 ns
   * - hold, FF, both modes
     - +10.2 ps (+3.4)
     - ``u_quotient.u_mul_den.full_product_q[39]`` to ``high_sum_q[52]``
       (scan input), a scan link of the denominator multiplier; release 1.4's
       was the input register of ``s_axis_tdata[79]``
   * - hold, SS, both modes
     - +30.7 ps (+21.8)
     - ``u_quotient.u_mul_num.full_product_q[38]`` to ``low_product_q[22]``
       (scan input)

Every port budget is met as constrained (``sdc``, ``constrained``), and the
term port's own timing (``make term-timing``) keeps 152.7 ps of setup to the
port and 251.0 ps from it at SS, and 40.3 and 27.6 ps of hold at FF.

No path at FF is below +5 ps in either mode, so no hold path is listed.

Power and IR drop
-----------------

Sign-off's power on the workload run at TT, with each SRAM at 4.04 mW
(``scripts/power_units.py`` on both runs' instance tables):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 2.0 (mW)
     - Release 1.4 (mW)
   * - registers
     - 5.06
     - 5.09
   * - clock tree and clock gates
     - 4.64
     - 4.91
   * - other logic
     - 6.07
     - 6.04
   * - standard cells, leakage included
     - 15.77
     - 16.04
   * - leakage
     - 1.39
     - 1.40
   * - SRAMs, as counted
     - 40.44
     - 40.45
   * - total
     - 56.21
     - 56.49

By unit the merger lost 0.135 mW and the run banks 0.099 mW, the top level
(clock tree and port buffers) gained 0.024 mW. The clock part fell by
0.27 mW and the other logic rose by 0.03 mW, although the flow inserted 4,635
more hold buffers (11,577 in all, against 6,942 in release 1.3's flow).

::

  pass drop/VDD 1.0793 % (at most 3), 7.55 mV at clkbuf_leaf_1_u_stream_in__0112_ (10.53, 89.91)
  pass drop/VSS 1.1174 % (at most 3), 7.82 mV at clkbuf_0_u_stream_in__0110_ (10.368, 89.64)

Release 1.4 dropped 1.10% on VDD and 1.07% on VSS, with its worst points at a
prefetch SRAM's clock buffer and in bank 1. Both worst points now lie at the
top of the input strip, at clock buffers of the input stream. The smaller
outline holds 12 VSS straps on M9 in place of 13, and 12 VDD straps as
before.

Spares
------

The spare stage placed 86 groups in place of 84 (1,548 cells, 215.7 um2,
0.55% of the L); every later stage ended with ``Spares: all 1548 spare cells
in place``. ``make check-spares`` measured the reach on the final layout::

  region       registers groups   aoi21    buf  bufx6   flop   gate    inv  invx4    mux  nand2   nor2  oai21  xnor2   xor2
  arm               5249     38    19.7   19.9   19.9   19.0   19.9   19.6   19.7   19.7   19.6   17.6   19.8   19.7   20.0
  bank1              306      4    13.9   13.5   13.8   12.9   12.6   12.9   13.2   12.4   13.7   11.7   13.5   12.4   13.1
  denominator        571      4    16.4   16.4   18.5   16.1   16.2   16.2   16.0   16.5   16.1   16.2   16.6   16.3   16.7
  east              2628     12    19.5   19.7   19.5   19.3   19.4   19.6   19.9   19.5   19.3   17.3   19.7   19.8   19.3
  network           3771     19    19.8   20.1   19.9   19.0   20.0   19.8   20.0   19.8   19.7   17.7   19.8   19.9   20.0
  numerator          571      5    15.8   16.0   16.1   15.6   16.3   16.0   15.9   16.2   16.3   14.0   16.2   16.1   16.2
  strip              260      4    17.9   21.2   21.5   17.4   20.1   20.6   20.9   20.1   21.2   17.6   18.4   19.4   18.8
  spare_table: farthest register 21.5 um from a spare kind, reach 25 um

Wire share of the sort and merge paths
--------------------------------------

``make network-report`` timed the worst 200 setup paths into and out of the
sort network and the merger at SS::

  network-report: wires take 0.9 % of the delay on the worst 200 paths (per path 0.7 to 1.6 %, median 0.9 %)
  network-report: wires with their load on the drivers take 8.1 % of the delay on the worst 200 paths (per path 6.6 to 11.1 %, median 8.2 %)

The ten worst paths run from ``u_sort.g_stage[1].g_lane[1].data_q[5]`` into
stage 2's lane 0 and 1 registers (slack +85.4 to +89.3 ps, 851.7 to 854.4 ps,
29 cells), and each has the same costliest net, ``u_sort._03136_``, 12.0 um
long, which costs 10.9 ps (0.8 ps of it in the wire). Release 1.4 had 0.9% and
7.5%. The narrower network added no wire share on its worst paths.

Compared with release 1.4
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r10)
     - Release 1.4 (r09)
   * - die, W x H
     - 47,047.7 um2, 265.626 x 177.120 um
     - 48,643.7 um2, 270.108 x 180.090 um
   * - starting utilization
     - 46.000% (45.997% by the check)
     - 44.43% (44.42%)
   * - standard-cell area (sign-off)
     - 11,424.0 um2
     - 11,069.4 um2
   * - cells placed (flow)
     - 82,029
     - 77,165
   * - wire length (sign-off)
     - 653,216 um
     - 664,348 um
   * - global route, tracks in use
     - 16.31%, 0 overflow
     - 15.99%, 0 overflow
   * - setup at SS, functional and shift
     - +70.6 ps, +717.3 ps
     - +67.9 ps, +731.5 ps
   * - hold at FF
     - +10.2 ps
     - +3.4 ps
   * - registers' arrivals at SS (flow), sign-off skew
     - 35.5 ps, 34.4 ps
     - 39.4 ps, 40.6 ps
   * - standard-cell power
     - 15.77 mW
     - 16.04 mW
   * - IR drop at worst
     - 1.12%
     - 1.10%
   * - SLVT share
     - 4.7%
     - 7.4%
   * - spares: groups, cells, farthest register
     - 86, 1,548, 21.5 um
     - 84, 1,512, 21.2 um
   * - wire share of the worst 200 network paths
     - 0.9%, 8.1%
     - 0.9%, 7.5%
   * - DRC markers in rules that stock blocks break
     - 54,260 (not judged)
     - 52,548 (not judged)

What was not checked
--------------------

- The spare stage's congestion map comes from a first build of this outline,
  not from the final layout.
- The router's tree repair on the routed layout and ``-balance_levels`` were
  single trials on the same netlist, kept in no script.
- The SRAMs' single typical view and the one RC model of the extraction rules
  stand as in earlier releases.
