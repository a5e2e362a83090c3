Design review
=============

The plan was reviewed against the requirements before design work began, by
reading only, for ordinary operation, limits and mode changes, and budgets. A
second reading of the plan added cases S1 to S6, release 1.4 added S7,
release 2.0 added S8 and S9, release 2.1 added S10 to S12, release 2.2
added S13 and S14, release 2.3 added S15 to S19, and release 2.4 added S20.
Each row gives the failing case, its severity, the fix (or why there is none)
and the test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a pass per tile, tile k+1 can't load while tile k is read out, so a
       tile costs about 2,608 cycles (7.07 values a cycle).
     - high
     - A SORT pass covers every tile of the column and a MERGE pass every pair
       of one level, with TLAST after each tile or run.
     - ``test=workload``: ``tile_sort_cycles`` over four tiles
   * - R2
     - A FILL row with a hole carries 0xFFFFFFFF in the S' lane, which is at or
       above p, so every hole would set the non-canonical flag.
     - high
     - In FILL the S' lane accepts exactly 0xFFFFFFFF as the hole code. Any
       other value at or above p still counts.
     - ``test=errors``: holes leave the flag clear, 0x78000001 in the S' lane
       sets it
   * - R3
     - The kit's ``fakeram_256x64`` model ORs each write into the old word, so
       merge pass 2 writing (5, 9) over (2, 6) stores (7, 15).
     - high
     - Own behavioral models of both macros, in which a write replaces the
       word and read data changes only after an enabled read.
     - every bench run, and gate simulation, with those models named in the
       sign-off configuration
   * - R4
     - LANES = 4 breaks the bank schedule (nine merge passes) and halves MERGE.
     - medium
     - A tile loads into the bank that is not being read out, and each macro
       keeps its own write enable. LANES below 8 would be a listed miss of the
       sort and MERGE rates. LANES is 8.
     - the first synthesis count in the run records
   * - R5
     - A block that sees ``term_ready`` one edge late sends a term twice and
       loses another.
     - high
     - ``m_axis_tready`` and ``term_ready`` drive the hold enables of their
       output registers through buffers only, with a skid buffer behind that
       takes the registered ready.
     - ``test=stalls``: random ready patterns on both ports, with a
       scoreboard that fails on a duplicate or a lost word
   * - R6
     - A reset of one side alone makes the start toggle and its copy differ,
       which starts a pass with old setup.
     - high
     - While a side is in reset the core's copy follows the synchronized
       toggle, and the APB reset clears the toggle, so both agree when reset
       ends. Each reset lasts at least 50 ns.
     - the reset runs: each reset alone mid-pass and after an odd number of
       starts, with no pass starting without a START write
   * - R7
     - Handshake outputs still offer or accept a transfer at the first edge
       after reset is asserted.
     - medium
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``term_valid`` pass one AND
       gate with the synchronized core reset. No transfer completes from the
       third ``clk`` edge after ``rst_n`` falls.
     - the reset runs and the four-state reset simulation
   * - R8
     - FILL and BUILD can't reach one row a cycle through one prefetch SRAM
       with alternating slots.
     - high
     - The high-rate tag goes to the two idle run banks, even beats to bank 0
       and odd beats to bank 1, the low-rate tag to a prefetch SRAM, and the
       walk compares A' with a whole table chunk each cycle.
     - ``test=workload`` rates, and ``test=build_edge`` with all of A in the
       top quarter of T
   * - R9
     - MERGE has no margin on one prefetch SRAM when one run supplies every
       chunk.
     - medium
     - None to the structure: the merger reads a run at most every second
       cycle, which matches the write slots. The staging register and a round
       trip of up to 100 cycles are stated.
     - ``test=merge_disjoint``, reporting ``merge_values_per_cycle``
   * - R10
     - The throughput goals were 5% below requirement 8, and the measurement
       window held nine pass drains.
     - high
     - The goals hold the in-pass sort rate to at least 8.0, the tile time to
       at most 2,400 cycles and the build and fill rates to at least 0.99.
     - the FIGURE lines of ``test=workload``, judged by sign-off's goals
   * - R11
     - SRAM power was counted at 6.8 mW, not 4 mW.
     - high
     - Sign-off adds 1.2 mW to each macro's Liberty power of 2.8 mW.
     - the first power run's per-instance figures
   * - R12
     - The planned size of 50,000 cells does not follow the design. At
       LANES = 8, which the locked sort rate needs, synthesis gives about
       64,000 cells, and the locked cell figure of 100,000 is a ceiling, not a
       plan.
     - medium
     - The specification's planned size now follows the design, unit by unit,
       with the reason for each unit's difference from the requirements'
       estimate. No logic is added or left out to meet the estimate, and LANES
       stays 8.
     - the size tables of the specification, read from the synthesis report of
       cells by unit of run r05, commit ba3a1aa (63,993 cells), and sign-off
       ``size``
   * - R13
     - Bank 1 under the notch's inner corner kept the quotient unit from
       reaching both inner edges.
     - medium
     - The lower band holds, west to east, the input strip, bank 0, the
       network and bank 1, ending west of 0.65 W.
     - the floorplan picture and the floorplan check of macro positions
   * - R14
     - BUILD's unused values after the last distinct A' value leave after the
       last row.
     - medium
     - The build rate counts from the first to the last row, and the interface
       document states this tail.
     - ``test=build_edge`` with A' all equal
   * - S1
     - The fetch level can't bound the beats in flight, so a MERGE pass either
       never raises fetch or fills a buffer and blocks the other tag behind it.
     - high
     - ``s_axis_fetch[t]`` is a grant: each pulse permits one burst of up to
       eight beats, and the block grants only room it holds.
     - ``test=workload`` and ``test=stalls`` with a 64-cycle and random round
       trips
   * - S2
     - With both resets asserted from a random state, the toggle, its
       synchronizer and its copy form a ring that keeps changing, and a pass
       starts on release.
     - high
     - The APB reset clears the toggle, and the core's copy follows it without
       starting while either reset is seen in ``clk``.
     - the reset runs with both resets from a random start state
   * - S3
     - Asynchronous assertion of the core reset reaches the neighbors'
       synchronous handshake inputs through the output AND gates.
     - high
     - Reset assertion is synchronized too, and the same synchronized reset
       drives the core registers and the output gates.
     - the reset runs (no transfer from the third edge on)
   * - S4
     - An empty or partly filled run of unused values has no encoding, so a
       sequencer waiting for TLAST hangs.
     - medium
     - BUILD pads the last tag 1 beat with zeros and sends one all-zero beat
       with TLAST when no value is unused. FILL reads tag 1 through TLAST.
     - ``test=build_edge`` with A a permutation of T
   * - S5
     - A START written during a core reset is accepted and lost.
     - medium
     - The core reset is synchronized into ``pclk``, and a START while it is
       seen gets PSLVERR. The short window before it is seen is stated, and
       STATUS.CORE_RESET tells the sequencer.
     - the reset runs
   * - S6
     - The fetch rule adds a sender round trip to every tile, so the tile time
       exceeds 2,400 cycles.
     - high
     - In SORT the block grants the next tile's first bursts before its bank is
       free. Beats wait at TREADY, which can't deadlock with one tag.
     - ``test=workload`` with a 64-cycle sender
   * - S7
     - Behind an APB2 master, which has no PSLVERR input, or a bridge that
       drops it, a refused access is unseen: BETA written while a pass runs,
       or START written during a core reset, reads back no error, and the next
       pass runs with the old setup.
     - medium
     - Release 1.4 adds STATUS.REJECTED, set by every access that ends with
       PSLVERR and cleared by an accepted START and by the APB reset, and
       raises the ID's VERSION to 0x02 so that a driver can tell whether the
       bit exists. It is made in metal alone on release 1.3's layout.
     - ``test=apb`` (the directed sequence of every PSLVERR case, with
       REJECTED read after each and cleared by START and by the APB reset),
       every STATUS read of every run, ``make compare-release`` against
       release 1.3, ``tests/mutants/rejected.sh``, and the equivalence proofs
       of the ECO netlist (run r09)
   * - S8
     - The outline was frozen with release 1.0's netlist. Release 1.2's clock
       gates made the gated registers' hold multiplexers redundant, so the
       netlist filled 44.43% of the L, not 46%, and each of the eight copies
       carried about 1,600 um2 of unused outline.
     - medium
     - Release 2.0 derives the outline again from the scan-inserted netlist of
       release 1.4's RTL at 46% and fixes it with that netlist, moves every
       pin to the new edges with its edge, order, layer and pitch, and lays
       the block out anew. RTL, interface and function are release 1.4's.
     - the floorplan's derivation and ``make check-floorplan`` (46.0% within
       0.1 point), ``make check-pin-positions`` against release 1.4's pins,
       ``make compare-release`` against release 1.4 with no difference
       allowed, and sign-off's ``goals`` (die area at most 47,250 um2), run
       r10
   * - S9
     - Release 1.4's metal fix joined two nets at wires on M5, so V4 and M5
       changed as well, eight masks where six would have served.
     - low
     - A metal fix joins an existing net where it runs lowest near the spare
       and counts the masks before routing; the integration notes' section on
       metal-only fixes states the rule. Release 2.0 is a base-layer release
       and makes no metal fix.
     - the integration notes; the next metal fix's mask report
   * - S10
     - Release 2.0's flow repaired hold to 10 ps at every step with BUFx2 and
       BUFx4 and inserted 11,577 hold buffers, 14% of the placed cells, 9,164
       of them on scan links. At 1.1 GHz a hold buffer on a near-critical path
       costs setup: 93 of them lay on release 2.0's worst 200 setup paths
       timed at 909 ps.
     - medium
     - Release 2.1 repairs hold with the kit's hold cells (HB1xp67 to
       HB4xp67), freed for hold repair alone, and to a margin of 7 ps, which
       keeps +5 ps at sign-off against the largest gap seen between the
       flow's last hold figure and sign-off's on this release's layouts
       (1.0 ps).
     - ``make closure-report`` (hold cells by class and on the worst 200
       setup paths) and sign-off ``slack`` (hold at FF in both modes), run
       r11 and the attempts in its record
   * - S11
     - The spare stage's congestion map came from a first build of release
       2.0's outline, not from its final layout, so spare groups could stand
       in squares that the final routing crowds.
     - low
     - Release 2.1 takes the map from its own first layout at 909 ps (71
       squares) and compares it with the map of a later layout of the
       release.
     - ``make congestion-map``; the comparison in run r11's record
   * - S12
     - The numerator multiplier, whose path was release 2.0's worst, stands
       in a guide 92 by 13 um along the notch's south edge; a long, thin
       shape could lengthen its paths, and a new guide could take its outputs
       away from the term pins.
     - low
     - None needed: at 909 ps its worst path spent 2.6 ps of 851 ps in wires
       on release 2.0's layout, so the guide stays as it is.
     - ``make closure-report`` on release 2.0's layout at 909 ps (run r11's
       record)
   * - S13
     - Release 2.1's chains were cut into strips by x and ordered by y, so
       three links in four ran between two clock gates' subtrees. Such a link
       shares only the tree's trunk, keeps the 5% derate's pessimism on both
       branches, and took a hold cell at FF: 8,361 of release 2.1's 9,583
       hold cells sat on scan links.
     - medium
     - Release 2.2 orders the chains by clock gate, so that a gate's
       flip-flops stay together and only the steps from one group to the next
       run between gates (320 of 13,325 links). 264 hold cells remain on scan
       links, most of them on those steps.
     - ``make scan-links`` (links by shared gate, hold cells, a bar of 4,180
       cells), ``make closure-report``, ``make scan-shift``; run r12
   * - S14
     - The input budget's reference is the register nearest the mean clock
       arrival. Registers clocked well after it, such as the input stream's
       port registers, need hold cells on their port inputs, and the number
       follows the tree's shape rather than the design.
     - low
     - None in release 2.2: its port inputs took 914 hold cells (458 in
       release 2.1), 67.0 um2, as the input lanes' gated subtrees arrived
       about 8 ps later on average against the reference. The same cells
       lengthen those inputs at SS, so the input stream's setup margin
       beyond its budget fell from 134.0 to 55.2 ps, still met. It stays
       listed open.
     - ``make closure-report`` (hold cells at port inputs); run r12
   * - S15
     - A unit's busy or done flag follows its start one cycle late. In SORT,
       with the last beat of tile t in the run banks' output register and a
       long output hold, tile t+2 loaded during the hold; when the hold ended,
       pass control started tile t+2's first in-tile pass in the cycle after
       it started tile t+1's read-out, into the bank being read, and tile t+1
       left as one repeated beat with STATUS clean.
     - high
     - Release 2.3: the run banks report the read-out, and the merger its pass,
       as started in the cycle of the start. Every condition that reads a
       unit's flag in the cycle after its start was checked.
     - ``test=long_passes``: four-tile SORT passes held for 3,000 cycles with
       three, four and five beats of a tile left
   * - S16
     - The synchronized APB reset cleared PREADY's register at the edge where
       it also cleared the registers, so a write in its access phase ended
       with OKAY at that edge and had no effect.
     - medium
     - Release 2.3 gates PREADY and PSLVERR with the synchronized APB reset,
       so the transfer waits through the reset and takes effect after it.
     - ``test=reset_apb`` and ``test=test_mode`` (writes over an APB reset),
       and the bench's check that no transfer ends at an edge where the reset
       acts
   * - S17
     - ``term_valid`` passed an AND gate with the core reset and ``term_last``
       did not, so at a core reset ``term_last`` could read 1 for one cycle
       with ``term_valid`` 0.
     - medium
     - Release 2.3 gates ``term_last`` in the same way.
     - the bench's check of ``term_last`` at every edge of every run;
       ``test=reset_core`` (FILL cut with four to one terms left)
   * - S18
     - The output port took one source a cycle, and BUILD's stall froze the
       walk while either output word waited, so each meeting of an S' beat
       and a beat of unused values cost a row.
     - medium
     - Release 2.3's skid buffer takes both words in one cycle where both
       entries are free.
     - ``test=build_edge`` (span of output tag 0 against its bound),
       ``build_rows_per_cycle`` in ``test=workload``
   * - S19
     - Where the table runs ahead of A' over a stretch (five or more unused
       values after each distinct value), rows wait for T, which shares the
       input port with A' and reaches the walk through the run banks.
     - low
     - None: such stretches are outside the rated workload, whose A is drawn
       from T. The waits depend on where a stretch begins and on the sender's
       order and round trip, so from release 2.4 the interface document sets
       no bound on them.
     - ``test=build_edge`` (stretches of four and five unused values, four
       from the first row, eight from the start, random gaps, reported)
   * - S20
     - After the output port had stood idle, its skid buffer freed the entry
       that the empty port register loaded only a cycle later, served the tag
       not served last first, and BUILD froze its walk for any waiting word,
       so rows waited where the port had room (28 extra cycles in 2,048 rows
       with eight unused values between values taken nine times).
     - low
     - Release 2.4 retires that entry at the edge of the load, serves S'
       first, and lets a word of unused values wait without stopping the
       walk until the next is packed. A row now waits for the port only where
       S' and the unused values bring it at least four beats in three cycles,
       and five within three cycles of an idle port.
     - ``test=build_edge`` (values taken nine times, from T[0] to T[3]),
       ``make output-waits`` (every wait of the walk for the port)
