Release 2.3: four RTL mends, laid out anew
==========================================

The design was built from a fresh clone of commit 871edc9, made without tags,
with an empty build folder, by ``make signoff SIGNOFF_ARGS=--record``
(``CPUS=8-14 SYNTH_CPUS=8-11``), in 43 minutes 46 seconds, make exit 0. The
run synthesized the mended
RTL, laid the block out on release 2.0's fixed outline with release 2.2's
flow, ran the project's own checks and the equivalence proofs, and judged the
result by sign-off::

    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  faults       18 of 18 items passed
    PASS  rebuilt      9 of 9 items passed
    figures: ... cell_area_um2=10705 wire_length_um=6.7039e+05 power_mw=60.474
      period_ns=0.909 setup_slack_ns=0.03582 hold_slack_ns=0.006862 ...
    N/A   record       32 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS doha_lkp: 30 passed; not applicable: lock, antenna, levels, record

The lines above are a selection of sign-off's report (times left out); the
whole report is ``build/signoff/doha_lkp/report.json`` of the run. The clone
lay where sign-off finds no lock folder beside it, so ``lock`` had nothing to
compare; ``signoff run --only lock`` from a clone of the same commit beside
the lock folder passed (2 of 2 items), and ``signoff/doha_lkp.limits.toml``
equals the lock's file byte for byte. The
working build that the committed views come from has the same hand-off
manifest, so its GDS, netlist, SPEF and text views are the run's byte for
byte.

A second clean run, from a fresh clone of the release commit 2314663 (the
run's code with the release's documents and release 1.4's ECO stage kept
outside the build) made without tags beside the lock's folder, with
``CPUS=0-7``, ended in SIGNOFF PASS with 31 checks passed, ``lock`` (2 of 2)
among them, make exit 0, in 53 minutes 32 seconds; its hand-off manifest and
``runs/signoff.csv`` equal r14's.

An earlier clean run at commit 96d9a79 (r13, ``CPUS=0-7``) built the same
netlist, layout and views (equal manifests) and ended in SIGNOFF FAIL with 29
checks passed: the floorplan check's item "outline is the one derived from
the floorplan's netlist" failed, and with it the planted fault whose command
is that check. Release 2.0 fixed the outline with its netlist, and the
specification keeps it for a later netlist whose starting utilization stays
within 45.9 to 46.1%; the check had not followed that rule. Commit 871edc9
makes the item pass where the outline is the derivation, or the fixed outline
within that window, and adds a selftest case that fails it (a floorplan
netlist with one cell in 20 left out, 44.824%).

The four faults
---------------

Each fault was found against the interface document, the specification and
the integration notes. Each has a test in the bench that fails on release
2.2's RTL (commit 7ed95a3) and passes on this one, in Verilator and in the
four-state simulator.

SORT: a tile lost under output backpressure. With four beats of tile t left,
the last beat sat in the run banks' output register, so all read-out moves of
tile t were done and tile t+1 ran its in-tile passes during a long hold,
while tile t+2 loaded. When the hold ended, pass control issued
``readout_start`` for tile t+1 and went to ``SORTER_WAIT``; the run banks'
``readout_active_q`` follows ``readout_start`` one cycle later, so
``readout_reads_done`` still read 1 and ``tile_begin`` started tile t+2's
first in-tile pass into the bank being read out. The read-out lost its reads
while its count ran on, and tile t+1 left as one repeated beat, with STATUS
clean. The run banks now report the read-out as busy and not done in the
cycle of ``readout_start``, and the merger its pass as busy in the cycle of
its start, as its ``reads_done`` and ``steps_done`` already did. Every
condition of pass control that reads a unit's flag was checked for the cycle
after its start; ``tile_merged`` on ``merge_busy`` was the only other one
that could see a stale flag. Test: ``long_passes`` holds TREADY low for 3,000
cycles in four-tile SORT passes with four beats of tile 0 and of tile 1 left,
and with three and five. Release 2.2::

    ERROR at 225858.5 ns (cycle 225858): tag 0 beat 266: lane 0 got 04090e1d expected 04586dd6

(246 wrong beats of tile 1 with four left, none with three or five, in a copy
without the error limit).

