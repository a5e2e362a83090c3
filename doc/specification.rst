doha_lkp specification
======================

doha_lkp builds the permuted columns of one PLONKish lookup argument and the
quotient terms that go with them. It sorts the input column A and the table
column T in tiles of 2,048 values, merges the sorted tiles with runs that stream
back from HBM, pairs each first occurrence in A' (sorted A) with its table row in
S', and fills the holes that repeats leave. For every row it then sends the
numerator (A + beta)(S + gamma) and the denominator (A' + beta)(S' + gamma) to
the batch-inversion block that abuts it. Values are canonical elements of the
field p = 2^31 - 2^27 + 1 (0x78000001) in 32 bits, compared as unsigned
integers.

The block is one flat ASAP7 hard macro, ``doha_lkp``, closed at 1.1 GHz (909
ps) at the slow corner (SS, 0.63 V, 100 C) from release 2.1 and at 1.0 GHz
before it, with hold also checked at the fast corner. It
holds about 64,000 standard cells, counted by unit under Size, and eight
``fakeram_256x64`` and two ``fakeram7_64x256`` macros. What is seen at the
pins, the register map and the reset behavior are given in the interface
document. This document gives the plan that the RTL, the constraints and the
layout follow.

Passes
------

The accelerator's sequencer runs the block one pass at a time over APB. A SORT
pass covers every tile of a column and a MERGE pass every pair of runs of one
merge level, so that tile k+1 loads while tile k is read out and no APB
turnaround falls between tiles.

.. list-table::
   :header-rows: 1

   * - Pass
     - Input
     - Work
     - Output
     - Rate
   * - SORT
     - the column's tiles, tag 0
     - the sort network makes runs of 8, then eight in-tile merge passes
       between the banks
     - sorted tiles, TLAST after each
     - 8 values a cycle
   * - MERGE
     - run 0 on tag 0 and run 1 on tag 1, pair after pair
     - merge of each pair through the prefetch SRAMs
     - merged runs, TLAST after each
     - 4 values a cycle
   * - BUILD
     - A' on tag 0, sorted T on tag 1
     - walk A' against T
     - S' with holes (tag 0), unused table values (tag 1)
     - 1 row a cycle
   * - FILL
     - rows (A, S, A', S' with holes) on tag 0, unused values on tag 1
     - the k-th hole takes the k-th unused value, then both products
     - final S' (tag 0) and the term port
     - 1 row a cycle

Column lengths are powers of two from 2^11 to 2^22, so every tile is full. A
hole is written as 0xFFFFFFFF, which no canonical value can equal.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Run merger
     - ``lkp_merge``
     - two-context 8-wide merge, run-head compare, bank and prefetch addressing
   * - Sort network
     - ``lkp_sort``
     - 8-lane bitonic sorter, 6 compare-exchange levels, pipelined
   * - Quotient terms
     - ``lkp_quotient``, ``lkp_mul_mod``, ``lkp_add_mod``
     - four modular adds, two pipelined field multipliers, the term port
   * - Build and fill
     - ``lkp_build``, ``lkp_fill``
     - walk, hole marking, unused values, hole fill
   * - Pass control
     - ``lkp_ctrl``
     - pass sequencing, counters, status, the core side of the start crossing
   * - Stream ports
     - ``lkp_stream_in``, ``lkp_stream_out``
     - port registers, skid buffers, tag routing, grants, input checks
   * - APB and crossings
     - ``lkp_apb_regs``, ``lkp_sync``, ``lkp_handshake``, ``lkp_reset_sync``
     - registers in the ``pclk`` domain and the crossings to the core
   * - SRAM interface
     - ``lkp_run_banks``, ``lkp_prefetch``
     - bank and prefetch port muxing, FIFO modes for BUILD and FILL
   * - Wrappers
     - ``lkp_sram_256x64``, ``lkp_sram_64x256``, ``lkp_clock_gate``
     - the only places that name a macro or a kit cell

The sorter lane count is the parameter ``LANES`` of ``lkp_sort`` and
``lkp_merge``. It is 8, the planned value, which gives the eight values a cycle
of the sort and in-tile merge passes. The first synthesis count and the choice
are recorded in the run records.

Size
----

The planned size is the synthesized netlist's, unit by unit. The requirements
estimated 50,000 cells in four groups, and the first plan split that estimate
by unit. The design needs more, mostly in the build unit, the ports, the SRAM
interface and the merger. No logic was added or left out to meet an estimate.
LANES = 4 would bring the block near 50,000 cells, but it would halve the sort
rate, which the locked goal holds at eight values a cycle, so LANES stays 8.

The figures below come from the synthesis of run r16 (release 2.4, a clean
build from an empty build folder), and are refreshed from each new
synthesis. The cells and Liberty area of each unit are read from the report of
cells by unit (``build/doha_lkp/synth/units.rpt``), summing the instances of a
row. The two SRAM-interface instances also hold the ten macros, whose Liberty
area (687.971 um2 for each ``fakeram_256x64``, 1,517.411 um2 for each
``fakeram7_64x256``) is taken out of that row. Area is before scan insertion
and placement.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Estimate
     - Cells
     - Area (um2)
   * - Sort network
     - ``u_sort``
     - 6,000
     - 4,904
     - 685.4
   * - Run merger
     - ``u_merge``
     - 10,000
     - 10,742
     - 1,648.7
   * - Quotient terms
     - ``u_quotient``
     - 20,000
     - 11,505
     - 1,750.5
   * - Build
     - ``u_build``
     - 5,000 with fill
     - 10,505
     - 1,627.6
   * - Fill
     - ``u_fill``
     - with build
     - 3,862
     - 648.4
   * - Control
     - ``u_ctrl``, the four ``u_reset_*`` and the top level
     - 3,000
     - 5,157
     - 477.1
   * - Stream ports
     - ``u_stream_in``, ``u_stream_out``
     - 3,500
     - 5,252
     - 901.5
   * - APB and crossings
     - ``u_apb_regs``
     - 1,500
     - 1,324
     - 206.1
   * - SRAM interface
     - ``u_run_banks``, ``u_prefetch``, macros apart
     - 1,000
     - 3,510
     - 506.6
   * - Total
     -
     - 50,000
     - 56,761
     - 8,451.8
   * - of which inverters right behind a flip-flop
     - all units
     -
     - 7,178
     -
   * - SRAM macros
     - in ``u_run_banks`` (8) and ``u_prefetch`` (2)
     - 10
     - 10
     - 8,538.6
   * - Final layout, with taps, buffers and the scan-enable tree (r16)
     -
     -
     - 67,448
     - 10,638.1

