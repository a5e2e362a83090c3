Clean rebuild to sign-off
=========================

The design was rebuilt from a fresh clone of commit ba3a1aa with an empty
build folder, by ``make signoff SIGNOFF_ARGS=--record``. That runs synthesis
and the whole layout, writes the hand-off views, runs the project's own
checks and the three equivalence proofs, and then the sign-off command, which
wrote ``runs/signoff.csv``. The run took 34 minutes and ended in
SIGNOFF PASS.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 3 s
   PASS  bench        16 of 16 items passed, 65 s
   PASS  coverage     3 of 3 items passed, 127 s
   PASS  mutants      2 of 2 items passed, 173 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  gatesim      24 of 24 items passed, 546 s
   PASS  slack        36 of 36 items passed, 489 s
   PASS  ir           2 of 2 items passed, 872 s
   PASS  clocks       16 of 16 items passed, 1275 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 154 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS doha_lkp: 30 passed; not applicable: frozen, antenna, levels, record

The lines above are a selection. The other eighteen checks passed as well, and
``frozen``, ``antenna`` and ``levels`` had nothing to judge: nothing is frozen
by an ECO configuration, the kit has no antenna rules, and the block has no
hardened level below it.

A second run, ``make signoff`` from a fresh clone of commit c3ebf40 without
``--record``, rebuilt everything again and ended in SIGNOFF PASS with 31
checks passed, ``record`` among them (24 of 24 items, every recorded figure within 2%), and the own
checks passing.

What changed since r04
----------------------

- The gate-level test-mode run failed in r04 because Verilator 5.046 updates
  logic on a pin written from class tasks only at the calling process's own
  timing controls, and the bench's main process waited on ``pclk`` edges
  alone. The gate ``rst_n AND test_mode`` then stayed stale for up to ten core
  cycles. The bench now releases the power-on resets in its main process, and
  ``tests/cases/class_write`` keeps a few cells of the netlist with the same
  stimulus as a regression case of the simulator (``make -f
  tests/cases/cases.mk case-class_write`` fails while the fault is there).
  ``gatesim`` passes all 24 runs and the pending list is empty.
- The reference of the RTL held 17 open values. The quotient unit's output
  FIFO read its ten entries through a four-bit pointer, the merger set one bit
  of an unpacked flag array, and fifteen exclusive if and case chains had no
  final branch. Each now has a source, and the proofs hold every RTL value
  (``golden_x: free``). Synthesis went from 63,379 to 63,993 cells.
- The outline is fixed at 270.108 by 180.090 um. The floorplan reports the
  starting utilization of the L against 46% and stops outside 44 to 48%.
- The ECO stage repairs hold up to a margin of 5 ps. Detailed routing had left
  +1.4 ps at FF; the stage added hold buffers and left +7.6 ps.
- Each own check that ``make signoff`` runs has a planted fault, and the
  committed hand-off views are compared with the rebuilt ones.
- The network report gives a second wire figure, with the wire load on the
  drivers counted.

Equivalence
-----------

Each proof compares a netlist with the RTL, with ``scan_en`` held at 0, the
scan outputs taken off both sides and every RTL value held.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Proof
     - Verdict
   * - synthesized, ``build/doha_lkp/synth/doha_lkp.v``
     - ``make equiv``, and sign-off ``equiv``
     - equivalent (exit 0)
   * - placed with scan stitched, ``build/doha_lkp/3_place.v``
     - ``make equiv-place``
     - equivalent (exit 0)
   * - final, routed, ``build/doha_lkp/6_final.v``
     - ``make equiv-final``, and sign-off ``equiv``
     - equivalent (exit 0)

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - functional
     - SS
     - +62.9
     - +28.4
   * - functional
     - TT
     - +253.4
     - +15.6
   * - functional
     - FF
     - +308.6
     - +7.6
   * - shift
     - SS
     - +744.0
     - +24.9
   * - shift
     - TT
     - +825.5
     - +15.6
   * - shift
     - FF
     - +873.4
     - +7.6

The worst setup path in functional mode at SS runs through the build unit's
window compare, from an A lane register to the row offset:

