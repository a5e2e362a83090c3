Release 2.4: BUILD's output path, laid out anew
===============================================

Two clean runs built release 2.4. Run r17, from a fresh clone of commit
89d1713 (the release's RTL, tests and checks), is the sign-off run; run r16,
from commit 7be31e1, built the same netlist, layout and views before the
output wait check was made stricter. r16 went as follows.

The design was built from a fresh clone of commit 7be31e1, made without tags
beside the lock's folder, with an empty build folder, by ``make signoff
SIGNOFF_ARGS=--record`` (``CPUS=0-7 SYNTH_CPUS=4-7``), in 55 minutes 15
seconds, make exit 0. The run synthesized the mended RTL, laid the block out
on release 2.0's fixed outline with release 2.3's flow, ran the project's own
checks and the equivalence proofs, and judged the result by sign-off::

    PASS  lock         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  faults       19 of 19 items passed
    PASS  rebuilt      9 of 9 items passed
    figures: ... synth_cells=56761 cell_area_um2=10638 wire_length_um=6.5077e+05
      power_mw=60.11 period_ns=0.909 setup_slack_ns=0.05793 hold_slack_ns=0.007221 ...
    N/A   record       50 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS doha_lkp: 31 passed; not applicable: antenna, levels, record

The lines above are a selection of sign-off's report (times left out); the
whole report is ``build/signoff/doha_lkp/report.json`` of the run. The
working build that the committed views come from has the same hand-off
manifest, so its GDS, netlist, SPEF and text views are the run's byte for
byte. ``.ci/run`` in a clone of the same commit without tags, with ``HOME``
empty and ``CPUS=11-14``, passed in 15 minutes 3 seconds.

r17, from a fresh clone of commit 89d1713 made without tags beside the
lock's folder, ``CPUS=0-7 SYNTH_CPUS=4-7``, with CI running beside it, took
47 minutes 2 seconds, make exit 0::

    PASS  faults       21 of 21 items passed
    N/A   record       50 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS doha_lkp: 31 passed; not applicable: antenna, levels, record

Its hand-off manifest and ``runs/signoff.csv`` equal r16's, and every figure
of its report equals r16's but the RTL simulation time. ``make output-waits``
in it: 9 waits checked, smallest 5, 1 within three cycles of an idle port.
``.ci/run`` at the same commit passed in 11 minutes 11 seconds.

The fault
---------

Release 2.3's BUILD waited for the output port where the port had room. With
eight unused table values between values taken nine times, output tag 0
spanned 2,097 cycles where the lane-7 rule allows 2,069, and columns with
zero to eight unused values after each value waited 9 to 17 cycles in 4,096
rows, each time after the port had stood idle. Three things added up:

- The port register and the skid buffer hold three words, but the skid
  buffer freed the entry that the empty port register loaded one cycle after
  the load (``loaded_q``). After an idle port it took two words in its first
  two cycles.
- The skid buffer served the tag not served last first, so an S' beat could
  wait behind a beat of unused values, and a waiting S' stops the walk because
  the next row shifts its register.
- The build unit froze its walk while any output word waited.

The mend retires the entry at the edge where the empty port register loads
it (that register loads whatever the ready, so the skid buffer needs no
ready), puts tag 0 first, and stops the walk for a waiting word of unused
values only when the packer has the next one due. Only BUILD uses tag 1, so
the other passes keep their cycles.

With TREADY high, a wait of the walk for the port now needs the port register
and both entries full and one more word due. Counted over the cycle of the
wait and the two before, S' and the unused values then bring at least four
beats, and at least five within three cycles of an idle port: a full port
there takes three words in two cycles, which holds an S', and the next S'
comes eight rows later, so the fourth word is a beat of unused values that
waits while the next one is due.

Tests
-----

``test=build_edge`` takes, behind ``+cases=2.4``:

.. list-table::
   :header-rows: 1

   * - Case
     - Release 2.3
     - Release 2.4
   * - eight unused values between values taken nine times, from T[1]
       (checked against the span bound)
     - 2,097 cycles, ``ERROR ... output tag 0 spans 2097 cycles, more than
       2069``
     - 2,069
   * - the same from T[0], T[2], T[3]
     - 2,069, 2,097 (fails), 2,069
     - 2,069 each
   * - random gaps of zero to eight unused values, four draws over 4,096 rows
       (reported)
     - 4,103, 4,101, 4,106, 4,098
     - 4,092, 4,089, 4,098, 4,089
   * - four unused values after each value from the first row (reported)
     - 2,082
     - 2,082

The random draws also wait at the start of the pass for table beats that
have not yet arrived, which the interface leaves free, so their spans are not
held to the bound. A first version of the bench held them to it and failed on
those start-up waits on the mended RTL (4,092 and 4,098 against 4,089); it was
changed to report them before it was committed.

``tb/output_wait_check.sv`` is bound into the project's own bench builds,
since the sign-off bench may not look inside the design. At every wait of
the walk for the port with TREADY high since the port last held nothing, it
counts the words taken in the last three cycles and those waiting, and holds
them to the rule above. ``make output-waits`` runs ``build_edge`` with it.

As first committed (r16) the check held every wait to four words. On the
mended RTL it checked 9 waits, each at 5 words or more (seeds 2 to 20: 11 to
16 waits, each at 5 or more). On release 2.3's RTL 120 of 143 waits counted
below four ("BUILD waits for the output port at 3 words, below four"), and
``long_passes`` failed the same way. The fault ``output_waits_2_3`` puts
release 2.3's output port and stall back and expects that line; r16's
``faults`` check saw it. But putting back only one half of the mend, the late
retirement or the eager stall, left every check of r16 passing: the
nine-times spans stay at 2,069, every wait counts at least four words, and
only the reported random spans grow (4,095, 4,090, 4,100 and 4,095, 4,090,
4,099 against 4,092, 4,089, 4,098). In both, the four-word waits fall within
three cycles of an idle port, where the mended RTL never waits below five.

The check now needs five words at a wait one to three edges after the port
last held nothing, and four elsewhere. On the mended RTL, seeds 1 to 12 of
``build_edge`` gave 9 to 16 waits, 0 to 6 of them early, each at 5 words or
more. Release 2.3's RTL: 126 of 143 below the rule ("at 3 words, below five
within 1 cycle of an idle port"). With the late retirement alone 5 of 22
waits fall below it ("at 4 words, below five within 1 cycle of an idle
port"), with the eager stall alone 5 of 18 ("within 2 cycles"); the faults
``late_skid_retire`` and ``eager_build_stall`` plant each.

The release comparison
----------------------

``make compare-release`` now compares with release 2.3 (commit 2314663),
both sides with ``+cases=2.3``. reset_core, reset_apb, merge_disjoint and
merge_level are equal cycle by cycle. The eight runs with BUILD passes first
differ at ``m_axis_tdest`` (S' now goes first), and equal in the order of
each tag's beats, the terms, the grants and the APB transfers: PASS, 12
runs, 739,350 cycles, no read differs. The gate-duty table is unchanged.

Synthesis
---------

Synthesis moves the area of units that a change does not touch by tens of
um2, and the netlist must fill the fixed L to 45.9 to 46.1%. The first form
of the mend (the late retirement alone) gave 45.811% as first coded; six
equivalent codings gave 45.811 to 46.366%. The release's mend in eight
equivalent codings of the two files gave 45.865 to 45.942%; four lay in the
window, and the RTL keeps the one at 45.942% (9,425.3 um2 of standard cells
at scan-flop area, 56,771 cells, an estimated 12 ps to spare at synthesis),
with the skid buffer's candidate written as in release 2.3. Comment edits
leave the netlist byte-equal.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (release 2.3)
     - r16 (release 2.4)
   * - setup at SS, ``func`` and shift (ps)
     - +35.8, +648.0
     - +57.9, +676.5
   * - hold at FF (ps)
     - +6.9
     - +7.2
   * - hold cells: scan links, port inputs, functional; area
     - 281, 542, 1,063; 125.2 um2
     - 279, 688, 1,160; 143.8 um2
   * - standard-cell power at 909 ps (mW), energy a cycle
     - 17.33, 15.75 pJ
     - 16.99, 15.44 pJ
   * - IR drop VDD, VSS
     - 1.37%, 1.31%
     - 1.17%, 1.08%
   * - clock spread in the flow, sign-off skew, port skew, slew (ps)
     - 40.4, 38.2, 19.4, 32.2
     - 40.6, 39.9, 20.9, 32.4
   * - SLVT share
     - 12.0%
     - 12.3%
   * - standard-cell area, placed cells, wire
     - 10,704.6 um2, 68,422, 670,389 um
     - 10,638.1 um2, 67,448, 650,772 um
   * - global route use, overflow
     - 16.79%, 0
     - 16.20%, 0
   * - starting utilization of the fixed L
     - 46.023%
     - 45.942%
   * - port margins at SS, in and out: input, output, term (ps)
     - 128.5/134.8, 98.5/140.8, 186.0/188.3
     - 109.3/143.3, 107.0/166.9, 219.6/215.6
   * - port hold margins at FF, least
     - 8.8 (scan input)
     - 10.9 (input stream)

The worst setup path moved into the numerator multiplier
(``low_part_qq[1]`` to ``product_q[25]``), and the worst hold path to a
``clk`` scan link from the build unit's A' buffer to the fill unit's buffer.
The port inputs took 146 more hold cells, as the input lanes' gated subtrees
moved against the mean arrival that the input budget counts from.

MERGE's start-up loss
---------------------

The specification gave the first pair's loss for one draw of the bench's
random sender. The bench run ``merge_level`` was run with ``+seed=1`` to
``+seed=30000`` (each seed draws the runs and the sender's picks), outside
sign-off, and the pair reports of each log were read. The first pair took 0
to 44 cycles more than 1,023 with random runs and 28 to 92 with disjoint
runs; the largest grew from 36 and 82 over the first 1,000 seeds and 40 and
86 over the first 10,000, so the figures are measured, not bounds. Every
draw gave 4.0006 values a cycle from the second pair on. The first 1,000
seeds gave the same reports on release 2.3's RTL, and 600 seeds spread over
the range gave the same reports on the release's bench and RTL as in the
sweep, whose binaries were built from earlier forms of the mend; MERGE uses
only tag 0.

Not checked
-----------

- The rule for the output port is held by the project's bench build alone;
  the sign-off bench sees only the spans.
- The loss of a MERGE pass's first pair has no proven bound.