The total's area is the report's total less the macros. The last row is the
standard-cell count and area that sign-off measures on the final layout.

.. list-table::
   :header-rows: 1

   * - Group of the requirements
     - Units
     - Estimate
     - Cells
   * - Sort and merge network
     - sort network, run merger
     - 16,000
     - 15,646
   * - Quotient terms
     - quotient terms
     - 20,000
     - 11,505
   * - Build unit and control
     - build, fill, control
     - 8,000
     - 19,524
   * - Ports, APB and SRAM interface
     - stream ports, APB, SRAM interface
     - 6,000
     - 10,086

Two rules of the flow add cells to every unit, and no estimate counted them.
The kit's flip-flops have only an inverted output, and synthesis keeps every
register under its own name and polarity, for the register-by-register
equivalence check and the scan swap. Many register outputs therefore need an
inverter, which the row of inverters counts. Scan adds no cell at synthesis,
because each flip-flop is swapped one for one after the floorplan, but it makes
every register larger, so the floorplan counts flip-flops at scan-flop area.

The units differ from their estimates for these reasons.

- The sort network is below its estimate. It is the eight-lane bitonic sorter
  alone, 24 compare-exchange elements of 32 bits in six levels with a register
  after every second level. The compare-exchange levels of the merge loop are
  counted in the merger.
- The run merger is above its estimate. The H loop does not fit 1 ns, so it is
  cut into two stages and shared by two contexts. The second context brings its
  own two head chunks, run counters and read pointers, and the cut loop adds
  256-bit stage registers. The backward context of the last in-tile pass adds
  the complement and lane reversal, and the output queue holds two chunks.
- The quotient unit is below its estimate. Each of the two field multipliers is
  a carry-save array with a Barrett reduction, pipelined over six stages.
  Because p = 2^31 - 2^27 + 1, the reduction multiplies by a constant with ten
  set bits and drops its low columns, which costs far less than a general
  reduction. The four modular adds, two operand stages, a ten-entry output FIFO
  and the term port's skid buffer make up the rest.
- The build unit is far above the joint estimate for build and fill. The walk
  compares the current row with fifteen table values at once, so that it passes
  up to eight unused values a cycle and keeps one row a cycle (design review,
  R8). Around the window sit the A' shift register with both next chunks
  prepared, a two-chunk table buffer, the S' assembly register, and an
  eight-lane packer that compacts each retired chunk's unused values and
  appends them to those held for the next output beat.
- The fill unit takes two rows a beat into a three-row queue, and unused values
  a chunk at a time into a buffer and a lane shift register. It assembles the
  final S' eight rows a chunk and registers the operands for the quotient unit.
  These chunk-wide registers keep one row a cycle.
- Control is above its estimate because of the top level. Pass control
  sequences the passes and counts tiles, beats and the sort-rate figures. The
  top level holds the 256-bit choice of the output among the banks, the merger,
  build and fill, the tag routing of the input stream, and inverters that
  synthesis puts at unit borders behind flip-flop outputs. The reset
  synchronizers and clock gates add little.
- The stream ports are above their estimate. Both ports register all 256 bits
  at the pin. The input port adds a two-entry queue that both tags share, the
  check of all eight values of every beat against p, the framing checks and the
  grant counters of both tags. The output port adds a two-entry skid buffer
  behind its port register, which takes a word of each tag in one cycle when
  both entries are free, tag 0 first. An entry that the empty port register
  loads leaves the buffer at that edge, so the port holds three words after
  it has stood idle as at any other time. The build unit stops its walk for a
  waiting word of unused values only when the next one is packed, so BUILD's
  rows wait for the port only where S' and the unused values outrun it.
- The APB unit is near its estimate. It holds the registers, the start toggle
  and the status bundle, which is held on both sides of its request and
  acknowledge handshake.
- The SRAM interface is far above its estimate, which counted port muxing
  alone. Besides routing the address, data and write enables of ten macros
  between the load, the merger, the read-out and the FIFOs, it keeps the FIFO
  modes of BUILD and FILL (512 chunks over the two banks, 64 in each prefetch
  SRAM) with their pointers and counters, and the output registers behind the
  macros' read data.

The merger
----------

A merge keeps the eight largest values seen but not yet sent (H). Each step
takes the next chunk C of eight values from one run, sends the lower eight of H
and C, and keeps the upper eight. The run that supplies C is the one whose next
chunk has the smaller first value, with ties going to run 0. The lower half is
min(H[i], C[7-i]), which a feed-forward three-level bitonic stage sorts. The
upper half is max(H[i], C[7-i]) and must be sorted again before the next step,
so the loop through H is four compare-exchange levels. That is too long for
1 ns at the slow corner, and more so for 909 ps.

The loop is therefore cut into two pipeline stages, and two independent merge
contexts take alternate cycles. Each context steps every second cycle and moves
eight values, so the two contexts together move eight values a cycle. In-tile
passes give each context its own pairs of runs. The last in-tile pass has one
pair, so context 0 merges it from the front and context 1 from the back on
complemented values, read backwards with lanes reversed. Each writes exactly
1,024 values from its own end of the destination bank and then drops its H. A
MERGE pass merges one pair at a time, since each prefetch SRAM holds one run,
and uses context 0 alone, which gives four values a cycle.

The path that stays in one cycle runs from the registered first values of a
context's two head chunks through a 32-bit compare and the run select to the
read address of the four macros of the source bank, or of one prefetch SRAM.
Both candidate addresses are computed a cycle early, and read data is
registered next to the network before any logic. A context refills the head
chunk that it consumed with a read issued in the same cycle, and it fetches the
heads of its next pair in the read slots that an exhausted run leaves free. A
pair's last write (its H) shares a step with the next pair's first load into H,
so a context writes in every one of its slots and a pass takes 256 cycles plus
the pipeline depth. Every path through the sort network and the merger is
single-cycle, with no multicycle or false path.

