Release 1.3: spare cells in the base layers
===========================================

The design was rebuilt from a fresh clone of commit 7813c0d with an empty
build folder, by ``make signoff SIGNOFF_ARGS=--record`` (39 minutes,
make exit 0). The RTL, interface, outline and pins are release 1.2's. The
layout gains spare cells, and the clock tree, the placement stages and the
setup repair margin changed. A first clean run, from commit ab259cb, ended
in SIGNOFF FAIL on one planted fault alone: the patch of ``lost_spare`` could
not delete a dont_touch spare, nor disconnect it from its dont_touch tie net.
Commit 7813c0d corrects the patch, which then stops the pin ECO with "spare
cells: 1 missing or changed", and every figure of that run equals this one's.
This run ended as follows.

::

  N/A   antenna      the kit has no antenna rules
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  PASS  clocks       16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  faults       16 of 16 items passed
  PASS  frozen       25 of 25 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  power        4 of 4 items passed
  PASS  rebuilt      9 of 9 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        36 of 36 items passed
  SIGNOFF PASS doha_lkp: 31 passed; not applicable: antenna, levels, record

The lines above are a selection of sign-off's report (times left out); the
whole report is ``build/signoff/doha_lkp/report.json`` of the run.

The spare cells
---------------

The new stage ``flow/spares.tcl`` runs on the timing-driven global placement,
before repair and legalization. It cuts the core into 20 um tiles and puts a
group of 17 spares and a tie cell at the free place nearest the middle of each
tile that holds functional registers, and of every tile of the guided areas.
The stage printed this.

::

  Spares: 84 groups, 1512 cells, reach 25 um
  Spares: strip          4 groups
  Spares: network       18 groups
  Spares: bank1          4 groups
  Spares: east          11 groups
  Spares: arm           37 groups
  Spares: denominator    5 groups
  Spares: numerator      5 groups

Every later stage ended with ``Spares: all 1512 spare cells in place``. The
reach on the final layout (``make check-spares``, distances in um from each
functional register to the nearest spare of each kind, Manhattan, the largest
per region):

::

    region       registers groups   aoi21    buf  bufx6   flop   gate    inv  invx4    mux  nand2   nor2  oai21  xnor2   xor2
    arm               5502     37    19.9   20.3   20.6   19.0   19.9   19.7   20.0   19.9   20.1   17.7   20.0   19.7   19.9
    bank1              311      4    13.9   13.3   13.6   12.9   12.7   12.7   13.0   12.2   13.7   11.6   13.4   12.4   13.0
    denominator        571      5    18.0   17.5   18.9   17.4   18.0   18.0   17.8   18.3   17.4   17.0   18.3   18.7   18.3
    east              2228     11    19.4   19.9   19.7   19.0   19.3   19.5   19.7   19.3   19.7   17.1   19.4   19.7   19.5
    network           3912     18    19.7   19.7   19.9   19.1   19.5   19.5   19.7   19.5   19.4   17.4   19.9   20.0   19.5
    numerator          571      5    17.5   16.7   17.0   17.0   17.2   17.0   16.8   17.7   16.5   15.5   18.0   17.8   17.7
    strip              260      4    17.6   20.9   21.2   17.1   19.8   20.2   20.6   19.8   20.8   17.3   18.0   19.1   18.5
  spare_table: farthest register 21.2 um from a spare kind, reach 25 um

The bank 0 region holds no functional register and no group. The spares take
210.7 um2, 0.52% of the L, and leak 2.21 uW at TT by sign-off's power
table. The floorplan check counts the starting utilization without them, at
44.42%.

The places where no group may stand come from a global route of release 1.2's
clock-tree layout (``flow/congested.csv``): 524 of 101,347 gcells outside the
macros were at 90% use or more, in 42 squares of 5 um at the top of the input
strip, in the prefetch channel and its mouth, in the gap between bank 1's
macro rows beside the network and along the notch's west edge. The channels
between the bank columns kept room (6% and 13% of their M2 to M7 tracks were
used in r07), so bank 1's channel holds four groups for the registers at its
pin edge.

