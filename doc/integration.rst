Integration notes
=================

doha_lkp is delivered as a hard macro for the accelerator top, which carries
eight copies, one per lookup argument in flight. This note tells you how to
place, power, clock, connect and test it. The pins and registers are specified
in the interface document, and the plan behind them in the specification.

Every figure here names the run it comes from. Run r05, commit ba3a1aa, is a
clean rebuild of release 1.0, in which ``make signoff`` built the layout from a
fresh clone into an empty build folder and judged it, and sign-off passed. Run
r06, commit 2205a8a, is the same for release 1.1, whose metal-only ECO extends
the term pins to the notch's edges. Run r07, commit 2d2ae4c, is the same for
release 1.2, which gates the registers' clocks at the grain of their load
enables and keeps release 1.1's function, ports, outline and pins. Run r08,
commit 7813c0d, is the clean rebuild of release 1.3, which keeps release 1.2's
RTL, interface, outline and pins and adds 1,512 spare cells to the layout. Run
r09 is release 1.4, a metal-only fix on release 1.3. Run r10, commit 2dd2f30,
is the clean build of release 2.0: release 1.4's RTL on a smaller outline
derived from its netlist, with every pin moved to the new edges. Run r11,
commit 7adc7c9, is the clean build of release 2.1, release 2.0's RTL,
footprint and pins closed with ``clk`` at 909 ps. Run r12, commit 967baf0,
is the clean build of release 2.2, release 2.1 with its scan chains ordered
by clock gate. Run r14, commit 871edc9, is the clean build of release 2.3,
which mends four faults of release 2.2 in the RTL, and runs r16, commit
7be31e1, and r17, commit 89d1713, those of release 2.4, which changes
BUILD's output path, with the same layout and views. The figures below are
r16's, which r17 repeats, unless another run is named, and the pin section describes
the abstract of releases 2.0 to 2.4, which are equal. Figures that rest on the SRAM
macros' single typical view (their timing, power and IR share) are estimates.

Views
-----

``make handoff`` builds the views from a clean checkout into
``build/doha_lkp/handoff/``, and ``make handoff-commit`` copies the text views
among them into ``handoff/`` in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``doha_lkp.gds``
   * - abstract, with the notch open
     - ``doha_lkp.lef``
   * - timing, functional mode, slow and fast corners
     - ``doha_lkp_func_slow.lib``, ``doha_lkp_func_fast.lib``
   * - timing, shift mode, slow and fast corners
     - ``doha_lkp_shift_slow.lib``, ``doha_lkp_shift_fast.lib``
   * - scan-inserted netlist
     - ``doha_lkp.v``
   * - parasitics, slow corner at maximum RC and fast corner at minimum RC
     - ``doha_lkp_slow_max.spef``, ``doha_lkp_fast_min.spef``
   * - constraints by mode
     - ``doha_lkp_func.sdc``, ``doha_lkp_shift.sdc``, and
       ``doha_lkp_func_routed.sdc`` with the port budgets resolved against the
       routed clock tree
   * - scan chains
     - ``doha_lkp_chains.csv``
   * - spare cells, with cell, kind, region and place
     - ``doha_lkp_spares.csv``
   * - sizes and SHA-256 of the GDS, netlist and parasitics
     - ``manifest.txt``

The Liberty views are written one corner and one mode to a session, from
constraints without a driving cell on the clock ports, so that the fast view
does not carry the slow clock-to-output.

Outline
-------

The outline is an L, a bounding box of W by H with W = 1.5 H whose northeast
corner is notched by 0.35 W by 0.4 H. The batch-inversion block sits in the
notch, against the two inner edges, where the term port lies. Release 2.0's
outline is derived from the netlist at 46% starting utilization and fixed with
it, and the locked limits hold the die area to at most 47,250 um2. Releases
1.0 to 1.4 have the larger outline in the last column.
Coordinates are in um, from the lower-left corner of the bounding box, with
the block in orientation N.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Releases 1.0 to 1.4
   * - bounding box, W by H
     - 265.626 by 177.120 (47,047.7 um2)
     - 270.108 by 180.090 (48,643.7 um2)
   * - notch
     - x from 172.638 to 265.626, y from 106.380 to 177.120 (92.988 by
       70.740)
     - x from 175.554 to 270.108, y from 108.000 to 180.090 (94.554 by
       72.090)
   * - inner corner of the notch
     - (172.638, 106.380)
     - (175.554, 108.000)
   * - the L, counterclockwise
     - (0, 0), (265.626, 0), (265.626, 106.380), (172.638, 106.380),
       (172.638, 177.120), (0, 177.120), enclosing 40,469.7 um2
     - (0, 0), (270.108, 0), (270.108, 108.000), (175.554, 108.000),
       (175.554, 180.090), (0, 180.090), enclosing 41,827.4 um2
   * - placement and routing area
     - the L inset by 1.08 um on every edge, the inner edges included
     - the same