Pass sequencing
^^^^^^^^^^^^^^^

A free-running phase bit orders every shared resource. Context 0 steps, and the
prefetch SRAMs are read, in cycles with phase 0. Context 1 steps, and the
prefetch SRAMs are written, in cycles with phase 1.

In SORT, tile t loads into bank t mod 2, passes k = 1 to 8 read bank
(t + k - 1) mod 2, and the tile ends in bank t mod 2, from which it is read out
at one chunk a cycle. Tile t + 1 may load once the last pass of tile t has
issued its last read of that bank. Eight bursts of tile t + 1 are granted as
soon as tile t has all its grants, and the other 24 when its bank is free, so a
sender with a 64-cycle round trip keeps the load writing a chunk every cycle.
Pass k + 1 starts as soon as both contexts of pass k have taken their last
step, and its first read of a bank that pass k writes waits for the last write
there. Each pass takes 265 cycles and the hand-over between tiles 9, so a tile
takes 2,385 cycles.

In the last pass each context takes 129 chunks (a load into H and 128 steps),
writes 128 chunks from its own end and drops its H, which is not final, because
values still unread may be smaller than some of it.

In MERGE, BUILD and FILL the block keeps at most 64 beats of each tag granted
and not yet buffered. That is enough for a 64-cycle round trip at a beat a
cycle, and keeps a sender that serves bursts in grant order from holding the
low-rate tag behind hundreds of beats of the other. The merger steps only when
its output queue can take the result.

The input port takes beats in arrival order through one two-entry queue that
both tags share, so a beat that comes without a grant and finds its tag's
buffer full holds back the beats behind it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Organization
     - Use
   * - bank 0 and bank 1, four macros each
     - ``fakeram_256x64`` (16.72 x 42.0 um)
     - word = 2 values; a bank is 4 macros at one address, one chunk of 8
       values a word, 256 chunks (one tile)
     - ping-pong run buffers in SORT; the FIFO of the high-rate tag in BUILD
       and FILL
   * - prefetch 0 and prefetch 1
     - ``fakeram7_64x256`` (33.25 x 46.8 um)
     - word = one chunk, 64 chunks
     - one run's heads each in MERGE; the FIFO of the low-rate tag in BUILD and
       FILL

Every macro is single-port and does one access a cycle. In-tile passes read one
bank and write the other. A prefetch SRAM alternates a write slot and a read
slot behind a two-beat staging register. Tile k ends in the bank it was loaded
into, and tile k+1 loads into the other bank while tile k is read out.

.. list-table::
   :header-rows: 1

   * - Pass
     - Bank 0 and bank 1
     - Prefetch 0
     - Prefetch 1
   * - SORT
     - load, eight merge passes, read-out
     - idle
     - idle
   * - MERGE
     - idle
     - run 0 heads
     - run 1 heads
   * - BUILD
     - T (tag 1), even beats in bank 0 and odd beats in bank 1
     - A' (tag 0)
     - idle
   * - FILL
     - rows (tag 0), even beats in bank 0 and odd beats in bank 1
     - unused values (tag 1)
     - idle

In MERGE each run's prefetch SRAM is read at most every second cycle, which
matches its write slots. Its 64 chunks cover a sender round trip of up to 100
cycles at that rate.

The macros have one Liberty view for all corners, so timing and power that rest
on them are estimates. The testbench and sign-off use the project's own
behavioral models of both macros, in which a write replaces the word and read
data changes only after an enabled read.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Domain
   * - ``clk``
     - 0.909 ns (1.1 GHz) from release 2.1, 1.0 ns before
     - 10 ns
     - everything but the APB registers
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB registers, asynchronous to ``clk``

Speed grade
^^^^^^^^^^^

Release 2.1 is the 1.1 GHz grade: ``clk`` at 909 ps in ``func``, with the
same 30 ps setup uncertainty, 5% OCV and 10% on the SRAMs' typical-only views.
The constraints' bounds of one core period (the resets and both directions of
the clock crossings) follow the period in both modes. The port budgets stay
the same delays (input stream 500 ps, output stream 450 ps, term port 350 ps
each way, APB 4 ns), so each takes a larger share of the shorter period, and
the scan pins keep the input stream's 500 ps in ``func``. Because every port
budget is a delay and the other bounds are the period or looser, no check is
tighter at 1.0 GHz than at 909 ps, so a layout that meets 909 ps also meets
1.0 GHz; a top that runs the block at 1.0 GHz takes release 2.1 as it is. ``pclk`` and
scan shift stay at 100 MHz. The grade aims at +20 ps of setup at SS as the
top's margin, keeps +5 ps of hold at FF in both modes, and bounds the
standard cells' power on the workload run at 909 ps to 18.4 mW, the 16.7 mW
budget at 1.0 GHz scaled by the clock.

The netlist stays the one that the outline is derived from (synthesized at
1.0 GHz from the synthesis constraints, SHA-256 under Floorplan), and the
speed is found in the layout: repair at the new period, hold repaired with
the kit's hold cells, and the hold margin set for the fewest of them (under
Power, clock tree and routing). A netlist synthesized against 909 ps
(56,053 cells and 16,986.4 um2, against 56,622 cells and 17,013.0 um2) would
fill the fixed outline to 45.932%, inside the band, but the derivation from it
gives a width of 265.248 um, not the fixed 265.626 um, which the floorplan
check refuses; the layout met the grade without it, so the netlist stays.

Each reset is synchronized in each clock domain that it acts on, for assertion
as well as release, by three flip-flops in ``lkp_reset_sync``. The handshake
outputs that the neighbors sample therefore change only at ``clk`` edges. The
core reset reaches ``clk`` for the core and ``pclk`` for STATUS.CORE_RESET, and
the APB reset reaches ``pclk`` for the registers and ``clk`` for the start
crossing.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - start toggle
     - APB to core
     - two-flop synchronizer; the setup registers are held while a pass can
       start and are captured on the synchronized toggle edge
   * - status, flags and counts
     - core to APB
     - one bundle through a request and acknowledge handshake, so BUSY and the
       counts always agree
   * - core reset state
     - core to APB
     - reset synchronizer in ``pclk``
   * - APB reset state
     - APB to core
     - reset synchronizer in ``clk``