Sign-off's ``equiv``, ``rtl``, ``structure``, ``lvs`` and ``gatesim`` judged
the netlist with the spares in it, and the project's three equivalence proofs
passed with them (EQUIVALENT, exit 0). The flow check takes the spare
flip-flops' tied clock pins as unclocked by design. Sign-off's ``clocks`` and
``constrained`` passed without an entry for them.

The clock tree
--------------

Release 1.2's register arrivals at SS spread over 50.5 ps in the flow's final
report, and sign-off's skew was 49.9 ps. The tree builder keeps about 43 ps of
its skew limit back for legalizing and routing, and release 1.2 gave it a
limit of 40 ps (its message CTS-0911: "43 ps are kept back ... which takes up
the limit of 40 ps"). With nothing left for its own skew it stopped balancing
the gated branches against the free ones. The gates near the root took the
clock at level 3 and the gates of the sort network's input and the input
strip at level 4, and those came out 25 to 45 ps after the median. The input
strip's own gates stand east of bank 0's first macro column, 25 um from their
registers, because the strip's guide keeps every other cell out.

Three changes were tried on trial layouts of the same netlist, each built to
the final stage on a scratch copy.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Register arrivals at SS, final layout (flow)
     - Setup at SS (flow)
   * - release 1.2 (r07)
     - limit 40 ps; builder's skew 42.7 ps
     - 233.5 to 284.0 ps, 50.5 ps
     - +29.2 ps
   * - 1: limit 55 ps
     - builder's skew 42.2 ps, no skew kept on purpose (CTS-0925)
     - 221.9 to 263.0 ps, 41.1 ps
     - +36.5 ps
   * - 2: the strip's gates guided into the strip, with the tree's buffers
       that drive only guided cells
     - builder's skew 63.8 ps (limit 40) and 51.1 ps (limit 55)
     - 227.4 to 280.1 ps after the tree, not routed further
     - 
   * - 3a: after the tree, late gates moved up a level and early gates
       delayed by a buffer, by the placement estimate
     - limit 55 ps
     - 212.4 to 271.6 ps, 59.2 ps
     - +33.3 ps
   * - 3b: each gate or SRAM buffer off the median by more than 12 ps tries
       seven edits in a trial and keeps the best, after the tree
     - limit 55 ps
     - 210.0 to 270.8 ps, 60.8 ps
     - +31.3 ps
   * - 3c: the same at global route, with setup repaired to 40 ps
     - limit 55 ps
     - 221.9 to 270.4 ps, 48.5 ps
     - +58.3 ps
   * - this run: limit 55 ps, setup repaired to 40 ps
     - builder's skew 42.2 ps
     - 223.8 to 263.2 ps, 39.4 ps
     - +61.4 ps

Guiding the strip's gates into the strip left the tree builder unable to put
its buffers there, and its skew rose. Moving single gates helped each gate by
the estimate, but every move loaded a net of the upper tree and slowed its
other sinks, and the estimate after the tree priced the long wires to the
input strip about 15 ps above the routed layout, so the moved strip gates
ended 25 ps early. The trials of 3a to 3c were scratch scripts and are not in
the repository. The flow keeps the limit of 55 ps and no moves. The spread is
39.4 ps against the aim of 35 ps, and what limits it is the tree builder's
balance of 312 gated subtrees of two depths and the input strip's distance from
the root, the last stage of which no estimate before routing gets right.

Setup is repaired to 40 ps of margin after the tree and at global route in
place of 10 and 5 ps, because the flow's timing read about 13 ps below
sign-off's in release 1.2. The design area of the final layout grew from
19,963 to 19,975 um2, spares included. The cells fell from 78,246 to 77,165,
spares included, with 6,962 hold buffers in place of 9,347.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r07)
     - This run
   * - register arrivals at SS, flow's final report
     - 233.5 to 284.0 ps (50.5)
     - 223.8 to 263.2 ps (39.4)
   * - sign-off's skew and mean latency at SS
     - 49.9 ps, 253.1 ps
     - 40.6 ps, 244.3 ps
   * - port registers from the mean, clock slew at TT
     - 24.2 ps, 37.7 ps
     - 23.5 ps, 35.8 ps
   * - the tree builder's own skew (CTS-0901)
     - 42.7 ps
     - 42.2 ps
   * - setup at SS, hold at FF (sign-off)
     - +42.0 ps, +7.1 ps
     - +67.9 ps, +3.4 ps
   * - gate enables, flow's final report
     - +126.4 ps setup, +80.2 ps hold
     - +225.3 ps setup, +73.3 ps hold