Nothing of the block lies in the notch. The abstract has no obstruction there
on any layer, but its size is the whole bounding box, so a placer takes the
notch as part of the block. Place the block and its batch-inversion neighbor as
fixed instances, and expect a check of overlapping bounding boxes to report
the notch. Signals use M1 to M7 inside the block and M8 and M9 carry its power
grid, so the top routes nothing over the block.

Orientation and placement grid
------------------------------

A mirror or a half turn keeps the notch at a corner of the bounding box, with
its two inner edges facing into it. The batch-inversion block placed in that
corner therefore still meets the term port in every one of these four
orientations, with ``term_num`` on the horizontal inner edge, ``term_den`` on
the vertical one, and ``term_valid``, ``term_ready`` and ``term_last`` next to
the inner corner. A quarter turn is not allowed, because it would lay the M9
supply straps and the pins across their layers' routing directions.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Notch
     - Input stream
     - Output stream, APB, clocks, resets, scan
     - Use
   * - N
     - northeast
     - west edge
     - south edge
     - yes
   * - FS (mirrored about the x axis)
     - southeast
     - west edge
     - north edge
     - yes
   * - FN (mirrored about the y axis)
     - northwest
     - east edge
     - south edge
     - no, see below
   * - S (half turn)
     - southwest
     - east edge
     - north edge
     - no, see below

The grid keeps the pins on the top's routing tracks, the rows in step with the
top's rows, and the M9 straps under the top's straps. It assumes that the top
uses the kit's track offsets from its die origin, rows of the 7.5-track site
(``asap7sc7p5t``, 0.054 by 0.270 um) that start with an N row at y = 0, and M9
supply pairs at the block's own positions (VSS at x = 7.08 um and VDD at
x = 10.28 um, repeated every 21.6 um).

.. list-table::
   :header-rows: 1

   * - Orientation
     - Origin x
     - Origin y
   * - N
     - a multiple of 43.2 um
     - a multiple of 2.16 um
   * - FS
     - a multiple of 43.2 um
     - 1.08 um plus a multiple of 2.16 um