The start toggle follows these rules, so that no reset alone, nor both together,
starts a pass. The APB reset clears the toggle. While either reset is seen in
the ``clk`` domain, the core's copy follows the synchronized toggle and starts
nothing. Once both resets are released the two agree, and only a START write
makes them differ again. A START written while the core is in reset, as the
APB side sees it, is refused with PSLVERR.

Each reset must be held low for at least 50 ns. That is five ``pclk`` cycles:
three for the synchronizer of the slower clock to assert, and two for the
cleared toggle to cross into the core before the APB reset's own ``clk``
synchronizer releases.

The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``test_mode`` = 1, ``scan_en`` = 1, both clocks at 10 ns). In test mode the
reset synchronizers are bypassed, and with ``scan_en`` high every clock gate is
open through its test enable. Registers take a synchronous reset from the synchronized reset, because
the kit's scan flip-flop (``SDFH``) has no asynchronous clear.

Scan and clock gating
^^^^^^^^^^^^^^^^^^^^^

There are 16 scan chains. Chains 0 to 14 hold the ``clk`` flip-flops and chain
15 the ``pclk`` flip-flops, so no chain crosses a domain. The reset
synchronizers stay off the chains, and no chain ends on a synchronizer's first
stage. The flip-flops are swapped for scan flip-flops after the floorplan and
stitched after a first global placement. ``scan_en`` is buffered as a tree.

From release 2.2 the chains are ordered by clock gate. A link between two
flip-flops under the same gate shares their clock path down to the gate, so
the derate of the clock paths costs it nothing, while a link between gates
loses the derate on both unshared branches and needs a hold cell at FF. Each
gate's flip-flops therefore stay together on one chain, or on two where a cut
falls among them. The groups are lined up west to east by their mean x and
cut into chains 0 to 14 of equal length (869 or 870 flip-flops). The ungated
``clk`` flip-flops form one group for each chain, by x. Each chain runs north
through the groups west of its middle and back south through the others, so
that both of its ends lie at the south edge near its pins, and within a group
the flip-flops are taken nearest first. Release 2.1 cut the flip-flops into
15 strips by x alone, and 9,683 of its 13,325 links ran between gates.

Clock gates (``ICGx2_ASAP7_75t_L``, through ``lkp_clock_gate``) sit at the
grain of the register enables, and each unit instantiates its own. The rules
are these.

- Registers that load together share a gate, whose enable is their load
  condition. The condition is the pass kinds in which the group works and,
  where the group loads only under an enable or a valid, that enable. The
  controller gives each unit the pass kinds as a registered one-hot
  (``pass_clock_enable``, one bit each for SORT, MERGE, BUILD and FILL, high
  while a pass of that kind is open).
- Every enable includes the synchronized core reset, so that the synchronous
  reset reaches every register. Only a group without a reset (the controller's
  pass setup) leaves it out.