Timing
------

The worst setup path at SS and the worst hold path at FF, from sign-off's
reports of functional mode (the gate, clock pin and end lines of each path,
the cells between them left out):

::

  Startpoint: u_quotient.u_mul_den.quotient_q[4]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_quotient.u_mul_den.product_q[30]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Type: max
       2    4.7242    0.0340    0.0431    0.2021 ^ u_quotient.u_mul_den.u_gate_quotient.u_icg/GCLK (ICGx2_ASAP7_75t_L)
                      0.0337    0.0035    0.2468 ^ u_quotient.u_mul_den.quotient_q[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      0.0187    0.0000    1.1289 v u_quotient.u_mul_den.product_q[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                          1.1289   data arrival time
       2    4.2319    0.0299    0.0248    1.1981 ^ u_quotient.u_mul_den.u_gate_product.u_icg/GCLK (ICGx2_ASAP7_75t_L)
                      0.0207    0.0020    1.2313 ^ u_quotient.u_mul_den.product_q[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               -0.0300    1.2013   clock uncertainty
                                0.0142    1.2155   clock reconvergence pessimism
                               -0.0187    1.1968   library setup time
                                         -1.1289   data arrival time
                                          0.0679   slack (MET)

::

  Startpoint: s_axis_tdata[79] (input port clocked by clk)
  Endpoint: u_stream_in.g_port_lane[2].data_q[15]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Type: min
       1    2.1623    0.0086    0.0121    0.1012 ^ u_stream_out.g_port_lane[4].u_gate_port.u_icg/GCLK (ICGx2_ASAP7_75t_L)
                      0.0080    0.0005    0.1347 ^ u_stream_out.g_port_lane[4].data_q[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                0.0000    0.1347 v input external delay
                      0.0065    0.0000    0.1853 v u_stream_in.g_port_lane[2].data_q[15]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
                                          0.1853   data arrival time
       1    2.9544    0.0111    0.0274    0.1349 ^ u_stream_in.g_port_lane[2].u_gate_port.u_icg/GCLK (ICGx2_ASAP7_75t_L)
                      0.0108    0.0019    0.1687 ^ u_stream_in.g_port_lane[2].data_q[15]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                                0.0080    0.1767   clock uncertainty
                                0.0000    0.1767   clock reconvergence pessimism
                                0.0052    0.1819   library hold time
                                         -0.1853   data arrival time
                                          0.0034   slack (MET)

Testbench
---------

The bench's model of the clock gate cell (``tb/gate_rules.sv``) now checks
every gate against the pass kinds in which its unit loads, with windows taken
from the pins, and the SORT pass check fails a tile that starts sooner than
2,385 cycles after the one before. Sign-off's mutants check caught 29 of 30
(release 1.2: 26) and 20 of 20 in control logic. Each new check was seen
failing on a hand-mutated copy of the RTL: the split-row gate held open and the
SORT-count gate's term inverted fail every run ("clock gate ... enabled outside
core reset with no FILL pass open"), and ``reads_done`` stuck at 1 fails the
workload and long-pass runs ("tile 2 started 2384 cycles after tile 1").

One mutant survives: ``rtl/lkp_fill.sv`` line 206, bit 44 of ``third_slot``
stuck at 1. ``third_slot`` loads only when a beat is accepted with one row
left, and it is copied into the second slot at the next row step, after which
its gate opens again only with two rows or fewer held. The forced bit
therefore always lands in a slot that holds no live row, and the port traces
of all 12 runs on the mutated RTL equal the unmutated ones. Only a shift
during a pass would show it, which no legal mode does. Sign-off's prover left
it undecided.

What was not run or stays open
------------------------------

- The spread of register arrivals at SS is 39.4 ps against the aim of 35 ps
  (three trials above).
- The starting utilization is 44.43% at the floorplan against 46%, listed in
  ``signoff/pending``.
- The mutant above survives.
- The moves of trials 3a to 3c were not kept, so nothing in the repository
  rebuilds them.