The block is 4,919 sites wide and 656 rows high. Its signal pins lie on M4
(the west edge and the notch's vertical edge, on the 0.048 um track), on M5
(0.048 um) and on M7 (0.064 um) along the south edge and the notch's
horizontal edge. In x the M5 and M7 tracks and the sites repeat together every
1.728 um, and the M9 strap pattern every 21.6 um, so both repeat every
43.2 um. In y the M4 tracks repeat every 0.048 um, and an N copy must start on
an even row so that its N rows meet the top's, which gives 2.16 um. FS reverses
the order of the block's 656 rows, an even number, and the mirrored M4 pins
fall on track 0.024 um above a multiple of 0.048 um, so an FS copy starts on
an even row 1.08 um above a multiple of 2.16 um. (Releases 1.0 to 1.4, with
667 rows, start an FS copy 0.27 um above a multiple of 2.16 um.)

FN and S are not used. A mirror about the y axis takes a pin at x to W - x.
The M5 pins then need an origin x of 0.012 um modulo 0.048 um and the M7 pins
one of 0.004 um modulo 0.064 um, and no x meets both, because the two differ
modulo 16 nm. The mirror also puts VDD west of VSS in each M9 pair, which a
grid laid out for N copies does not give. The abstract therefore states
``SYMMETRY X``, which lets a placer use N and FS only. Set each copy's
orientation in the floorplan all the same, so that it lands on the grid above.

Pins
----

The pin table at the end of this note is generated from the committed
abstract by ``make doc-pins`` (``scripts/pin_table.py``). It gives the outline,
the notch and the bounding box, and every signal pin by side (north, east,
south, west and the notch's two inner edges) with its direction, layer and
centre in um, for orientation N. Regenerate it whenever the abstract changes.
In short, the input stream enters on the west edge on M4. The output stream,
APB, scan and test pins lie on the south edge on M5 and M7, with the clocks and
resets near its centre, and the term port lies on the notch's inner edges on
M5 (``term_num`` and the control pins) and M4 (``term_den``).

The term pins reach the notch's edges. Each is 0.7 um long on its track and
ends on its edge: ``term_den`` on M4 at the notch's west edge, the other term
pins on M5 at its south edge. The block's own wires that join a pin end inside
it, so in the abstract the obstructions on a pin's layer stop 0.091 um or more
short of the edge (0.091 um at ``term_den`` bit 6, 0.096 um at ``term_num``
bit 0, and 0.1 um elsewhere in r10; in r11 to r16 ``scripts/notch_pins.py`` again
found the last routing pitch of every pin free), and nothing of the block lies between a pin and its edge or
inside the notch. Abut the neighbour's pin of the same
net at the edge, on the same layer and track. ``scripts/notch_pins.py``
checks this on every abstract that ``make handoff`` writes, and
``make check-notch-pins`` runs it alone.

The block's layout keeps a routing blockage over the whole notch on every
layer. A router that reads that layout itself, rather than the abstract, sees
each term pin's end touch the blockage and reports a short and an
end-of-line spacing violation there, two for each pin, because it counts the
blockage as metal of another net. At the abutment that place holds the
neighbour's pin of the same net. Release 1.0 set the pins 0.1 um back from the
edges for that reason, and release 1.1 extends them (``doc/releases.rst``).

Power
-----

The block's supply pins are its M9 straps, which run north and south, 1.6 um
wide on a 21.6 um pitch. Every layer from M1 to M8 is taken inside the block,
so join the pins with the top's own M9 straps over the block, at the same
positions and at least as wide.

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres in x (um), orientation N
     - Straps
     - Extent in y (um)
   * - VSS
     - 7.08 + 21.6 k, k = 0 to 11
     - 12
     - 1.071 to 176.049, or to 105.380 for the straps east of the notch's
       inner corner
   * - VDD
     - 10.28 + 21.6 k, k = 0 to 11
     - 12
     - as for VSS

Releases 1.0 to 1.4 have a 13th VSS strap at 266.28 um and straps up to
179.019 um (107.000 um east of the notch).

The requirements bound the static IR drop at 3% per rail, and the drops of
the block and the top add. The block's own drop was computed with ideal
supplies at its M9 pins, at the workload's power at 909 ps with each SRAM at
4.31 mW, so the top's grid may lose at most the rest between its supply and
those pins (figures at 0.7 V, r16; release 2.3 left 1.37% and 1.31%,
release 2.2 1.26% and 1.19%, release 2.1 1.26% and 1.49%, release 2.0 at 1.0
GHz 1.08% and 1.12%).

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop inside the block
     - Left to the top
   * - VDD
     - 1.17% (8.2 mV)
     - 1.83% (12.8 mV)
   * - VSS
     - 1.08% (7.6 mV)
     - 1.92% (13.4 mV)

The power comes from the workload bench run in functional mode at the typical
corner with ``clk`` at 909 ps (r16). Each copy draws about 86 mA at 0.7 V,
and eight copies about 481 mW. Release 2.3 drew 60.5 mW a copy (r14),
release 2.2 60.1 mW (r12), release 2.1 60.5 mW (r11), and release 2.0 at 1.0
GHz 56.2 mW (r10); the standard cells take 15.44 pJ a cycle (15.75 pJ in
release 2.3, 15.46 pJ in release 2.2, 15.80 pJ in release 2.1, 15.77 pJ in
release 2.0).

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - clock tree and clock gates
     - 4.7
   * - registers
     - 5.7
   * - other logic
     - 6.6
   * - standard cells
     - 17.0
   * - SRAMs, ten macros at 4.31 mW each (estimate)
     - 43.1
   * - total
     - 60.1

Clocks
------

``clk`` runs at 1.1 GHz (909 ps) from release 2.1, 1.0 GHz before, and
``pclk`` at 100 MHz, asynchronous to each other.
Both enter on M5 near the centre of the south edge and drive trees inside the
block. The port budgets count from the mean clock arrival at the block's
registers, so balance the top's clock at each neighbor's flip-flops to that
mean. The Liberty views give the insertion delay against the input slew
(``min_clock_tree_path`` and ``max_clock_tree_path``) for the top's clock tree
tool to balance to.

Most of the block's registers sit behind its 312 clock gates (12,755 of 13,354
flip-flops), each enabled by the load condition of its group. ``scan_en``
opens every gate as well, so the chains shift through them. The tree is built
through the gates and evened out once it stands. At SS the arrivals at the
registers spread over 40.6 ps in the flow's timing of the final layout, and
sign-off's clock skew is 39.9 ps, against 38.2 ps in release 2.3 (r14), 42.2
ps in release 2.2 (r12), 45.5 ps in release 2.1 (r11), 34.4 ps in release 2.0
(r10), 40.6 ps in releases 1.3 and 1.4 (r08, r09), about 50 ps in release 1.2
(r07) and 30 ps in release 1.1 (r06). The port registers, which the port
budgets count against, stay within 20.9 ps of the mean in both modes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion delay (ps)
     - Earliest and latest register (ps)
     - Port registers from the mean, at most (ps)
   * - ``clk``
     - SS
     - 254.9
     - 236.1, 276.7
     - 20.9
   * - ``clk``
     - FF
     - 151.4
     - 136.4, 174.0
     - 19.9
   * - ``pclk``
     - SS
     - 104.1
     - 97.9, 102.6
     - 2.6
   * - ``pclk``
     - FF
     - 61.5
     - 57.1, 61.3
     - 2.4

These are the functional mode's figures of r16. The mean and the port
registers come from sign-off, and the earliest and latest register from the
flow's timing of the final layout. The flow's mean arrival lies from 3.4 ps
earlier to 0.2 ps later than sign-off's, which puts sign-off's ``pclk`` means above the
flow's latest register. The block was closed with each clock pin driven by a
``BUFx4_ASAP7_75t_L``, as every input, which gives a rising slew of about
52 ps at SS and 26 ps at FF into the 12.5 to 13.0 fF of the ``clk`` pin, and
of about 43 ps and 22 ps into the 9.0 to 9.5 fF of the ``pclk`` pin. A
slower edge lengthens the insertion delay as the Liberty views state, up to
their limit of about 300 ps.

Hold at FF has 7.2 ps left on the worst path of the block, a scan link on
``clk`` from the build unit's A' buffer to the fill unit's buffer
(``u_build.g_a_buffer_lane[2].a_buffer_q[8]`` to
``u_fill.g_buffer_lane[1].buffer_q[10]``). Both ends of that path hang on the
block's own tree, so the top does not change it. The flow repairs hold to 7
ps, and the hold margins at the ports, 10.9 ps at the least (at an input
stream pin), are in the budget table below (release 2.3 left 8.8 ps, release
2.2 8.4 ps, release 2.1 10.0 ps, release 2.0 12.1 ps, release 1.4 3.4 ps at
``s_axis_tdata[79]``).

Port budgets
------------

Each budget is the share of the cycle that lies outside the block, counted from
the mean clock arrival at the block's registers. An input must arrive no later
than the budget after that edge, and an output is valid no later than the
period less the budget. The minimum delays assumed outside are 0 ps, so an
input must not change before the edge at the block's registers, and a receiver
must not need an output to hold past that edge. The margins are what sign-off
left beyond those figures in functional mode, at SS for setup and at FF for
hold (r16, with ``clk`` at 909 ps; the budgets are the same delays as at 1.0
GHz, so at 1.0 GHz each setup margin grows by 91 ps). Skew between the top's clock at a neighbor and the block's mean
arrival comes out of them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Outside share, each way
     - Setup margin at SS, in and out (ps)
     - Hold margin at FF, in and out (ps)
   * - input stream
     - ``s_axis_*``
     - 500 ps
     - 109.3, 143.3
     - 10.9, 83.1
   * - output stream
     - ``m_axis_*``
     - 450 ps
     - 107.0, 166.9
     - 26.5, 47.7
   * - term port
     - ``term_*``
     - 350 ps
     - 219.6, 215.6
     - 17.9, 46.7
   * - APB
     - ``apb_*``
     - 4 ns of 10 ns
     - 5,838, 5,674
     - 12.6, 59.3
   * - scan pins in functional mode
     - ``scan_in``, ``scan_out``
     - 500 ps on chains 0 to 14, 4 ns on chain 15
     - 122.6, 156.4
     - 17.5, 53.8

In shift mode every pin has 4 ns of its 10 ns period, and the resets are timed
like data pins against both clocks. In functional mode ``test_mode`` and
``scan_en`` are static at 0, and ``rst_n`` and ``presetn`` are asynchronous.
Sign-off drove every input with a ``BUFx4_ASAP7_75t_L`` and loaded every
output with 10 fF (5 fF on the term port), and the Liberty views give the arcs
for other drivers and loads.

The neighbors must meet these figures.

- The network on chip drives ``s_axis_tdata``, ``s_axis_tvalid``,
  ``s_axis_tlast`` and ``s_axis_tdest`` to arrive within 500 ps of the edge,
  and samples ``s_axis_tready`` and the fetch grants ``s_axis_fetch`` with
  500 ps left for its wire and setup. It starts a burst of eight beats only on
  a one-cycle grant, and needs a round trip of at most 64 cycles from a grant
  to the burst's first beat for the rated throughput.
- The output stream's receiver gets ``m_axis_tdata``, ``m_axis_tvalid``,
  ``m_axis_tlast`` and ``m_axis_tdest`` valid 459 ps after the edge at the
  latest (550 ps at 1.0 GHz), and its ``m_axis_tready`` must arrive within 450 ps of the edge.
  That ready drives the hold enable of the block's output register through
  buffers only.
- The batch-inversion block gets ``term_valid``, ``term_num``, ``term_den``
  and ``term_last`` valid 559 ps after the edge at the latest (650 ps at 1.0
  GHz), and its
  ``term_ready`` must arrive within 350 ps of the edge. ``term_last`` is 0
  whenever no term is offered, so it can be sampled as a control bit.
- Each receiver's hold time, plus the skew of its clock after the block's mean
  arrival, must stay within the output hold margins above.

Resets and start-up
-------------------

Both resets are asserted asynchronously and act inside the block on edges of
their own clock, because the scan flip-flops have no asynchronous clear. Keep
both clocks running while either reset is low, and hold each low for at least
50 ns. That is five ``pclk`` cycles, three for the slower clock's synchronizer
to assert and two for the cleared start toggle to cross into the core before
the APB reset's ``clk`` synchronizer releases. Assert both at power-up. They
may be asserted and released in any order, and neither alone, nor both, starts
a pass.

.. list-table::
   :header-rows: 1

   * - Reset
     - Acts
     - What it does alone
   * - ``rst_n``
     - at the third ``clk`` edge after it falls, and is released at the third
       after it rises
     - Aborts the pass in flight, voids every grant and buffered beat, clears
       the core's status and counts, and drives ``s_axis_tready``,
       ``s_axis_fetch``, ``m_axis_tvalid`` and ``term_valid`` low. The
       registers keep their values.
   * - ``presetn``
     - at the third ``pclk`` edge after it falls, and is released at the third
       after it rises
     - Sets PASS, BETA, GAMMA and the start toggle to their reset values and
       drives PREADY and PSLVERR low. A pass in flight runs to its end.

After release, read STATUS until CORE_RESET is 0 before the first START. A
START written after ``rst_n`` has fallen and before CORE_RESET reads 1 can be
lost, as the interface document states.

Running a pass
--------------

For each pass:

1. Read STATUS and wait for BUSY = 0 and CORE_RESET = 0.
2. Write PASS (KIND, LOG2_LENGTH and, for MERGE, LOG2_RUN), and BETA and GAMMA
   before a FILL.
3. Write 1 to CTRL.START. PSLVERR means that the setup was refused.
4. Send each tag's beats only on the grants of ``s_axis_fetch``, eight beats a
   grant, with TLAST where the interface document puts it.
5. Take the output stream and the terms, then wait for STATUS.BUSY = 0 and read
   the flags and counts.

A column of N values takes one SORT pass, then one MERGE pass for each level
above 2,048 (log2 N - 11 levels), then BUILD for A' against T, then FILL. T is
sorted the same way as A before BUILD. The unused values that BUILD sends on
tag 1 are kept in HBM and sent back unchanged as tag 1 of FILL.

Test
----

Hold ``test_mode`` and ``scan_en`` at 0 in functional use. For scan, set both
to 1 and run both clocks at up to 100 MHz. ``test_mode`` bypasses the reset
synchronizers, so ``rst_n`` and ``presetn`` act at the first edge of their
clock. ``scan_en`` opens every clock gate while the chains shift. In capture,
with ``scan_en`` at 0, the gates follow their enables, so the test program
must expect a register behind a closed gate to keep its shifted-in value.

There are 16 chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 14 shift on ``clk`` and chain 15 on ``pclk``, so no chain crosses
a domain, and the reset synchronizers are off the chains. At the top, join
chains only with chains of the same clock, for example the same chain of the
eight copies end to end. Each scan flip-flop feeds the next from its inverting
output, the only one the kit's scan flip-flop has, so a chain can deliver its
data inverted. The chain table (``doha_lkp_chains.csv``) gives each chain's
ports, clock, length, first and last flip-flop, the buffers and inverters in
its links, and whether its output is inverted. In r16 the chains of 869 flip-
flops invert (chains 0, 1, 3, 5, 6, 8, 10, 11 and 13), and the others do not
(in r10 to r14 chains 0, 2, 4, 6, 8, 10 and 12 inverted). The shift-mode
Liberty views time the scan pins for the top's own chains.

Metal-only fixes
----------------

From release 1.3 the block's base layers hold groups of spare cells, so that a
fix found at integration (an inverted condition, one more register bit or a
changed reset value) can be made in metal alone. The specification's section
"Spare cells" gives the cells of a group, their reach from every functional
register, how they are tied and how they are named.
``handoff/doha_lkp_spares.csv`` lists every spare with its name, cell, kind,
region and lower-left corner in um, for orientation N.

A fix is an ECO on the block's released final layout, scripted as a stage of
its own. Release 1.4's fix, ``flow/func_eco.tcl`` at release 1.4's commit
3a575ee (``make func-eco`` there), is the example to copy. It was written for
release 1.3's base layers. Release 2.0's build does not run it, and the stage
stays buildable at release 1.4's commit. A fix on release 2.0's base layers
takes the same stage with these changes.

- The base it rebuilds and holds to its SHA-256 is release 2.0's commit, with
  the SHA-256 that the release notes give for release 2.0.
- The spares come from release 2.0's spare table (``handoff/doha_lkp_spares.csv``
  and ``reports/spares.tsv`` of its build), since release 2.0 placed its own
  groups in the smaller L. The stage picks spares by kind and distance, so
  only the table changes.