- A group gets a gate of its own when it holds at least 16 flip-flops. A gate
  costs about the clock power of two idle flip-flops (2 uW against 1.1 uW at
  1 GHz in release 1.1's power table), so a group of 16 pays for its gate once
  it is closed for an eighth of the cycles. A smaller group keeps its hold
  multiplexer and sits behind a coarser gate of its unit, usually the unit's
  pass-kind gate.
- A group that spans the lanes gets one gate for each lane, so that each gate
  can be placed beside its registers.
- Each enable is a shallow function of flip-flops, because the gate takes its
  clock about 100 ps ahead of its registers. Where a load condition is deep,
  the group gates on a coarser registered condition and keeps its own enable.
- The output port registers keep their hold multiplexer, so that
  ``m_axis_tready`` and ``term_ready`` reach them through buffers only.
- The SRAMs' clocks are not gated, and neither are the synchronizers or the
  few registers that load in nearly every cycle.

``scan_en`` drives every gate's test enable. While the chains shift all gates
are open. In capture (``test_mode`` = 1, ``scan_en`` = 0) each gate follows its
enable, so capture exercises the enable logic and the test program must allow
for registers that keep their value behind a closed gate.

The testbench checks these rules at every clock edge. Its model of the clock
gate cell (``tb/gate_rules.sv``) names each gate by its path below the block
and takes the gate's row from a table of the pass kinds in which its unit
loads: the sort network in SORT, the merger in SORT and MERGE, the run banks in
SORT, BUILD and FILL, the prefetch SRAMs in MERGE, BUILD and FILL, the build
unit in BUILD, the fill and quotient units in FILL, and the stream ports in
every pass. The bench keeps a window for each pass kind from the pins alone. A
window opens as a START write begins, and it closes 16 cycles after
STATUS.BUSY reads 0 or when the core reset is asserted. A gate that is enabled
outside the core reset and the 8 cycles after it, while no window of its kinds
is open, fails the run, and so does a gate that stays closed once the
synchronized core reset has reached it. The controller's setup gate, which has
no reset, may open only as a pass opens. Its count gates may also open then,
because START clears the counts, and the SORT counts follow the kind that the
controller holds from one START to the next, which is SORT after a core reset.
A gate that has no row in the table fails every run, so you must give each new
gate a row. The check needs no internal signal, so it also runs on a flattened
design, and it is left out of the build on release 1.1's RTL, whose clock
gates differ.

Spare cells
^^^^^^^^^^^

The layout carries groups of spare cells in its base layers. A fix found at
integration, such as an inverted condition, one more register bit or a
changed reset value, can then be made by changing metal alone, without a new
placement. Every cell is LVT, the block's main flavor, and each group holds
the cells below. The kind is the name used in the instance names.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Fix it serves
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - one more register bit, or a changed reset value together with the
       gate logic
   * - ``gate``
     - ``ICGx2_ASAP7_75t_L``
     - 1
     - gating a new register group, with the cell of the design's own gates
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - a term added to or taken from a condition
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - a term added to or taken from a condition
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_L``
     - 1
     - an AND-OR condition in one stage
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_L``
     - 1
     - an OR-AND condition in one stage
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - an inversion under a condition, or a compare bit
   * - ``xnor2``
     - ``XNOR2x1_ASAP7_75t_L``
     - 1
     - an inversion under a condition, or a compare bit
   * - ``mux``
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - a 2:1 choice
   * - ``inv``
     - ``INVx1_ASAP7_75t_L``
     - 2
     - an inverted condition, or the select of the mux
   * - ``invx4``
     - ``INVx4_ASAP7_75t_L``
     - 1
     - an inverted signal with several loads
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - a repeater on a new connection
   * - ``bufx6``
     - ``BUFx6f_ASAP7_75t_L``
     - 1
     - driving a longer wire
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - holds every input of the group low

The library has no multiplexer cell, so the ``mux`` kind is an AO22 that
takes the select on one AND input and its complement, from one of the group's
inverters, on the other. A group takes 9.29 um of rows (2.51 um2) and is laid
out left to right in up to four rows of at most 5 um.

Reach
~~~~~

Every functional register has a group within 25 um (Manhattan distance), so
a spare of every kind lies within 25 um of it. ``make check-spares`` measures
this on the final layout, between the cells' lower-left corners, and fails if
a register lies farther away. The rule holds for the base layers, so the
check counts every spare, used or free. Once a fix has used spares, it also
reports the reach of the free ones, which is what the next fix has: a kind
that a fix used up nearby can then lie beyond 25 um, and the check names it.

The reach comes from the cost of new wire at SS. An x1 cell slows by about
5 ps for each fF of load. For example, the rise delay of ``INVx1_ASAP7_75t_L``
with a 40 ps input slew is 44.6 ps into 5.76 fF and 73.5 ps into 11.52 fF. A
micron of M3 or M4 adds 0.15 to 0.19 fF (the kit's wire values are 0.154 fF/um
and 36 ohm/um for M3, 0.189 fF/um and 20 ohm/um for M4). Each micron of new
wire behind an x1 driver therefore costs about 1 ps at SS, while the wire's
own RC stays small at this length (about 5 ps for 50 um of M4).

A fix that threads one spare into a path adds at most twice the reach of
wire. Those 50 um cost about 50 ps at SS behind an x1 cell (5.5% of the
909 ps period), or about 15 ps where the group's ``BUFx6f`` drives them. In the
final layout of run r16, at 909 ps, 87.3% of the 13,328 register data pins
have 100 ps of setup slack or more at SS (``make endpoint-slack`` on that
layout; 83.6% in run r14, 82.7% in run r12, 82.6% in run r11, 88.8% in run
r10 and 91.2% in run r08 at 1.0 GHz),
which such a fix can afford.

Placement
~~~~~~~~~

The spare stage (``flow/spares.tcl``, stage ``3_3_spares``) runs between the
timing-driven global placement and placement repair. It cuts the core into
tiles of 20 um from the core's lower-left corner. A tile gets a group if the
global placement put a functional register into it. Every tile of the guided
areas (the input strip and the numerator and denominator areas) gets one as
well, because legalizing spreads their registers beyond where the global
placement put them.

The group goes to the free place nearest the tile's middle, searched on a
1 um grid up to the reach away. A free place lies on the rows, steps over the
tap cells, and is clear of these areas:

- the macros and their 2 um halos,
- the blockages over the channels' mouths,
- the notch,
- the congested squares listed below.

A group stands wholly inside or wholly outside a guided area and joins the
guide of the area it stands in. A tile's corners lie 20 um from its middle,
which leaves 5 um of the reach for a group pushed off the middle. The stage
prints every tile for which it finds no room.

The number of groups in each region therefore follows from the reach and from
where the logic lies, not from a utilization figure. The regions follow the
floorplan. The lower band is the part below the top of bank 0's macros, and
the last column gives the largest distance in the final layout of run r16,
over the region's functional registers and every kind, from a register to the nearest spare of that kind.

.. list-table::
   :header-rows: 1

   * - Region
     - Area of the floorplan
     - Groups
     - Farthest register (um)
   * - ``strip``
     - the input strip's guided area, and the lower band west of bank 0
     - 4
     - 21.4
   * - ``bank0``
     - the lower band across bank 0, its channel included
     - 0
     - no register
   * - ``network``
     - the lower band between the banks, where the sort network and the
       merger lie
     - 17
     - 20.9
   * - ``bank1``
     - the lower band across bank 1, its channel included
     - 4
     - 14.2
   * - ``east``
     - the lower band east of bank 1, outside the numerator area
     - 13
     - 19.9
   * - ``numerator``
     - the numerator multiplier's guided area under the notch
     - 5
     - 16.4
   * - ``denominator``
     - the denominator multiplier's guided area at the east end of the arm
     - 4
     - 18.6
   * - ``arm``
     - the upper arm with the prefetch SRAMs and the build and fill units,
       outside the denominator area
     - 37
     - 20.1

Congested areas
~~~~~~~~~~~~~~~

No group is placed where the routing is already full. ``flow/congested.csv``
lists those places as squares of 5 um. It was generated from a global route
of release 2.2's first layout after the clock tree (attempt 1 of run r12),
by ``scripts/congestion_map.tcl``, which writes the use of every gcell, and
``scripts/congestion_map.py``, which keeps each square that holds four or
more gcells at 90% use or more. Gcells in the macros and the notch are not
counted.

Of the 98,631 gcells counted, 1,692 were at 90% or more, and they fill 73
squares (71 in release 2.1's map, 68 in both). These lie at the top of the
input strip, in the prefetch channel and its mouth, in the gap between bank
1's macro rows and along its south edge, and along the notch's west and south
edges. Release 2.2's final layout held the same 73 squares, release 2.3's
clock-tree layout holds 72 (1,590 gcells at 90% or more), 54 of them in the
committed map, and release 2.4's 59 (1,352 gcells), 57 of them in that map.
The channels between the bank columns keep room in that map, so spares may
stand there.

Ties and outputs
~~~~~~~~~~~~~~~~

Each group has one ``TIELOx1_ASAP7_75t_L``. Every input of every spare, the
clock pins included, is on the tie cell's net, and every output is left open.
The spares and their tie nets are marked ``dont_touch`` and placed FIRM, so
that repair, resizing, the clock tree, routing and filling leave them as they
are. Every later stage checks that each spare still has its cell and place and
that no spare was lost or added (``check_spares`` in ``flow/setup.tcl``), and
it stops otherwise.

The clock pins of the spare flip-flops and gates are tied low, so the spares
draw no clock power and are no sinks of the clock tree. A fix that uses a
spare flip-flop moves its ``CLK`` in metal onto the nearest leaf net of the
register tree (``clknet_leaf_*``), which lies within the reach. That adds one
pin and a short wire to the leaf, about 1 fF and a few ps, and sign-off
retimes the block. A new bit of a gated group takes the clock net behind that
group's gate instead, so that it loads with the group.

The spares stay off the scan chains, and the scan figures count the 13,340
functional flip-flops on the 16 chains only. A fix that uses a spare
flip-flop does one of two things.

- It threads the flip-flop into its neighbors' chain by re-connecting one scan
  link in metal. The flip-flop's ``SI`` takes the previous flip-flop's ``QN``,
  its ``QN`` drives the next ``SI``, and its ``SE`` moves onto the nearest net
  of the ``scan_en`` tree (``scan_enable_*``). The chain then holds one more
  flip-flop, and because every link inverts, its output's polarity flips. The
  chain table must therefore be regenerated.
- It leaves the flip-flop unscanned, with ``SI`` and ``SE`` on the tie net,
  and the fix's record states so.

A spare gate is connected the same way. Its ``CLK`` moves onto a leaf net, its
``SE`` onto the nearest net of the ``scan_en`` tree and its ``ENA`` onto the
new enable.

Names and table
~~~~~~~~~~~~~~~

Each spare is named ``spare_<region>_x<X>_y<Y>_<kind>_<n>``. X and Y are the
group's lower-left corner in whole um, written with three digits, and n counts
the cells of one kind in the group from 0. The tie cell is
``spare_<region>_x<X>_y<Y>_tie`` and its net
``spare_<region>_x<X>_y<Y>_tie_lo``. An ECO script can thus find a spare by
kind and place from its name.

``handoff/doha_lkp_spares.csv`` lists every spare and tie cell with its name,
cell, kind, region, lower-left corner (``x_um``, ``y_um``) and use. A spare
is used once one of its pins is on a net other than its group's tie net;
``used`` then reads ``yes`` and ``output_net`` names the net that it drives.
``scripts/spare_table.py`` generates it from the final layout, and sign-off's
``rebuilt`` check compares the committed table with the one just built.

Count, area and leakage
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Final layout, run r16
   * - groups
     - 84 (84 in release 2.3, 85 in release 2.2, 86 in releases 2.0 and 2.1)
   * - cells, tie cells included
     - 1,512
   * - area
     - 210.7 um2
   * - share of the L
     - 0.53%
   * - leakage, from sign-off's power table
     - 2.21 uW

The starting utilization of the floorplan counts the netlist without the
spares, whose area is stated apart here.

Ports
-----

Each input and output is registered at the port, with no logic between the pin
and the flip-flop, with two exceptions. ``m_axis_tready`` and ``term_ready``
drive the hold enable of their output registers through buffers only, because
an output register must know at each edge whether its word was taken. A skid
buffer behind each output register takes the registered ready. The handshake
outputs ``s_axis_tready``, ``m_axis_tvalid``, ``term_valid`` and ``term_last``
each pass one AND gate with the synchronized core reset, and ``apb_pready`` and
``apb_pslverr`` one with the synchronized APB reset, so that each reads 0 from
the cycle before its reset acts and no transfer completes at that edge.

.. list-table::
   :header-rows: 1

   * - Prefix
     - Side
     - Budget in ``func``
   * - ``s_axis_``
     - west
     - 500 ps in and out
   * - ``m_axis_``
     - south
     - 450 ps in and out
   * - ``term_``
     - notch inner edges
     - 350 ps in and out
   * - ``apb_``
     - south
     - 4 ns of 10 ns
   * - ``scan_``, ``test_mode``
     - south
     - 4 ns of 10 ns in ``shift``
   * - clocks and resets
     - south, near the centre
     - asynchronous resets

Every port budget counts from the mean clock arrival at the registers.

Floorplan
---------

The outline is an L. Its bounding box is W by H with W = 1.5 H, and the
northeast corner is notched by 0.35 W by 0.4 H, so the L covers 0.86 W H. The
batch-inversion block sits in the notch, which keeps the term port short. The
notch lies outside the placement and routing area, so nothing is placed or
routed there.

The core area of the L is set so that standard cells and macros fill 46% of it
at the start, counting the scan-inserted netlist. The layout scripts compute W
and H from the netlist's area and print the derivation. The L's core is the
box less a margin m of 1.08 um on every edge, less the notch, which at
W = 1.5 H is 1.29 H\ :sup:`2` - 5 m H + 4 m\ :sup:`2`. H is solved for the
wanted core area and taken to a whole number of 0.27 um rows, the notch's
inner corner to rows and 0.054 um sites, and W to the site nearest 1.5 H
(within 0.5%) that brings the core nearest the wanted area, because a row's
step in H alone moves the utilization by up to 0.07 points. The spare cells'
area is counted apart, and the spares are never sized to reach the figure.

Releases 1.0 to 1.4 keep the outline that release 1.0 froze with its netlist
at 45.98%, 270.108 by 180.090 um. Release 1.2's clock gates made the gated
registers' hold multiplexers redundant, and its netlist filled 44.43% of that
outline. Release 2.0 derives the outline again from the scan-inserted netlist
of release 1.4's RTL and fixes it with that netlist. The floorplan uses the
fixed outline, prints the derivation beside it, and stops where a netlist's
starting utilization leaves 45.9 to 46.1%. The floorplan check derives the
outline once more from the floorplan's own DEF and holds the starting
utilization to 46.0% within 0.1 point.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Releases 1.0 to 1.4
   * - netlist
     - release 1.4's RTL synthesized (SHA-256 ``cb29edad...a8f7a``,
       56,622 cells), flip-flops swapped for scan flip-flops at the floorplan
     - release 1.0's
   * - standard cells, at scan-flop area
     - 9,448.1 um2 (13,356 flip-flops)
     - 9,424.1 um2 in release 1.3
   * - macros
     - 8,730.1 um2
     - 8,730.1 um2
   * - core of the L wanted at 46%
     - 39,517.8 um2
     -
   * - H solved, on whole rows
     - 177.121 um, 177.120 um (656 rows)
     - 180.090 um (667 rows)
   * - W
     - 265.626 um (1.4997 H, 4,919 sites)
     - 270.108 um
   * - notch's inner corner
     - (172.638, 106.380) um, 0.350 W by 0.399 H
     - (175.554, 108.000) um
   * - core of the L
     - 39,518.0 um2
     - 40,859.6 um2
   * - starting utilization
     - 46.000% by the floorplan, 45.997% by the floorplan check (taps
       apart)
     - 44.43% (release 1.3)
   * - die, the bounding box
     - 47,047.7 um2
     - 48,643.7 um2

The netlist's full SHA-256 is
``cb29edadc1b6efd69b392feaa5783357285ce244d351a33cba8af808844a8f7a``. A later
netlist whose derivation differs keeps the fixed outline as long as its
starting utilization stays within 45.9 to 46.1%, and the floorplan prints
that the two differ. Release 2.4's netlist (SHA-256 ``5639ceeb...``, 56,771
cells) has 9,425.3 um2 of standard cells at scan-flop area, so it fills the
fixed L to 45.942%; its derivation would give 265.302 by 177.120 um.

