Release 1.4: STATUS.REJECTED in metal alone
============================================

The design was rebuilt from a fresh clone of commit 86aa9d0 with an empty
build folder, by ``make signoff SIGNOFF_ARGS=--record`` (49 minutes,
make exit 0). The run rebuilt release 1.3 from its tag, held it to
its recorded SHA-256, made the ECO on its final layout, ran the project's own
checks and the equivalence proofs, and judged the result by sign-off.

::

  N/A   antenna      the kit has no antenna rules
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  PASS  bench        16 of 16 items passed
  PASS  clocks       16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  faults       17 of 17 items passed
  PASS  frozen       16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  power        4 of 4 items passed
  PASS  rebuilt      9 of 9 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        36 of 36 items passed
  SIGNOFF PASS doha_lkp: 31 passed; not applicable: antenna, levels, record

The lines above are a selection of sign-off's report (times left out); the
whole report is ``build/signoff/doha_lkp/report.json`` of the run.

Release 1.3 rebuilt
-------------------

``make base`` exported the tag ``release-1.3`` to ``build/release-1.3`` and
ran that release's own make there, with this build's settings taken out of
the environment and the same thread counts. The rebuilt views equal the
SHA-256 that ``doc/releases.rst`` records for release 1.3. None of the files
holds a date: the GDS is written without time stamps and the SPEF's
``*DATE`` is empty, so the whole files were compared.

::

  check_base: doha_lkp.gds equals release 1.3's, 146906068 bytes, 73eb37f1c0a24cd96a6399016586d0c21ea20c29a17428561168faed8a6e3636
  check_base: doha_lkp.v equals release 1.3's, 12868948 bytes, c9ed1daf74b1d991d101f0d1af46174e3da2aa1bcc6976b839a04065b0ebb30d
  check_base: doha_lkp_fast_min.spef equals release 1.3's, 100850748 bytes, f4ea8a46cab24b9993be5f15d214d96013dc30675eb2990db0dfb122918d2065
  check_base: doha_lkp_slow_max.spef equals release 1.3's, 100850748 bytes, f4ea8a46cab24b9993be5f15d214d96013dc30675eb2990db0dfb122918d2065
  check_base: all 4 views of release 1.3 rebuilt byte for byte

The ECO started from that build's ``7_pin_eco.odb``, the database from which
those views were written. Two trial rebuilds before this run gave the same four
hashes, and the trial ECO on one of them gave the same hand-off views as this
run, byte for byte.

The change in gates
-------------------

The RTL adds one register and one field (``rtl/lkp_apb_regs.sv``)::

  rejected_q <= rst ? 0 : (access && error) || (rejected_q && !start_accept)
  STATUS[9] = rejected_q,  ID = 0x4C4B5002

Release 1.3's netlist already decodes every signal that this needs, so the ECO
joins existing nets. Each was found by its function in release 1.3's netlist;
the ECO names them, and the equivalence proofs check every connection.