- The existing nets that the fix joins are found by function in release 2.0's
  netlist (a register's D or Q pin, a decode, the read data ahead of its
  register), because net names of a new synthesis and layout differ from
  release 1.3's. The stage's lookups by function serve as they are, and each
  found net must be checked against the RTL's intent before routing.
- Release 1.4's own change is already in release 2.0's RTL, so the stage's
  register and gates are replaced by the new fix's.

A fix follows these steps.

1. Rebuild the released layout from its commit (by the full hash, since a
   clone need not hold tags) and compare its GDS, netlist and
   SPEF with the SHA-256 in the release notes (``make base``), so that the fix
   starts from the layout that was signed off.
2. Read the final database with its constraints, and check the router's
   findings and the wiring (opens, dead ends) before any change.
3. Take each spare that the fix needs by kind, the free one whose pins lie
   nearest to the nets that it joins. A spare is free while all its inputs
   are on its group's ``_tie_lo`` net; the spare table marks the used ones.
4. Clear ``dont_touch`` on the spare and on the tie net for the change and set
   it again after. The database refuses to connect or disconnect a pin of
   either while it is set.
5. Start an incremental global route (``global_route -start_incremental``),
   disconnect the spare's pins from the tie net and connect them to the
   functional nets, and move each functional pin that the fix feeds from a
   spare onto the spare's output net. A spare flip-flop takes its clock from
   the nearest leaf net of its clock's tree and joins that clock's scan chain
   by taking over one link, with the enable of the link's next flop.
