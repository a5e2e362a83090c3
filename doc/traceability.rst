Traceability
============

Each requirement of the block and each target of the specification is listed
below with the test, run or check that shows it, its figure and its run. Bench
runs are named by their plusargs, sign-off checks by their names in the
sign-off report, and the project's own checks by their make targets. Run r01
is the first synthesis. Run r05, commit ba3a1aa, is the clean rebuild of
release 1.0, and run r06, commit 2205a8a, that of release 1.1. Run r07, commit
2d2ae4c, is the clean rebuild of release 1.2, in which ``make signoff`` built
the gated RTL's layout from a fresh clone into an empty build folder, ran the
pin ECO on it, ran the own checks and judged the result by sign-off. The
figures below are r07's unless a row names another run, and a row without
evidence says so.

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
     - 12 of 12 runs pass
     - r07
   * - Stream ports: AXI4-Stream, 256-bit beats, TLAST after each run
     - ``test=stalls`` (seeds 1 and 2: every pass kind with random gaps, ready
       patterns and round trips, a scoreboard that fails on a duplicate or lost
       word, and a column sent without grants), ``test=errors`` (framing)
     - pass
     - r07
   * - Sort network: eight-lane bitonic sorter, runs of eight
     - ``test=workload`` (SORT of eight tiles), ``test=long_passes``
     - pass
     - r07
   * - Run merger: in-tile passes through the banks, external passes through
       the prefetch SRAMs
     - ``test=workload`` (SORT and MERGE), ``test=merge_disjoint``,
       ``test=long_passes``
     - pass
     - r07
   * - Build unit: first occurrences matched, repeats as holes, unused values
       in order, no-match flag and count
     - ``test=workload`` (BUILD), ``test=build_edge``, ``test=errors``
     - pass
     - r07
   * - Fill pass: the k-th hole takes the k-th unused value
     - ``test=workload`` (FILL), ``test=build_edge``, ``test=errors`` (holes
       leave the non-canonical flag clear)
     - pass
     - r07
   * - Quotient terms: numerator and denominator mod p on a valid/ready port
     - ``test=workload`` (FILL), ``test=stalls``
     - pass
     - r07
   * - APB registers: beta, gamma, pass setup and status, and the outcome of
       requests that meet
     - ``test=apb``
     - pass
     - r07
   * - Memories behave as the project's own models, in which a write replaces
       the word
     - sign-off ``macros`` (models against the LEF), every bench run
     - no difference from the LEF, every run passes
     - r07
   * - No functional change from release 1.1
     - ``make compare-release`` (the locked bench on release 1.1's RTL and on
       this RTL, with every output traced at every edge of its clock and
       compared, the data outputs of the streams and the term port only where
       their valid is high), and sign-off ``faults`` (``late_output``, a
       one-cycle delay of ``apb_pslverr``)
     - 12 of 12 runs equal over 592,391 cycles, and the planted delay caught
     - r07, own checks
   * - The synthesized and final netlists behave as the RTL
     - sign-off ``gatesim`` (every bench run on both netlists, from three
       random start states and from all ones)
     - 24 of 24 items pass, every run on both netlists
     - r07
   * - The same, in four states
     - ``make sim-gates`` (every bench run on the final netlist)
     - 12 of 12 runs pass
     - r07, own checks
   * - The netlists are equal to the RTL
     - sign-off ``rtl`` (synthesized netlist against the RTL) and ``equiv``
       (final netlist against the synthesized one), with ``scan_en`` at 0
     - 363 outputs and 13,355 registers proved
     - r07
   * - The synthesized, placed and final netlists are each equivalent to the
       RTL, with no value of the reference left free
     - the project's own proofs ``make equiv``, ``make equiv-place`` and
       ``make equiv-final``, with ``scan_en`` at 0 and the registers not
       paired one to one
     - equivalent on all three (exit 0), with 363 outputs and 1,130 macro
       inputs compared and none left open
     - r07, own checks
   * - Coverage of the RTL by the bench
     - sign-off ``coverage`` (at least 90%)
     - lines 100% (1,384), branches 98.8% (649 of 657)
     - r07
   * - Mutants caught by the bench
     - sign-off ``mutants`` (at least 85%, control at least 70%)
     - 26 of 30 (86.7%), control 20 of 20. The README lists the four that
       survive
     - r07
   * - No unlisted latch, loop, constant output, unread input or undriven net
     - sign-off ``structure``
     - 0 unlisted
     - r07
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
     - r07
   * - Tile time (``tile_sort_cycles`` at most 2,400)
     - ``test=workload``, sign-off ``goals``
     - 2,385
     - r07
   * - Build at one row a cycle (``build_rows_per_cycle`` at least 0.99)
     - ``test=workload``, sign-off ``goals``
     - 0.995
     - r07
   * - Fill at one row a cycle (``fill_rows_per_cycle`` at least 0.99)
     - ``test=workload``, sign-off ``goals``
     - 0.9991
     - r07
   * - External MERGE passes at four values a cycle
       (``merge_values_per_cycle``, reported)
     - ``test=workload`` and ``test=merge_disjoint`` (one pair of runs)
     - 3.994, and 3.877 with run 0 wholly below run 1
     - r07
   * - The same over a whole merge level
     - ``test=merge_level`` (a level of eight pairs of 2,048-value runs)
     - 3.9956 over the level, 3.9704 with disjoint runs, and 4.0006 in both
       from the second pair on, so 4.0 is met once the first pair's fixed
       start-up is past
     - r07
   * - The sustained bench run measures eight values a cycle while sorting and
       one row a cycle while building (requirement 8)
     - ``test=workload``
     - 8.0 and 0.995
     - r07
   * - **Size**
     -
     -
     -
   * - About 50,000 cells estimated, with the planned size following the design
       unit by unit
     - the synthesis report of cells by unit, in the specification's size
       tables
     - 56,289 cells
     - r07 (commit 2d2ae4c)
   * - Cell ceiling of the locked limits (100,000)
     - sign-off ``size`` (at most 1.5 times the figure)
     - 56,091 cells without buffers and ties, at most 150,000
     - r07
   * - Lane count chosen from the first synthesis
     - first synthesis at LANES = 8, and the sort network and merger alone at
       LANES = 4
     - LANES = 8, since LANES = 4 comes near 50,000 but halves the sort rate
     - r01
   * - **Power and clock gating**
     -
     -
     -
   * - Standard-cell power on the sign-off workload at most 16.7 mW, 25% below
       release 1.1's 22.3 mW
     - sign-off ``power`` (``power_mw`` less ``macro_power_mw``, workload run
       in functional mode at TT)
     - 15.89 mW (56.34 less 40.45), 28.8% below release 1.1's 22.32 mW
     - r07
   * - Clock gating at the grain of the register enables
     - the final stage's gate report (``report_clock_gates``), and ``make
       gate-duty`` (each gate's enabled cycles in the workload run against
       ``tb/gate_duty.txt``), with sign-off ``faults`` (``open_gate``, a gate
       held open)
     - 312 gates with 12,756 of 13,355 flip-flops behind them, clocked in
       17.7% of the workload's cycles. Every gate matches the table, and the
       open gate is caught
     - r07, own checks
   * - The gates' enables meet setup at SS and hold at FF
     - sign-off ``slack``, on the endpoints at each gate's ``u_icg/ENA`` pin
     - setup +128.9 ps, hold +78.7 ps
     - r07
   * - ``scan_en`` drives the gates' test enables, so every gate is open while
       the chains shift
     - ``make scan-shift`` (every chain flushed with ``scan_en`` at 1), and
       the final netlist, in which each gate's test enable is reached from
       ``scan_en`` through buffers
     - 16 chains flushed, none wrong. 312 of 312 test enables on the
       ``scan_en`` tree, by a one-off trace of r07's final netlist that no
       project check repeats
     - r07, own checks
   * - SRAM clocks not gated, so that the IR drop is judged at the
       specification's 4 mW a macro
     - ``make gate-duty`` (the SRAMs' idle cycles in the workload run)
     - not gated. Idle in 41.0% of the cycles in each run bank, 90.3% in
       prefetch SRAM 0 and 97.4% in prefetch SRAM 1
     - r07, own checks
   * - **Clocks and modes**
     -
     -
     -
   * - Core clock 1.0 GHz at SS (0.63 V, 100 C), 5% OCV, extracted parasitics
     - sign-off ``slack``, ``corners``, ``parasitics``
     - setup slack +42.0 ps (functional), +716 ps (shift)
     - r07
   * - Hold at FF
     - sign-off ``slack``
     - +7.1 ps, both modes, on a scan link in the quotient unit
     - r07
   * - APB clock 100 MHz, asynchronous to the core clock, and each reset
       synchronized in each domain it acts on
     - sign-off ``crossings``
     - 218 crossings, none unlisted, two of them for each reset
     - r07
   * - Full scan, 16 chains, none across a domain, reset synchronizers off the
       chains, ``scan_en`` as a buffer tree
     - ``make scan-shift`` on the final netlist, ``make check-floorplan``
     - 16 chains flushed with 256 bits each, none wrong. 13,340 of 13,340 scan
       flip-flops on chains, and a scan_en tree of 8 levels
     - r07, own checks
   * - Scan-shift mode at 100 MHz
     - sign-off ``slack`` in mode shift
     - setup +716 ps, hold +7.1 ps
     - r07
   * - Clock tree from the ``clk`` pin with the SRAM clock pins on the register
       tree
     - no check of the tree's structure. ``make check-floorplan`` checks where
       the clock pins lie
     - clk at the middle of the south edge
     - r07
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
     - r07
   * - Input stream, 500 ps
     - sign-off ``sdc`` and ``slack``
     - met with 189.2 ps left in, 149.9 ps out
     - r07
   * - Output stream, 450 ps
     - sign-off ``sdc`` and ``slack``
     - met with 155.9 ps left in, 182.4 ps out
     - r07
   * - Quotient-term port, 350 ps each way
     - sign-off ``sdc`` and ``slack``
     - met with 194.0 ps left in, 237.2 ps out
     - r07
   * - APB, 4 ns of 10 ns
     - sign-off ``sdc`` and ``slack``
     - met with 5,833 ps left in, 5,788 ps out
     - r07
   * - Starting utilization 46%
     - ``make check-floorplan`` (46 +- 1%)
     - **Missed.** 44.43% by the floorplan's derivation and 44.33% as the
       check counts it, 45.83% once placed. The miss is listed open in
       ``signoff/pending``, and the check prints it without failing
     - r07
   * - SLVT at most 28% of cells
     - ``make slvt-share``
     - 4.62% (3,334 of 72,213)
     - r07, own checks
   * - Static IR drop at most 3% per rail, each SRAM at 4 mW
     - sign-off ``ir`` and ``power``
     - VDD 1.51%, VSS 1.72%, with each SRAM at 4.04 mW (estimate)
     - r07
   * - Signals on M1 to M7, M8 and M9 for power
     - sign-off ``routing``, ``make check-floorplan``
     - 0 nets above M7, supply pins on M9
     - r07
   * - **Locked limits and sign-off bars**
     -
     -
     -
   * - Kind, kit and the locked file itself
     - sign-off ``lock`` and ``design``
     - pass
     - r07
   * - Clocks by mode, port budgets, drivers and loads
     - sign-off ``sdc`` and ``constrained``
     - holds at three corners, with 0 unconstrained endpoints
     - r07
   * - Longest set_max_delay 1.0 ns, every exception with a reason
     - sign-off ``exceptions``
     - 12 exceptions, longest 1.0 ns, none blanket
     - r07
   * - SRAM power of 1.2 mW added to each macro
     - sign-off ``power``
     - 4.04 mW a macro, 56.3 mW in all
     - r07
   * - Die area at most 48,650 um2 (the frozen outline)
     - sign-off ``placement`` measures it, ``goals`` judges it
     - 48,643.7 um2 measured, and the goal of at most 48,650 um2 met
     - r07
   * - Port registers within 50 ps of the mean clock arrival
     - sign-off ``clocks``
     - 24.2 ps
     - r07
   * - Clock slew at most 60 ps at TT
     - sign-off ``clocks``
     - 37.7 ps
     - r07
   * - Slew, capacitance and fanout
     - sign-off ``electrical``
     - 0 pins over
     - r07
   * - DRC: no class of error beyond a stock block's
     - sign-off ``drc``
     - 0 violations. The 52,271 markers in the 14 rules that stock blocks also
       break are not judged, and the deck ran on 107 of 532 windows
     - r07
   * - LVS
     - sign-off ``lvs``
     - 0 opens and 0 shorts. The kit has no LVS deck, so no device was
       extracted
     - r07
   * - Antennas
     - sign-off ``antenna``
     - not applicable: the kit has no antenna rules
     - r07
   * - Flat timing across levels
     - sign-off ``levels``
     - not applicable: the block has no hierarchy
     - r07
   * - **Floorplan**
     -
     -
     -
   * - The die keeps the frozen outline
     - ``make check-floorplan`` (the die against the frozen outline), and
       sign-off ``frozen`` (``outline``, the pin ECO against the final layout)
     - 270.108 by 180.090 um, as frozen, and 0 changes
     - r07, own checks
   * - L outline, 1.5:1 bounding box, northeast notch of 0.35 W by 0.4 H
     - ``make check-floorplan``
     - 1.500 and 0.350 W by 0.400 H, with a die of 270.108 by 180.090 um
     - r07
   * - Nothing placed or routed in the notch
     - ``make check-floorplan``
     - 0 found, every routing layer blocked
     - r07
   * - Term port on the notch's inner edges with its control pins at the inner
       corner, input stream on the west edge, output stream, APB and scan on
       the south edge, clocks and resets near its centre
     - ``make check-floorplan``
     - 710 signal pins on their sides, 0 wrong, and the control term pins 0.52
       to 1.47 um from the corner
     - r07
   * - Every pin where release 1.1 put it
     - ``make check-pin-positions`` (every pin shape of the built abstract
       against ``flow/pins.csv``, the table of release 1.1's abstract, run by
       ``make handoff``), and sign-off ``faults`` (``moved_pin``)
     - 712 of 712 pins equal, and the moved pin caught
     - r07, own checks
   * - Banks west of 0.65 W, macros N or FN with their pins toward the network,
       2 um halos
     - ``make check-floorplan``
     - banks end at x = 172.48 um, ten macros as planned, 0 cells in halos
     - r07
   * - **Sort network and merger paths**
     -
     -
     -
   * - Every path through the sort network and merger single-cycle, with no
       multicycle or false path
     - sign-off ``exceptions``, and the constraints, whose exceptions cover
       only the resets and the clock crossings
     - none on those units
     - r07
   * - The merger's one-cycle path (compare, run select, read address) closes
     - sign-off ``slack``
     - +63.0 ps at SS from a head's key register to a run's last-chunk flag,
       and +95.3 ps to a read pointer. The worst setup path of the block is in
       the quotient unit, +42.0 ps
     - r07
   * - Network report: wire share of delay on the worst 200 paths
     - ``make network-report`` on the final layout
     - 1.2% (0.7 to 1.6% a path)
     - r07, own checks
   * - Network report: share of delay due to wires, with the wires' load on
       the drivers counted, on the same paths
     - ``make network-report`` on the final layout
     - 8.7% (6.4 to 11.5% a path)
     - r07, own checks
   * - **Resets**
     -
     -
     -
   * - Each reset alone in mid-traffic
     - ``test=reset_core`` (FILL cut by a core reset), ``test=reset_apb`` (FILL
       across an APB reset)
     - pass
     - r07
   * - An access in the first cycle after each reset ends
     - ``test=reset_core`` (STATUS read and START in the first APB cycle),
       ``test=reset_apb`` (START and an ID read in the first cycle)
     - pass
     - r07
   * - Minimum length of 50 ns, tested at that length, alone and together
     - ``test=reset_core``, ``test=reset_apb``, ``test=test_mode`` (every pulse
       50 ns)
     - pass
     - r07
   * - From a random start state
     - the bench, which starts every register and memory at random, sign-off
       ``gatesim`` from three seeds and from all ones, and ``make sim-xcheck``
       in four states
     - pass, with no control output unknown over 810 core and 78 APB edges
       after release
     - r07, own checks
   * - In each cycle of a transfer between clocks
     - ``test=reset_core`` sweeps a core reset and both resets across the start
       crossing (36 offsets 1.37 ns apart) and a core reset across the end of a
       pass (16 offsets), and ``test=reset_apb`` sweeps an APB reset across
       both (30 and 16 offsets)
     - pass
     - r07
   * - No port takes a transfer while the logic behind it is in reset, and no
       reset starts a pass
     - the reset runs (no transfer from the third edge, no pass without START),
       ``make sim-xcheck``
     - pass
     - r07
   * - **Hand-off and sign-off**
     -
     -
     -
   * - GDS, LEF, Liberty at SS and FF, scan-inserted netlist and run record
     - ``make handoff``
     - views written
     - r07
   * - The committed hand-off text views equal those of the rebuild
     - sign-off ``rebuilt`` (LEF, four Liberty views, both constraint files
       and the chain table)
     - 8 of 8 equal
     - r07
   * - Each planted fault is caught
     - sign-off ``faults`` (a stale chain table, a widened outline, an
       inverted ``s_axis_tready``, an unreset ``m_axis_tvalid``, a turned
       macro, all cells SLVT, sort nets without parasitics, a cut scan link,
       release 1.0's notch pins in the abstract, term pins pushed into the
       notch by the pin ECO, a moved pin, a late ``apb_pslverr`` and a gate
       held open)
     - 13 of 13 caught
     - r07
   * - The term pins reach the notch's edges, with nothing of the block
       between a pin and its edge and nothing in the notch
     - ``make check-notch-pins`` on the abstract (``make handoff`` runs it)
     - 67 of 67 reach their edges, and obstructions on a pin's layer stop
       0.079 um or more short of the edge
     - r07, own checks
   * - The pin ECO is a metal-only change of the routed layout
     - sign-off ``frozen`` (ports, logic, netlist, placement, base layers,
       clock tree, outline, pin order, M1 to M9 and V1 to V8, against the
       final layout), and the ECO stage's byte comparison of its netlist with
       the final layout's
     - 25 of 25 items unchanged, 0 nets rerouted, and the netlist equal byte
       for byte
     - r07
   * - The term port's timing before and after the ECO, every mode and corner
     - ``make term-timing`` (SS, TT and FF, both modes, on the final layout
       and the pin ECO)
     - within 0.1 ps on every side. The worst functional figure is +21.2 ps
       (hold at FF out of ``term_ready``)
     - r07, own checks
   * - A clean rebuild passes sign-off
     - ``make signoff``
     - SIGNOFF PASS, with 31 checks passed and ``antenna``, ``levels`` and
       ``record`` (written, not compared) not applicable
     - r07, commit 2d2ae4c
   * - CI on every landing
     - ``.ci/run``
     - no run is recorded in the run records
     -