APB: a write lost as ``presetn`` acts. The synchronized APB reset is asserted
after the second ``pclk`` edge and clears PREADY's register only at the third,
the edge at which it also clears PASS, BETA, GAMMA, REJECTED and the start
toggle, so a write in its access phase ended with OKAY there and had no
effect; in test mode, at the first edge. PREADY and PSLVERR are now ANDed with
the synchronized reset. Tests: ``reset_apb`` and ``test_mode`` write PASS,
BETA, GAMMA and CTRL with ``presetn`` falling around the transfer; the bench
now holds PREADY and PSLVERR low from the edge where the reset acts and fails
any transfer that ends there. Release 2.2::

    write of 00000c02 to 008 with presetn falling after edge 0: ended at edge 3 in the APB reset, which acts at edge 3, not after the release
    APB transfer to 008 ended at pclk edge 1 of the APB reset, which acts from edge 1

The mended writes end at edge 9 or 10 (7 to 9 in test mode) and read back. A
START that waits out the reset is refused with PSLVERR, since the reset has
cleared PASS, and a PASS written over the reset runs a pass.

Term port: ``term_last`` without ``term_valid``. ``term_valid`` passes an AND
gate with the core reset and ``term_last`` did not, so when ``rst_n`` fell
three terms before the end of a FILL pass, ``term_last`` read 1 with
``term_valid`` 0 at the third ``clk`` edge. It is gated the same way now.
Tests: the bench checks ``term_last`` at every ``clk`` edge of every run, and
``reset_core`` cuts FILL passes with four to one terms left. Release 2.2::

    ERROR at 105187.5 ns (cycle 105187): term_last is 1 while term_valid is 0

BUILD: rows waited where the output tags met. The output port took one
source a cycle, and BUILD's stall froze the walk while either of its output
words waited. The skid buffer now writes both words in one cycle where both
entries are free after the pop, the tag not served last first. Test:
``build_edge`` measures the span of output tag 0 from its first beat to its
last against a bound of eight cycles per group of eight rows (plus the
lane-7 waits) or the group's output beats, whichever is more.

.. list-table::
   :header-rows: 1

   * - Pattern (T[j] = 10j + 5, 2,048 rows)
     - Release 2.2
     - Release 2.3
     - Bound
   * - two unused values between values taken three times
     - 2,126
     - 2,041
     - 2,041
   * - one unused value after each value
     - 2,041
     - 2,041
     - 2,041
   * - four unused values after each value from row 1,000
     - 2,041
     - 2,041
     - 2,041
   * - five unused values after each value from row 1,000 (reported)
     - 2,063
     - 2,062
     - 2,041
   * - eight unused values after each value from the start (reported)
     - about 2,183
     - 2,186
     - 2,068

The first row fails on release 2.2; the 128-cycle wait reported for the
second pattern was not reproduced on either release. The last two rows are
reported, not bounded. A check of the eight-value pattern against the output
port's bound alone was written first and failed on both releases: A' and T
share the input port and need ten input beats per eight rows there, and T
reaches the walk through the run banks, so the rows wait for the table
stream, the same on both releases. A probe of the build unit's stall (not
committed) found no output wait with TREADY high in the workload run after
the power-on reset (release 2.2 lost 46 to 50 rows there), and 42 in the
build_edge run, each where S' and the unused values fell due three beats in
two cycles (40) or four in three (2). The interface document states these
waits with the bench's figures.

Synthesis and the fixed outline
-------------------------------

The floorplan stops unless the netlist fills release 2.0's fixed L to 45.9 to
46.1%. Synthesis moved the area of units that the change does not touch by
tens of um2 from one coding of the skid buffer to the next:

.. list-table::
   :header-rows: 1

   * - Skid buffer coding
     - Skid unit (um2)
     - Cells at scan-flop area (um2)
     - Starting utilization
   * - release 2.2
     - 478.3
     - 9,448.1
     - 46.000%
   * - both words with hold muxes
     - 534.2
     - 9,502.4
     - 46.137%
   * - gate opens on a write, ready as "room, and this tag first or both free"
     - 445.5
     - 9,595.2
     - 46.372%
   * - gate opens on a write, ready as "both free, or room and this tag first"
     - 444.5
     - 9,457.1
     - 46.023%

The release keeps the last coding (netlist SHA-256 ``a513cdc6...``, 57,539
cells), which synthesis rebuilt byte for byte after comment edits.

