Runs
====

Each row is one run of the flow at 1.0 GHz, and from release 2.1 at 909 ps. Timing is at SS for setup and at
FF for hold, with OCV and uncertainty in. Runs before routing use ideal clocks
and estimated wires. A record of each run that decided something is beside
this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis, build derate 1.05
     - synthesis
     - -198.8
     - -155,800
     -
     -
     -
     - 17,369
     - ``r01_first_synthesis.rst``
   * - first synthesis, build derate 1.10
     - synthesis
     - -116.9
     - -29,400
     -
     -
     -
     - 17,336
     - ``r01_first_synthesis.rst``
   * - placement without setup repair after legalization
     - placement
     - -40.2
     - -317
     -
     - 0
     -
     -
     - ``r02_placement.rst``
   * - placement with setup repair after legalization
     - placement
     - +27.7
     - 0
     - -10.2 (no tree)
     - 0
     -
     -
     - ``r02_placement.rst``
   * - first routing
     - GDS
     - +40.9
     - 0
     - +2.8
     - 0
     - 0
     -
     - ``r03_clock_tree_and_routing.rst``
   * - 20 um leaf clusters, shift hold, port buffers
     - GDS
     - +43.7
     - 0
     - +4.7
     - 0
     - 0
     -
     - ``r03_clock_tree_and_routing.rst``
   * - clean rebuild, first whole sign-off (commit d55826c)
     - sign-off
     - +50.9
     - 0
     - +6.7
     - 0
     - 0
     - 10,902
     - ``r04_first_signoff.rst``
   * - clean rebuild, second whole sign-off (commit b06b321)
     - sign-off
     - +57.5
     - 0
     - +6.6
     - 0
     - 0
     - 10,999
     - ``r04_first_signoff.rst``
   * - clean rebuild, RTL with no open value, hold margin in the ECO stage
       (commit ba3a1aa), SIGNOFF PASS
     - sign-off
     - +62.9
     - 0
     - +7.6
     - 0
     - 0
     - 11,029
     - ``r05_clean_rebuild.rst``
   * - clean rebuild of release 1.1: release 1.0's layout and the metal-only
       pin ECO on it (commit 2205a8a), SIGNOFF PASS
     - sign-off
     - +62.9
     - 0
     - +7.6
     - 0
     - 0
     - 11,029
     - ``r06_pin_eco.rst``
   * - first layout of the gated RTL, release 1.1's floorplan (commit 2aa3c9e);
       the pin placer moved 600 of 712 pins, so the pins now come from a table
     - sign-off power, slack and clocks
     - +42.3
     - 0
     - +6.9
     - 0
     - not run
     - not run
     - ``r07_clock_gating.rst``
   * - clean rebuild of release 1.2: clock gating at the grain of the enables
       (commit 2d2ae4c), SIGNOFF PASS
     - sign-off
     - +42.0
     - 0
     - +7.1
     - 0
     - 0
     - 11,057
     - ``r07_clock_gating.rst``
   * - trial layouts of release 1.3's netlist on scratch copies: the tree's
       skew limit at 55 ps, the strip's gates guided into the strip, gates
       moved after the tree or at global route (not kept)
     - final stage (flow timing)
     - +31.3 to +61.4
     - 0
     - not run
     - 0
     - not run
     - not run
     - ``r08_spare_cells.rst``
   * - first clean rebuild of release 1.3 (commit ab259cb), SIGNOFF FAIL on
       the lost-spare fault's patch alone
     - sign-off
     - +67.9
     - 0
     - +3.4
     - 0
     - 0
     - 11,069
     - ``r08_spare_cells.rst``
   * - clean rebuild of release 1.3: spare cells in the base layers (commit
       7813c0d), SIGNOFF PASS
     - sign-off
     - +67.9
     - 0
     - +3.4
     - 0
     - 0
     - 11,069
     - ``r08_spare_cells.rst``
   * - release 1.4 trials of the ECO on a rebuilt release 1.3: the first
       rerouted 67 term nets with a patch at each pin's end, which the
       abstract showed over the pins; the stage now puts their wires back
     - ECO and hand-off
     - +61.4 (flow)
     - 0
     - +6.2 (flow)
     -
     - 0 new
     -
     - ``r09_func_eco.rst``
   * - clean rebuild of release 1.4: release 1.3 rebuilt from its tag and the
       metal-only ECO of STATUS.REJECTED on it (commit 86aa9d0), SIGNOFF PASS
     - sign-off
     - +67.9
     - 0
     - +3.4
     - 0
     - 0
     - 11,069
     - ``r09_func_eco.rst``
   * - first layout of release 2.0 on the derived outline, the tree builder
       alone (working build); sign-off ran in full, with the lock not yet
       copied and one planted fault out of date
     - sign-off
     - +64.5
     - 0
     - +9.8
     - 0
     - 0
     - 11,509
     - ``r10_derived_outline.rst``
   * - clean rebuild of release 2.0: the outline derived from the netlist at
       46%, pins moved, the tree evened out (commit 2dd2f30), SIGNOFF PASS
     - sign-off
     - +70.6
     - 0
     - +10.2
     - 0
     - 0
     - 11,424
     - ``r10_derived_outline.rst``
   * - release 2.0's layout (run r10) timed at 909 ps by sign-off's
       ``slack`` check alone
     - sign-off ``slack``
     - -20.4
     -
     - +10.2
     - 0
     - 0
     -
     - ``r11_speed_grade.rst``
   * - release 2.1 attempt 1: the flow at 909 ps with its own repair
       (working build)
     - sign-off ``slack``
     - +44.4
     - 0
     - +9.9
     - 0
     - not judged
     -
     - ``r11_speed_grade.rst``
   * - attempt 2: hold repair with the kit's hold cells, congestion map
       from attempt 1 (working build)
     - sign-off ``slack``
     - +42.9
     - 0
     - +10.4
     - 0
     - not judged
     -
     - ``r11_speed_grade.rst``
   * - attempt 3: hold margin 7 ps, tree repair held to 25 ps (working
       build)
     - sign-off ``slack``
     - +45.8
     - 0
     - +7.4
     - 0
     - not judged
     -
     - ``r11_speed_grade.rst``
   * - clean build of release 2.1: attempt 2 with a 7 ps hold margin at 909
       ps (commit 7adc7c9), SIGNOFF PASS
     - sign-off
     - +41.9
     - 0
     - +8.6
     - 0
     - 0
     - 11,245
     - ``r11_speed_grade.rst``
   * - second clean build of release 2.1, with the pin checks in ``make
       signoff`` (commit 613f071), SIGNOFF PASS, views equal r11's
     - sign-off
     - +41.9
     - 0
     - +8.6
     - 0
     - 0
     - 11,245
     - ``r11_speed_grade.rst``
   * - release 2.2 attempt 1: chains ordered by clock gate (working build)
     - sign-off ``slack``
     - +41.3
     - 0
     - +8.2
     - 0
     - not judged
     -
     - ``r12_scan_order.rst``
   * - attempt 2: congestion map from attempt 1's clock-tree layout
       (working build)
     - sign-off ``slack``
     - +33.9
     - 0
     - +8.0
     - 0
     - not judged
     -
     - ``r12_scan_order.rst``
   * - clean build of release 2.2: attempt 2 (commit 967baf0), SIGNOFF PASS
     - sign-off
     - +33.9
     - 0
     - +8.0
     - 0
     - 0
     - 10,805
     - ``r12_scan_order.rst``
   * - second clean build of release 2.2 (commit 8412971), SIGNOFF PASS,
       views equal r12's
     - sign-off
     - +33.9
     - 0
     - +8.0
     - 0
     - 0
     - 10,805
     - ``r12_scan_order.rst``
   * - release 2.3's RTL, first working build: the test-mode path from
       ``presetn`` to the gated APB outputs timed against one core period
     - placement (stopped)
     - -3,221.0
     - -6,438.6
     - -7.9
     -
     -
     -
     - ``r14_rtl_mends.rst``
   * - release 2.3's RTL, working build with that path left out where the
       test pins are free
     - sign-off ``slack``
     - +35.8
     - 0
     - +6.9
     - 0
     - not judged
     -
     - ``r14_rtl_mends.rst``
   * - r13: clean build of release 2.3 (commit 96d9a79), SIGNOFF FAIL on the
       floorplan check's derivation item, views equal r14's
     - sign-off
     - +35.8
     - 0
     - +6.9
     - 0
     - 0
     - 10,705
     - ``r14_rtl_mends.rst``
   * - r14: clean build of release 2.3 (commit 871edc9), SIGNOFF PASS
     - sign-off
     - +35.8
     - 0
     - +6.9
     - 0
     - 0
     - 10,705
     - ``r14_rtl_mends.rst``
   * - release 2.4's RTL, first working build: the output port's entry
       retired at the load alone (rows still waited at the port)
     - sign-off ``slack``
     - +61.8
     - 0
     - +6.8
     - 0
     - not judged
     -
     - ``r16_output_waits.rst``
   * - release 2.4's RTL, working build: also S' first and the walk stopped
       for unused values only when the next is packed
     - sign-off ``slack``
     - +57.9
     - 0
     - +7.2
     - 0
     - not judged
     -
     - ``r16_output_waits.rst``
   * - r16: clean build of release 2.4 (commit 7be31e1), SIGNOFF PASS
     - sign-off
     - +57.9
     - 0
     - +7.2
     - 0
     - 0
     - 10,638
     - ``r16_output_waits.rst``
   * - r17: clean build of release 2.4 (commit 89d1713), the stricter output
       wait check, SIGNOFF PASS, views equal r16's
     - sign-off
     - +57.9
     - 0
     - +7.2
     - 0
     - 0
     - 10,638
     - ``r16_output_waits.rst``


Area is the standard-cell area that sign-off measures, in the runs that
reached sign-off. The synthesis rows give the netlist's whole area, SRAMs
included by their Liberty area. The placement and routing trials before the
clean rebuild recorded no area.
