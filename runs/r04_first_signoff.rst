First whole sign-off run
========================

The layout was rebuilt from an empty build folder (``make handoff``, then
``make doc-picture``) and judged with ``signoff run signoff/doha_lkp.toml
--record``, followed by the project's own checks (``make checks
check-floorplan sim-xcheck sim-gates``). The first such run, at commit
d55826c, failed four checks. Three of the faults were the project's own.

- ``crossings`` and ``sdc`` found paths from ``test_mode`` and budgets on the
  test pins, because ``make signoff`` passed the flow's ``SCAN_PINS_FREE=1``
  to sign-off, which then read the functional constraints with the test pins
  free. Sign-off now runs without it, and the test pins have functional port
  entries with no budget.
- ``gatesim`` failed every run at cycle 0 on a grant that the bench counted
  before the power-on reset had acted, since gate-level runs start at random.
  The bench now records grants only after the reset has acted.
- ``record`` had no row yet.

The four-state reset check also failed: ``term_last`` loaded the unreset word
behind the term port while the port was empty. It is now cleared whenever no
term is offered.

The second run, at commit b06b321, passed 27 checks and failed only
``gatesim`` on the test-mode run, on both netlists:

.. code-block:: text

   FAIL  gatesim      20 of 22 items passed, 514 s
           fail synth/test=test_mode,seed=5: fails from seed1, seed2, seed3, ones:
           BENCH FAIL: 41 errors, after: ERROR at 11073.5 ns (cycle 11073):
           s_axis_tready is not low in core reset

A probe in a copy of the gate-level bench showed the gate that ANDs ``rst_n``
with ``test_mode`` in the flattened netlist still at 1 for about ten cycles
after ``rst_n`` fell, with its inputs read at 0 and 1. The same flattened
netlist and bench pass in the four-state simulator, as do all eleven runs on
the final netlist (``make sim-gates``), so the item is listed in
``signoff/pending`` as a fault of the gate-level run's simulator build.

.. list-table::
   :header-rows: 1

   * - Figure (commit b06b321)
     - Value
     - Limit
   * - setup slack, SS, functional
     - +57.5 ps
     - 0
   * - setup slack, SS, shift
     - +746 ps
     - 0
   * - hold slack, FF, both modes
     - +6.6 ps
     - 0
   * - clock latency, SS
     - 234 ps
     -
   * - clock skew
     - 25.1 ps
     -
   * - port-register skew
     - 11.5 ps
     - 30 ps
   * - clock slew, TT
     - 38.5 ps
     - 60 ps
   * - static IR drop
     - 2.17% (15.2 mV)
     - 3%
   * - power (workload)
     - 62.7 mW, of which SRAMs 40.4 mW
     -
   * - router violations, DRC
     - 0, 0
     - 0
   * - synthesized cells
     - 63,369
     - 150,000
   * - SLVT share
     - 4.37%
     - 28%
   * - wire share on the worst 200 network paths
     - 0.9% (0.5 to 1.6% per path)
     - reported

Each SRAM draws 2.84 mW by its Liberty view at the workload, and sign-off adds
1.2 mW, so each counts at 4.04 mW, as the specification intends. The DRC deck
ran on 98 of the die's 486 windows, and its 52,275 markers in the 13 rules
that stock blocks also break are not judged. The figures that rest on the
SRAMs' single typical view (their timing, power and IR share) are estimates.

A third run, ``make signoff`` at commit 50f7f2f with the pending list in
place, rebuilt nothing (every stage's inputs were unchanged) and ended:

.. code-block:: text

   OPEN  gatesim      20 of 22 items passed, 420 s
   PASS  slack        36 of 36 items passed, 530 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN doha_lkp (not signed off): 28 passed; open: gatesim;
     not applicable: frozen, antenna, rebuilt, levels, faults
   scan-shift: PASS 16 chains
   network-report: wires take 0.9 % of the delay on the worst 200 paths
   slvt-share: PASS SLVT share 4.37 %, at most 28.0 %
   check_floorplan: 74 passed, 0 failed

Its worst setup path at SS runs through the first stage of the sort network,
two compare-exchange levels from the input register:

.. code-block:: text

   Startpoint: u_sort.in_data_q[100]$_DFF_P_
   Endpoint: u_sort.g_stage[0].data_q[74]$_DFF_P_
     0.2561 ^ u_sort.in_data_q[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.7100 v u_sort._06099_/Y (OR2x2_ASAP7_75t_SL)
     1.0867 ^ remap13576/Y (AND2x6_ASAP7_75t_SL)
     1.1261   data arrival time
     1.1836   data required time
     0.0575   slack (MET)