6. Destroy the wires of each net that lost a pin (its old wire still reaches
   that pin). A net that only gained pins keeps its wire and gets a branch to
   each new pin. Join an existing net where it runs on the lowest layer near
   the spare, and keep the new wire on M2 to M4, so that the masks above stay.
   Count the masks that the fix will change before routing: a new pin that
   joins a net at a wire on M5 takes V4 and M5 with it, as two pins of release
   1.4's fix did, where joining those nets at their M4 wires near the spare
   would have kept the fix to M2 to M4 and six masks. End the incremental
   global route and route in detail (``detailed_route``).
7. Check that the router's findings are those of the start layout and that
   the wiring has no new fault, put back the start wires of any net that the
   ECO did not change but the router touched, and run the spare check
   (``check_spares`` in ``flow/setup.tcl``).
8. Extract, write the views, and run sign-off with ``[frozen]`` starting
   from the released final layout.

Only wiring and vias change. No cell is added, removed, moved or resized, and
the base layers stay as they were. Sign-off's ``frozen`` check compares the
result with the released final layout and must show no cell added, removed,
resized or moved. It keeps ``base_layers`` (the same cells in the same
places, fill included), ``placement``, ``ports``, ``pins``, ``pin_order``,
``outline`` and the layers above the ones the fix routes on. A fix changes
the function, so ``logic`` and ``netlist`` can't be kept. A spare flip-flop or
gate joins the clock tree, and ``clock_tree`` then lists it as its one
exception. The equivalence checks prove the fixed layout against the
resynthesized, corrected RTL.

