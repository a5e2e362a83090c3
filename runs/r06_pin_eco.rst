Release 1.1: the term pins' ECO
===============================

The design was rebuilt from a fresh clone of commit 2205a8a with an empty
build folder, by ``make signoff SIGNOFF_ARGS=--record``. That runs synthesis
and the whole layout of release 1.0, then the pin ECO on its final layout
(stage ``7_pin_eco``), writes the hand-off views from the ECO's layout, runs
the project's own checks and the three equivalence proofs, and then the
sign-off command, which judged the ECO's layout and wrote
``runs/signoff.csv``. The run took 46 minutes and ended in SIGNOFF
PASS.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  frozen       25 of 25 items passed, 505 s
   PASS  gatesim      24 of 24 items passed, 600 s
   PASS  slack        36 of 36 items passed, 693 s
   PASS  routing      6 of 6 items passed, 1078 s
   PASS  drc          3 of 3 items passed, 1089 s
   PASS  ir           2 of 2 items passed, 1153 s
   PASS  clocks       16 of 16 items passed, 1553 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 179 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS doha_lkp: 31 passed; not applicable: antenna, levels, record

The lines above are a selection; the other checks passed as well. ``antenna``
and ``levels`` had nothing to judge: the kit has no antenna rules, and the
block has no hardened level below it. ``frozen`` judged the ECO for the first
time.

A second run, ``make signoff`` from a fresh clone of commit 98ac01a without
``--record`` (the release record, a typical corner added to the term port's
timing report, and ``FLOW_HOME`` exported by the Makefile), took 47 minutes
and ended in SIGNOFF PASS with 32 checks passed, ``record`` among them (24 of
24 items, every recorded figure within 2%); the own checks and the proofs
passed again, and the hand-off manifest came out the same, byte for byte.

Why the pins were set back
--------------------------

``make case-notch-edge`` (``tests/cases/notch_edge``) reads release 1.0's
final layout, moves the 67 term pins onto the notch's edges with their length
and track kept, removes the wires of the 67 term nets and routes them again
with the rest of the layout in place. In this build:

.. code-block:: text

   case notch_edge: 67 term pins moved onto the notch's edges
   Violations left: 35 Lef58SpacingEndOfLine on M5, 35 Short on M5, 32 Lef58SpacingEndOfLine on M4, 32 Short on M4.
     6 at ( 176.02 108.00 ) - ( 177.09 108.00 ): an obstruction takes the tracks
   case notch_edge: the router's check finds 134 violations
   case notch_edge: final layout, pins 0.1 um inside: wire-ends: 63 at the pin's outer end, 4 inside the pin
   case notch_edge: pins on the edges, nets rerouted: wire-ends: 67 at the pin's outer end
   case notch_edge:      67 violation type: Lef58SpacingEndOfLine
   case notch_edge:      67 violation type: Short