.. list-table::
   :header-rows: 1

   * - Net in release 1.3
     - Carries
   * - D of ``u_apb_regs.error_q`` (``u_apb_regs._0515_``)
     - PSLVERR's next value, ``!rst && access && error``
   * - ``u_apb_regs._0513_``
     - ``start_accept``, the load condition of the start toggle
   * - ``net4854``
     - the APB reset, inverted (it gates the toggle's next state)
   * - ``u_apb_regs._0309_``
     - no read this cycle (the inverted read enable of all read data)
   * - ``u_apb_regs._0292_``, ``u_apb_regs._0230_``, ``u_apb_regs._0231_``
     - offset 5 (STATUS) not addressed, offset 0 (ID) addressed and not
   * - ``u_apb_regs._0434_``
     - read data bit 9, inverted, before its register
   * - ``u_apb_regs._0389_``, ``u_apb_regs._0393_``
     - read data bits 0 and 1 before their registers

The gates follow from them. The register's next value is ``error_next |
(rejected & !start_accept & !rst)``. Bit 9 of the read data ORs in
``read & STATUS addressed & rejected``. ID bit 0 goes from 1 to 0, so its read
data is ANDed with "ID not addressed", and ID bit 1 goes from 0 to 1; the old
bit 0 of the read data is 1 exactly where the ID is read or another register's
bit 0 is set, so ``old bit 0 & ID addressed`` is the ID read, ORed into bit 1.

Spares used
-----------

``flow/func_eco.tcl`` took for each function the free spare of its kind
whose pins lie nearest to the nets it joins (the sum over those nets of the
Manhattan distance to each net's nearest pin, "pin distance" below), in the
order below. ``reports/8_func_eco_spares.tsv`` of the run:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Kind
     - Place (um)
     - Pin distance (um)
   * - REJECTED register
     - ``spare_east_x175_y031_flop_1``
     - ``SDFHx1``
     - 176.418, 31.050
     - 25.8
   * - REJECTED kept unless START is accepted
     - ``spare_east_x175_y031_nor2_0``
     - ``NOR2x1``
     - 179.442, 31.050
     - 4.2
   * - REJECTED next state
     - ``spare_east_x175_y031_mux_0``
     - ``AO22x1``
     - 177.552, 31.320
     - 23.5
   * - STATUS read
     - ``spare_east_x175_y031_nor2_1``
     - ``NOR2x1``
     - 175.068, 31.320
     - 14.2
   * - STATUS read, inverted
     - ``spare_east_x175_y031_inv_0``
     - ``INVx1``
     - 178.038, 31.320
     - 2.8
   * - read data bit 9
     - ``spare_east_x175_y031_oai21_0``
     - ``OAI21x1``
     - 175.824, 31.320
     - 47.2
   * - read data bit 0, no ID read
     - ``spare_east_x175_y031_nand2_1``
     - ``NAND2x1``
     - 179.118, 31.050
     - 13.7
   * - read data bit 0
     - ``spare_east_x175_y011_inv_1``
     - ``INVx1``
     - 178.200, 11.340
     - 27.9
   * - read data bit 1, ID read
     - ``spare_east_x191_y031_mux_0``
     - ``AO22x1``
     - 193.590, 31.320
     - 85.8

The stage printed each connection (``logs/func_eco.log``), for example::

  ECO: REJECTED next state takes spare_east_x175_y031_mux_0 at (177.552, 31.320), 23.5 um of pin distance to the 5 nets it joins
  ECO:   spare_east_x175_y031_mux_0/A1: spare_east_x175_y031_tie_lo -> eco_rejected_keep
  ECO:   spare_east_x175_y031_mux_0/A2: spare_east_x175_y031_tie_lo -> net4854
  ECO:   spare_east_x175_y031_mux_0/B1: spare_east_x175_y031_tie_lo -> u_apb_regs._0515_
  ECO:   spare_east_x175_y031_mux_0/B2: spare_east_x175_y031_tie_lo -> u_apb_regs._0515_
  ECO:   spare_east_x175_y031_mux_0/Y: open -> eco_rejected_next

The AO22 serves as an OR of a product with one net on both B pins. The
register's data pins of read data bits 0, 1 and 9 moved onto the new nets,
and the inverter that drove bit 9's old net now drives nothing.

The register takes its clock from ``clknet_leaf_4_pclk``, the leaf net of the
``pclk`` tree with a pin nearest to it (6.1 um), and the scan link from
``toggle_q`` to ``pending_q`` of chain 15: the new flop shifts from
``toggle_q``, takes ``pending_q``'s scan enable, and ``pending_q`` shifts from
the new flop. The link was chosen for the least added length (12.3 um) plus
the wire of the link's net (2.4 um), which is routed again. Chain 15 now holds
298 flops, its inversion changes to even, and ``make scan-shift`` flushed 256
bits through every chain of the ECO netlist with the regenerated table:

::

  scan-shift: ok   chain 15: 298 flops, 256 bits flushed through, none wrong
  scan-shift: all 13341 scan flops lie on exactly one chain

The clock tree gains this one sink, which ``[frozen]`` lists as its exception.

Routing
-------

Before the change the stage checked the start layout: the router's check
found release 1.3's 134 findings where the term pins meet the notch's
blockage, and the wiring check (opens, dead ends, rings) found none. Of the 26
nets whose pins changed, the 7 that lost a pin lost their wires and were
routed again (the three tie nets, the old data nets of bits 0, 1 and 9, and
the scan link's net); the 19 others kept their wires, and the router added a
branch to each new pin. The 24 nets whose wire lay on M4 and below were kept to
M2 to M4; ``u_apb_regs._0434_`` and ``u_apb_regs._0515_`` run on M5 in release
1.3 and were left free, so that they keep their wires.

::

  ECO: 7 of them lost a pin and are routed again: _03980_ spare_east_x175_y011_tie_lo spare_east_x175_y031_tie_lo spare_east_x191_y031_tie_lo u_apb_regs._0389_ u_apb_regs._0393_ u_apb_regs._0435_
  ECO: the router's check finds 134 violations, 0 of them not in the start layout
  ECO: the router changed the wires of 67 other nets: {term_den[0]} {term_den[10]} {term_den[11]} ...
  ECO: 67 nets on block pins took their start wires back, and 0 other nets keep changed wires:
  ECO: the wiring check finds 0 faults after the route

The router touched 67 other nets: it gave each term pin a 0.102 um M4 patch
at its end, because release 1.1's pin ECO left the pins longer than their
wires. The abstract would show such a patch as blockage over the pin's end,
where the neighbour lands (the first trial's abstract failed ``make
check-notch-pins`` on all 67 pins), so the stage put back the start wires of
every net on a block pin that it did not change. No other net changed.

``make eco-report`` (``scripts/eco_nets.py``) lists every net that differs
from release 1.3, with its routed length by layer:

.. list-table::
   :header-rows: 1

   * - New net
     - Pins
     - Length (um)
     - Layers (um, vias)
   * - ``eco_rejected_next``
     - AO22 Y, flop D
     - 1.4
     - M2 1.2, M3 0.2; V1 1, V2 2
   * - ``eco_rejected_n``
     - flop QN, NOR2 B, OAI21 A2, ``pending_q`` SI
     - 8.3
     - M2 1.9, M3 4.3, M4 2.1; V1 3, V2 4, V3 4
   * - ``eco_rejected_keep``
     - NOR2 Y, AO22 A1
     - 2.3
     - M2 2.2, M3 0.1; V1 2, V2 2
   * - ``eco_status_read``
     - NOR2 Y, INV A
     - 2.8
     - M2 2.2, M3 0.1, M4 0.5; V1 2, V2 2, V3 2
   * - ``eco_status_read_n``
     - INV Y, OAI21 A1
     - 2.1
     - M2 2.1; V1 2, V2 2
   * - ``eco_rdata9_next``
     - OAI21 Y, ``rdata_q[9]`` D
     - 30.2
     - M2 0.5, M3 20.1, M4 9.6; V1 1, V2 6, V3 8
   * - ``eco_rdata0_next_n``
     - NAND2 Y, INV A
     - 20.8
     - M2 0.1, M3 19.6, M4 1.2; V1 2, V2 4, V3 2
   * - ``eco_rdata0_next``
     - INV Y, ``rdata_q[0]`` D
     - 6.9
     - M2 0.9, M3 3.2, M4 2.8; V1 1, V2 2, V3 2
   * - ``eco_rdata1_next``
     - AO22 Y, ``rdata_q[1]`` D
     - 24.5
     - M2 1.0, M3 14.9, M4 8.6; V1 1, V2 6, V3 8

The 17 existing nets with changed pins are listed in ``reports/eco_nets.csv``
of the run; the two that run on M5 gained a short piece there
(``u_apb_regs._0515_``'s M5 wire grew from 19.5 to 20.5 um, and
``u_apb_regs._0434_`` took 0.5 um). In all::

  eco_nets: 9 nets new, 17 nets with changed connections, 0 nets rerouted without a change of connections, 0 nets removed

Masks
-----

``make eco-report`` also compares the two GDS files layer by layer
(``scripts/mask_diff.py``: each layer merged and XORed in 20 um tiles).

::

  M2 drawing   20/0   994467   994517  0.7605  (175.063, 8.406) to (194.089, 32.256)
  V1 drawing   21/0  3554235  3554241  0.0324  (175.086, 11.106) to (194.058, 31.554)
  V2 drawing   25/0   366942   366967  0.0431  (175.068, 8.406) to (193.734, 31.554)
  M3 drawing   30/0   718257   718369  2.4969  (175.068, 8.251) to (193.734, 31.661)
  V3 drawing   35/0   145778   145830  0.0294  (175.068, 8.256) to (193.734, 31.656)
  M4 drawing   40/0   302041   302123  2.2644  (175.057, 8.256) to (193.745, 31.656)
  V4 drawing   45/0   102294   102296  0.0023  (180.384, 25.440) to (180.936, 31.176)
  M5 drawing   50/0   177580   177583  0.0391  (180.384, 25.475) to (180.936, 31.187)
  mask-diff: 8 of 46 layers differ: M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0)

(columns: layer, shapes in release 1.3 and 1.4, XOR area in um2, extent of
the difference). The masks that a metal-only revision needs are M2, V1, V2,
M3, V3, M4, V4 and M5. M1 gains six shapes that lie inside existing M1 (XOR
area 0), and every base layer, V5 to V8 and M6 to M9 are unchanged. V4 and M5
change only where the two nets that already run on M5 took their new branch,
in a box of 0.6 by 5.7 um.

Sign-off's ``frozen`` check, against release 1.3's final DEF:

::

  item ports pass 0 changes
  item placement pass 0 changes
  item base_layers pass 0 changes
  item clock_tree pass 0 changes
  item outline pass 0 changes
  item pins pass 0 changes
  item pin_order pass 0 changes
  item layer/M6 ... layer/V8 pass 0 changes (8 layers)
  note: clock_tree: frozen.except allows 1 changes
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 26

The 26 rerouted nets are the nets whose pins changed, the 9 new ones
included; the clock tree's one change is the new sink. Every wire and via on
M6 to M9 and V5 to V8 is release 1.3's.

Timing of the new logic
-----------------------

The ECO stage extracted the result and reported the paths through the used
spares (``reports/8_func_eco_setup.rpt`` and ``_hold.rpt``, the flow's
timing, functional mode with the test pins free). Setup at SS: the worst
``pclk`` path through the new logic has 9,273.2 ps of slack (``addr_q[8]`` to
``rdata_q[1]``), and the paths that the constraints bound by ``test_mode``'s
maximum delay 223.9 ps. Hold at FF:

::

  Startpoint: spare_east_x175_y031_flop_1  Endpoint: u_apb_regs.pending_q$_DFFE_PP_    22.9 slack (MET)
  Startpoint: spare_east_x175_y031_flop_1  Endpoint: u_apb_regs.rdata_q[9]$_DFF_P_     38.1 slack (MET)
  Startpoint: spare_east_x175_y031_flop_1  Endpoint: spare_east_x175_y031_flop_1       46.2 slack (MET)
  Startpoint: u_apb_regs.u_status_sync.dst_data[33]$_DFFE_PP_  Endpoint: u_apb_regs.rdata_q[1]$_DFF_P_  64.5 slack (MET)
  Startpoint: u_apb_regs.u_status_sync.dst_data[64]$_DFFE_PP_  Endpoint: u_apb_regs.rdata_q[0]$_DFF_P_  85.1 slack (MET)

The first is the scan link into ``pending_q``. Sign-off's ``slack`` check on
the whole ECO layout:

::

  setup/func/SS   +67.9 ps   u_quotient.u_mul_den.quotient_q[4] to u_quotient.u_mul_den.product_q[30]
  setup/shift/SS  +731.5 ps  u_apb_regs.kind_q[0] to u_ctrl.kind[0]
  hold/func/FF    +3.4 ps    s_axis_tdata[79] to u_stream_in.g_port_lane[2].data_q[15]
  hold/shift/FF   +3.4 ps    the same
  hold/func/SS    +21.8 ps   scan_in[12] to u_fill.first_slot[92] (SI)

These are release 1.3's figures and paths (run r08: +67.9, +732, +3.4 ps at
the same input register), so the ECO took nothing from the thinnest hold
margin of any release. The worst hold through the new logic, +22.9 ps at FF
by the flow's timing, is the scan link from the new flop to ``pending_q``.

Function
--------

The bench and its model came first (commit da90cbe): STATUS.REJECTED and the
new ID are checked at every STATUS and ID read of every run, and the run
``apb`` drives a rejected access of every kind in the PSLVERR list, reads
REJECTED after each, shows that a write of 0 to CTRL.START and a core reset
keep it, clears it by START and by the APB reset, and reads STATUS back to
back after a refused access. On release 1.3's RTL the new checks failed
(``apb``, ``reset_core`` and ``reset_apb``, with lines such as "STATUS after
a refused write: STATUS.REJECTED reads 0, expected 1" and "ID: register 000
reads 4c4b5001, expected 4c4b5002"), and with ``+release=1.3`` every run
passed there. The directed sequence was a run of its own at first; sign-off's
``design`` check takes twelve runs at most, so it is now part of ``apb``
(``+test=rejected`` makes it alone).

Sign-off drew no mutant into the new logic, so ``tests/mutants/rejected.sh``
ran nine hand-written ones on the committed RTL of commit b427cfe through
every bench run (``build/mutants/rejected/summary.txt`` of a working build,
not of this run):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - set removed
     - ``apb``, ``reset_core``, ``reset_apb``
   * - clear removed
     - ``apb``, ``reset_core``
   * - cleared by any accepted CTRL write
     - ``apb``
   * - set by refused writes only
     - ``apb`` (the read of offset 0x028)
   * - cleared by a core reset
     - ``apb``, ``reset_core``
   * - shown at bit 10
     - ``apb``, ``reset_core``, ``reset_apb``
   * - ID 0x4C4B5001
     - ``apb``, ``reset_apb``
   * - reset value 1
     - all twelve runs
   * - clear taking priority over set
     - none: equivalent, since an accepted START is never a refused access
       (``start_accept`` needs ``!error``)

``make compare-release`` ran the bench on release 1.3's RTL (with
``+release=1.3``) and on this RTL:

::

  compare-release: PASS (12 runs, 660976 cycles, 370 reads differ, STATUS bit 9: 360, ID: 10)

Every stream, term and scan output, PREADY and PSLVERR is equal cycle by
cycle, and the read data differ only in STATUS bit 9 (360 reads) and the ID
(10 reads).

Equivalence
-----------

``make equiv`` proved the synthesized netlist of the new RTL equal to the RTL
(EQUIVALENT, exit 0). The ECO netlist comes from release 1.3's synthesis, so
neither synthesis's inner stages guide a proof of it against the RTL: in
trials, the equivalence check ended INCONCLUSIVE ("no relation between the registers was
found") after 12 minutes with either. ``make equiv-final`` therefore proves
the ECO netlist equal to the synthesized netlist, register by register, on a
copy in which the REJECTED flop takes the RTL register's name from the ECO's
table, the one line in which the copy differs::

  rename_cells: spare_east_x175_y031_flop_1 -> u_apb_regs.rejected_q$_DFF_P_ at line 117915
  Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at constants: scan_en=0; ...

The proof failed on a copy with one input of the ID gate moved to
``u_apb_regs._0231_`` (NOT-EQUIVALENT at ``rdata_q[1]``). Sign-off's
``equiv`` (against the synthesized netlist) and ``rtl`` (against the RTL)
passed on the ECO netlist.

Spares left
-----------

``make check-spares`` on the ECO layout: every functional register still has
a spare of each kind within 25 um when all spares count (the base layers'
rule, 21.2 um at the farthest), and the reach of the free ones is the same
except for the AO22 in the east region, whose two nearest spares this ECO
used:

::

  spare_table: farthest register 21.2 um from a spare kind, reach 25 um
    region       registers groups   aoi21    buf  bufx6   flop   gate    inv  invx4    mux  nand2   nor2  oai21  xnor2   xor2
    east              2229     11    19.4   19.9   19.7   19.0   19.3   19.5   19.7   27.4   19.7   17.9   19.4   19.7   19.5
  spare_table: farthest register 27.4 um from a free spare kind, after 9 spares used
  spare_table: beyond the reach of a free spare: mux in east (27.4 um, u_apb_regs.gamma_q\[11\]$_DFFE_PP_)

(the east row of the free spares' table; the other regions are as in run
r08, the used flop now counted among the east region's 2,229 registers). The
next fix in the APB registers' corner finds an AO22 up to 27.4 um away, or
builds the function from the NAND2, NOR2 and inverters left there.

Not checked or open
-------------------

- The abstract's obstructions changed on M3, M4 and M5 where the ECO routed,
  as the integration notes expect of a metal fix; its size, pins and notch
  are unchanged (``make check-notch-pins``, ``make check-pin-positions``).
- V4 and M5 change in a 0.6 by 5.7 um box, where two nets that already ran on
  M5 took their branch; binding them to M2 to M4 would have routed them anew
  and changed more of M5.
- The hand-written mutants ran in a working build at commit b427cfe, not in
  this run.