After a fix you receive these views.

.. list-table::
   :header-rows: 1

   * - View
     - After a fix
   * - layout (``doha_lkp.gds``)
     - new, with the same base layers
   * - scan-inserted netlist (``doha_lkp.v``)
     - new, with the used spares rewired
   * - parasitics and timing views (``.spef``, ``.lib``)
     - new
   * - abstract (``doha_lkp.lef``)
     - new, with the same size, pins, notch and symmetry, and with the
       obstruction shapes redrawn on the layers where the fix routed
   * - chain table (``doha_lkp_chains.csv``)
     - regenerated if a spare flip-flop joins a chain, and otherwise the same
   * - spare table (``doha_lkp_spares.csv``)
     - regenerated, with the used spares marked and their output nets named
   * - constraints (``.sdc``)
     - the same

The abstract's obstructions are drawn from the block's own wires, which is
why a fix changes them. The top routes nothing over the block, so the changed
shapes inside the outline do not change the top's routing. ``make handoff``
checks the new abstract's pins at the notch as it checks every abstract.

Taking release 2.4
^^^^^^^^^^^^^^^^^^

Release 2.4 changes BUILD's output path in the RTL and is laid out anew on the
same footprint, pins, power grid and clock. A top that holds release 2.3
takes every view anew; its software and its sender need no change.