``tests/cases/notch_edge/changed_nets.py``, run on the same build's final and
rerouted DEF (``make case-notch-edge`` prints this line from the commit after
the run's):

.. code-block:: text

   changed-nets: 67 term nets and 1 other nets routed differently (_03948_)

The router rerouted the term nets and one other net, met every moved pin at
its outer end again, with the wire ending 12 nm (half a wire width) short of
the edge, and kept two violations a pin that
it could not repair: a short and an end-of-line spacing violation between the
pin's end and the notch's blockage. The router reads the blockage as metal of
another net, and M4's and M5's end-of-line rule asks 0.024 um in front of a
line end narrower than 0.025 um. The same 134 violations come from the pins alone: the pin ECO, which
extends the pins and touches no wire, gives exactly these too. That is why the
floorplan sets the pins 0.1 um back.

In release 1.0's layout the router met 63 of the 67 pins within one wire width
of their outer ends. At five of them it landed a via there, and the via's M4
enclosure overhung the pin's end: VIA34 by 3 nm at ``term_den`` bits 4, 8 and
23, and VIA45 by 21 nm at bits 18 and 29. Those enclosures are the five stubs
of release 1.0's abstract. They come from the access points, not from the
pins' position.

The change
----------

The stage ``flow/pin_eco.tcl`` extends each term pin from its inner end to its
edge, on the same layer and track: 0.7 um in place of 0.6, ``term_den`` on M4
to the west edge and the other 35 on M5 to the south edge. Each wire and via
then ends inside its pin, at least 0.079 um short of the edge, so no net needs
rerouting. The notch's blockage stays whole on every layer and at the full
rules, which keeps any wire of the block at the notch visible to the router's
check. Another blockage edge would have meant cutting the blockage back into
the neighbour's area, or giving it a spacing that lets the block's own wires
touch the edge; neither was taken. A trial on the same layout that split the blockage on M4 and M5
into a spacing-free piece in front of each pin and the rest at the full rules
did not serve: the router joins the pieces into one shape and reported 201
spacing violations at the pins.

.. code-block:: text

   ECO: notch from x = 175.554, y = 108.000 um
   ECO: the router's check of 6_final_drc finds 0 violations, 0 where a term pin's end meets the notch's blockage (), 0 elsewhere
   ECO: 67 term pins extended to the notch's edges, by 0.100 to 0.100 um
   ECO: the router's check of 7_pin_eco_drc finds 134 violations, 134 where a term pin's end meets the notch's blockage (67 Lef58SpacingEndOfLine, 67 Short), 0 elsewhere

The router's check of release 1.0's layout found nothing. On the ECO's layout
it finds the 134 violations above, every one on the notch's edge at a pin's
end, and nothing else. The stage stops on any other finding, which a planted
fault shows (``pins_into_notch``: pins that reach 48 nm into the notch).
Sign-off's ``routing`` check, which judges the wires against the technology's
rules, passed with 0 violations.

What changed, by sign-off's ``frozen`` check against release 1.0's final layout
(``build/doha_lkp/6_final.def``):

.. code-block:: text

   pass ports: 0 changes
   pass logic: 0 changes
   pass netlist: 0 changes
   pass placement: 0 changes
   pass base_layers: 0 changes
   pass clock_tree: 0 changes
   pass outline: 0 changes
   pass pin_order: 0 changes
   pass layer/M1: 0 changes
   pass layer/M2: 0 changes
   pass layer/M3: 0 changes
   pass layer/M4: 0 changes
   pass layer/M5: 0 changes
   pass layer/M6: 0 changes
   pass layer/M7: 0 changes
   pass layer/M8: 0 changes
   pass layer/M9: 0 changes
   pass layer/V1: 0 changes
   pass layer/V2: 0 changes
   pass layer/V3: 0 changes
   pass layer/V4: 0 changes
   pass layer/V5: 0 changes
   pass layer/V6: 0 changes
   pass layer/V7: 0 changes
   pass layer/V8: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

No layer changed: every wire, via and fill shape of M1 to M9 and V1 to V8 is
as it was, on 0 rerouted nets. The ports, logic, netlist, placement, base
layers, clock tree, outline and pin order are unchanged. What changed is the
shape of 67 pins (32 on M4, 35 on M5), which ``frozen`` does not hold because
the ECO changes them.

The notch's edge
----------------

Close-ups drawn by ``make notch-pictures`` from this build, M4 and M5 shown,
the notch's blockage in purple. The inner corner, before and after:

.. image:: r06_notch_corner_1.0.png
   :width: 360

.. image:: r06_notch_corner_1.1.png
   :width: 360

``term_den[4]``, whose via's enclosure made a stub, before and after:

.. image:: r06_notch_pin_1.0.png
   :width: 300

.. image:: r06_notch_pin_1.1.png
   :width: 300

The abstract
------------

``scripts/notch_pins.py`` reads an abstract and fails where a signal pin on the
notch's edges does not reach its edge, where an obstruction on the pin's layer
lies between a pin and its edge or covers the pin's last routing pitch at the
edge, or where anything of the block enters the notch. On release 1.0's
abstract (``git show c3ebf40:handoff/doha_lkp.lef``) it fails:

.. code-block:: text

   notch-pins: notch from x = 175.554, y = 108.000 um in a 270.108 x 180.090 um outline; 32 pins on its west edge, 35 on its south edge
   notch-pins: FAIL term_den[0] stops 0.100 um short of the notch's west edge
   notch-pins: FAIL term_den[10] stops 0.100 um short of the notch's west edge
   ...
   notch-pins: FAIL term_den[18]: an obstruction on M4 lies between the pin and its edge, (174.424, 148.224) to (175.475, 148.248)
   notch-pins: FAIL term_den[23]: an obstruction on M4 lies between the pin and its edge, (174.563, 158.880) to (175.457, 158.904)
   notch-pins: FAIL term_den[29]: an obstruction on M4 lies between the pin and its edge, (174.424, 171.600) to (175.475, 171.624)
   notch-pins: FAIL term_den[4]: an obstruction on M4 lies between the pin and its edge, (174.424, 118.512) to (175.457, 118.536)
   notch-pins: FAIL term_den[8]: an obstruction on M4 lies between the pin and its edge, (174.707, 127.008) to (175.457, 127.032)
   notch-pins: FAIL and 32 more
   notch-pins: FAIL 72 findings

On the abstract of this build:

.. code-block:: text

   notch-pins: notch from x = 175.554, y = 108.000 um in a 270.108 x 180.090 um outline; 32 pins on its west edge, 35 on its south edge
   notch-pins: ok, all 67 pins reach their notch edge, the last routing pitch of each is free of obstructions, and nothing of the block enters the notch

Sign-off's ``faults`` check plants release 1.0's notch pins
(``tests/faults/notch_pins_1_0.lef``, written by
``tests/faults/notch_excerpt.py``) in place of the built abstract, and
``make check-notch-pins`` fails on it. ``rebuilt`` found the committed
abstract equal to the one this build wrote. In the new abstract the
obstructions on each pin's layer stop 0.079 um short of the edge at
``term_den`` bits 18 and 29, 0.097 um at bits 4, 8 and 23, and 0.1 um at the
other 62 pins.

The netlist and its proofs
--------------------------

The stage's rule compares its netlist with the final layout's and stops on any
difference; in this run it printed

.. code-block:: text

   pin ECO: the netlist equals the final layout's

So the netlist of release 1.1 is release 1.0's, byte for byte (SHA-256
``45e26ce1…``). The proofs and the gate-level runs were not carried over but
run again on this build:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Proof or run
     - Result
   * - synthesized
     - ``make equiv``, and sign-off ``equiv``
     - equivalent (exit 0)
   * - placed with scan stitched
     - ``make equiv-place``
     - equivalent (exit 0)
   * - final, the ECO's ``7_pin_eco.v``
     - ``make equiv-final``, and sign-off ``equiv``
     - equivalent (exit 0)
   * - final
     - sign-off ``gatesim``, ``make sim-gates``
     - 24 of 24 runs in sign-off; every bench run in four states