.. code-block:: text

   Startpoint: u_build.a_lane[0][5]$_DFFE_PP_
   Endpoint: u_build.offset[0]$_DFFE_PP_
     0.2591 ^ u_build.a_lane[0][5]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
     0.4184 ^ rebuffer840/Y (INVx3_ASAP7_75t_SL)
     1.1304 v u_build.offset[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     0.0629   slack (MET)

In shift mode the worst setup path at SS is the bounded crossing of the pass
setup from ``pclk`` to ``clk`` (``u_apb_regs.kind_q[1]`` to
``u_ctrl.kind[1]``), with 744 ps left of its 1 ns bound. The worst hold path at
FF in both modes enters at a port, ``apb_paddr[9]`` to
``u_apb_regs.addr_q[7]``, with +7.6 ps. Inside the block the worst hold path at
FF is a scan link in the denominator multiplier:

.. code-block:: text

   Startpoint: u_quotient.u_mul_den.low_part_q[5]$_DFF_P_
   Endpoint: u_quotient.u_mul_den.g_split_row[1].g_kept.kept_q[11]$_DFF_P_
     0.1610   data arrival time
     0.1520   data required time
     0.0090   slack (MET)

Clock latency is 239.6 ps at SS, with 27.1 ps of skew. The port registers lie
within 11.8 ps of the mean arrival (limit 50 ps), and the worst clock slew at
TT is 45.5 ps (limit 60 ps).

Power, drop and area
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - power on the workload run, TT
     - 62.76 mW, of which SRAMs 40.44, clock 4.84, registers 10.91, logic 6.57
     -
   * - static IR drop, VDD
     - 2.34% (16.4 mV)
     - 3%
   * - static IR drop, VSS
     - 2.41% (16.9 mV)
     - 3%
   * - die area
     - 48,643.7 um2 (270.108 by 180.090 um)
     - 48,650 um2
   * - starting utilization of the L
     - 45.98%
     - 46%, floorplan stops outside 44 to 48%
   * - standard cells placed, area
     - 74,437, 11,028.8 um2
     -
   * - synthesized cells
     - 63,993
     - 150,000
   * - SLVT share
     - 6.55%
     - 28%
   * - router violations, DRC markers judged
     - 0, 0
     - 0

Each SRAM counts at 4.04 mW (2.84 mW from its Liberty view and 1.2 mW that
sign-off adds), so the SRAM power, the drop and the SRAM paths' timing are
estimates that rest on the macros' single typical view.

Wire share in the network
-------------------------

``make network-report`` times the worst 200 setup paths that end in the sort
network and the merger on the final layout with its SPEF at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Overall
     - Per path
   * - wire delay
     - delay from each driver pin to its load pins, over the path delay
     - 1.3%
     - 0.5 to 2.7%
   * - wire with its load on the drivers
     - routed path delay less the same path retimed with pin loads alone, over
       the routed path delay
     - 10.7%
     - 6.8 to 17.8%

The second figure is the larger because the wires' capacitance slows the cells
that drive them, which the first books as cell delay. By either figure, cell
delay dominates these paths on this layout, against the requirements'
expectation that the network would be wire-dominated. The ten worst paths,
with the net of each that costs most (the routed less the pin-load delay of
the arc into its driver and of the wire out of it) and its routed length:

.. code-block:: text

   rank  path ps  pin-load ps  load %  costliest net     cost ps  wire ps  length um
      1    870.7        753.9    13.4  net7620              13.3      4.3       50.7
      2    860.9        747.7    13.2  net7620              13.3      4.3       50.7
      3    854.0        766.3    10.3  u_merge._09751_       8.8      0.3        6.3
      4    845.8        728.8    13.8  u_merge._10737_      17.8      1.5       21.5
      5    838.8        781.4     6.8  u_sort._04620_       15.8      0.5        9.7
      6    845.0        736.3    12.9  _06389_              13.1      1.4       17.8
      7    848.4        762.2    10.2  u_merge._09753_       7.2      0.2        5.9
      8    842.1        724.8    13.9  u_merge._10737_      17.7      1.5       21.5
      9    848.4        758.9    10.5  net5220              12.5      2.2       32.0
     10    847.8        762.2    10.1  net2732               6.9      2.9       29.4

Paths 1, 2, 4, 6 and 8 run from the merger's head register to the run-buffer
read pointers, the one-cycle select of the plan; paths 3, 7, 9 and 10 run
through the merge network's compare-exchange into its kept register, and
path 5 through the first stage of the sort network.

Own checks
----------

.. code-block:: text

   scan-shift: PASS 16 chains
   network-report: all 77268 routed nets with a cell driver have parasitics
   slvt-share: PASS SLVT share 6.55 %, at most 28.0 %
   check_floorplan: 75 passed, 0 failed

The four-state reset check and the four-state bench runs on the final netlist
(``make sim-xcheck sim-gates``) passed, as did all three equivalence proofs.
The eight planted faults each turned their check from pass to fail, in
sign-off's ``faults`` check: a rotated SRAM, a wider die, a cut scan link, an
all-SLVT layout, the output stream's valid without reset, an inverted TREADY
driver, the sort network's nets dropped from the SPEF, and a stale committed
chain table.

The hand-off manifest of this build:

.. code-block:: text

   doha_lkp.gds 149400404 905f23443ac9bfc00418d4dc538cb8df11c37c22340de62dd5c7df42cd62e8f0
   doha_lkp.v 13250873 45e26ce1c2fc16afd07a2276ba52d607ec27b6a113eee57e9912d812c8b1241c
   doha_lkp_slow_max.spef 106170795 723b3ae861c5d2da2e02476a20ac5d5a382da6492b145c2d863502380a65bda2
   doha_lkp_fast_min.spef 106170795 723b3ae861c5d2da2e02476a20ac5d5a382da6492b145c2d863502380a65bda2

Not checked
-----------

The SRAMs have one typical view, so their timing and power are estimates. The
kit's extraction rules hold one RC model, so both SPEF files are the same
extraction. The DRC deck judges no marker of the classes that stock blocks
also show (51,266 such markers). No hierarchy exists, so flat timing across
levels had nothing to judge.