- Function: BUILD's rows no longer wait for the output port after it has
  stood idle. S' beats (tag 0) go ahead of beats of unused values (tag 1)
  where both are offered, so the two tags interleave in another order; each
  tag's beats keep their order and content. Every other pass keeps release
  2.3's cycles at the ports.
- Software: ID (offset 0x000) still reads 0x4C4B5003, since no register,
  field or error case changes.
- Views: take every view anew. The GDS, netlist, both SPEF files, the chain
  table, the spare table and the four Liberty views are new because the
  netlist and layout are. Both SDC files are release 2.3's.
- Chains: the 16 chains keep their ports and clocks, and those on ``clk``
  keep 869 or 870 flip-flops, but the lengths moved between chains: chains
  1, 3, 5, 11 and 13 now hold 869 and invert, chains 2, 4 and 12 hold 870
  and no longer invert, and every chain holds other flip-flops. Regenerate
  the test patterns from the new chain table.
- Footprint, notch, pins, power grid and clock: unchanged. The abstract's size
  and every pin equal release 2.0's (``make check-pin-positions``), and
  ``clk`` runs at 909 ps or slower. Port budgets are unchanged, and the
  Liberty views give the new delays.
- Masks: every layer is new.

Taking release 2.3
^^^^^^^^^^^^^^^^^^

Release 2.3 mends four faults of release 2.2 in the RTL and is laid out anew
on the same footprint, pins, power grid and clock. A top that holds release
2.2 takes every view anew and its software reads a new VERSION.

- Function: a SORT tile is no longer lost when ``m_axis_tready`` is held low
  with four beats of a tile left; an APB transfer whose access phase meets the
  APB reset completes after the release and takes effect; ``term_last`` is 0
  whenever ``term_valid`` is, at a core reset too; BUILD keeps one row a cycle
  where its two output tags meet. The interface document's change history
  lists them.
- Software: read ID (offset 0x000). 0x4C4B5003 is release 2.3; 0x4C4B5002 is
  release 1.4 to 2.2, where the faults above stand.
- Views: take every view anew. The GDS, netlist, both SPEF files, the chain
  table, the spare table and the four Liberty views are new because the
  netlist and layout are. The functional SDC adds one exception that applies
  only where ``SCAN_PINS_FREE`` is set, as in the block's own flow; the shift
  SDC is release 2.2's.
- Chains: the 16 chains keep their ports, clocks and lengths, but hold other
  flip-flops; regenerate the test patterns from the new chain table.
- Footprint, notch, pins, power grid and clock: unchanged. The abstract's size
  and every pin equal release 2.0's (``make check-pin-positions``), and
  ``clk`` runs at 909 ps or slower. ``term_last``, ``apb_pready`` and
  ``apb_pslverr`` each pass one more AND gate; their budgets are unchanged and
  the Liberty views give their new delays.
- Masks: every layer is new.

Taking release 2.2
^^^^^^^^^^^^^^^^^^

Release 2.2 is release 2.1 with its scan chains ordered by clock gate: the
same RTL, function, registers (ID 0x4C4B5002), footprint, pins, power grid
and clock, laid out anew. A top that holds release 2.1 changes its test
patterns and its timing views.

- Chains: the 16 chains keep their ports, clocks and lengths (chains 0 to 14
  of 869 or 870 flip-flops on ``clk``, chain 15 of 298 on ``pclk``) and the
  same chains invert, but each holds other flip-flops in another order.
  Regenerate the test patterns from the new chain table
  (``doha_lkp_chains.csv``); patterns written for release 2.1 do not apply.
- Views: take every view anew. The GDS, netlist, both SPEF files, the spare
  table and the four Liberty views are new because the layout is. Both SDC
  files are release 2.1's.
- Footprint, notch, pins, power grid and clock: unchanged. The abstract's size
  and every pin equal release 2.0's, as in release 2.1 (``make
  check-pin-positions``), and ``clk`` runs at 909 ps or slower.