Data enters from the west, is sorted and merged in the centre, and leaves by the
south edge or by the notch. From west to east the lower band (the full width,
0.6 H tall) holds the input-stream registers in a strip about 10 um wide, bank
0, the sort and merge network, bank 1, and the numerator multiplier under the
notch. Each bank is two columns of two macros, about 47 um wide with a channel
of about 10 um and 2 um halos. Both banks lie west of the notch's inner corner
at 0.65 W, and the network between them is 65.6 um wide in release 2.0
(68.5 um in releases 1.0 to 1.4). Every macro's pin edge faces the network or a channel that opens onto
it. The macros' pins are on one edge in M4, so macros are only flipped (N or
FN), never turned.

The upper arm holds the two prefetch SRAMs at its west end with their pins
facing east, then the build and fill units, then the denominator multiplier at
its east end. The numerator multiplier lies in the lower band under the notch,
with ``term_num`` on the notch's south-facing edge. The denominator multiplier
has ``term_den`` on the notch's west-facing edge, and ``term_valid``,
``term_ready`` and ``term_last`` lie at the inner corner. Operands reach both
multipliers through two register stages from the fill unit.

Macros get a 2 um halo and soft blockages over the channels' mouths.

Power, clock tree and routing
-----------------------------

Signals route on M1 to M7. M8 and M9 carry only power. The grid has the kit's
M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh whose M9 straps are the
block's supply pins. Each SRAM's M4 supply pins join the grid through a macro
grid. Static IR drop is at most 3% per rail at the workload's power, with each
SRAM counted at 4 mW at 1.0 GHz (sign-off adds 1.2 mW to its Liberty power,
which grows with the clock, so about 4.3 mW at 1.1 GHz). SLVT cells are at most 28% of cells. LVT is the main
flavor, so flip-flops and clock buffers are LVT.

