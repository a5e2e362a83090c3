Traceability
============

Each requirement of the block and each target of the specification is listed
below with the test, run or check that shows it, its figure and its run. Bench
runs are named by their plusargs, sign-off checks by their names in the
sign-off report, and the project's own checks by their make targets. Run r01
is the first synthesis. Run r05, commit ba3a1aa, is the clean rebuild of
release 1.0, run r06, commit 2205a8a, that of release 1.1, and run r07, commit
2d2ae4c, that of release 1.2. Run r08, commit 7813c0d, is the clean rebuild of
release 1.3, in which ``make signoff`` built the layout with its spare cells
from a fresh clone into an empty build folder, ran the pin ECO on it, ran the
own checks and judged the result by sign-off. Run r09, commit 86aa9d0, is the
clean run of release 1.4, a metal-only ECO on release 1.3's layout, rebuilt
from its tag; it ran every own check and every sign-off check again on the ECO
layout, and all passed. Run r10, commit 2dd2f30, is the clean build of release
2.0, release 1.4's RTL on an outline derived from its netlist, from a fresh
clone without tags; every own check and every sign-off check passed. Run r11,
commit 7adc7c9, is the clean build of release 2.1, release 2.0's RTL and
footprint closed at 1.1 GHz, from a fresh clone without tags; every own check
and every sign-off check passed. Run r12, commit 967baf0, is the clean build of release
2.2, release 2.1 with its scan chains ordered by clock gate, from a fresh
clone without tags; every own check and every sign-off check passed. Run r14,
commit 871edc9, is the clean build of release 2.3, which mends four faults of
release 2.2 in the RTL, from a fresh clone without tags; every own check and
every sign-off check passed. Runs r16, commit 7be31e1, and r17, commit
89d1713, are clean builds of release 2.4, which mends BUILD's output path,
from fresh clones without tags, with the same layout and views; r17 holds
the release's stricter output wait check, and every own check and every
sign-off check passed in both. The figures below are r08's,
release 1.3's,
unless a row names another run. The section on release 1.4 gives its
requirement and the figures that r09 changed, the section on release 2.0 its
targets and every figure that r10 changed on the new layout, and the last
section on release 2.1 its targets and every figure that r11 changed at 909
ps, the section on release 2.2 its targets and every figure that r12
changed, the section on release 2.3 its mends, their tests and every
figure that r14 changed, and the last section release 2.4's mend, its tests
and every figure that r16 changed;
where a row and a later section differ, the later section's figure stands. A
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
     - 12 of 12 runs pass
     - r08
   * - Stream ports: AXI4-Stream, 256-bit beats, TLAST after each run
     - ``test=stalls`` (seeds 1 and 2: every pass kind with random gaps, ready
       patterns and round trips, a scoreboard that fails on a duplicate or lost
       word, and a column sent without grants), ``test=errors`` (framing)
     - pass
     - r08
   * - Sort network: eight-lane bitonic sorter, runs of eight
     - ``test=workload`` (SORT of eight tiles), ``test=long_passes``
     - pass
     - r08
   * - Run merger: in-tile passes through the banks, external passes through
       the prefetch SRAMs
     - ``test=workload`` (SORT and MERGE), ``test=merge_disjoint``,
       ``test=long_passes``
     - pass
     - r08
   * - Build unit: first occurrences matched, repeats as holes, unused values
       in order, no-match flag and count
     - ``test=workload`` (BUILD), ``test=build_edge``, ``test=errors``
     - pass
     - r08
   * - Fill pass: the k-th hole takes the k-th unused value
     - ``test=workload`` (FILL), ``test=build_edge``, ``test=errors`` (holes
       leave the non-canonical flag clear)
     - pass
     - r08
   * - Quotient terms: numerator and denominator mod p on a valid/ready port
     - ``test=workload`` (FILL), ``test=stalls``
     - pass
     - r08
   * - APB registers: beta, gamma, pass setup and status, and the outcome of
       requests that meet
     - ``test=apb``
     - pass
     - r08
   * - Memories behave as the project's own models, in which a write replaces
       the word
     - sign-off ``macros`` (models against the LEF), every bench run
     - no difference from the LEF, every run passes
     - r08
   * - No functional change from release 1.1
     - ``make compare-release`` (the locked bench on release 1.1's RTL and on
       this RTL, with every output traced at every edge of its clock and
       compared, the data outputs of the streams and the term port only where
       their valid is high), and sign-off ``faults`` (``late_output``, a
       one-cycle delay of ``apb_pslverr``)
     - 12 of 12 runs equal over 592,391 cycles, and the planted delay caught
     - r08, own checks
   * - The synthesized and final netlists behave as the RTL
     - sign-off ``gatesim`` (every bench run on both netlists, from three
       random start states and from all ones)
     - 24 of 24 items pass, every run on both netlists
     - r08
   * - The same, in four states
     - ``make sim-gates`` (every bench run on the final netlist)
     - 12 of 12 runs pass
     - r08, own checks
   * - The netlists are equal to the RTL
     - sign-off ``rtl`` (synthesized netlist against the RTL) and ``equiv``
       (final netlist against the synthesized one), with ``scan_en`` at 0
     - 363 outputs and 13,355 registers proved
     - r08
   * - The synthesized, placed and final netlists are each equivalent to the
       RTL, with no value of the reference left free
     - the project's own proofs ``make equiv``, ``make equiv-place`` and
       ``make equiv-final``, with ``scan_en`` at 0 and the registers not
       paired one to one
     - equivalent on all three (exit 0), with no difference found
     - r08, own checks
   * - Coverage of the RTL by the bench
     - sign-off ``coverage`` (at least 90%)
     - lines 100% (1,384), branches 98.8% (649 of 657)
     - r08
   * - Mutants caught by the bench
     - sign-off ``mutants`` (at least 85%, control at least 70%)
     - 29 of 30 (96.7%), control 20 of 20. One survivor stays open,
       ``rtl/lkp_fill.sv`` line 206 (bit 44 of ``third_slot`` stuck at 1),
       because the forced bit always lands in a slot that holds no live row,
       where no legal mode can see it
     - r08
   * - No unlisted latch, loop, constant output, unread input or undriven net
     - sign-off ``structure``
     - 0 unlisted
     - r08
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
     - r08
   * - Tile time (``tile_sort_cycles`` at most 2,400)
     - ``test=workload``, sign-off ``goals``
     - 2,385
     - r08
   * - Build at one row a cycle (``build_rows_per_cycle`` at least 0.99)
     - ``test=workload``, sign-off ``goals``
     - 0.995
     - r08
   * - Fill at one row a cycle (``fill_rows_per_cycle`` at least 0.99)
     - ``test=workload``, sign-off ``goals``
     - 0.9991
     - r08
   * - External MERGE passes at four values a cycle
       (``merge_values_per_cycle``, reported)
     - ``test=workload`` and ``test=merge_disjoint`` (one pair of runs)
     - 3.994, and 3.877 with run 0 wholly below run 1
     - r08
   * - The same over a whole merge level
     - ``test=merge_level`` (a level of eight pairs of 2,048-value runs,
       with the testbench's sender)
     - 3.9956 over the level, 3.9704 with disjoint runs, and 4.0006 in both
       from the second pair on, so 4.0 is met once the first pair's start-up
       is past
     - r08
   * - The sustained bench run measures eight values a cycle while sorting and
       one row a cycle while building (requirement 8)
     - ``test=workload``
     - 8.0 and 0.995
     - r08
   * - **Size**
     -
     -
     -
   * - About 50,000 cells estimated, with the planned size following the design
       unit by unit
     - the synthesis report of cells by unit, in the specification's size
       tables
     - 56,289 cells
     - r08 (commit 7813c0d)
   * - Cell ceiling of the locked limits (100,000)
     - sign-off ``size`` (at most 1.5 times the figure)
     - 56,091 cells without buffers and ties, at most 150,000
     - r08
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
     - 16.04 mW (56.49 less 40.45), 28.1% below release 1.1's 22.32 mW
     - r08
   * - Clock gating at the grain of the register enables
     - the final stage's gate report (``report_clock_gates``), and ``make
       gate-duty`` (each gate's enabled cycles in the workload run against
       ``tb/gate_duty.txt``), with sign-off ``faults`` (``open_gate``, a gate
       held open)
     - 312 gates with 12,756 of 13,355 flip-flops behind them, clocked in
       17.7% of the workload's cycles. Every gate matches the table, and the
       open gate is caught
     - r08, own checks
   * - Each gate enabled only in the pass kinds in which its unit loads, and
       SORT tiles started no sooner than 2,385 cycles apart
     - the bench's gate-rule check (``tb/gate_rules.sv``) and the SORT pass
       check in every bench run, and hand-mutated copies of the RTL
       (``runs/r08_spare_cells.rst``)
     - 12 of 12 runs pass. On the mutated copies, the split-row gate held
       open and the SORT-count gate's term inverted fail every run, and
       ``reads_done`` stuck at 1 fails the tile spacing check
     - r08
   * - The gates' enables meet setup at SS and hold at FF
     - sign-off ``slack``, on the endpoints at each gate's ``u_icg/ENA`` pin
     - setup +259.1 ps, hold +72.9 ps
     - r08
   * - ``scan_en`` drives the gates' test enables, so every gate is open while
       the chains shift
     - ``make scan-shift`` (every chain flushed with ``scan_en`` at 1), and
       the final netlist, in which each gate's test enable is reached from
       ``scan_en`` through buffers
     - 16 chains flushed, none wrong. 312 of 312 test enables on the
       ``scan_en`` tree in r07, by a one-off trace of r07's final netlist that
       no project check repeats
     - r08 and r07, own checks
   * - SRAM clocks not gated, so that the IR drop is judged at the
       specification's 4 mW a macro
     - ``make gate-duty`` (the SRAMs' idle cycles in the workload run)
     - not gated. Idle in 41.0% of the cycles in each run bank, 90.3% in
       prefetch SRAM 0 and 97.4% in prefetch SRAM 1
     - r08, own checks
   * - **Clocks and modes**
     -
     -
     -
   * - Core clock 1.0 GHz at SS (0.63 V, 100 C), 5% OCV, extracted parasitics
     - sign-off ``slack``, ``corners``, ``parasitics``
     - setup slack +67.9 ps (functional), +732 ps (shift)
     - r08
   * - Setup at SS with +55 ps left, the aim of release 1.3
     - sign-off ``slack``
     - +67.9 ps, on a product register of the denominator multiplier
       (release 1.2 +42.0 ps in r07)
     - r08
   * - Hold at FF
     - sign-off ``slack``
     - +3.4 ps, both modes, from ``s_axis_tdata[79]`` into its port register
     - r08
   * - APB clock 100 MHz, asynchronous to the core clock, and each reset
       synchronized in each domain it acts on
     - sign-off ``crossings``
     - 218 crossings, none unlisted, two of them for each reset
     - r08
   * - Full scan, 16 chains, none across a domain, reset synchronizers off the
       chains, ``scan_en`` as a buffer tree
     - ``make scan-shift`` on the final netlist, ``make check-floorplan``
     - 16 chains flushed with 256 bits each, none wrong. 13,340 of 13,340 scan
       flip-flops on chains, and a scan_en tree of 8 levels
     - r08, own checks
   * - Scan-shift mode at 100 MHz
     - sign-off ``slack`` in mode shift
     - setup +732 ps, hold +3.4 ps
     - r08
   * - Clock tree from the ``clk`` pin with the SRAM clock pins on the register
       tree
     - no check of the tree's structure. ``make check-floorplan`` checks where
       the clock pins lie
     - clk at the middle of the south edge
     - r08
   * - Register clock arrivals at SS within 35 ps of each other, the aim of
       release 1.3
     - the final stage's clock report, and sign-off ``clocks``
       (``clock_skew``)
     - **Missed, open.** 39.4 ps (223.8 to 263.2 ps) in the final stage's
       report and 40.6 ps by sign-off, against 50.5 and 49.9 ps in release
       1.2 (r07). The three trials are in ``runs/r08_spare_cells.rst``
     - r08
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
     - r08
   * - Input stream, 500 ps
     - sign-off ``sdc`` and ``slack``
     - met with 196.7 ps left in, 182.1 ps out
     - r08
   * - Output stream, 450 ps
     - sign-off ``sdc`` and ``slack``
     - met with 168.1 ps left in, 176.5 ps out
     - r08
   * - Quotient-term port, 350 ps each way
     - sign-off ``sdc`` and ``slack``
     - met with 215.2 ps left in, 261.8 ps out
     - r08
   * - APB, 4 ns of 10 ns
     - sign-off ``sdc`` and ``slack``
     - met with 5,835 ps left in, 5,782 ps out
     - r08
   * - Starting utilization 46%
     - ``make check-floorplan`` (46.0 +- 0.1% from release 2.0)
     - Missed in releases 1.2 to 1.4: 44.43% at the floorplan on the frozen
       outline. Met in release 2.0: 46.000% at the floorplan and 45.997% as
       the check counts it, held to 46.0 within 0.1 point (last section)
     - r08, r10
   * - SLVT at most 28% of cells
     - ``make slvt-share``
     - 7.41% (5,271 of 71,132)
     - r08, own checks
   * - Static IR drop at most 3% per rail, each SRAM at 4 mW
     - sign-off ``ir`` and ``power``
     - VDD 1.10%, VSS 1.07%, with each SRAM at 4.04 mW (estimate)
     - r08
   * - Signals on M1 to M7, M8 and M9 for power
     - sign-off ``routing``, ``make check-floorplan``
     - 0 nets above M7, supply pins on M9
     - r08
   * - **Locked limits and sign-off bars**
     -
     -
     -
   * - Kind, kit and the locked file itself
     - sign-off ``lock`` and ``design``
     - pass
     - r08
   * - Clocks by mode, port budgets, drivers and loads
     - sign-off ``sdc`` and ``constrained``
     - holds at three corners, with 0 unconstrained endpoints
     - r08
   * - Longest set_max_delay 1.0 ns, every exception with a reason
     - sign-off ``exceptions``
     - 12 exceptions, longest 1.0 ns, none blanket
     - r08
   * - SRAM power of 1.2 mW added to each macro
     - sign-off ``power``
     - 4.04 mW a macro, 56.5 mW in all
     - r08
   * - Die area at most 48,650 um2 (the frozen outline)
     - sign-off ``placement`` measures it, ``goals`` judges it
     - 48,643.7 um2 measured, and the goal of at most 48,650 um2 met
     - r08
   * - Port registers within 50 ps of the mean clock arrival
     - sign-off ``clocks``
     - 23.5 ps
     - r08
   * - Clock slew at most 60 ps at TT
     - sign-off ``clocks``
     - 35.8 ps
     - r08
   * - Slew, capacitance and fanout
     - sign-off ``electrical``
     - 0 pins over
     - r08
   * - DRC: no class of error beyond a stock block's
     - sign-off ``drc``
     - 0 violations. The 52,548 markers in the 14 rules that stock blocks also
       break are not judged, and the deck ran on 107 of 532 windows
     - r08
   * - LVS
     - sign-off ``lvs``
     - 0 opens and 0 shorts. The kit has no LVS deck, so no device was
       extracted
     - r08
   * - Antennas
     - sign-off ``antenna``
     - not applicable: the kit has no antenna rules
     - r08
   * - Flat timing across levels
     - sign-off ``levels``
     - not applicable: the block has no hierarchy
     - r08
   * - **Floorplan**
     -
     -
     -
   * - The die keeps the frozen outline
     - ``make check-floorplan`` (the die against the frozen outline), and
       sign-off ``frozen`` (``outline``, the pin ECO against the final layout)
     - 270.108 by 180.090 um, as frozen, and 0 changes
     - r08, own checks
   * - L outline, 1.5:1 bounding box, northeast notch of 0.35 W by 0.4 H
     - ``make check-floorplan``
     - 1.500 and 0.350 W by 0.400 H, with a die of 270.108 by 180.090 um
     - r08
   * - Nothing placed or routed in the notch
     - ``make check-floorplan``
     - 0 found, every routing layer blocked
     - r08
   * - Term port on the notch's inner edges with its control pins at the inner
       corner, input stream on the west edge, output stream, APB and scan on
       the south edge, clocks and resets near its centre
     - ``make check-floorplan``
     - 710 signal pins on their sides, 0 wrong, and the control term pins 0.52
       to 1.47 um from the corner
     - r08
   * - Every pin where release 1.1 put it
     - ``make check-pin-positions`` (every pin shape of the built abstract
       against ``flow/pins.csv``, the table of release 1.1's abstract, run by
       ``make handoff``), and sign-off ``faults`` (``moved_pin``)
     - 712 of 712 pins equal, and the moved pin caught
     - r08, own checks
   * - Banks west of 0.65 W, macros N or FN with their pins toward the network,
       2 um halos
     - ``make check-floorplan``
     - banks end at x = 172.48 um, ten macros as planned, 0 cells in halos
     - r08
   * - **Spare cells**
     -
     -
     -
   * - Spare cells in the base layers, each group of 17 spares with its inputs
       on one tie cell
     - ``flow/spares.tcl`` (the mix and the tie scheme), ``check_spares`` at
       the end of every later stage, and sign-off ``power`` for the leakage
     - 84 groups, 1,512 cells, 210.7 um2 (0.52% of the L), 2.21 uW of
       leakage at TT
     - r08
   * - Every functional register within 25 um of a spare of each kind
     - ``make check-spares`` on the final layout (Manhattan, between the
       cells' lower-left corners), and sign-off ``faults``
       (``spares_out_of_reach``)
     - 21.2 um at the farthest (input strip), 20.6 um in the arm and 20.0 um
       in the network, and the fault caught
     - r08, own checks
   * - A fix through a spare can afford up to 50 um of new wire
     - ``make endpoint-slack`` on the final layout
     - 91.2% of 13,329 register data pins with 100 ps of setup slack or more
       at SS
     - r08, own checks
   * - Spares kept as placed through repair, the tree, routing and filling
     - ``check_spares`` at the end of each stage, and sign-off ``faults``
       (``lost_spare``)
     - all 1,512 in place after placement, the tree, routing, the final stage
       and the pin ECO, and the lost spare caught
     - r08
   * - The netlist with the spares in it passes the functional and
       structural checks
     - sign-off ``equiv``, ``rtl``, ``structure``, ``lvs`` and ``gatesim``,
       and ``make equiv``, ``make equiv-place`` and ``make equiv-final``
     - every check passes, and the three proofs are equivalent (exit 0)
     - r08, own checks
   * - Spare table in the hand-off views
     - sign-off ``rebuilt`` (``handoff/doha_lkp_spares.csv`` against the
       built table), and sign-off ``faults`` (``stale_spare_table``)
     - equal, and the stale table caught
     - r08
   * - **Sort network and merger paths**
     -
     -
     -
   * - Every path through the sort network and merger single-cycle, with no
       multicycle or false path
     - sign-off ``exceptions``, and the constraints, whose exceptions cover
       only the resets and the clock crossings
     - none on those units
     - r08
   * - The merger's one-cycle path (compare, run select, read address) closes
     - sign-off ``slack``
     - +87.4 ps at SS from a run head's lane 0 register to a run's last-chunk
       flag, and +88.2 ps to a read pointer. The worst setup path of the block
       is in the quotient unit, +67.9 ps
     - r08
   * - Network report: wire share of delay on the worst 200 paths
     - ``make network-report`` on the final layout
     - 0.9% (0.7 to 1.4% a path)
     - r08, own checks
   * - Network report: share of delay due to wires, with the wires' load on
       the drivers counted, on the same paths
     - ``make network-report`` on the final layout
     - 7.5% (6.0 to 9.4% a path)
     - r08, own checks
   * - **Resets**
     -
     -
     -
   * - Each reset alone in mid-traffic
     - ``test=reset_core`` (FILL cut by a core reset), ``test=reset_apb`` (FILL
       across an APB reset)
     - pass
     - r08
   * - An access in the first cycle after each reset ends
     - ``test=reset_core`` (STATUS read and START in the first APB cycle),
       ``test=reset_apb`` (START and an ID read in the first cycle)
     - pass
     - r08
   * - Minimum length of 50 ns, tested at that length, alone and together
     - ``test=reset_core``, ``test=reset_apb``, ``test=test_mode`` (every pulse
       50 ns)
     - pass
     - r08
   * - From a random start state
     - the bench, which starts every register and memory at random, sign-off
       ``gatesim`` from three seeds and from all ones, and ``make sim-xcheck``
       in four states
     - pass. The count of edges after release, 810 core and 78 APB with no
       control output unknown, is r07's
     - r08 and r07, own checks
   * - In each cycle of a transfer between clocks
     - ``test=reset_core`` sweeps a core reset and both resets across the start
       crossing (36 offsets 1.37 ns apart) and a core reset across the end of a
       pass (16 offsets), and ``test=reset_apb`` sweeps an APB reset across
       both (30 and 16 offsets)
     - pass
     - r08
   * - No port takes a transfer while the logic behind it is in reset, and no
       reset starts a pass
     - the reset runs (no transfer from the third edge, no pass without START),
       ``make sim-xcheck``
     - pass
     - r08
   * - **Hand-off and sign-off**
     -
     -
     -
   * - GDS, LEF, Liberty at SS and FF, scan-inserted netlist, spare table and
       run record
     - ``make handoff``
     - views written
     - r08
   * - The committed hand-off text views equal those of the rebuild
     - sign-off ``rebuilt`` (LEF, four Liberty views, both constraint files,
       the chain table and the spare table)
     - 9 of 9 equal
     - r08
   * - Each planted fault is caught
     - sign-off ``faults`` (a stale chain table, a widened outline, an
       inverted ``s_axis_tready``, an unreset ``m_axis_tvalid``, a turned
       macro, all cells SLVT, sort nets without parasitics, a cut scan link,
       release 1.0's notch pins in the abstract, term pins pushed into the
       notch by the pin ECO, a moved pin, a late ``apb_pslverr``, a gate held
       open, spares out of reach, a stale spare table and a lost spare)
     - 16 of 16 caught
     - r08
   * - The term pins reach the notch's edges, with nothing of the block
       between a pin and its edge and nothing in the notch
     - ``make check-notch-pins`` on the abstract (``make handoff`` runs it)
     - 67 of 67 reach their edges, and the last routing pitch of each is free
       of obstructions
     - r08, own checks
   * - The pin ECO is a metal-only change of the routed layout
     - sign-off ``frozen`` (ports, logic, netlist, placement, base layers,
       clock tree, outline, pin order, M1 to M9 and V1 to V8, against the
       final layout), and the ECO stage's byte comparison of its netlist with
       the final layout's
     - 25 of 25 items unchanged, 0 nets rerouted, and the netlist equal byte
       for byte
     - r08
   * - The term port's timing before and after the ECO, every mode and corner
     - ``make term-timing`` (SS, TT and FF, both modes, on the final layout
       and the pin ECO)
     - within 0.1 ps on every side. The worst functional figure is +22.8 ps
       (hold at FF from ``term_ready``)
     - r08, own checks
   * - A clean rebuild passes sign-off
     - ``make signoff``
     - SIGNOFF PASS, 31 checks passed, ``antenna`` and ``levels`` with
       nothing to judge. A first clean run, from commit ab259cb, passed 30
       checks and failed ``faults`` alone, because the patch of
       ``lost_spare`` could not take out a dont_touch cell; commit 7813c0d
       corrects that patch
     - r08, commit 7813c0d
   * - CI on every landing
     - ``.ci/run`` from a fresh clone with ``HOME`` empty (sign-off's lock,
       design, bench, coverage and mutants, release 1.3 rebuilt from its commit
       and held to its SHA-256, the ECO, the ECO netlist's proof, sign-off's
       ``frozen``, the release comparison, the floorplan and pin checks, the
       gate duty)
     - passed in 13 minutes 43 seconds (release 1.3's CI: 8 minutes 45
       seconds at commit 22946ab)
     - commit cc8de3a
   * - **Release 1.4: rejected accesses, in metal alone**
     -
     -
     -
   * - STATUS.REJECTED set by every access that ends with PSLVERR, cleared by
       an accepted START and by the APB reset, kept by a core reset; ID
       0x4C4B5002
     - ``test=apb`` (every PSLVERR case, REJECTED read after each, cleared by
       START and by the APB reset, kept by a write of 0 to START and by a core
       reset, a back-to-back STATUS read), the STATUS and ID checks of every
       run, sign-off ``bench`` and ``gatesim``, and
       ``tests/mutants/rejected.sh``
     - 12 of 12 runs pass on the RTL and 24 of 24 in sign-off on the ECO
       netlist; the new checks fail on release 1.3's RTL; 8 of 9 hand
       mutants caught, the ninth equivalent
     - r09
   * - Nothing else changes
     - ``make compare-release`` against release 1.3's RTL on every run
     - 12 runs, 660,976 cycles: streams, term port, scan, PREADY and PSLVERR
       equal; read data differ in STATUS bit 9 (360 reads) and the ID (10)
       alone
     - r09, own checks
   * - Release 1.3's layout as the start, as signed off
     - ``make base`` (``scripts/check_base.py`` against the SHA-256 in
       ``doc/releases.rst``), and sign-off ``faults`` (``changed_base``)
     - GDS, netlist and both SPEF equal byte for byte, and the changed hash
       caught
     - r09
   * - Metal alone: no cell added, removed, moved or resized
     - sign-off ``frozen`` (ports, placement, base layers, clock tree but the
       new sink, outline, pins, pin order, M6 to M9 and V5 to V8, against
       release 1.3's final DEF), and ``make eco-report``
     - 0 cells added, removed, resized or moved; 16 of 16 items unchanged but the listed sink; 26 nets rerouted (those whose pins changed); masks M2 to M5 and V1 to V4 differ
     - r09
   * - Spares taken by kind and place, the nearest to the nets joined
     - ``flow/func_eco.tcl`` (``reports/8_func_eco_spares.tsv``),
       ``check_spares``, and sign-off ``faults`` (``lost_spare`` in the ECO
       stage)
     - nine spares of three groups in the east region, all 1,512 in place,
       and the lost spare caught
     - r09
   * - The new flip-flop on the ``pclk`` tree and chain
     - sign-off ``clocks`` and ``frozen`` (``clock_tree``), ``make
       scan-shift`` on the ECO netlist with the regenerated chain table
     - clocked from ``clknet_leaf_4_pclk``; chain 15 of 298 flops flushed
       clean
     - r09, own checks
   * - The ECO netlist equal to the new RTL's synthesis
     - ``make equiv`` (RTL against synthesis) and ``make equiv-final`` (ECO
       netlist against synthesis, register by register), sign-off ``equiv``
       and ``rtl``
     - equivalent (exit 0), and the gate-to-gate proof seen failing on a
       moved ID gate input
     - r09, own checks
   * - Used spares in the spare table, reach of the spares left
     - ``make check-spares``, sign-off ``rebuilt``
     - 9 used and marked; 21.2 um at the farthest with every spare, 27.4 um
       to the nearest free AO22 in the east region
     - r09, own checks
   * - Mask layers that change
     - ``make eco-report`` (``scripts/mask_diff.py``, layer by layer)
     - M2, V1, V2, M3, V3, M4, V4 and M5
     - r09
   * - A clean rebuild of release 1.4 passes sign-off
     - ``make signoff`` from a fresh clone
     - SIGNOFF PASS, 31 checks passed, ``antenna`` and ``levels`` with nothing to judge, make exit 0
     - r09, commit 86aa9d0
   * - **Release 2.0: the outline derived from the netlist**
     -
     -
     -
   * - Outline from the scan-inserted netlist at 46% starting utilization,
       the L with a 1.5:1 bounding box and a notch of 0.35 W by 0.4 H
     - the floorplan's derivation, and ``make check-floorplan`` (the outline
       derived again from the floorplan's DEF, the die against the fixed
       outline, the ratio and the notch)
     - 265.626 by 177.120 um (1.4997:1), notch from (172.638, 106.380) um,
       0.350 W by 0.399 H; the derivation equals the fixed outline
     - r10, own checks
   * - Starting utilization 46.0% within 0.1 point, spares apart
     - ``make check-floorplan`` (counted from the floorplan's DEF), the
       floorplan's own stop outside 45.9 to 46.1%, and sign-off ``faults``
       (``wide_outline``)
     - 46.000% by the floorplan, 45.997% by the check; 0.55% of the L in
       spares; the wide outline caught
     - r10, own checks
   * - Die area at most 47,250 um2
     - sign-off ``placement`` measures it, ``goals`` judges it
     - 47,047.7 um2
     - r10
   * - Macros in the specification's arrangement, with their halos and
       channels
     - ``make check-floorplan`` (places, orientations, pin edges, clearances,
       halos)
     - ten macros as planned, 10.0 um or more at every pin edge, 3.98 um
       between rows, 0 cells in halos, banks end at x = 169.55 um
     - r10, own checks
   * - Every pin on its edge, in its order, on its layer and at its pitch as
       in release 1.4, moved with its edge; names and directions equal
     - ``make check-pin-positions`` (the built abstract against
       ``flow/pins.csv`` and against release 1.4's abstract moved by the
       rule), sign-off ``faults`` (``moved_pin``,
       ``moved_pin_against_release_1_4``)
     - 712 of 712 pins equal the table; 710 of 710 signal pins equal release
       1.4's moved, in 18 clusters; both moved pins caught
     - r10, own checks
   * - Term pins reach the notch's edges
     - ``make check-notch-pins``, the pin ECO stage, sign-off ``frozen`` (the
       pin ECO against the final layout) and ``faults``
       (``notch_pins_set_back``, ``pins_into_notch``)
     - 67 of 67; 25 of 25 items of ``frozen`` unchanged; both faults caught
     - r10, own checks
   * - Function equal to release 1.4's
     - ``make compare-release`` against release 1.4's RTL (commit 3a575ee),
       every output and the read data, no difference allowed
     - 12 runs, 660,976 cycles, 0 reads differ
     - r10, own checks
   * - Detailed routing from a global route without overflow
     - the route stage, which stops on overflow
     - 0 overflow, 16.31% of the tracks in use; the network's mean gcell use
       44.4% against release 1.3's 44.3%
     - r10
   * - Setup at SS with at least +55 ps in functional mode
     - sign-off ``slack``
     - +70.6 ps functional, +717.3 ps shift
     - r10
   * - Hold at FF with at least +5 ps in both modes
     - sign-off ``slack``; the flow's hold margin of 10 ps
     - +10.2 ps in both modes
     - r10
   * - Registers' clock arrival spread at SS, 35 ps aimed at
     - the flow's final report, sign-off ``clocks``
     - **Missed.** 35.5 ps in the flow, sign-off's skew 34.4 ps
     - r10
   * - Standard-cell power at most 16.7 mW, IR drop at most 3% per rail
     - sign-off ``power`` and ``ir``
     - 15.77 mW; VDD 1.08%, VSS 1.12%
     - r10
   * - Port-register skew and clock slew
     - sign-off ``clocks``
     - 18.7 ps, 33.9 ps
     - r10
   * - SLVT at most 28% of cells
     - ``make slvt-share``
     - 4.7%
     - r10, own checks
   * - Spares of every kind within 25 um of every register
     - ``make check-spares``
     - 86 groups, 1,548 cells, 21.5 um at the farthest
     - r10, own checks
   * - Scan of every functional flip-flop, chains flushed
     - ``make scan-shift`` on the final netlist
     - 16 chains, 13,341 scan flops, flushed clean
     - r10, own checks
   * - Final netlist equal to the RTL; bench on the netlist
     - ``make equiv equiv-place equiv-final``, sign-off ``equiv``, ``rtl``,
       ``gatesim``, ``make sim-gates`` and ``make sim-xcheck``
     - equivalent; 24 of 24 runs in sign-off, every run in four states, no
       unknown control output
     - r10, own checks
   * - Hand-off views regenerated and committed
     - ``make handoff``, sign-off ``rebuilt``
     - 9 of 9 equal
     - r10
   * - A clean rebuild of release 2.0 passes sign-off
     - ``make signoff`` from a fresh clone without tags
     - SIGNOFF PASS, 31 checks passed, ``antenna`` and ``levels`` with
       nothing to judge, make exit 0
     - r10, commit 2dd2f30
   * - CI in a clone without tags
     - ``.ci/run`` with ``HOME`` empty (function checks, flow through
       placement, ``equiv-place``, early sign-off, floorplan check and its
       selftest, ``compare-release`` against release 1.4, pin checks of the
       committed abstract, gate duty)
     - passed in 9 minutes 25 seconds
     - commit 2201187
   * - **Release 2.1: the 1.1 GHz speed grade**
     -
     -
     -
   * - Setup at SS at 909 ps in ``func`` (30 ps uncertainty, 5% OCV, 10% on
       the SRAMs' views), +20 ps aimed at; shift mode at 10 ns
     - sign-off ``slack`` with the locked period of 0.909 ns
     - +41.9 ps functional, +636.4 ps shift (release 2.0's layout at 909 ps:
       -20.4 ps, 406 endpoints failing)
     - r11
   * - The flow's setup margin at each stage
     - ``flow/place.tcl``, ``flow/cts.tcl``, ``flow/route.tcl``,
       ``flow/eco.tcl``
     - placement 0 ps (ideal clocks), after the tree and at global route 40
       ps, the routed ECO repairs only a miss; the flow's last figure +34.3
       ps
     - r11
   * - Hold at FF at least +5 ps in both modes, with the fewest hold cells
     - sign-off ``slack``; the flow's hold margin of 7 ps; ``make
       closure-report``
     - +8.6 ps in both modes; 9,583 hold cells (8,361 scan links, 458 port
       inputs, 764 functional), 60 on the worst 200 setup paths
     - r11
   * - Failing endpoints by unit and slack band at the start, and the worst
       path of each unit taken apart
     - ``make closure-report`` on release 2.0's layout with sign-off's
       parasitics at 909 ps
     - in the run record: 406 failing, worst -20.4 ps in the numerator
       multiplier, wires under 1% on every failing unit's worst path
     - r11's record
   * - Standard-cell power at most 18.4 mW on the workload at 909 ps; power
       by class, unit and threshold class; energy per cycle
     - sign-off ``power`` (workload run with ``+period_ns=0.909``),
       ``scripts/power_units.py``
     - 17.38 mW, 15.80 pJ a cycle (release 2.0 15.77 pJ); SLVT leakage
       0.080 mW of 0.145 mW
     - r11
   * - Static IR drop at most 3% per rail, each SRAM at about 4.3 mW
     - sign-off ``ir``
     - VDD 1.26%, VSS 1.49%
     - r11
   * - SLVT at most 28% of cells
     - ``make slvt-share``
     - 11.0%
     - r11, own checks
   * - Footprint and pins equal to release 2.0's
     - ``make check-pin-positions`` (the abstract against release 2.0's, read
       from commit b533f37, and against ``flow/pins.csv`` and release 1.4's
       pins moved), ``make check-notch-pins``, sign-off ``faults``
       (``moved_pin_against_release_2_0``)
     - macro lines and 712 of 712 pins equal; 67 of 67 term pins reach their
       edge; the moved pin caught
     - r11 (the release check on r11's abstract after the run, and in CI)
   * - Starting utilization 46.0% within 0.1 point for the netlist the
       floorplan takes
     - ``make check-floorplan``
     - 46.000% by the floorplan, 45.997% by the check (release 2.0's netlist,
       rebuilt equal)
     - r11, own checks
   * - Function equal to release 2.0's
     - ``make compare-release`` against release 2.0's RTL (commit b533f37),
       every output and the read data, no difference allowed
     - 12 runs, 660,976 cycles, 0 reads differ
     - r11, own checks
   * - Registers' clock arrival spread at SS, 35 ps aimed at
     - the flow's final report, ``make clock-spread``, sign-off ``clocks``
     - **Missed.** 48.0 ps in the flow, sign-off's skew 45.5 ps
     - r11
   * - Port-register skew and clock slew
     - sign-off ``clocks``
     - 19.0 ps, 33.9 ps
     - r11
   * - Spares of every kind within 25 um of every register
     - ``make check-spares``
     - 86 groups, 1,548 cells, 21.5 um at the farthest
     - r11, own checks
   * - Wire share on the worst 200 sort and merge paths, with the costliest
       net of each of the ten worst
     - ``make network-report``
     - 0.8% driver to load, 5.8% with the load; the ten worst share
       ``u_sort._04410_`` (38.8 um) and nets of 5.8 to 20.1 um
     - r11, own checks
   * - Scan of every functional flip-flop, chains flushed
     - ``make scan-shift`` on the final netlist
     - 16 chains, 13,341 scan flops, flushed clean
     - r11, own checks
   * - Final netlist equal to the RTL; bench on the netlist
     - ``make equiv equiv-place equiv-final``, sign-off ``equiv``, ``rtl``,
       ``gatesim``, ``make sim-gates`` and ``make sim-xcheck``
     - equivalent; 24 of 24 runs in sign-off
     - r11, own checks
   * - Hand-off views regenerated and committed
     - ``make handoff``, sign-off ``rebuilt``
     - 9 of 9 equal
     - r11
   * - A clean build of release 2.1 passes sign-off
     - ``make signoff`` from a fresh clone without tags
     - SIGNOFF PASS, 31 checks passed, ``antenna`` and ``levels`` with
       nothing to judge, make exit 0; again at commit 613f071, with ``make
       check-pin-positions`` in the run, the same figures and views
     - r11, commit 7adc7c9
   * - CI in a clone without tags
     - ``.ci/run`` with ``HOME`` empty (function checks, flow through
       placement, ``equiv-place``, early sign-off, floorplan check and its
       selftest, ``compare-release`` against release 2.0, pin checks of the
       committed abstract against release 2.0's and their selftest, gate
       duty)
     - passed in 18 minutes 37 seconds on three cores; in 11 minutes 28
       seconds; in 16 minutes 30 seconds on three cores
     - commits 7adc7c9, ada4962 and 613f071
   * - **Release 2.2: scan chains ordered by clock gate**
     -
     -
     -
   * - Hold cells on scan links at most 4,180, 1,000 aimed at; hold cells by
       class with area and power
     - ``make closure-report`` (classes and area), ``make scan-links`` (bar
       4,180), sign-off ``power`` (the cells' rows of its instance table)
     - 264 on scan links (release 2.1 8,361); 2,424 in all (914 port inputs,
       1,246 functional), 165.5 um2, 0.259 mW
     - r12, own checks
   * - The starting reading: links by shared clock gate, capture minus launch
       at FF of the links with a hold cell
     - ``make scan-links`` on release 2.1's layout
     - 7,511 of 9,683 links between gates with a cell, 20 of 3,247 within a
       gate; capture minus launch under 1 ps on average
     - r12's record
   * - Chains: 16, 15 on ``clk`` within one flop, none across a domain, every
       functional flip-flop on exactly one, spares off, ends on their pins;
       chain table regenerated
     - ``make scan-shift``, ``make check-floorplan``, sign-off ``rebuilt``
     - 16 flushed clean, 869 or 870 flops on ``clk``, 298 on ``pclk``; links
       42,235 um flop to flop (36,209)
     - r12, own checks
   * - Setup at SS at 909 ps in ``func``, +20 ps aimed at; shift mode at 10
       ns; hold at FF at least +5 ps in both modes
     - sign-off ``slack``
     - +33.9 ps, +630.1 ps; hold +8.0 ps (the flow's margin 7 ps, its last
       figure +7.9 ps)
     - r12
   * - Standard-cell power at most 18.4 mW on the workload at 909 ps
     - sign-off ``power``, ``scripts/power_units.py``
     - 17.01 mW (17.38), 15.46 pJ a cycle
     - r12
   * - Static IR drop at most 3% per rail, each SRAM at about 4.3 mW
     - sign-off ``ir``
     - VDD 1.26%, VSS 1.19%, each SRAM at 4.31 mW
     - r12
   * - SLVT at most 28% of cells
     - ``make slvt-share``
     - 11.7%
     - r12, own checks
   * - Footprint and pins equal to release 2.0's; starting utilization
     - ``make check-pin-positions``, ``make check-notch-pins``, ``make
       check-floorplan``
     - macro lines and 712 of 712 pins equal; 67 of 67 term pins; 46.000%
       (45.997% by the check)
     - r12, own checks
   * - Function equal to release 2.1's
     - ``make compare-release`` against release 2.1's RTL (commit a6be782)
     - 12 runs, 660,976 cycles, 0 reads differ
     - r12, own checks
   * - Registers' clock arrival spread at SS, 35 ps aimed at
     - the flow's final report, ``make clock-spread``, sign-off ``clocks``
     - **Missed.** 42.8 ps in the flow, sign-off's skew 42.2 ps
     - r12
   * - Port-register skew and clock slew
     - sign-off ``clocks``
     - 24.8 ps (24.5 ps in ``func``, limit 45.45 ps), 37.9 ps
     - r12
   * - Spares of every kind within 25 um of every register
     - ``make check-spares``
     - 85 groups, 1,530 cells, 21.6 um at the farthest
     - r12, own checks
   * - Global route without overflow; congestion map from the release's own
       first layout, compared with the final one
     - the route stage, ``make congestion-map``, ``make congestion-picture``
     - 0 overflow, 16.66%; 73 squares from attempt 1, the final map the same
       73
     - r12
   * - Wire share on the worst 200 sort and merge paths
     - ``make network-report``
     - 0.8% driver to load, 6.5% with the load
     - r12, own checks
   * - DRC, LVS, routing; equivalence of the synthesized, placed and final
       netlists; bench on the netlists
     - sign-off ``drc``, ``lvs``, ``routing``, ``equiv``, ``gatesim``;
       ``make equiv equiv-place equiv-final``, ``make sim-gates``, ``make
       sim-xcheck``
     - 0 violations, clean, only the 134 pin-end findings of the router;
       equivalent; 24 of 24 runs
     - r12, own checks
   * - Hand-off views regenerated and committed
     - ``make handoff``, sign-off ``rebuilt``
     - 9 of 9 equal
     - r12
   * - A clean build of release 2.2 passes sign-off
     - ``make signoff`` from a fresh clone without tags
     - SIGNOFF PASS, 31 checks passed, ``antenna`` and ``levels`` with
       nothing to judge, make exit 0; again at commit 8412971, the same
       figures and views
     - r12, commit 967baf0
   * - CI in a clone without tags
     - ``.ci/run`` with ``HOME`` empty (function checks, flow through
       placement, ``equiv-place``, early sign-off, floorplan check and its
       selftest, ``compare-release`` against release 2.1, pin checks of the
       committed abstract and their selftest, gate duty)
     - passed in 11 minutes 27 seconds
     - commit c5bc0d7
   * - **Release 2.3: four RTL mends**
     -
     -
     -
   * - Each SORT tile leaves sorted while the receiver holds TREADY low for any
       number of cycles
     - ``test=long_passes``: four-tile SORT passes with TREADY held low for
       3,000 cycles once three, four or five beats of tile 0, or four of tile
       1, are left
     - every tile right (release 2.2: 246 of tile 1's beats wrong with four
       left)
     - r14 (bench), and the bench on release 2.2's RTL
   * - No APB transfer completes while the APB reset acts; one that meets it
       completes after the release and takes effect
     - ``test=reset_apb``, ``test=test_mode`` (writes to PASS, BETA, GAMMA
       and CTRL over the reset), the bench's check at every ``pclk`` edge
     - each write ends after the release and reads back; a START over the
       reset is refused, a PASS written over it runs a pass (release 2.2:
       ended at the edge where the reset acts)
     - r14 (bench)
   * - ``term_last`` is 0 whenever ``term_valid`` is 0
     - the bench's check at every ``clk`` edge of every run; ``test=reset_core``
       (FILL cut with four to one terms left)
     - never violated (release 2.2: ``term_last`` 1 with ``term_valid`` 0,
       three terms left)
     - r14 (bench)
   * - BUILD keeps one row a cycle where its output tags meet
     - ``test=build_edge``: span of output tag 0 against a bound of eight
       cycles per eight rows, or the group's output beats; ``test=workload``:
       ``build_rows_per_cycle``
     - 2,041 cycles for two unused values between values taken three times
       (release 2.2: 2,126); 1.0007 rows a cycle (0.995); stretches of five
       and eight unused values reported (2,062 and 2,186 cycles)
     - r14
   * - Function equal to release 2.2's outside the mends
     - ``make compare-release`` against release 2.2's RTL (commit 7ed95a3),
       without the cases added for the mends
     - 12 runs, 661,297 cycles: four equal cycle by cycle, eight with their
       BUILD passes shorter equal in the order of beats, terms, grants and
       APB transfers; 2 ID reads differ (0x4C4B5003)
     - r14, own checks
   * - Setup at SS at 909 ps in ``func``, +20 ps aimed at; shift mode at 10
       ns; hold at FF at least +5 ps in both modes
     - sign-off ``slack``
     - +35.8 ps, +648.0 ps; hold +6.9 ps (the flow's margin 7 ps, its last
       figure +7.1 ps)
     - r14
   * - Hold cells by class
     - ``make closure-report``, ``make scan-links`` (bar 4,180)
     - 1,886 in all: 281 on scan links, 542 at port inputs, 1,063 on
       functional paths; 125.2 um2 (release 2.2: 2,424, 165.5 um2)
     - r14, own checks
   * - Standard-cell power at most 18.4 mW on the workload at 909 ps
     - sign-off ``power``, ``scripts/power_units.py``
     - 17.33 mW (17.01), 15.75 pJ a cycle
     - r14
   * - Static IR drop at most 3% per rail, each SRAM at about 4.3 mW
     - sign-off ``ir``
     - VDD 1.37%, VSS 1.31%
     - r14
   * - SLVT at most 28% of cells
     - ``make slvt-share``
     - 12.0%
     - r14, own checks
   * - Footprint and pins equal to release 2.0's; starting utilization of the
       fixed L within 45.9 to 46.1%
     - ``make check-pin-positions``, ``make check-notch-pins``, ``make
       check-floorplan``
     - macro lines and 712 of 712 pins equal; 67 of 67 term pins; 46.023%
       (46.020% by the check, which names the fixed outline)
     - r14, own checks
   * - Registers' clock arrival spread at SS, 35 ps aimed at
     - the flow's final report, sign-off ``clocks``
     - **Missed.** 40.4 ps in the flow, sign-off's skew 38.2 ps
     - r14
   * - Port-register skew and clock slew
     - sign-off ``clocks``
     - 19.4 ps (18.1 ps in ``func``, limit 45.45 ps), 32.2 ps
     - r14
   * - Spares of every kind within 25 um of every register
     - ``make check-spares``
     - 84 groups, 1,512 cells, 21.4 um at the farthest
     - r14, own checks
   * - Global route without overflow
     - the route stage
     - 0 overflow, 16.79%
     - r14
   * - Wire share on the worst 200 sort and merge paths
     - ``make network-report``
     - 1.1% driver to load, 7.4% with the load
     - r14, own checks
   * - DRC, LVS, routing; equivalence of the synthesized, placed and final
       netlists; bench on the netlists
     - sign-off ``drc``, ``lvs``, ``routing``, ``equiv``, ``gatesim``;
       ``make equiv equiv-place equiv-final``, ``make sim-gates``, ``make
       sim-xcheck``
     - 0 violations, clean, only the 134 pin-end findings of the router;
       equivalent; 24 of 24 runs
     - r14, own checks
   * - Hand-off views regenerated and committed
     - ``make handoff``, sign-off ``rebuilt``
     - 9 of 9 equal
     - r14
   * - A clean build of release 2.3 passes sign-off
     - ``make signoff`` from a fresh clone without tags
     - SIGNOFF PASS, 30 checks passed, ``lock`` compared apart (PASS),
       ``antenna`` and ``levels`` with nothing to judge, make exit 0; again at
       the release commit 2314663 with 31 passed, ``lock`` included, the same
       views and figures; r13 at commit 96d9a79 built the same views and
       failed only the floorplan check's derivation item, since mended
     - r14, commit 871edc9
   * - CI in a clone without tags
     - ``.ci/run`` with ``HOME`` empty (function checks, flow through
       placement, ``equiv-place``, early sign-off, floorplan check and its
       selftest, ``compare-release`` against release 2.2, pin checks of the
       committed abstract and their selftest, gate duty)
     - passed in 9 minutes 34 seconds
     - commit 0e0ee3b
   * - **Release 2.4: BUILD's output path**
     -
     -
     -
   * - With TREADY high, a BUILD row waits for the output port only where S'
       and the unused values bring it at least four beats in three cycles,
       and five within three cycles of an idle port
     - ``make output-waits`` (``test=build_edge`` in a bench build that
       counts, at every wait of the walk for the port, the beats taken in
       the last three cycles and those waiting); the faults
       ``output_waits_2_3`` (release 2.3's output port and stall),
       ``late_skid_retire`` and ``eager_build_stall`` (each half of the mend
       undone)
     - 9 waits checked, at least 5 beats each, 1 of them within three
       cycles of an idle port (seeds 1 to 12: 9 to 16 waits, 0 to 6 early,
       at least 5); release 2.3: 126 of 143 waits below the rule, at 3
       beats; each half of the mend undone: 5 below the rule, at 4 beats
     - r16, own checks
   * - Eight unused values between values taken nine times keep one row a
       cycle but for the lane-7 rule
     - ``test=build_edge``: span of output tag 0 against its bound, from T[0]
       to T[3]
     - 2,069 cycles from each start, the bound (release 2.3: 2,097 from T[1]
       and T[2])
     - r16 (bench), and the bench on release 2.3's RTL
   * - Waits where the table runs ahead of A' (not bounded by the interface)
     - ``test=build_edge``, spans reported
     - four unused values after each from the first row 2,082 (bound 2,041);
       eight after each 2,184 (2,068); four draws of random gaps over 4,096
       rows 4,092, 4,089, 4,098 and 4,089 (4,089)
     - r16 (bench)
   * - MERGE's start-up loss for the testbench's sender
     - ``test=merge_level`` with ``+seed=1`` to ``+seed=30000``
     - first pair 0 to 44 cycles over 1,023 with random runs, 28 to 92 with
       disjoint runs; at least 3.9791 and 3.9561 values a cycle over the
       level; measured, not a proven bound
     - sweep outside sign-off, on the release's RTL
   * - Function equal to release 2.3's
     - ``make compare-release`` against release 2.3's RTL (commit 2314663),
       without the cases added for release 2.4
     - 12 runs, 739,350 cycles: four equal cycle by cycle, eight with their
       BUILD passes changed equal in the order of beats, terms, grants and
       APB transfers; no read differs
     - r16, own checks
   * - Setup at SS at 909 ps in ``func``, +20 ps aimed at; shift mode at 10
       ns; hold at FF at least +5 ps in both modes
     - sign-off ``slack``
     - +57.9 ps, +676.5 ps; hold +7.2 ps (the flow's margin 7 ps, its last
       figure +7.6 ps)
     - r16
   * - Hold cells by class
     - ``make closure-report``, ``make scan-links`` (bar 4,180)
     - 2,127 in all: 279 on scan links (280 by ``make scan-links``), 688 at
       port inputs, 1,160 on functional paths; 143.8 um2 (release 2.3:
       1,886, 125.2 um2)
     - r16, own checks
   * - Standard-cell power at most 18.4 mW on the workload at 909 ps
     - sign-off ``power``, ``scripts/power_units.py``
     - 16.99 mW (17.33), 15.44 pJ a cycle
     - r16
   * - Static IR drop at most 3% per rail, each SRAM at about 4.3 mW
     - sign-off ``ir``
     - VDD 1.17%, VSS 1.08%
     - r16
   * - SLVT at most 28% of cells
     - ``make slvt-share``
     - 12.3%
     - r16, own checks
   * - Footprint and pins equal to release 2.0's; starting utilization of the
       fixed L within 45.9 to 46.1%
     - ``make check-pin-positions``, ``make check-notch-pins``, ``make
       check-floorplan``
     - macro lines and 712 of 712 pins equal; 67 of 67 term pins; 45.942%
       (45.939% by the check, which names the fixed outline)
     - r16, own checks
   * - Registers' clock arrival spread at SS, 35 ps aimed at
     - the flow's final report, sign-off ``clocks``
     - **Missed.** 40.6 ps in the flow, sign-off's skew 39.9 ps
     - r16
   * - Port-register skew and clock slew
     - sign-off ``clocks``
     - 20.9 ps in both modes (limit 45.45 ps in ``func``), 32.4 ps
     - r16
   * - Spares of every kind within 25 um of every register
     - ``make check-spares``
     - 84 groups, 1,512 cells, 21.4 um at the farthest
     - r16, own checks
   * - Global route without overflow
     - the route stage
     - 0 overflow, 16.20%
     - r16
   * - Wire share on the worst 200 sort and merge paths
     - ``make network-report``
     - 0.7% driver to load, 4.9% with the load
     - r16, own checks
   * - DRC, LVS, routing; equivalence of the synthesized, placed and final
       netlists; bench on the netlists
     - sign-off ``drc``, ``lvs``, ``routing``, ``equiv``, ``gatesim``;
       ``make equiv equiv-place equiv-final``, ``make sim-gates``, ``make
       sim-xcheck``
     - 0 violations, clean, only the 134 pin-end findings of the router;
       equivalent; 24 of 24 runs
     - r16, own checks
   * - Own checks seen failing
     - sign-off ``faults``
     - 21 of 21 planted faults caught (19 of 19 in r16)
     - r17
   * - Hand-off views regenerated and committed
     - ``make handoff``, sign-off ``rebuilt``
     - 9 of 9 equal
     - r16
   * - A clean build of release 2.4 passes sign-off
     - ``make signoff`` from a fresh clone without tags, beside the lock's
       folder
     - SIGNOFF PASS, 31 checks passed, ``lock`` among them, ``antenna`` and
       ``levels`` with nothing to judge, make exit 0; r16 at commit 7be31e1
       the same with the earlier output wait check
     - r17, commit 89d1713
   * - CI in a clone without tags
     - ``.ci/run`` with ``HOME`` empty (function checks, flow through
       placement, ``equiv-place``, early sign-off, floorplan check and its
       selftest, ``compare-release`` against release 2.3, pin checks of the
       committed abstract and their selftest, output waits, gate duty)
     - passed in 11 minutes 11 seconds (15 minutes 3 seconds at 7be31e1)
     - commit 89d1713