The term port's timing
----------------------

``make term-timing`` times the term port on release 1.0's final layout and on
the ECO's, one session for each layout, mode and corner (SS, TT and FF), with
the flow's extraction of each. It reports the worst slack into the term outputs
and out of ``term_ready``, setup and hold at each corner. In shift mode it
leaves ``test_mode`` free, because OpenSTA passes no clock edge through a clock
gate whose test enable is held at 1 and would leave the registers behind the
gates untimed; the reset bypass is then timed both ways, which can only add
paths.

The table comes from the second clean run below (commit 98ac01a), whose report
added the TT corner; its SS and FF figures equal run r06's, line for line.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Side
     - Release 1.0 (ps)
     - Release 1.1 (ps)
   * - functional
     - SS
     - setup
     - into the outputs
     - +240.0
     - +240.0
   * - functional
     - SS
     - setup
     - out of term_ready
     - +202.8
     - +202.8
   * - functional
     - SS
     - hold
     - into the outputs
     - +105.0
     - +105.0
   * - functional
     - SS
     - hold
     - out of term_ready
     - +60.0
     - +60.0
   * - functional
     - TT
     - setup
     - into the outputs
     - +358.8
     - +358.8
   * - functional
     - TT
     - setup
     - out of term_ready
     - +321.4
     - +321.4
   * - functional
     - TT
     - hold
     - into the outputs
     - +66.0
     - +66.0
   * - functional
     - TT
     - hold
     - out of term_ready
     - +40.7
     - +40.7
   * - functional
     - FF
     - setup
     - into the outputs
     - +419.2
     - +419.1
   * - functional
     - FF
     - setup
     - out of term_ready
     - +389.8
     - +389.8
   * - functional
     - FF
     - hold
     - into the outputs
     - +47.7
     - +47.7
   * - functional
     - FF
     - hold
     - out of term_ready
     - +26.8
     - +26.8
   * - shift
     - SS
     - setup
     - into the outputs
     - +1542.9
     - +1542.9
   * - shift
     - SS
     - setup
     - out of term_ready
     - +5546.2
     - +5546.2
   * - shift
     - SS
     - hold
     - into the outputs
     - +107.6
     - +107.6
   * - shift
     - SS
     - hold
     - out of term_ready
     - +70.7
     - +70.7
   * - shift
     - TT
     - setup
     - into the outputs
     - +1667.5
     - +1667.5
   * - shift
     - TT
     - setup
     - out of term_ready
     - +5671.8
     - +5671.8
   * - shift
     - TT
     - hold
     - into the outputs
     - +71.3
     - +71.3
   * - shift
     - TT
     - hold
     - out of term_ready
     - +44.0
     - +44.0
   * - shift
     - FF
     - setup
     - into the outputs
     - +1737.6
     - +1737.6
   * - shift
     - FF
     - setup
     - out of term_ready
     - +5741.1
     - +5741.0
   * - shift
     - FF
     - hold
     - into the outputs
     - +53.0
     - +53.0
   * - shift
     - FF
     - hold
     - out of term_ready
     - +28.2
     - +28.2