The clock root is the ``clk`` pin on the south edge. The tree is built with
clock wires estimated on M5, and the SRAM clock pins are hung on the register
tree after it is built, not on a separate macro tree. The tree builder gets a
skew limit of 55 ps, above the 43 ps that it keeps back for legalizing and
routing, so that it balances the gated branches against the free ones. From
release 2.0 the tree is evened out once it stands, by a repair judged by skew
alone. Setup is repaired to 40 ps of margin after the tree and at global
route (at placement and in the routed ECO only a miss is repaired). Hold is
repaired at every step, to 7 ps from release 2.1 (10 ps in release 2.0, 5 ps
before), with the kit's hold cells HB1xp67 to HB4xp67, which are barred from
every other repair, so that sign-off keeps at least 5 ps at FF with the
fewest hold cells: sign-off's hold read 0.2 to 1.0 ps below the flow's last
figure on release 2.1's layouts.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Goal
   * - ``sort_values_per_cycle``
     - values written to the banks by the sort network and the in-tile merge
       passes, over the sum of each pass's cycles from its first bank write to
       its last
     - at least 8.0
   * - ``tile_sort_cycles``
     - mean cycles from the first accepted beat of one tile to that of the
       next, over at least four tiles of one SORT pass, with the sender's round
       trip at 64 cycles
     - at most 2,400
   * - ``build_rows_per_cycle``
     - rows emitted over the cycles from the first to the last row, with A
       drawn at random from a table as long as the column
     - at least 0.99
   * - ``fill_rows_per_cycle``
     - final rows over the cycles from the first to the last row
     - at least 0.99
   * - ``merge_values_per_cycle``
     - values written by a MERGE pass over the cycles from its first output
       beat to its last, with the sender's round trip at 64 cycles
     - 4.0, reported

Each in-tile pass writes a chunk every cycle from its first write to its last.
A pass still waits for the previous pass to drain, because a single-port bank
can't be read and written in one cycle, so a tile takes 2,304 cycles plus nine
pipeline drains. In SORT the block grants the next tile's first bursts before
its bank is free, so the sender's round trip does not add to the tile time.

An external MERGE pass sends one eight-value beat every two cycles from the
second pair of runs on, and each pair follows the last without a gap, so the
pass sustains 4.0 values a cycle. The first pair of a pass starts slower. Both
of its runs fill their prefetch FIFOs through the one input port, and a
prefetch SRAM takes one write every two cycles, so two beats of one run in a
row stall the port until the FIFOs hold 64 beats. The loss therefore depends
on the order in which the sender serves its bursts, and the figures below hold
for the testbench's sender alone. For each beat it picks a tag at random among
those with a grant ready or a burst under way, and its round trip is 64
cycles. The bench run ``merge_level`` merges a level of eight pairs of
2,048-value runs twice, once with random runs and once with run 0 of each
pair wholly below run 1, where the merger drains run 0 alone while it is
still filling. Over 30,000 sequences of the sender's picks (the run with
``+seed=1`` to ``+seed=30000``, each seed drawing its own runs as well), the
first pair took 0 to 44 cycles more than 1,023 with random runs (more than 10
in 7.8% of the sequences, more than 30 in 0.16%) and 28 to 92 more with
disjoint runs (more than 62 in 33%, more than 80 in 0.18%). The pass gave at
least 3.9791 values a cycle with random runs and 3.9561 with disjoint runs,
and 4.0 from the second pair on in every sequence. These are the largest
losses measured, not a proven bound: the largest grew from 36 and 82 cycles
over the first 1,000 sequences to 44 and 92 over 30,000, so rarer sequences
can lose a few cycles more. The run's own seed gives 10 and 62 cycles, 3.9956
and 3.9704 values a cycle. The start-up loss is a fixed cost of each pass,
which a longer level spreads thinner.