- Power: the standard cells draw 17.0 mW in place of 17.4 mW, with 7,159
  fewer hold cells and shorter clock leaves; the Power section gives the
  figures.
- Masks: every layer is new, as for any new layout.

Taking release 2.1
^^^^^^^^^^^^^^^^^^

Release 2.1 is the 1.1 GHz grade of release 2.0: the same RTL, function,
registers (ID 0x4C4B5002), footprint, pins and power grid, laid out anew and
closed with ``clk`` at 909 ps. A top that holds release 2.0 changes only its
timing views and its clock.

- Footprint, notch and pins: unchanged. The abstract's size and every pin's
  name, direction, use, layer and rectangle, power pins included, equal
  release 2.0's (``make check-pin-positions`` reads release 2.0's abstract
  from its commit and compares them), so the top's placement, pin routing
  and M9 straps stay.
- Views: take every view anew. The GDS, netlist, both SPEF files, the chain
  table and the spare table are new because the layout is; the four Liberty
  views time the new layout, the functional SDC holds ``clk`` at 909 ps and
  both SDC files bound the crossings and resets to 909 ps.
- Clock: run ``clk`` at 909 ps or slower. The port budgets are the same delays
  as in release 2.0, so each neighbor meets the same figures as before; they
  take a larger share of the shorter period. At 1.0 GHz the block meets its
  timing with more in hand, so a top that stays at 1.0 GHz may take release
  2.1 as it is.
- Power: the standard cells draw more at 1.1 GHz, and each SRAM counts at
  about 4.3 mW; the Power section gives the figures, at the new period.
- Masks: every layer is new, as for any new layout; none is shared with
  release 2.0's masks.

Taking release 2.0
^^^^^^^^^^^^^^^^^^

Release 2.0 is release 1.4's function on a smaller outline, with new base
layers. It is not a metal revision: a top that holds release 1.4 takes it as a
new block.

- Footprint: the bounding box shrinks from 270.108 by 180.090 um to 265.626 by
  177.120 um, 1,596.0 um2 less for each copy and 12,768 um2 for eight.
- Notch: the batch-inversion block's corner shrinks from 94.554 by 72.090 um to
  92.988 by 70.740 um, with the inner corner at (172.638, 106.380) um.
- Pins: every pin stays on its edge, in its order, on its layer and at its
  pitch; each group of pins moved along its edge by a multiple of 0.192 um
  (0.192 to 4.416 um), so that it stays on the top's tracks. The term port
  moves with the notch's inner corner and keeps its distance from it to
  within the track snap: 0.036 um farther on the south-facing edge (all
  pins 2.880 um west) and 0.108 um nearer on the west-facing edge (all pins
  1.728 um south). ``doc/pins.rst``
  gives every pin's new place, and ``make check-pin-positions`` holds the
  built abstract to the table and to release 1.4's pins so moved.
- Views: take every view anew (GDS, abstract, netlist, both SPEF files, the
  four Liberty views, constraints, chain table and spare table). The abstract
  has the new size, notch and pins.
- Unchanged: function, registers (ID 0x4C4B5002), port budgets, clocks,
  resets, test pins and the chains' ports and clocks are release 1.4's. The
  chains hold other flip-flops in another order, as the new chain table
  gives.
- Placement grid: N copies keep their grid; an FS copy now starts 1.08 um
  above a multiple of 2.16 um, not 0.27 um above it, because the block has an
  even number of rows.

Taking release 1.4
^^^^^^^^^^^^^^^^^^

Release 1.4 is such a fix on release 1.3: STATUS.REJECTED and the ID's VERSION
0x02, in nine spare cells of the east region beside the APB registers. A top
that holds release 1.3 takes it as a metal-only revision.

- Masks: the layers that ``make eco-report`` lists as changed (the release
  notes name them) are made anew; every base layer, and every metal and via
  layer above them, stays as release 1.3 made it.
- Views: swap the GDS, the netlist, both SPEF files, the four Liberty views,
  the abstract, the chain table and the spare table. The constraint files and
  the pins are unchanged, so the top's floorplan, pin access and constraints
  stay.
- Timing: re-time the top with the new views. The fix adds one register and
  some gates on ``pclk`` paths with more than 9 ns of setup slack and does
  not touch the ports' paths.
- Scan: chain 15 (``pclk``) holds 298 flops in place of 297, and its
  inversion changes, as the new chain table gives.
- Software: read ID (offset 0x000). 0x4C4B5002 is release 1.4, whose STATUS
  has REJECTED at bit 9. 0x4C4B5001 is release 1.3 or earlier.

.. include:: pins.rst
