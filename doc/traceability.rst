Traceability
============

Each requirement of the block and each target of the specification is listed
below with the test, run or check that shows it, its figure and its run. Bench
runs are named by their plusargs, sign-off checks by their names in the
sign-off report, and the project's own checks by their make targets. Run r01
is the first synthesis. Run r04 is the first whole sign-off run: the layout
built at commit b06b321, judged by sign-off there and again at commit 50f7f2f
with the same figures, and the own checks that ``make signoff`` runs on it. A
row without evidence says so.

.. list-table::
   :header-rows: 1
   :widths: 30 34 26 10

   * - Requirement or target
     - Shown by
     - Figure
     - Run
   * - **Function**
     -
     -
     -
   * - Values in the field p, sorted as unsigned integers, arithmetic exact mod
       p and equal to the reference model
     - every bench run, which compares each output beat and term with the
       reference model, in sign-off ``bench`` on the RTL
     - 11 of 11 runs pass
     - r04
   * - Stream ports: AXI4-Stream, 256-bit beats, TLAST after each run
     - ``test=stalls`` (seeds 1 and 2: every pass kind with random gaps, ready
       patterns and round trips, a scoreboard that fails on a duplicate or lost
       word, and a column sent without grants), ``test=errors`` (framing)
     - pass
     - r04
   * - Sort network: eight-lane bitonic sorter, runs of eight
     - ``test=workload`` (SORT of eight tiles), ``test=long_passes``
     - pass
     - r04
   * - Run merger: in-tile passes through the banks, external passes through
       the prefetch SRAMs
     - ``test=workload`` (SORT and MERGE), ``test=merge_disjoint``,
       ``test=long_passes``
     - pass
     - r04
   * - Build unit: first occurrences matched, repeats as holes, unused values
       in order, no-match flag and count
     - ``test=workload`` (BUILD), ``test=build_edge``, ``test=errors``
     - pass
     - r04
   * - Fill pass: the k-th hole takes the k-th unused value
     - ``test=workload`` (FILL), ``test=build_edge``, ``test=errors`` (holes
       leave the non-canonical flag clear)
     - pass
     - r04
   * - Quotient terms: numerator and denominator mod p on a valid/ready port
     - ``test=workload`` (FILL), ``test=stalls``
     - pass
     - r04
   * - APB registers: beta, gamma, pass setup and status, and the outcome of
       requests that meet
     - ``test=apb``
     - pass
     - r04
   * - Memories behave as the project's own models, in which a write replaces
       the word
     - sign-off ``macros`` (models against the LEF), every bench run
     - no difference from the LEF, every run passes
     - r04
   * - The synthesized and final netlists behave as the RTL
     - sign-off ``gatesim`` (every bench run on both netlists, from three
       random start states and from all ones)
     - 20 of 22 items pass. ``test=test_mode`` fails on both netlists and is
       listed as a fault of the gate-level simulator build, so the check is
       open
     - r04
   * - The same, in four states
     - ``make sim-gates`` (every bench run on the final netlist)
     - 11 of 11 runs pass
     - r04, own checks
   * - The netlists are equal to the RTL
     - sign-off ``rtl`` (synthesized netlist against the RTL) and ``equiv``
       (final netlist against the synthesized one), with ``scan_en`` at 0, and
       the project's own proofs ``make equiv`` and ``make equiv-place`` (``make
       equiv-final`` was added after r04)
     - 363 outputs and 13,348 registers proved. The reference of the RTL leaves
       two values open (a read past the end of the quotient unit's output FIFO,
       and one constant)
     - r04
   * - Coverage of the RTL by the bench
     - sign-off ``coverage`` (at least 90%)
     - lines 100% (1,303), branches 99.0% (602 of 608)
     - r04
   * - Mutants caught by the bench
     - sign-off ``mutants`` (at least 85%, control at least 70%)
     - 28 of 30 (93.3%), control 20 of 20
     - r04
   * - No unlisted latch, loop, constant output, unread input or undriven net
     - sign-off ``structure``
     - 0 unlisted
     - r04
   * - Each input and output registered at the pin, with no logic in front
     - no check
     -
     -
   * - **Throughput**
     -
     -
     -
   * - Sort and in-tile merge passes at eight values a cycle
       (``sort_values_per_cycle`` at least 8.0)
     - ``test=workload`` FIGURE line, judged by sign-off ``goals``
     - 8.0
     - r04
   * - Tile time (``tile_sort_cycles`` at most 2,400)
     - ``test=workload``, sign-off ``goals``
     - 2,385
     - r04
   * - Build at one row a cycle (``build_rows_per_cycle`` at least 0.99)
     - ``test=workload``, sign-off ``goals``
     - 0.995
     - r04
   * - Fill at one row a cycle (``fill_rows_per_cycle`` at least 0.99)
     - ``test=workload``, sign-off ``goals``
     - 0.9991
     - r04
   * - External MERGE passes at four values a cycle
       (``merge_values_per_cycle``, reported)
     - ``test=workload``, ``test=merge_disjoint``, and ``test=merge_level``
       over a level of eight pairs, which was added after r04 and has not yet
       run in sign-off
     - 3.994, and 3.877 with run 0 wholly below run 1, so below 4.0 and open
     - r04
   * - The sustained bench run measures eight values a cycle while sorting and
       one row a cycle while building (requirement 8)
     - ``test=workload``
     - 8.0 and 0.995
     - r04
   * - **Size**
     -
     -
     -
   * - About 50,000 cells estimated, with the planned size following the design
       unit by unit
     - the synthesis report of cells by unit, in the specification's size
       tables
     - 63,369 cells
     - r04 (commit b06b321)
   * - Cell ceiling of the locked limits (100,000)
     - sign-off ``size`` (at most 1.5 times the figure)
     - 63,094 cells without buffers and ties, at most 150,000
     - r04
   * - Lane count chosen from the first synthesis
     - first synthesis at LANES = 8, and the sort network and merger alone at
       LANES = 4
     - LANES = 8, since LANES = 4 comes near 50,000 but halves the sort rate
     - r01
   * - **Clocks and modes**
     -
     -
     -
   * - Core clock 1.0 GHz at SS (0.63 V, 100 C), 5% OCV, extracted parasitics
     - sign-off ``slack``, ``corners``, ``parasitics``
     - setup slack +57.5 ps (functional), +746 ps (shift)
     - r04
   * - Hold at FF
     - sign-off ``slack``
     - +6.6 ps, both modes
     - r04
   * - APB clock 100 MHz, asynchronous to the core clock, and each reset
       synchronized in each domain it acts on
     - sign-off ``crossings``
     - 218 crossings, none unlisted, two of them for each reset
     - r04
   * - Full scan, 16 chains, none across a domain, reset synchronizers off the
       chains, ``scan_en`` as a buffer tree
     - ``make scan-shift`` on the final netlist, ``make check-floorplan``
     - 16 chains flushed with 256 bits each, none wrong. 13,333 of 13,333 scan
       flip-flops on chains, and a scan_en tree of 10 levels
     - r04, own checks
   * - Clock gating
     - the synthesis log (gates kept), ``test=test_mode`` (gates open in test
       mode)
     - 2 gates kept, the run passes
     - r04
   * - Scan-shift mode at 100 MHz
     - sign-off ``slack`` in mode shift
     - setup +746 ps, hold +6.6 ps
     - r04
   * - Clock tree from the ``clk`` pin with the SRAM clock pins on the register
       tree
     - no check of the tree's structure. ``make check-floorplan`` checks where
       the clock pins lie
     - clk at the middle of the south edge
     - r04
   * - LVT flip-flops and clock buffers
     - no check
     -
     -
   * - **Targets of the requirements**
     -
     -
     -
   * - Setup uncertainty 30 ps, hold uncertainty 8 ps
     - sign-off ``sdc`` (the constraints against the locked clocks)
     - holds at three corners, both modes
     - r04
   * - Input stream, 500 ps
     - sign-off ``sdc`` and ``slack``
     - met with 241.5 ps left in, 123.2 ps out
     - r04
   * - Output stream, 450 ps
     - sign-off ``sdc`` and ``slack``
     - met with 127.2 ps left in, 195.5 ps out
     - r04
   * - Quotient-term port, 350 ps each way
     - sign-off ``sdc`` and ``slack``
     - met with 218.5 ps left in, 219.0 ps out
     - r04
   * - APB, 4 ns of 10 ns
     - sign-off ``sdc`` and ``slack``
     - met with 5,833 ps left in, 5,798 ps out
     - r04
   * - Starting utilization 46%
     - ``make check-floorplan`` (46 +- 1%)
     - 45.94% by the floorplan's derivation and 45.63% as the check counts it,
       47.46% once placed
     - r04
   * - SLVT at most 28% of cells
     - ``make slvt-share``
     - 4.37% (3,220 of 73,693)
     - r04, own checks
   * - Static IR drop at most 3% per rail, each SRAM at 4 mW
     - sign-off ``ir`` and ``power``
     - VDD 2.17%, VSS 1.68%, with each SRAM at 4.04 mW (estimate)
     - r04
   * - Signals on M1 to M7, M8 and M9 for power
     - sign-off ``routing``, ``make check-floorplan``
     - 0 nets above M7, supply pins on M9
     - r04
   * - **Locked limits and sign-off bars**
     -
     -
     -
   * - Kind, kit and the locked file itself
     - sign-off ``lock`` and ``design``
     - pass
     - r04
   * - Clocks by mode, port budgets, drivers and loads
     - sign-off ``sdc`` and ``constrained``
     - holds at three corners, with 0 unconstrained endpoints
     - r04
   * - Longest set_max_delay 1.0 ns, every exception with a reason
     - sign-off ``exceptions``
     - 12 exceptions, longest 1.0 ns, none blanket
     - r04
   * - SRAM power of 1.2 mW added to each macro
     - sign-off ``power``
     - 4.04 mW a macro, 62.7 mW in all
     - r04
   * - Die area at most 48,650 um2 (the frozen outline)
     - sign-off ``placement`` measures it, ``goals`` judges it
     - 48,643.7 um2 measured. The goal joined the locked limits after r04, and
       no sign-off run has judged it yet
     - r04
   * - Port registers within 50 ps of the mean clock arrival
     - sign-off ``clocks``
     - 11.5 ps
     - r04
   * - Clock slew at most 60 ps at TT
     - sign-off ``clocks``
     - 38.5 ps
     - r04
   * - Slew, capacitance and fanout
     - sign-off ``electrical``
     - 0 pins over
     - r04
   * - DRC: no class of error beyond a stock block's
     - sign-off ``drc``
     - 0 violations. The 52,275 markers in the 13 rules that stock blocks also
       break are not judged, and the deck ran on 107 of 532 windows
     - r04
   * - LVS
     - sign-off ``lvs``
     - 0 opens and 0 shorts. The kit has no LVS deck, so no device was
       extracted
     - r04
   * - Antennas
     - sign-off ``antenna``
     - not applicable: the kit has no antenna rules
     - r04
   * - Flat timing across levels
     - sign-off ``levels``
     - not applicable: the block has no hierarchy
     - r04
   * - **Floorplan**
     -
     -
     -
   * - L outline, 1.5:1 bounding box, northeast notch of 0.35 W by 0.4 H
     - ``make check-floorplan``
     - 1.500 and 0.350 W by 0.400 H, with a die of 270.108 by 180.090 um
     - r04
   * - Nothing placed or routed in the notch
     - ``make check-floorplan``
     - 0 found, every routing layer blocked
     - r04
   * - Term port on the notch's inner edges with its control pins at the inner
       corner, input stream on the west edge, output stream, APB and scan on
       the south edge, clocks and resets near its centre
     - ``make check-floorplan``
     - 710 signal pins on their sides, 0 wrong, and the control term pins 0.52
       to 1.47 um from the corner
     - r04
   * - Banks west of 0.65 W, macros N or FN with their pins toward the network,
       2 um halos
     - ``make check-floorplan``
     - banks end at x = 172.48 um, ten macros as planned, 0 cells in halos
     - r04
   * - **Sort network and merger paths**
     -
     -
     -
   * - Every path through the sort network and merger single-cycle, with no
       multicycle or false path
     - sign-off ``exceptions``, and the constraints, whose exceptions cover
       only the resets and the clock crossings
     - none on those units
     - r04
   * - The merger's one-cycle path (compare, run select, read address) closes
     - sign-off ``slack``
     - worst setup path at SS is in the sort network, +57.5 ps
     - r04
   * - Network report: wire share of delay on the worst 200 paths
     - ``make network-report`` on the final layout
     - 0.9% (0.5 to 1.6% a path)
     - r04, own checks
   * - **Resets**
     -
     -
     -
   * - Each reset alone in mid-traffic
     - ``test=reset_core`` (FILL cut by a core reset), ``test=reset_apb`` (FILL
       across an APB reset)
     - pass
     - r04
   * - An access in the first cycle after each reset ends
     - ``test=reset_core`` (STATUS read and START in the first APB cycle),
       ``test=reset_apb`` (START and an ID read in the first cycle)
     - pass
     - r04
   * - Minimum length of 50 ns, tested at that length, alone and together
     - ``test=reset_core``, ``test=reset_apb``, ``test=test_mode`` (every pulse
       50 ns)
     - pass
     - r04
   * - From a random start state
     - the bench, which starts every register and memory at random, sign-off
       ``gatesim`` from three seeds and from all ones, and ``make sim-xcheck``
       in four states
     - pass, with no control output unknown over 810 core and 78 APB edges
       after release
     - r04, own checks
   * - In each cycle of a transfer between clocks
     - ``test=reset_core`` sweeps a core reset and both resets across the start
       crossing (36 offsets 1.37 ns apart) and a core reset across the end of a
       pass (16 offsets), and ``test=reset_apb`` sweeps an APB reset across
       both (30 and 16 offsets)
     - pass
     - r04
   * - No port takes a transfer while the logic behind it is in reset, and no
       reset starts a pass
     - the reset runs (no transfer from the third edge, no pass without START),
       ``make sim-xcheck``
     - pass
     - r04
   * - **Hand-off and sign-off**
     -
     -
     -
   * - GDS, LEF, Liberty at SS and FF, scan-inserted netlist and run record
     - ``make handoff``
     - views written
     - r04
   * - A clean rebuild passes sign-off with every target met
     - ``make signoff``
     - SIGNOFF OPEN, with 28 checks passed and ``gatesim`` open on
       ``test=test_mode``, so not met
     - r04 (commit 50f7f2f)
   * - CI on every landing
     - ``.ci/run``
     - no run is recorded in the run records
     -
