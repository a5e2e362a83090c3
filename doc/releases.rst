Releases
========

Release 2.4
-----------

Release 2.4 mends BUILD's output path in the RTL, so that rows no longer
wait for the output port where it has room. Registers, fields and error
cases are release 2.3's, so VERSION stays 0x03 (ID 0x4C4B5003). It is laid
out anew on release 2.0's footprint, pins, power grid and clock tree
settings, with release 2.3's flow and constraints. A top that holds release
2.3 takes every view anew; release 2.3 stays buildable from its commit
2314663.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

After the output port had stood idle, its skid buffer freed the entry that
the empty port register loaded only a cycle after the load, so the port
took two words in its first two cycles where it holds three. The skid
buffer also served the tag not served last first, and the build unit froze
its walk while any output word waited. With eight unused values between
values taken nine times, output tag 0 spanned 2,097 cycles against the 2,069
that the lane-7 rule allows, and random columns waited 9 to 17 cycles in
4,096 rows, each time after the port had stood idle.

- Output port (``lkp_stream_out``): an entry that the empty port register
  loads leaves the skid buffer at that edge, and tag 0 (S') goes first where
  both tags offer. Only BUILD uses tag 1, so only BUILD's interleaving of the
  two tags changes.
- Build unit (``lkp_build``): a waiting word of unused values stops the walk
  only when the packer has the next one; a waiting S' still stops it, since
  the next row shifts its register.

With TREADY high, a row now waits for the output port only where S' and the
unused values bring it at least four beats in three cycles, and five within
three cycles of an idle port (interface, BUILD). The nine-times column spans 2,069 cycles from each of T[0] to T[3].
The interface's BUILD paragraph no longer gives figures for waits where the
table runs ahead of A', which depend on where such a stretch begins and on
the sender; the rated workload keeps 1.0007 rows a cycle. The specification's
Throughput section gives MERGE's start-up loss over 30,000 sequences of the
bench's sender in place of one draw.

The netlist (SHA-256 ``5639ceeb...``, 56,771 cells) fills the fixed L to
45.942% at the floorplan (release 2.3: 46.023%). ``make compare-release``
compared every bench run with release 2.3 (commit 2314663) without the new
cases: reset_core, reset_apb, merge_disjoint and merge_level equal cycle by
cycle, the other eight, whose BUILD passes change their cycles, equal in the
order of every output tag's beats, the terms, the grants and the APB
transfers; 12 runs, 739,350 cycles, no read differs.

Checks
~~~~~~

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 89d1713
(made without tags, beside the lock's folder), with an empty build folder,
ended in SIGNOFF PASS with 31 checks passed, ``lock`` among them,
``antenna`` and ``levels`` having nothing to judge, ``faults`` 21 of 21, and
``record`` writing ``runs/signoff.csv`` anew (run r17,
``runs/r16_output_waits.rst``, 47 minutes, make exit 0). An earlier clean
run at commit 7be31e1 (r16), before the output wait check was made stricter,
built the same views and figures and also passed. Setup at SS is +57.9 ps in functional mode at 909 ps
and +676.5 ps in shift mode, hold at FF +7.2 ps in both, standard-cell power
16.99 mW at 909 ps, and the IR drop 1.17%. The views written by that run
equal those of the working build that the committed views come from, byte
for byte.

CI (``.ci/run``) runs the function checks, the flow through placement with
its equivalence proof and early sign-off, the floorplan check and its
selftest, the release comparison with release 2.3, the pin checks of the
committed abstract against release 2.0's, the output wait check and the gate
duty. In a clone of main made without tags, with ``HOME`` empty, it passed at
commit 89d1713 in 11 minutes 11 seconds (and at 7be31e1 in 15 minutes 3
seconds). The release is tagged
``release-2.4`` at the commit that records this.

Contents
~~~~~~~~

Every view but the abstract's size and pins is new. The large views stay in
the build folder; these are their sizes and SHA-256 in runs r16 and r17:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``doha_lkp.gds``
     - 141,177,366
     - ``9fd86998f52450ec06867d9056c2be25a7c9adad72bb44b7859f73187a10fdae``
   * - ``doha_lkp.v``
     - 12,451,096
     - ``308ceab56014133cdce3273f1364c7842f960001accfc21a4ef660a4b08bb560``
   * - ``doha_lkp_slow_max.spef``
     - 97,238,593
     - ``3cead62623dcca7979b4ef20a0a8ec868fd3fa658dc6d738a50d78cb62b0d7db``
   * - ``doha_lkp_fast_min.spef``
     - 97,238,593
     - ``3cead62623dcca7979b4ef20a0a8ec868fd3fa658dc6d738a50d78cb62b0d7db``

The text views in ``handoff/`` are the abstract (release 2.0's size, notch
and pins, with the new layout's obstructions), the four Liberty views, both
SDC files (release 2.3's), the chain table (chains 0 to 14 of 869 or 870
flops on ``clk``, the chains of 869 inverting, chain 15 of 298 on ``pclk``,
with new flops) and the spare table (84 groups, 1,512 cells, none used).
The integration notes' section "Taking release 2.4" lists what a top changes.

Open items
~~~~~~~~~~

- The registers' clock arrivals at SS spread over 40.6 ps in the flow's final
  report, against the 35 ps aimed at.
- MERGE's start-up loss is measured over 30,000 sequences of the bench's
  sender, not bounded (specification, Throughput).
- The fill unit's surviving mutant, the 134 router findings at the term pins'
  ends (by design) and release 1.2's standing items, as the README lists them.

Release 2.3
-----------

Release 2.3 mends four faults of release 2.2 in the RTL and raises VERSION to
0x03 (ID 0x4C4B5003). It is laid out anew on release 2.0's footprint, pins,
power grid and clock tree settings, with release 2.2's flow. A top that holds
release 2.2 takes every view anew; release 2.2 stays buildable from its
commit 7ed95a3.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- SORT (``lkp_run_banks``, ``lkp_merge``): with the last beat of a tile in the
  run banks' output register and a long output hold, pass control started
  tile t+2's first in-tile pass in the cycle after it started tile t+1's
  read-out, into the bank being read, and tile t+1 left as one repeated beat.
  The run banks now report the read-out, and the merger its pass, as started
  in the cycle of the start.
- APB (``lkp_apb_regs``): PREADY and PSLVERR are ANDed with the synchronized
  APB reset, so a transfer that meets the reset completes after the release
  and takes effect, where it completed with OKAY and was lost.
- Term port (``lkp_quotient``): ``term_last`` is ANDed with the synchronized
  core reset as ``term_valid`` is, so it is 0 whenever no term is offered.
- Output port (``lkp_stream_out``): the skid buffer takes both tags' words in
  one cycle where both entries are free, so BUILD's S' and unused values no
  longer cost a row when they meet. Each entry's clock gate now opens only on
  a write.
- ID: VERSION 0x03. The functional constraints leave the test-mode path from
  ``presetn`` to PREADY and PSLVERR out where the flow frees the test pins.
  The floorplan check follows the specification's rule for a later netlist on
  the fixed outline.

The netlist (SHA-256 ``a513cdc6...``, 57,539 cells) fills the fixed L to
46.023% at the floorplan (release 2.2: 46.000%). Each mend has its bench test,
which fails on release 2.2's RTL; the run record gives the failing lines.
BUILD keeps one row a cycle where release 2.2 waited: two unused values
between values taken three times span 2,041 cycles of output tag 0 (2,126),
and the workload's BUILD pass gives 1.0007 rows a cycle (0.995). ``make
compare-release`` compared every bench run with release 2.2 (commit 7ed95a3)
without the new cases: reset_core, reset_apb, merge_disjoint and merge_level
equal cycle by cycle, the other eight, whose BUILD passes now take fewer
cycles, equal in the order of every output tag's beats, the terms, the grants
and the APB transfers; 12 runs, 661,297 cycles, 2 ID reads differ as allowed.

Checks
~~~~~~

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 871edc9
(made without tags), with an empty build folder, ended in SIGNOFF PASS with
30 checks passed, ``lock`` (compared apart: PASS), ``antenna`` and ``levels``
having nothing to judge, and ``record`` writing ``runs/signoff.csv`` anew
(run r14, ``runs/r14_rtl_mends.rst``, 44 minutes, make exit 0). Setup at SS is +35.8 ps in functional mode at
909 ps and +648.0 ps in shift mode, hold at FF +6.9 ps in both, standard-cell
power 17.33 mW at 909 ps, and the IR drop 1.37%. The views written by that run
equal those of the working build that the committed views come from, byte
for byte. A second clean run, from a fresh clone of the release commit
2314663 made without tags beside the lock's folder, ended in SIGNOFF PASS
with 31 checks passed, ``lock`` among them, make exit 0, in 53 minutes 32
seconds; its hand-off manifest and ``runs/signoff.csv`` equal r14's. An
earlier clean run at commit 96d9a79 (r13) built the same layout
and views and failed only the floorplan check's derivation item, which the
release's commit mends.

CI (``.ci/run``) runs the function checks, the flow through placement with
its equivalence proof and early sign-off, the floorplan check and its
selftest, the release comparison with release 2.2, the pin checks of the
committed abstract against release 2.0's and the gate duty. In a clone of
main made without tags, with ``HOME`` empty, it passed at commit 0e0ee3b in 9
minutes 34 seconds. The release is tagged ``release-2.3`` at the commit that
records this.

Contents
~~~~~~~~

Every view but the abstract's size and pins is new. The large views stay in
the build folder; these are their sizes and SHA-256 in run r14:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``doha_lkp.gds``
     - 142,534,332
     - ``d54133a70d60015de67c5fd4b0867cb26edb846438376d1ccf51b14bff94dc46``
   * - ``doha_lkp.v``
     - 12,592,101
     - ``f2b0fa0265d28134086625c78ac28a37d7f8fbbd25887c34fe1dbc22c7a5c208``
   * - ``doha_lkp_slow_max.spef``
     - 100,895,445
     - ``4d50b77f580485d1d0842de93a0daaf44db82e6a835c7bb1a7c435d5211c7407``
   * - ``doha_lkp_fast_min.spef``
     - 100,895,445
     - ``4d50b77f580485d1d0842de93a0daaf44db82e6a835c7bb1a7c435d5211c7407``

The text views in ``handoff/`` are the abstract (release 2.0's size, notch
and pins, with the new layout's obstructions), the four Liberty views, both
SDC files (the functional one with the exception above), the chain table
(chains 0 to 14 of 869 or 870 flops on ``clk``, chain 15 of 298 on ``pclk``,
with new flops) and the spare table (84 groups, 1,512 cells, none used).
The integration notes' section "Taking release 2.3" lists what a top changes.

Open items
~~~~~~~~~~

- The registers' clock arrivals at SS spread over 40.4 ps in the flow's final
  report, against the 35 ps aimed at.
- BUILD rows wait where the table runs ahead of A' over a stretch (five or
  more unused values after each distinct value), as the interface document
  states with the bench's figures.
- The fill unit's surviving mutant, the 134 router findings at the term pins'
  ends (by design) and release 1.2's standing items, as the README lists them.

Release 2.2
-----------

Release 2.2 is release 2.1 with its scan chains ordered by clock gate:
release 2.1's RTL, function, registers, footprint, pins, power grid and
clock, laid out anew with each gate's flip-flops kept together on the chains.
A top that holds release 2.1 changes its test patterns and its timing views;
release 2.1 stays buildable from its commit a6be782.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

Release 2.1 held 9,583 hold cells, 8,361 of them on scan links. Its chains
were cut into strips by x, so three links in four ran between two clock
gates. Such a link shares only the tree's trunk, keeps the 5% derate's
pessimism on both branches, and took a hold cell at FF in 78% of cases,
against 0.6% for a link within one gate.

- Scan stitching (``flow/scan_stitch.tcl``): the flip-flops are grouped by the
  clock gate above them, the groups lined up west to east and cut into 15
  chains of equal length, and each chain runs north through its western
  groups and south through its eastern ones, so that both ends stay at the
  south edge. 320 of the 13,325 links now run between gates (9,683).
- The spare stage's congestion map comes from this release's first layout.
- Nothing else: RTL, interface, ID (0x4C4B5002), outline, pins, power grid,
  constraints, the tree's settings and the hold margin are release 2.1's.

The hold cells fell from 9,583 to 2,424: 264 on scan links (8,361), 914 at
port inputs (458) and 1,246 on functional paths (764), 165.5 um2 (579.9 um2).
The chains' links are 17% longer (42,235 um against 36,209 um, flop to flop).
Nothing visible to software changes, so the ID stays 0x4C4B5002. ``make
compare-release`` ran every bench run on release 2.1's RTL (commit a6be782)
and on this one and found every output equal cycle by cycle, the APB read data
included: 12 runs, 660,976 cycles, 0 reads differ. The RTL does not differ
from release 2.1's (``git diff a6be782 -- rtl`` is empty).

Checks
~~~~~~

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 967baf0
(made without tags), with an empty build folder, ended in SIGNOFF PASS:
31 checks passed, ``antenna`` and ``levels`` had nothing to judge, and
``record`` wrote ``runs/signoff.csv`` anew (run r12,
``runs/r12_scan_order.rst``, 60 minutes, make exit 0). Setup at SS is
+33.9 ps in functional mode at 909 ps and +630.1 ps in shift mode, hold at FF
+8.0 ps in both, standard-cell power 17.01 mW at 909 ps, and the IR drop
1.26% on VDD and 1.19% on VSS. The views written by that run equal those
of the working build that the committed views come from, byte for byte.
A second clean run, from a fresh clone of commit 8412971 (the release's code
with the closure report's hold-cell list) made without tags into an empty
build folder, ended in SIGNOFF PASS with 31 checks passed, make exit 0, in 59
minutes 23 seconds; its hand-off manifest and ``runs/signoff.csv`` equal
r12's.

CI (``.ci/run``) runs the function checks, the flow through placement with
its equivalence proof and early sign-off, the floorplan check, the release
comparison with release 2.1, the pin checks of the committed abstract against
release 2.0's and the gate duty. In a clone of main made without tags, with
``HOME`` empty, it passed at commit c5bc0d7 in 11 minutes 27 seconds. The
release is tagged ``release-2.2`` at the commit that records this.

Contents
~~~~~~~~

Every view but the abstract's size and pins and the two SDC files is new.
The large views stay in the build folder; these are their sizes and SHA-256
in run r12:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``doha_lkp.gds``
     - 143,442,094
     - ``68b4a38efb579ce193171fa97a1b706f7dd1684f87abfd374d62b5e600c5b275``
   * - ``doha_lkp.v``
     - 12,656,874
     - ``31e2699a001f03111cf73023d790964c882f456e54e3276568ce694ac3d8dc7a``
   * - ``doha_lkp_slow_max.spef``
     - 99,813,171
     - ``684b27fe26a698d4694b52b0d3945ca53a4743b2f6ec0bd2b9bcffc65c100b05``
   * - ``doha_lkp_fast_min.spef``
     - 99,813,171
     - ``684b27fe26a698d4694b52b0d3945ca53a4743b2f6ec0bd2b9bcffc65c100b05``

The text views in ``handoff/`` are the abstract (release 2.0's size, notch
and pins, with the new layout's obstructions), the four Liberty views of the
new layout, both SDC files (release 2.1's), the chain table (chains 0 to 14
of 869 or 870 flops on ``clk``, chain 15 of 298 on ``pclk``, each with new
flops in a new order) and the spare table (85 groups, 1,530 cells, none
used). ``doc/pins.rst`` is unchanged. The integration notes' section "Taking
release 2.2" lists what a top changes.

Release 2.1
-----------

Release 2.1 is the 1.1 GHz speed grade of release 2.0: release 2.0's RTL,
function, registers, footprint, pins and power grid, laid out anew and
closed with ``clk`` at 909 ps. A top that holds release 2.0 changes only its
timing views and its clock; release 2.0 stays buildable from its commit
b533f37 as the 1.0 GHz release.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

The accelerator's next bin runs its core clock at 1.1 GHz. Release 2.0's
layout timed at 909 ps missed setup by 20.4 ps at SS (406 endpoints, in the
numerator multiplier, the input stream, the sort network and the merger, all
made of cells, with under 1% of their delay in wires). The constraints hold
``clk`` at 909 ps and bound the crossings and resets to 909 ps in both modes;
the port budgets stay the same delays.

- Constraints: ``clk`` at 909 ps in ``func``; the one-core-period bounds at
  909 ps in both modes. Synthesis reads ``constraints/doha_lkp_synth.sdc``,
  release 2.0's functional constraints, and rebuilds release 2.0's netlist
  byte for byte, since the outline is derived from it.
- Layout: the same flow at the new period, whose repair sizes and swaps
  thresholds (SLVT 11.0% of cells, 4.7% in release 2.0); hold repaired with
  the kit's hold cells (HB1xp67 to HB4xp67) to a margin of 7 ps in place of
  BUFx2 and BUFx4 to 10 ps, which left 9,583 hold cells against 11,579; the
  spare stage's congestion map from this release's first layout.
- Nothing else: RTL, interface, ID (0x4C4B5002), outline, pins, power grid,
  guides and the tree's settings are release 2.0's.

Nothing visible to software changes, so the ID stays 0x4C4B5002. ``make
compare-release`` ran every bench run on release 2.0's RTL (commit b533f37)
and on this one and found every output equal cycle by cycle, the APB read data
included: 12 runs, 660,976 cycles, 0 reads differ. The RTL does not differ
from release 2.0's (``git diff b533f37 -- rtl`` is empty).

Checks
~~~~~~

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 7adc7c9
(made without tags), with an empty build folder, ended in SIGNOFF PASS:
31 checks passed, ``antenna`` and ``levels`` had nothing to judge, and
``record`` wrote ``runs/signoff.csv`` anew (run r11,
``runs/r11_speed_grade.rst``, 52 minutes, make exit 0). Setup at SS is
+41.9 ps in functional mode at 909 ps and +636.4 ps in shift mode, hold at FF
+8.6 ps in both, standard-cell power 17.38 mW at 909 ps, and the IR drop
1.26% on VDD and 1.49% on VSS. The views written by that run equal those of
the working build that the committed views come from, byte for byte. A
second clean run at commit 613f071, whose ``make signoff`` also runs ``make
check-pin-positions``, passed the same way in 49 minutes, with the same
figures and views.

CI (``.ci/run``) runs the function checks, the flow through placement with
its equivalence proof and early sign-off, the floorplan check, the release
comparison with release 2.0, the pin checks of the committed abstract against
release 2.0's and the gate duty. In a clone of main made without tags, with
``HOME`` empty, it passed at commit 7adc7c9 in 18 minutes 37 seconds on three
cores, at commit ada4962, which adds the record and the documents, in 11
minutes 28 seconds, and at commit 613f071 in 16 minutes 30 seconds on three
cores. The release is tagged ``release-2.1`` at the commit that records this.

Contents
~~~~~~~~

Every view but the abstract's size and pins is new. The large views stay in
the build folder; these are their sizes and SHA-256 in run r11:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``doha_lkp.gds``
     - 145,576,460
     - ``93c4fc080433a5ce8df048d8b7a9ef8d6da6a54e6f0458e4dc1a3fba9d71ac9d``
   * - ``doha_lkp.v``
     - 13,233,352
     - ``5dca1c0daef02c036caeebbbc6c689bd913dc45ac16ea56520897fce8788eb1d``
   * - ``doha_lkp_slow_max.spef``
     - 102,292,389
     - ``4f9574446582d4ab8229c1f068bde45e298ea623f0d0558b982a9a531a1f403f``
   * - ``doha_lkp_fast_min.spef``
     - 102,292,389
     - ``4f9574446582d4ab8229c1f068bde45e298ea623f0d0558b982a9a531a1f403f``

The text views in ``handoff/`` are the abstract (release 2.0's size, notch
and pins, with the new layout's obstructions), the four Liberty views of the
909 ps layout, both SDC files at 909 ps, the chain table (chains 0 to 14 of
869 or 870 flops on ``clk``, chain 15 of 298 on ``pclk``) and the spare table
(86 groups, 1,548 cells, none used). ``doc/pins.rst`` is unchanged. The
integration notes' section "Taking release 2.1" lists what a top changes.

Release 2.0
-----------

Release 2.0 is release 1.4's RTL, interface and function on a smaller L. The
outline, the notch and the pin positions change, so the block has new base
layers and a new footprint. A top takes it as a new block, not as a metal
revision.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

Release 1.0 froze the outline with its netlist at 45.98% starting
utilization. Release 1.2's clock gates made the gated registers' hold
multiplexers redundant, and the netlist lost 634 um2, so releases 1.2 to 1.4
filled the frozen outline to 44.43%, and each of the accelerator's eight
copies carried about 1,600 um2 of outline that held nothing. Release 2.0
derives the outline again from the scan-inserted netlist of release 1.4's RTL
at the specification's 46%, by the rule of the specification's floorplan
section, and fixes it with that netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 2.0
   * - bounding box
     - 270.108 x 180.090 um
     - 265.626 x 177.120 um
   * - notch's inner corner
     - (175.554, 108.000) um
     - (172.638, 106.380) um
   * - notch
     - 94.554 x 72.090 um
     - 92.988 x 70.740 um
   * - die area
     - 48,643.7 um2
     - 47,047.7 um2
   * - core of the L
     - 40,859.6 um2
     - 39,518.0 um2
   * - starting utilization
     - 44.43%
     - 46.000% (45.997% by the floorplan check)

Each copy saves 1,596.0 um2 of die, and the eight copies 12,768 um2.

The floorplan keeps the specification's arrangement and its halos and
channels: the input strip, bank 0, the network, bank 1 and the numerator
multiplier in the lower band, the prefetch SRAMs, the build and fill units and
the denominator multiplier in the upper arm. The network between the banks
narrows from 68.5 to 65.6 um. Every pin keeps its edge, order, layer and
pitch. The floorplan moves each group of pins along its edge, on the die's
edges to the same fraction of the new edge and on the notch's edges at the
same distance from the inner corner (to within the snap), by a multiple of 0.192 um so that it
stays on its tracks (``scripts/pin_derive.py``, from release 1.4's table in
``flow/pins_1_4.csv``).

The layout is built anew from the netlist. The flow repairs hold to 10 ps in
place of 5 ps, because sign-off's hold at FF read 2.8 ps below the flow's in
release 1.4, and the clock tree is evened out by a hook once it stands. Release
1.4's rebuild of release 1.3 and its metal-only ECO stage leave the build; they
stay buildable at release 1.4's commit 3a575ee.

Nothing visible to software changes, so the ID stays 0x4C4B5002. ``make
compare-release`` ran every bench run on release 1.4's RTL (commit 3a575ee)
and on this one and found every output equal cycle by cycle, the APB read data
included: 12 runs, 660,976 cycles, 0 reads differ.

Checks
~~~~~~

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 2dd2f30
(made without tags), with an empty build folder, ended in SIGNOFF PASS:
31 checks passed, ``antenna`` and ``levels`` had nothing to judge, and
``record`` wrote ``runs/signoff.csv`` anew (run r10,
``runs/r10_derived_outline.rst``, 48 minutes, make exit 0). Setup at SS
is +70.6 ps in functional mode and +717.3 ps in shift mode, hold
at FF +10.2 ps in both, standard-cell power 15.77 mW and the IR
drop 1.12%. The views written by that run equal those of the working build
that the committed views come from, byte for byte.

CI (``.ci/run``) runs the function checks, the flow through placement with
its equivalence proof and early sign-off, the floorplan check, the release
comparison with release 1.4, the pin checks of the committed abstract and the
gate duty. In a clone of main made without tags, with ``HOME`` empty, it
passed at commit 2201187 in 9 minutes 25 seconds. The release is tagged
``release-2.0`` at the commit that records this.

Contents
~~~~~~~~

Every view is new. The large views stay in the build folder; these are their
sizes and SHA-256 in run r10:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``doha_lkp.gds``
     - 144,953,800
     - ``72d6ec18f08c602b45ba999ebeb0e35d9358c3c5000b480d6f9ec1d9afcbb655``
   * - ``doha_lkp.v``
     - 13,267,436
     - ``ef3d1f4a314df0246da1eb29022cb92b2657519c546233d5784ddbb39b947f4d``
   * - ``doha_lkp_slow_max.spef``
     - 100,345,002
     - ``f57f4ce88e21bad89a333576a9026338f4dcb15586139ff6f3a99fb8fa21d54f``
   * - ``doha_lkp_fast_min.spef``
     - 100,345,002
     - ``f57f4ce88e21bad89a333576a9026338f4dcb15586139ff6f3a99fb8fa21d54f``

The text views in ``handoff/`` are the abstract with the new size, notch and
pins, the four Liberty views, both SDC files, the chain table (chains 0 to 14
of 869 or 870 flops on ``clk``, chain 15 of 298 on ``pclk``) and the spare
table (86 groups, 1,548 cells, none used). ``doc/pins.rst`` gives every pin's
new place. The integration notes' section "Taking release 2.0" lists what a
top changes.

Release 1.4
-----------

Release 1.4 adds STATUS.REJECTED and raises the ID's VERSION to 0x02, made in
metal alone on release 1.3's layout. Base layers, outline, pins, constraints,
the streams, the term port and every other register and field are release
1.3's.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

An APB2 master has no PSLVERR input, and many bridges drop it, so a driver
behind one saw no error when it wrote BETA while a pass ran or START during a
core reset, and the next pass ran with the old setup. STATUS bit 9, REJECTED,
is now set by every access that ends with PSLVERR, and an accepted START or the
APB reset clears it; a core reset keeps it, since a START refused during a
core reset is one of the accesses it reports. The ID reads 0x4C4B5002 in
place of 0x4C4B5001, so that software can tell whether the bit exists. The
interface document's section "Rejected accesses" and both change histories
give the details.

The RTL change is one register and one field in ``rtl/lkp_apb_regs.sv``. Its
synthesis is the reference of the equivalence proofs and is not laid out. The
ECO stage ``flow/func_eco.tcl`` makes the change on release 1.3's final layout,
which ``make base`` rebuilds from its commit 0eb2f58 (tag ``release-1.3``)
and holds to the
SHA-256 below, from nine spare cells of the east region: the spare
flip-flop that holds REJECTED, on the ``pclk`` tree's nearest leaf net and in
``pclk``'s scan chain, and eight gates (NOR2, AO22, NOR2, INV, OAI21, NAND2,
INV and AO22) for its next state, STATUS bit 9 and ID bits 0 and 1. No cell
was added, removed, moved or resized. The nets whose pins changed were routed
again, and no other net changed. Run r09 (``runs/r09_func_eco.rst``) gives
each spare, connection and net.

Checks
~~~~~~

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 86aa9d0,
with an empty build folder, ended in SIGNOFF PASS: 31 checks passed,
``antenna`` and ``levels`` had nothing to judge, and ``record`` wrote
``runs/signoff.csv`` anew (run r09, ``runs/r09_func_eco.rst``, 49 minutes,
make exit 0). Among the checks of r09:

- ``make base`` found release 1.3's rebuilt GDS, netlist and both SPEF equal
  to the SHA-256 of its release notes, byte for byte (no file holds a date);
- ``frozen``, against release 1.3's final DEF, found no cell added, removed,
  resized or moved, ports, placement, base layers, outline, pins and pin
  order unchanged, M6 to M9 and V5 to V8 unchanged, and the clock tree
  changed only by its one listed sink; 26 nets rerouted, those whose pins
  changed;
- ``equiv`` and ``rtl`` passed on the ECO netlist, ``make equiv`` proved the
  new RTL's synthesis equal to the RTL, and ``make equiv-final`` proved the
  ECO netlist equal to that synthesis, register by register;
- ``bench`` and ``gatesim`` passed with the new checks of REJECTED and the ID,
  which fail on release 1.3's RTL; ``make compare-release`` found every
  stream, term and scan output, PREADY and PSLVERR equal to release 1.3's on
  all twelve runs (660,976 cycles), the read data differing in STATUS bit 9
  (360 reads) and the ID (10 reads) alone;
- ``make scan-shift`` flushed every chain of the ECO netlist clean with the
  regenerated chain table, chain 15 now of 298 flops;
- ``slack`` found setup at SS +67.9 ps and hold at FF +3.4 ps, release 1.3's
  figures on the same paths; ``drc``, ``lvs`` and ``routing`` passed;
- ``rebuilt`` found the committed views equal to the built ones, and
  ``faults`` saw each of the 17 planted faults caught, among them
  ``changed_base`` (a rebuilt hash changed) and ``lost_spare`` (a spare taken
  out in the ECO stage).

CI (``.ci/run`` from a fresh clone with ``HOME`` empty) now rebuilds release
1.3, makes the ECO, proves the ECO netlist and runs sign-off's ``frozen``
check and the release comparison. It passed at commit cc8de3a in a clone that
held the tags; the project's CI at 2cbbd35, whose clone of main held none,
stopped at the export of release 1.3, which the build then named by its tag.
From commit 4082c32 the build names release 1.3 by its commit's full hash
(no change to layout or design), and CI in a clone without tags passed there
in about 13 minutes. The release is tagged ``release-1.4`` at the commit that
records this.

Contents
~~~~~~~~

The views of release 1.3, written again from the ECO layout by ``make
handoff``. The constraint files and the abstract's size, pins and notch are
unchanged; the abstract's obstructions on M3, M4 and M5, the four Liberty
views, the chain table (chain 15 holds 298 flops) and the spare table (the
nine used spares marked) changed. The large views stay in the build folder;
these are their sizes and SHA-256 in run r09:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``doha_lkp.gds``
     - 146,915,254
     - ``610ac82807ed27eb66da61599dad301366eda134158a87a997e7cf4ab04f781c``
   * - ``doha_lkp.v``
     - 12,869,157
     - ``33f4c8d8333992d4f52bc3ad5e3c0c84692391eafe97a798a07855daa8bd48ee``
   * - ``doha_lkp_slow_max.spef``
     - 100,869,369
     - ``5be8438405e6023cff8b380a0a48c22e0203d8c4c680bd904e59cdbd883ed6fd``
   * - ``doha_lkp_fast_min.spef``
     - 100,869,369
     - ``5be8438405e6023cff8b380a0a48c22e0203d8c4c680bd904e59cdbd883ed6fd``

Masks that change
~~~~~~~~~~~~~~~~~

Comparing release 1.3's GDS with this one layer by layer (``make
eco-report``), eight layers differ, all in the APB registers' corner between
x = 175 and 194 um and y = 8 and 32 um:

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS layer
     - XOR area (um2)
   * - M2
     - 20/0
     - 0.7605
   * - V1
     - 21/0
     - 0.0324
   * - V2
     - 25/0
     - 0.0431
   * - M3
     - 30/0
     - 2.4969
   * - V3
     - 35/0
     - 0.0294
   * - M4
     - 40/0
     - 2.2644
   * - V4
     - 45/0
     - 0.0023
   * - M5
     - 50/0
     - 0.0391

Every base layer (well, fin, gate, active, implants, LIG, LISD, V0), M1 (six
new shapes inside existing metal), V5 to V8 and M6 to M9 are unchanged, so a
metal-only revision needs the eight masks above.

Main figures
~~~~~~~~~~~~

From run r09, against release 1.3's run r08:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup slack at SS, functional and shift (ps)
     - +67.9, +732
     - +67.9, +731.5
   * - hold slack at FF (ps)
     - +3.4
     - +3.4
   * - standard-cell power on the workload, TT (mW)
     - 16.04
     - 16.04
   * - clock latency, skew, port skew, slew at TT (ps)
     - 244.3, 40.6, 23.5, 35.8
     - 244.3, 40.6, 23.5, 35.8
   * - static IR drop, worst rail
     - 1.10%
     - 1.10%
   * - spares used, free
     - 0, 1,512
     - 9, 1,503
   * - scan flops on chains
     - 13,340
     - 13,341
   * - mutants caught (sign-off)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Open items
~~~~~~~~~~

- The abstract's obstructions changed on M3 to M5 inside the outline, so a
  top takes the new LEF although its size and pins are release 1.3's.
- After this fix the nearest free AO22 lies 27.4 um from one register of the
  east region, beyond the 25 um reach that the base layers meet with every
  spare counted.
- Release 1.3's open items stand: the spread of register arrivals at SS
  (39.4 ps against the aim of 35 ps, release 1.3's layout unchanged), the
  starting utilization (44.43% against 46%, in ``signoff/pending``), the
  fill unit's surviving mutant, and release 1.2's items.

Release 1.3
-----------

Release 1.3 is a base-layer release with the same function, RTL, interface,
outline and pins as release 1.2. Its layout carries spare cells, so that a fix
found at the accelerator's integration can be made in metal alone, and the
rebuild fixes two findings of release 1.2's review: the clock tree's lost
balance and the key of the starting-utilization row.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

Release 1.2's standard-cell area held only the function, taps and fillers, so
any fix would have needed new base layers. A new layout stage now places 84
groups of spares (two scan flip-flops, a clock gate, NAND2, NOR2, AOI21,
OAI21, XOR2, XNOR2, AO22 as the 2:1 mux, inverters and buffers of two
strengths, and a tie cell), one in each 20 um tile that holds functional
registers after global placement and in each tile of the guided areas, clear
of the macros, the channel mouths and the squares where release 1.2's global
route left no room. Every functional register has a spare of each kind within
25 um (21.2 um at the farthest in run r08). Every input is tied low, every
output is open, the cells are fixed and dont_touch, every later stage checks
them, and ``handoff/doha_lkp_spares.csv`` lists them. The specification's
section "Spare cells" and the integration notes' section "Metal-only fixes"
say how a fix uses them.

The tree builder's skew limit is 55 ps in place of 40 ps. The builder keeps
about 43 ps of the limit back for legalizing and routing and stopped balancing
the gated branches below that, so release 1.2's register arrivals at SS spread
over 50.5 ps; they now spread over 39.4 ps. Setup is repaired to 40 ps of
margin after the tree and at global route, and setup at SS rose from +42.0 to
+67.9 ps. The spread missed the aim of 35 ps after three trials (run record).

The placement runs as three stages: global placement, the spares, and repair
with legalization. The testbench's clock gate model checks every gate against
the pass kinds of its unit, and a SORT tile may not start sooner than 2,385
cycles after the one before, so sign-off's mutants check catches 29 of 30.
The pending row of the starting utilization is keyed ``starting_utilization``.

Checks
~~~~~~

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 7813c0d,
with an empty build folder, ended in SIGNOFF PASS: 31 checks passed,
``antenna`` and ``levels`` had nothing to judge, and ``record`` wrote
``runs/signoff.csv`` anew (run r08, ``runs/r08_spare_cells.rst``). A first
clean run, from commit ab259cb, ended in SIGNOFF FAIL on one planted fault
alone, whose patch could not take a dont_touch spare out; the patch was
fixed, and the layout of both runs is the same, figure for figure. Among the
checks of r08:

- ``equiv``, ``rtl``, ``structure``, ``lvs`` and ``gatesim`` judged the
  netlist with the spares in it, and ``make equiv equiv-place equiv-final``
  proved the synthesized, placed and final netlists equal to the RTL;
- ``make check-spares`` found every functional register within 25 um of a
  spare of each kind, and each stage found every spare in place;
- ``make compare-release`` found every output equal to release 1.1's RTL on
  all twelve bench runs (592,391 cycles), and ``make gate-duty`` each gate's
  enabled cycles equal to the committed table;
- ``frozen`` held the pin ECO to a metal-only change of the new final layout
  (25 of 25 items unchanged, 0 nets rerouted), and ``make
  check-pin-positions`` found the 712 pins equal to release 1.1's;
- ``rebuilt`` found the committed views, the spare table included, equal to
  the built ones, and ``faults`` saw each of the 16 planted faults caught.

CI (``.ci/run`` from a fresh clone with ``HOME`` empty) passed at commit
22946ab, the commit that records r08, in 8 minutes 45 seconds. The release is
tagged ``release-1.3``.

Contents
~~~~~~~~

The views of release 1.2, written again from the new layout by ``make
handoff``, and the new spare table ``doha_lkp_spares.csv``. The abstract's pins
and both constraint files are unchanged; the abstract's obstructions, the four
Liberty views and the chain table changed. The large views stay in the build
folder; these are their sizes and SHA-256 in run r08:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``doha_lkp.gds``
     - 146,906,068
     - ``73eb37f1c0a24cd96a6399016586d0c21ea20c29a17428561168faed8a6e3636``
   * - ``doha_lkp.v``
     - 12,868,948
     - ``c9ed1daf74b1d991d101f0d1af46174e3da2aa1bcc6976b839a04065b0ebb30d``
   * - ``doha_lkp_slow_max.spef``
     - 100,850,748
     - ``f4ea8a46cab24b9993be5f15d214d96013dc30675eb2990db0dfb122918d2065``
   * - ``doha_lkp_fast_min.spef``
     - 100,850,748
     - ``f4ea8a46cab24b9993be5f15d214d96013dc30675eb2990db0dfb122918d2065``

The GDS, netlist and SPEF are new. The two SPEF files are again one
extraction.

Main figures
~~~~~~~~~~~~

From run r08, against release 1.2's run r07:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - standard-cell power on the workload, TT (mW)
     - 15.89
     - 16.04
   * - registers, clock, logic, leakage (mW)
     - 5.05, 4.76, 6.08, 1.38
     - 5.09, 4.91, 6.04, 1.40
   * - setup slack at SS, functional and shift (ps)
     - +42.0, +716
     - +67.9, +732
   * - hold slack at FF (ps)
     - +7.1
     - +3.4
   * - register arrivals at SS, flow (ps)
     - 233.5 to 284.0 (50.5)
     - 223.8 to 263.2 (39.4)
   * - clock latency, skew, sign-off (ps)
     - 253.1, 49.9
     - 244.3, 40.6
   * - static IR drop, worst rail
     - 1.72%
     - 1.10%
   * - SLVT share of cells
     - 4.62%
     - 7.4%
   * - spare groups, cells, area, leakage
     - none
     - 84, 1,512, 210.7 um2, 2.21 uW
   * - mutants caught
     - 26 of 30, 20 of 20
     - 29 of 30, 20 of 20

Open items
~~~~~~~~~~

- The spread of register arrivals at SS is 39.4 ps against the aim of 35 ps.
- The starting utilization is 44.43% against 46%, listed in
  ``signoff/pending``.
- One mutant of the fill unit survives; the README gives the reason.
- Release 1.2's other open items stand.

Release 1.2
-----------

Release 1.2 recovers the standard cells' power with clock gating at the grain
of the register enables. Function, ports, outline and pins are release 1.1's,
and the RTL changes after the freeze for this reason alone, as the
specification's change history says.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 had two clock gates for 13,348 flip-flops, one for each half of
the data path by pass kind, so that every register of a pass was clocked in
every cycle of it, whether it loaded or not. Sign-off's per-instance power of
release 1.1 put 10.91 mW in registers and 4.84 mW in the clock tree of 22.32 mW
in standard cells.

Each unit now instantiates its own gates, 312 in all, by the rules in the
specification: registers that load together share a gate whose enable is their
load condition with the pass kind and the core reset, a gate serves at least 16
flip-flops, groups that span the lanes get a gate for each lane, and each
enable is a shallow function of flip-flops. Registers whose gate condition
equals their load condition lost their hold multiplexers. ``scan_en`` in place
of ``test_mode`` drives the gates' test enables, so capture exercises the
enable logic. The SRAMs' clocks are not gated (see open items).

The floorplan places the stream and APB pins from a table of release 1.1's
abstract (``flow/pins.csv``), because the pin placer moved 600 of the 712 pins
once the netlist changed. The pin ECO of release 1.1 runs on the new final
layout.

Checks
~~~~~~

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 2d2ae4c,
with an empty build folder, ended in SIGNOFF PASS: 31 checks passed,
``antenna`` and ``levels`` had nothing to judge, and ``record`` wrote
``runs/signoff.csv`` anew (run r07, ``runs/r07_clock_gating.rst``). Among the
checks of r07:

- the locked bench passed every run on the RTL, and ``gatesim`` and ``make
  sim-gates`` on the netlists;
- ``make compare-release`` found every output equal to release 1.1's RTL on
  all twelve bench runs (592,391 cycles), and fails on a planted one-cycle
  delay of ``apb_pslverr``;
- ``make gate-duty`` found each gate's enabled cycles in the workload run equal
  to the committed table, and fails on a gate held open;
- ``equiv`` and ``make equiv equiv-place equiv-final`` proved the synthesized,
  placed and final netlists equal to the RTL;
- ``frozen`` held the pin ECO to a metal-only change of the new final layout
  (25 of 25 items unchanged, 0 nets rerouted);
- ``make check-pin-positions`` found the 712 pins of the built abstract equal
  to release 1.1's, and ``rebuilt`` the committed views equal to the built
  ones;
- ``faults`` saw each of the 13 planted faults caught.

CI (``.ci/run`` from a fresh clone with ``HOME`` empty) passed at commit
ebe5a88, the commit that records r07, in 7 minutes 13 seconds; it now also
holds each gate's enabled cycles to ``tb/gate_duty.txt`` and every pin of the
committed abstract to release 1.1's. The release is tagged ``release-1.2``.

Contents
~~~~~~~~

The views of release 1.1, written again from the new layout by ``make
handoff``. The abstract's pins and both constraint files are release 1.1's;
the abstract's obstructions, the four Liberty views and the chain table
changed. The pin table ``doc/pins.rst`` is unchanged. The large views stay in
the build folder; these are their sizes and SHA-256 in run r07:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``doha_lkp.gds``
     - 146,264,690
     - ``b961af0aee6c85fbce26eee3e328ac86d4839aad8a13771484a1b9c2d8e8a898``
   * - ``doha_lkp.v``
     - 12,853,106
     - ``d28cf42eeb4e62d308944ba826a4e6f14858e29374ab2d5d7e38aa84d3955338``
   * - ``doha_lkp_slow_max.spef``
     - 101,023,822
     - ``dc13ba72492c31112fe296b2845b2f6662388409e85dea205c713251b14dca41``
   * - ``doha_lkp_fast_min.spef``
     - 101,023,822
     - ``dc13ba72492c31112fe296b2845b2f6662388409e85dea205c713251b14dca41``

The GDS, netlist and SPEF are new. The two SPEF files are again one
extraction.

Main figures
~~~~~~~~~~~~

From run r07, against release 1.1's run r06:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - standard-cell power on the workload, TT (mW)
     - 22.32
     - 15.89
   * - registers, clock, logic (mW)
     - 10.91, 4.84, 6.57
     - 5.05, 4.76, 6.08
   * - macros as counted, total (mW)
     - 40.44, 62.76
     - 40.45, 56.34
   * - leakage (mW)
     - 1.39
     - 1.38
   * - setup slack at SS, functional and shift (ps)
     - +62.9, +744
     - +42.0, +716
   * - hold slack at FF (ps)
     - +7.6
     - +7.1
   * - clock latency, skew (ps)
     - 239.6, 27.1
     - 253.1, 49.9
   * - static IR drop, worst rail
     - 2.41%
     - 1.72%
   * - synthesized cells, placed cells
     - 63,993, 74,437
     - 56,289, 72,213
   * - die area (um2)
     - 48,643.7
     - 48,643.7

Open items
~~~~~~~~~~

- The starting utilization of the frozen L is 44.43%, not 46%, because the
  gated registers lost their hold multiplexers. It is listed in
  ``signoff/pending``.
- The SRAMs' clocks are not gated, so that the IR drop stays judged at the
  specification's 4 mW a macro. Each run-bank SRAM is idle in 41.0% of the
  workload's cycles, the prefetch SRAMs in 90.3% and 97.4%.
- Four of sign-off's 30 mutants over all modules survive the locked bench; the
  README lists their places. Two of them only hold a gate open, which ``make
  gate-duty`` catches.
- The term port's own timing report runs shift mode with ``test_mode`` and
  ``scan_en`` free, for the reason release 1.1 gives.
- The open items of release 1.1 below stand.

Release 1.1
-----------

Release 1.1 is a metal-only ECO on release 1.0's routed layout. It changes the
abstract at the interface that matters most, the term port, which abuts the
batch-inversion block in the notch: every term pin now reaches its notch edge.
The RTL, the netlist, the cells and their places, the clock tree, every wire,
via and fill cell, the outline and the pins' order are those of release 1.0.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

In release 1.0 each term pin stopped 0.1 um inside the notch's edges, and the
wires of five ``term_den`` pins reached 3 to 21 nm past their pins into that
gap. A neighbour abutting the notch had to route into this block's outline to
reach each pin, and met an obstruction on the way at five of them.

The cause, from the router (``make case-notch-edge``,
``tests/cases/notch_edge/README.rst``): the layout blocks the notch on every
layer, and the router reads that blockage as metal of another net. A pin whose
end touches it is a short, and its end faces the blockage closer than the
end-of-line spacing of M4 and M5 (0.024 um in front of a line end narrower
than 0.025 um). With the pins moved onto the edges
and their nets rerouted, the router kept 134 violations, two a pin, and could
repair none. That is why the floorplan sets the pins back. The five stubs came
from the router's access points: it met most pins at their outer ends, and
where it landed a via there, the via's M4 enclosure overhung the pin's end by
3 nm (VIA34, bits 4, 8 and 23) or 21 nm (VIA45, bits 18 and 29).

The ECO (``flow/pin_eco.tcl``, ``make pin-eco``, stage ``7_pin_eco``) starts
from the final database that the flow rebuilds from committed files and
extends each of the 67 term pins from its inner end to its edge, on the same
layer and track: 0.7 um long in place of 0.6. The stubs then lie inside the
pins, and every wire ends at least 0.079 um short of the edge. No net is
rerouted, because each wire still ends inside its pin. The notch's blockage
stays whole, on every layer and at the full rules, so the router's check still
shows any wire of the block at the notch: on the ECO's layout it finds exactly
the two violations a pin where each pin's end meets the blockage, and nothing
else, and the stage stops on any other finding. Release 1.0 remains buildable
from its commit.

Its design, flow and checks are those of commit 98ac01a: run r06's commit
2205a8a, the typical corner added to the term port's timing report, and
``FLOW_HOME`` exported by the Makefile. The release commit that follows adds
only documents. The release is tagged ``release-1.1``.

Checks
~~~~~~

``make signoff`` from a fresh clone of commit 2205a8a, with an empty build
folder, rebuilt release 1.0's layout byte for byte (its final DEF, netlist and
SPEF equal those of run r05), ran the ECO on it and ended in SIGNOFF PASS: 31
checks passed, ``antenna`` and ``levels`` had nothing to judge, and ``record``
wrote ``runs/signoff.csv``, which came out unchanged (run r06,
``runs/r06_pin_eco.rst``). A second run from a fresh clone of commit 98ac01a,
without recording, ended in SIGNOFF PASS with 32 checks passed, ``record``
among them (24 of 24 items within 2%), and wrote the same hand-off files.
Among the checks of r06:

- ``frozen`` held the ports, logic, netlist, placement, base layers, clock
  tree, outline, pin order and every layer from M1 to M9 and V1 to V8 against
  release 1.0's final layout: 25 of 25 items unchanged, 0 nets rerouted.
- ``rebuilt`` found the committed abstract, Liberty views, constraints and
  chain table equal to the ones this build wrote.
- ``faults`` saw each planted fault caught, among them release 1.0's notch
  pins in place of the built abstract (``make check-notch-pins``) and pins
  pushed 48 nm into the notch (the ECO stage's own check of the router's
  findings).
- ``equiv`` and ``make equiv equiv-place equiv-final`` proved the synthesized,
  placed and final netlists equal to the RTL, and ``gatesim`` and ``make
  sim-gates`` passed on the final netlist. The ECO stage's rule found its
  netlist equal to release 1.0's, byte for byte.

``make term-timing`` timed the term port on both layouts in both modes at SS,
TT and FF; the figures agree within 0.1 ps (the record lists them).

Contents
~~~~~~~~

The views of release 1.0, written again from the ECO's layout by ``make
handoff``. The abstract and the four Liberty views changed, and only in the
67 term pins; the constraint files and the chain table did not. The pin table
``doc/pins.rst`` is regenerated from the new abstract. The large views stay in
the build folder; these are their sizes and SHA-256 in run r06:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``doha_lkp.gds``
     - 149,400,404
     - ``720b5c58619f9927c1c6ba7c317d5ca9d8341aee30016370e5998d518054b0e2``
   * - ``doha_lkp.v``
     - 13,250,873
     - ``45e26ce1c2fc16afd07a2276ba52d607ec27b6a113eee57e9912d812c8b1241c``
   * - ``doha_lkp_slow_max.spef``
     - 106,170,814
     - ``b7f9f52984d609305f01c0299aa0437df60a480b3ae18d297bb0b0144d42c542``
   * - ``doha_lkp_fast_min.spef``
     - 106,170,814
     - ``b7f9f52984d609305f01c0299aa0437df60a480b3ae18d297bb0b0144d42c542``

The netlist is release 1.0's. The GDS has release 1.0's size and differs in
the 67 pin shapes. The two SPEF files are again one extraction, 19 bytes
longer than release 1.0's with the pins' metal.

Main figures
~~~~~~~~~~~~

Every figure of release 1.0 stands, from run r06: setup slack +62.9 ps at SS
(shift +744 ps), hold slack +7.6 ps at FF, static IR drop 2.34% on VDD and
2.41% on VSS, 62.76 mW on the workload at TT, die area 48,643.7 um2. The term
port's timing moved by 0.1 ps at most.

Open items
~~~~~~~~~~

- The router's own check of the layout, which keeps the routing blockage over
  the notch, reports a short and an end-of-line spacing violation where each
  term pin meets the blockage (134 in all). The pins reach the edge by
  design; the abstract has no blockage there, and sign-off's ``routing``
  check passes.
- The term port's own timing report runs shift mode with ``test_mode`` free,
  because OpenSTA passes no clock through a clock gate whose test enable is
  held at 1. Sign-off times shift mode with it held.
- The open items of release 1.0 below stand, except the term pins' gap and
  stubs, which this release removes.

Release 1.0
-----------

Release 1.0 is the signed-off hard macro. Its design, constraints, flow and
checks are those of commit ba3a1aa, and the release commit that follows adds
only the run record, the recorded figures, the redrawn layout picture and the
documents that cite them. The release is tagged ``release-1.0``.

``make signoff`` from a fresh clone of commit ba3a1aa, with an empty build
folder, ended in SIGNOFF PASS: 30 checks passed, and ``frozen``, ``antenna``
and ``levels`` had nothing to judge (run r05, ``runs/r05_clean_rebuild.rst``).
The project's own checks and the equivalence proofs of the synthesized,
placed and final netlists passed in the same run.

A second ``make signoff`` from a fresh clone of the release commit c3ebf40,
without recording, ended in SIGNOFF PASS with 31 checks passed. Its ``record``
check passed all 24 items, with every figure of ``runs/signoff.csv`` within 2%, and the
project's own checks passed again.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Where
     - Written by
   * - abstract LEF, notch open, ``SYMMETRY X``
     - ``handoff/doha_lkp.lef``
     - ``make handoff``
   * - Liberty, functional and shift modes, SS and FF
     - ``handoff/doha_lkp_{func,shift}_{slow,fast}.lib``
     - ``make handoff``, one session each
   * - constraints of each mode
     - ``handoff/doha_lkp_func.sdc``, ``handoff/doha_lkp_shift.sdc``
     - ``make handoff``
   * - scan-chain table
     - ``handoff/doha_lkp_chains.csv``
     - ``make handoff``
   * - pin table
     - ``doc/pins.rst``
     - ``make doc-pins``
   * - GDS, scan-inserted netlist, SPEF
     - ``build/doha_lkp/handoff/``, not committed
     - ``make handoff``

Sign-off compares each committed view with the one that the build writes
(``rebuilt``). The large views stay in the build folder. These are their sizes
and SHA-256 in run r05. An earlier clean build of the same flow inputs wrote
the same four files, byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``doha_lkp.gds``
     - 149,400,404
     - ``905f23443ac9bfc00418d4dc538cb8df11c37c22340de62dd5c7df42cd62e8f0``
   * - ``doha_lkp.v``
     - 13,250,873
     - ``45e26ce1c2fc16afd07a2276ba52d607ec27b6a113eee57e9912d812c8b1241c``
   * - ``doha_lkp_slow_max.spef``
     - 106,170,795
     - ``723b3ae861c5d2da2e02476a20ac5d5a382da6492b145c2d863502380a65bda2``
   * - ``doha_lkp_fast_min.spef``
     - 106,170,795
     - ``723b3ae861c5d2da2e02476a20ac5d5a382da6492b145c2d863502380a65bda2``

The two SPEF files are the same extraction, because the kit's rules hold one
RC model.

Main figures
~~~~~~~~~~~~

From run r05: setup slack +62.9 ps at SS (shift +744 ps), hold slack +7.6 ps
at FF in both modes, static IR drop 2.34% on VDD and 2.41% on VSS, 62.76 mW on
the workload at TT, die area 48,643.7 um2, 63,993 synthesized cells, SLVT share
6.55%, sort rate 8.0 values a cycle, tile time 2,385 cycles, build and fill
rates 0.995 and 0.9991 rows a cycle. The README and the integration notes give
the rest.

Open items
~~~~~~~~~~

- The SRAMs have one typical view, so their timing, power and share of the
  drop are estimates.
- Both SPEF files come from the kit's one RC model.
- An external MERGE pass sustains 4.0 values a cycle from its second pair of
  runs on. The first pair loses some cycles, by an amount that depends on the
  order in which the sender serves its bursts (specification, Throughput).
  The goal of 4.0 is a reported figure, not a locked limit.
- A BUILD row waits one cycle when exactly eight unused table values begin in
  lane 7 of a table beat.
- The term pins lie 0.1 um inside the notch's edges.
- No hierarchy exists, so flat timing across levels had nothing to judge.