A first flow run of the mended RTL read -3,221 ps at placement: the flow
times the functional constraints with the test pins free, and the test-mode
path from ``presetn`` and ``test_mode`` to the newly gated PREADY and PSLVERR
took the reset pins' and clk-to-pclk one-period bounds against the 4 ns APB
output budget. The path exists only with ``test_mode`` at 1, where shift mode
times it, so the functional constraints leave it out where the pins are free.

The result
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (r12)
     - Release 2.3 (r14)
   * - setup at SS, ``func`` / shift (ps)
     - +33.9 / +630.1
     - +35.8 / +648.0
   * - hold at FF, both modes (ps)
     - +8.0
     - +6.9
   * - hold cells: scan links, port inputs, functional
     - 264, 914, 1,246 (165.5 um2)
     - 281, 542, 1,063 (125.2 um2)
   * - standard-cell power on the workload (mW)
     - 17.01
     - 17.33
   * - IR drop VDD / VSS
     - 1.26% / 1.19%
     - 1.37% / 1.31%
   * - clock spread in the flow / sign-off skew (ps)
     - 42.8 / 42.2
     - 40.4 / 38.2
   * - port-register skew ``func`` / shift, slew at TT (ps)
     - 24.5 / 24.8, 37.9
     - 18.1 / 19.4, 32.2
   * - standard-cell area (um2), cells placed
     - 10,805.2, 68,469
     - 10,704.6, 68,422
   * - wire (um), global route use
     - 665,456, 16.66%
     - 670,389, 16.79%
   * - SLVT share
     - 11.7%
     - 12.0%
   * - spares: groups, cells, farthest register (um)
     - 85, 1,530, 21.6
     - 84, 1,512, 21.4
   * - build rows a cycle (workload)
     - 0.995
     - 1.0007

The worst setup path runs from a sort-network input register to its first
stage (``g_input[3].data_q[3]`` to ``g_stage[0].g_lane[1].data_q[5]``); the
worst hold path is a link of the ``pclk`` chain inside the APB status
handshake (``hold_q[102]`` to ``hold_q[72]``), +7.1 ps in the flow. The
standard cells draw 0.32 mW more because the workload's BUILD pass runs
without waits: the merger, the top level and the output port draw more,
the run banks less (``scripts/power_units.py`` on both runs' instance
tables).

Checks
~~~~~~

In the same run: ``make check-floorplan`` (46.020%, the fixed outline named),
``make check-pin-positions`` (712 of 712 pins; the macro lines and pins equal
release 2.0's abstract; 710 signal pins equal release 1.4's moved by the
rule), ``make check-notch-pins`` (67 of 67), ``make compare-release`` against
release 2.2 (12 runs, 661,297 cycles: reset_core, reset_apb, merge_disjoint
and merge_level equal cycle by cycle, the eight runs with BUILD passes equal
in the order of beats, terms, grants and APB transfers; 2 ID reads differ),
``make gate-duty`` (the table written again for the new gates' duty), ``make
scan-shift`` (16 chains flushed), ``make scan-links`` (281 hold cells on scan
links, bar 4,180), ``make check-spares``, ``make slvt-share``, ``make
network-report``, ``make closure-report``, ``make sim-xcheck``, ``make
sim-gates``, ``make term-timing`` and the equivalence proofs of the
synthesized, placed and final netlists, all passed. Sign-off's ``faults``
caught all 18 planted faults; the late-PSLVERR patch and the stale chain
table's were written again for the new files, and the late PSLVERR now shows
in reset_apb's cycle-by-cycle comparison.

Hand-off views
~~~~~~~~~~~~~~

``doha_lkp.gds`` ``d54133a7...14bff94dc46``, ``doha_lkp.v``
``f2b0fa02...22c7a5c208``, both SPEF ``4d50b77f...d5211c7407`` (one RC
model); the full hashes are in the release notes. The committed text views
equal the ones the run built.

What stays open
~~~~~~~~~~~~~~~

The registers' clock arrival spread (40.4 ps against the 35 ps aimed at),
BUILD's waits where the table runs ahead of A' over a stretch, the fill
unit's surviving mutant, the 134 router findings at the term pins' ends (by
design), and release 1.2's standing items, as the README lists them.