Register revisions
------------------

The register map is in the interface document. Two rules of it belong to the
plan, because they decide how a later fix is made.

STATUS.REJECTED (release 1.4) is one ``pclk`` flip-flop in ``lkp_apb_regs``.
It loads 1 from the same condition as the PSLVERR register, an access whose
decode finds an error, and 0 from the condition that flips the start toggle,
an accepted START; the APB reset clears it. Both conditions are already
decoded for PSLVERR and the start toggle, so the bit costs one flip-flop and a
few gates, and it reaches STATUS through the read-data register of bit 9 like
every other field. In release 1.4 it is a spare flip-flop of release 1.3's
layout, wired in metal; the run record lists the spare cells and nets used.

The ID register's VERSION field counts the changes that software can see, and
a release that changes a register, a field or an error case raises it by one.
Synthesis folds the ID, a constant, into the read multiplexer, so there is no
register to rewrite. In a metal-only fix each bit of VERSION that changes costs
one or two spare gates in front of that bit's read-data register: a bit that goes from
1 to 0 is ANDed with "no ID read" (the decoded offset 0 is a net of the read
decode), and a bit that goes from 0 to 1 is ORed with "an ID read". Release
1.4 moves VERSION from 0x01 to 0x02, bit 0 from 1 to 0 (a NAND2 and an
inverter) and bit 1 from 0 to 1 (an AO22). The next metal-only fix takes
VERSION to 0x03 by one more gate on bit 0, in the same way; a release with new base layers takes VERSION from
the RTL constant ``ID_VALUE`` and needs no gate.

Change history
--------------

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Reason
   * - 1.0
     - first signed-off release
     -
   * - 1.1
     - the term pins extended to the notch's edges, by a metal-only ECO on
       release 1.0's layout
     - a neighbour abutting the notch had to route into the block to reach the
       pins
   * - 1.2
     - clock gates at the grain of the register enables in place of the two
       pass-wide gates, with ``scan_en`` on the gates' test enables, after the
       RTL freeze; function, ports, outline and pins unchanged
     - a power review found the gating nominal: two gates for 13,348
       flip-flops, so that every register of a pass was clocked in every
       cycle of it, whether it loaded or not
   * - 1.3
     - spare cells in the base layers, within 25 um of every functional
       register, and the clock tree rebalanced (see run r08's record); RTL,
       interface, outline and pins unchanged
     - a fix found at integration, such as an inverted condition, one more
       register bit or a changed reset value, must be possible in metal
       alone
   * - 1.4
     - STATUS bit 9, REJECTED, set when an access ends with PSLVERR and
       cleared by an accepted START and by the APB reset, and VERSION 0x02 in
       the ID register (0x4C4B5002); made by a metal-only ECO on release 1.3's
       layout with its spare cells; streams, term port, the other registers
       and fields, PREADY's wait state and the gating unchanged
     - an APB2 master has no PSLVERR input and many bridges drop it, so a
       driver that wrote BETA while a pass ran, or START during a core reset,
       read no error, and the next pass ran with the old setup
   * - 2.0
     - the outline derived again at 46% starting utilization from the
       scan-inserted netlist of release 1.4's RTL and fixed with it: 265.626
       by 177.120 um with the notch from (172.638, 106.380) um, 47,047.7 um2
       in place of 48,643.7 um2; every pin moved to the new edges with its
       edge, order, layer and pitch kept; a new layout, with hold repaired to
       10 ps in the flow and the clock tree evened out after it is built;
       RTL, interface, registers (ID 0x4C4B5002) and function those of
       release 1.4
     - release 1.2's clock gates shrank the netlist, so the frozen outline
       was filled to 44.43% and each of the eight copies carried about
       1,600 um2 of spare outline
   * - 2.1
     - the 1.1 GHz speed grade: ``clk`` at 909 ps in ``func``, the
       one-core-period bounds at 909 ps in both modes, the port budgets the
       same delays; a new layout of release 2.0's netlist on release 2.0's
       footprint and pins, with hold repaired by the kit's hold cells to
       7 ps; RTL, interface, registers (ID 0x4C4B5002) and function those of
       release 2.0
     - the accelerator's next bin runs its core clock at 1.1 GHz; release
       2.0's layout timed at 909 ps missed setup by 20.4 ps at SS
   * - 2.2
     - scan chains ordered by clock gate (each gate's flip-flops together,
       the groups lined up west to east and cut into 15 equal chains, both
       ends of each chain at the south edge); a new layout of release 2.1's
       netlist on the same footprint, pins and constraints; RTL, interface,
       registers (ID 0x4C4B5002) and function those of release 2.1
     - 8,361 of release 2.1's 9,583 hold cells sat on scan links between two
       clock gates, whose flip-flops share only the tree's trunk
   * - 2.3
     - four RTL mends and VERSION 0x03 (ID 0x4C4B5003): the run banks and the
       merger report a read-out or pass as started in the cycle of its start,
       so pass control can't start a tile's first in-tile pass into the bank
       being read out; PREADY and PSLVERR gated by the APB reset;
       ``term_last`` gated by the core reset; the output skid buffer takes
       both tags' words in one cycle. A new layout of the new netlist on
       release 2.0's footprint, pins and power grid, with release 2.2's flow
       and constraints (the test-mode path from ``presetn`` to the APB
       outputs left out of the flow's functional timing)
     - a SORT output held with four beats of a tile left lost the next tile;
       an APB write that met the APB reset completed and was lost;
       ``term_last`` showed 1 without ``term_valid`` at a core reset; BUILD
       rows waited where S' and unused values met at the output port
   * - 2.4
     - the output skid buffer retires an entry at the edge where the empty
       port register loads it and serves tag 0 first; the build unit stops
       its walk for a waiting word of unused values only when the next one
       is packed. A new layout of the new netlist on release 2.0's footprint,
       pins and power grid, with release 2.3's flow and constraints
     - BUILD rows waited for the output port where it had room, after it had
       stood idle