The two layouts differ by at most 0.1 ps on any side: the extended pins add
0.1 um of M4 or M5 to each term net. The worst functional figure is hold out of
``term_ready`` at FF, +26.8 ps, and the worst functional setup is into
``term_valid`` at SS, +240.0 ps, both on the ECO's layout:

.. code-block:: text

   Startpoint: u_reset_core.stage_q[1]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: term_valid (output port clocked by clk)
   Path Group: clk
   Path Type: max
      Cap   Slew  Delay   Time   Description
                    0.0    0.0   clock clk (rise edge)
                  256.9  256.9   clock network delay (propagated)
            21.1    0.0  256.9 ^ u_reset_core.stage_q[1]$_DFF_P_/CLK (DFFHQNx2_ASAP7_75t_L)
      4.1   46.0   81.5  338.5 v u_reset_core.stage_q[1]$_DFF_P_/QN (DFFHQNx2_ASAP7_75t_L)
      0.6   11.2   24.1  362.6 v _10431_/Y (AND3x1_ASAP7_75t_SL)
     10.4   47.6   40.5  403.1 v _10433_/Y (OR2x2_ASAP7_75t_SL)
     14.9   87.5   46.3  449.4 ^ rebuffer1466/Y (INVx2_ASAP7_75t_SL)
     38.2   48.6   30.8  480.2 v rebuffer1465/Y (CKINVDCx20_ASAP7_75t_L)
     22.5  102.5   55.3  535.4 ^ rebuffer1461/Y (INVx3_ASAP7_75t_L)
      0.6   29.4   42.9  578.4 v _10441_/Y (NOR2x1_ASAP7_75t_R)
     13.3   42.6   49.6  628.0 v port_buffer_5038077/Y (BUFx4_ASAP7_75t_L)
            48.5    8.7  636.6 v term_valid (out)
                         636.6   data arrival time
                 1000.0 1000.0   clock clk (rise edge)
                  256.6 1256.6   clock network delay (propagated)
                  -30.0 1226.6   clock uncertainty
                    0.0 1226.6   clock reconvergence pessimism
                        1226.6 ^ u_quotient.u_mul_den.full_product_q[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                 -350.0  876.6   output external delay
                         876.6   data required time
                         876.6   data required time
                        -636.6   data arrival time
                         240.0   slack (MET)

.. code-block:: text

   Startpoint: term_ready (input port clocked by clk)
   Endpoint: u_quotient.term_ready_q$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
    Delay   Time   Description
      0.0    0.0   clock clk (rise edge)
    131.5  131.5   clock network delay (propagated)
      0.0  131.5 v input external delay
      1.0  132.5 v term_ready (in)
     17.9  150.5 v port_buffer_5028076/Y (BUFx4_ASAP7_75t_L)
     24.2  174.7 v hold9976/Y (BUFx4_ASAP7_75t_R)
     12.0  186.7 v hold14056/Y (BUFx2_ASAP7_75t_R)
      0.0  186.8 v u_quotient.term_ready_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           186.8   data arrival time
      0.0    0.0   clock clk (rise edge)
    145.1  145.1   clock network delay (propagated)
      8.0  153.1   clock uncertainty
      0.0  153.1   clock reconvergence pessimism
           153.1 ^ u_quotient.term_ready_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      6.9  160.0   library hold time
           160.0   data required time
           160.0   data required time
          -186.8   data arrival time
            26.8   slack (MET)

Sign-off's own figures for the port in r06 agree: its worst output hold at FF
in functional mode is ``term_num[30]`` at +48.3 ps, and its worst output setup
in shift mode is ``rst_n`` to ``term_valid``, +1,548 ps at SS.

Timing, power, drop and area
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup slack, functional mode, SS / TT / FF
     - +62.9 / +253.4 / +308.6 ps
     - 0
   * - setup slack, shift mode, SS / TT / FF
     - +744.0 / +825.5 / +873.4 ps
     - 0
   * - hold slack, functional mode, SS / TT / FF
     - +28.4 / +15.6 / +7.6 ps (worst at FF a port path, ``apb_paddr[9]``)
     - 0
   * - hold slack, shift mode, SS / TT / FF
     - +24.9 / +15.6 / +7.6 ps
     - 0
   * - clock latency and skew at SS, port-register skew, clock slew at TT
     - 239.6 ps, 27.1 ps, 11.8 ps, 45.5 ps
     - port skew 50 ps, slew 60 ps
   * - power on the workload run, TT
     - 62.76 mW, of which SRAMs 40.44, clock 4.84, registers 10.91, logic 6.57
     -
   * - static IR drop, VDD and VSS
     - 2.34% (16.4 mV) and 2.41% (16.9 mV)
     - 3%
   * - die area
     - 48,643.7 um2 (270.108 by 180.090 um)
     - 48,650 um2
   * - standard-cell area, synthesized cells, SLVT share
     - 11,028.8 um2, 63,993, 6.55%
     - 150,000 cells, 28%
   * - wire share on the worst 200 sort and merge paths
     - 1.3% driver to load, 10.7% with the wires' load on the drivers
     - reported
   * - router violations (sign-off ``routing``), DRC markers judged
     - 0, 0
     - 0

Every sign-off figure of this run equals run r05's (release 1.0), as its
report shows figure by figure, and ``runs/signoff.csv``, which ``--record``
wrote again, is unchanged. The own checks gave the same results: 16 scan
chains flushed clean, 75 floorplan checks passed, the SLVT share and both
wire figures as above.

Hand-off
--------

.. code-block:: text

   doha_lkp.gds 149400404 720b5c58619f9927c1c6ba7c317d5ca9d8341aee30016370e5998d518054b0e2
   doha_lkp.v 13250873 45e26ce1c2fc16afd07a2276ba52d607ec27b6a113eee57e9912d812c8b1241c
   doha_lkp_slow_max.spef 106170814 b7f9f52984d609305f01c0299aa0437df60a480b3ae18d297bb0b0144d42c542
   doha_lkp_fast_min.spef 106170814 b7f9f52984d609305f01c0299aa0437df60a480b3ae18d297bb0b0144d42c542

The netlist is release 1.0's. The GDS has the same size and differs in the 67
pin shapes; the SPEF grew by 19 bytes with the pins' metal.

Not checked
-----------

The SRAMs have one typical view, so their timing and power are estimates. The
kit's extraction rules hold one RC model, so both SPEF files are the same
extraction. The DRC deck judges no marker of the classes that stock blocks
also show. No hierarchy exists, so flat timing across levels had nothing to
judge. The router's check on the layout itself, with the notch's blockage in
it, keeps the 134 violations where the term pins meet the blockage, by design;
the abstract, which a top reads, has no blockage there.
