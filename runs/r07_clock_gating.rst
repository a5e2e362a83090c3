Release 1.2: clock gating at the grain of the enables
=====================================================

The design was rebuilt from a fresh clone of commit 2d2ae4c with an empty
build folder, by ``make signoff SIGNOFF_ARGS=--record``, on CPUs 0 to 7 for
the layout and 8 to 11 for synthesis. The flow built the gated RTL from
synthesis to the pin ECO, wrote the hand-off views, ran the project's own
checks and the three equivalence proofs, and then the sign-off command, which
ended in SIGNOFF PASS and wrote ``runs/signoff.csv``.

::

  PASS  rebuilt      8 of 8 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  bench        16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  frozen       25 of 25 items passed
  PASS  lvs          7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       16 of 16 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  faults       13 of 13 items passed
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS doha_lkp: 31 passed; not applicable: antenna, levels, record

The lines above are a selection of sign-off's report (times left out); the
other checks passed as well. The make run ended with status 0 after 41
minutes, and among the project's own checks printed these (the floorplan
check's one listed miss is below, under starting utilization):

::

  scan-shift: PASS 16 chains
  slvt-share: PASS SLVT share 4.62 %, at most 28.0 %
  compare-release: PASS (12 runs, 592391 cycles)
  gate-duty: every gate's enabled edges equal tb/gate_duty.txt
  equiv, equiv-place, equiv-final: Verdict: EQUIVALENT (exit 0)

The cause
---------

Release 1.1 gated its clock by pass kind alone. ``u_gate_sort`` stopped the
sort network and the merger during BUILD and FILL, and ``u_gate_terms`` the
build, fill and quotient units during SORT and MERGE; every other register was
clocked in every cycle. Sign-off's per-instance power table of run r06, summed
by unit and cell class with ``scripts/power_units.py``, showed where the 22.32
mW of standard cells went: 10.91 mW in registers, 4.84 mW in the clock tree and
6.57 mW in logic. A flip-flop that was clocked and did not load drew about 1.1
uW in its clock pin (the mean of the 582 SDFHx1 whose output never toggled),
and the activity of the workload run showed that most flip-flops were of that
kind most of the time: the sort network loads only in each tile's load phase,
2,384 of the build unit's 2,739 flip-flops toggled in fewer than 5% of the
cycles, and the ports, prefetch and controller registers were clocked in
every cycle.

The change
----------

Each unit now has its own gates, 312 in all, built by the rules that the
specification gives: the enable of a gate is the load condition of the
registers behind it, with the pass kind from the controller and the core
reset; a gate serves 16 flip-flops or more; groups that span the lanes get a
gate for each lane; each enable is a shallow function of flip-flops.
Registers whose gate condition equals their load condition lost their hold
multiplexer, which took the synthesized netlist from 63,993 to 56,289 cells.
``scan_en`` drives the gates' test enables. The SRAMs' clocks are not gated.

The gates by unit, with their flip-flops from the final layout's gate report
(``report_clock_gates``) and the share of the workload's cycles in which
those flip-flops are clocked, weighted by flip-flop, from ``make gate-duty``
(``scripts/gate_table.py``):

::

  unit            gates   flops  clocked
  u_merge            68    2894    28.1%
  u_build            74    2740     8.6%
  u_quotient         35    2271    15.2%
  u_fill             29    1355    13.5%
  u_sort             32    1028    16.1%
  u_stream_in        28     864    24.4%
  u_stream_out       24     778    12.0%
  u_prefetch          9     302    10.0%
  u_run_banks         9     302    46.1%
  u_ctrl              4     222    18.5%
  all               312   12756    17.7%

In release 1.1 the same registers were clocked in 55% of the cycles, weighted
the same way, and every flip-flop of the ports, prefetch, banks and controller
in all of them.

Power
-----

Sign-off's figures on the same workload run and window (40,138 ns at 1.0 GHz,
TT, ``+test=workload``), release 1.1's run r06 against this run:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - r06
     - r07
     - Change
   * - total (``power_mw``)
     - 62.76
     - 56.34
     - -10.2%
   * - macros (``macro_power_mw``)
     - 40.44
     - 40.45
     - +0.0%
   * - standard cells (total less macros)
     - 22.32
     - 15.89
     - -28.8%
   * - clock (``clock_power_mw``)
     - 4.84
     - 4.76
     - -1.6%
   * - sequential (``sequential_power_mw``)
     - 10.91
     - 5.05
     - -53.7%
   * - combinational (``combinational_power_mw``)
     - 6.57
     - 6.08
     - -7.4%
   * - leakage (``leakage_power_mw``)
     - 1.39
     - 1.38
     - -0.3%
   * - internal (``internal_power_mw``)
     - 41.00
     - 35.90
     - -12.4%
   * - switching (``switching_power_mw``)
     - 8.38
     - 7.06
     - -15.7%

By unit and cell class, from sign-off's ``power/instances.tsv`` of both runs
(``scripts/power_units.py``; the macros column is their Liberty power alone,
without the 1.2 mW that sign-off adds for each, so its sum is below
``macro_power_mw``):

::

  unit                registers        logic  clock gates   clock tree       macros   total mW   change
  macros                  0.000        0.000        0.000        0.000       28.446     28.446   +0.003
  top level               0.000        2.430        0.000        4.457        0.000      6.887   -0.520
  u_merge                 1.853        1.624        0.085        0.000        0.000      3.562   -0.923
  u_quotient              0.824        0.594        0.034        0.000        0.000      1.453   -0.706
  u_run_banks             0.216        0.667        0.015        0.000        0.000      0.899   -0.310
  u_build                 0.421        0.119        0.055        0.000        0.000      0.594   -1.033
  u_fill                  0.392        0.101        0.024        0.000        0.000      0.516   -0.426
  u_stream_in             0.397        0.014        0.035        0.000        0.000      0.446   -0.755
  u_stream_out            0.214        0.201        0.020        0.000        0.000      0.435   -0.734
  u_sort                  0.265        0.080        0.030        0.000        0.000      0.375   -0.491
  u_prefetch              0.047        0.244        0.007        0.000        0.000      0.297   -0.302
  u_apb_regs              0.210        0.003        0.000        0.000        0.000      0.212   +0.000
  u_ctrl                  0.201        0.007        0.003        0.000        0.000      0.211   -0.219
  u_reset_core            0.004        0.000        0.000        0.000        0.000      0.004   +0.000
  u_reset_apb_core        0.004        0.000        0.000        0.000        0.000      0.004   +0.000
  u_reset_apb             0.000        0.000        0.000        0.000        0.000      0.000   +0.000
  u_reset_core_apb        0.000        0.000        0.000        0.000        0.000      0.000   -0.000
  u_gate_terms            0.000        0.000        0.000        0.000        0.000      0.000   -0.002
  u_gate_sort             0.000        0.000        0.000        0.000        0.000      0.000   -0.002
  all                     5.047        6.084        0.307        4.457       28.446     44.341
  power-units: standard cells 15.895 mW, macros 28.446 mW, 13355 registers, 312 clock gates
  power-units: standard cells 22.317 -> 15.895 mW (-28.8%)

The registers' power fell by half and the build, stream and sort units' by
two thirds or more. The clock's power fell by 1.6% only: the tree's buffers by
8% (4.84 to 4.46 mW), to which the 312 gates add 0.31 mW. The trunk that
reaches the gates and the free registers switches in every cycle, and the
gates' own subtrees add buffers. The SRAMs are unchanged.

The clock tree
--------------

The tree is built through the gates, and the placer moves each gate to the
middle of its registers before the tree is built. From the final stage's
report of the flow (``report_clock_tree``, ``report_clock_gates``) and
sign-off's ``clocks``:

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - mean insertion delay of ``clk`` at SS, sign-off (ps)
     - 239.6
     - 253.1
   * - earliest and latest register at SS, flow (ps)
     - 223.1, 253.4
     - 233.5, 284.0
   * - mean insertion delay of ``clk`` at FF, sign-off (ps)
     - 142.4
     - 151.0
   * - skew, sign-off's ``clock_skew_ns`` (ps)
     - 27.1
     - 49.9
   * - port registers from the mean at SS, sign-off (ps)
     - 11.8
     - 24.2
   * - clock slew at TT, sign-off (ps)
     - 45.5
     - 37.7
   * - clock gates at their clock pins, SS, flow (ps)
     - not reported
     - 124.1 to 213.6

The registers' arrivals spread over 50.5 ps at SS in place of 30.3 ps, because the
gates' subtrees come out at other depths than the free branches. The port
registers, which the port budgets count against, stay within 24.2 ps of the
mean (limit 50 ps), and the worst clock slew is 37.7 ps at TT (limit 60 ps).

The worst gating checks, from sign-off's timing of the final layout (the
gates' own setup at SS and hold at FF at their enable pins):

::

  setup at SS  +128.9 ps  u_ctrl.u_gate_sort_count.u_icg/ENA   from u_ctrl.pass_state_q[1]
  hold at FF    +78.7 ps  u_merge.u_gate_pointer.u_icg/ENA     from u_merge.pending_q[0]

The flow's own report of the final stage gave +126.4 ps and +80.2 ps at the
same gates.

Timing
------

The worst setup path at SS and the worst hold path at FF, from sign-off's
reports of functional mode (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``; the gate, clock pin and end lines of each path,
the cells between them left out):

::

  Startpoint: u_quotient.input_a_sorted_q[1]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_quotient.a_sorted_plus_beta_q[26]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Type: max
       1    2.5962    0.0208    0.0329    0.2044 ^ u_quotient.u_gate_input.u_icg/GCLK (ICGx2_ASAP7_75t_L)
                      0.0275    0.0020    0.2675 ^ u_quotient.input_a_sorted_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      0.0198    0.0001    1.1433 ^ u_quotient.a_sorted_plus_beta_q[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                          1.1433   data arrival time
       1    1.6913    0.0156    0.0261    1.1783 ^ u_quotient.u_gate_factor.u_icg/GCLK (ICGx2_ASAP7_75t_L)
                      0.0235    0.0013    1.2314 ^ u_quotient.a_sorted_plus_beta_q[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               -0.0300    1.2014   clock uncertainty
                                0.0077    1.2091   clock reconvergence pessimism
                               -0.0239    1.1852   library setup time
                                          1.1852   data required time
                                          1.1852   data required time
                                         -1.1433   data arrival time
                                          0.0420   slack (MET)

::

  Startpoint: u_quotient.u_mul_num.g_split_row[1].g_kept.kept_q[6]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_quotient.u_mul_num.g_split_row[0].g_kept.kept_q[1]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Type: min
       1    3.0162    0.0114    0.0205    0.1092 ^ u_quotient.u_mul_num.g_split_row[1].g_kept.u_gate_split.u_icg/GCLK (ICGx2_ASAP7_75t_L)
                      0.0113    0.0018    0.1407 ^ u_quotient.u_mul_num.g_split_row[1].g_kept.kept_q[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      0.0191    0.0001    0.1728 v u_quotient.u_mul_num.g_split_row[0].g_kept.kept_q[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                          0.1728   data arrival time
       1    3.6085    0.0132    0.0252    0.1275 ^ u_quotient.u_mul_num.g_split_row[0].g_kept.u_gate_split.u_icg/GCLK (ICGx2_ASAP7_75t_L)
                      0.0143    0.0030    0.1655 ^ u_quotient.u_mul_num.g_split_row[0].g_kept.kept_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                0.0080    0.1735   clock uncertainty
                               -0.0135    0.1601   clock reconvergence pessimism
                                0.0056    0.1656   library hold time
                                          0.1656   data required time
                                          0.1656   data required time
                                         -0.1728   data arrival time
                                          0.0071   slack (MET)

Setup fell from +62.9 to +42.0 ps. The worst path now runs inside the quotient
unit between two gated groups, whose subtrees clock the launching register
36 ps after the capturing one. The worst hold path is a scan link between two
gated rows of the numerator multiplier, with 7.1 ps left (7.6 ps in release
1.1).

The pins
--------

The first layout of the gated RTL, with the floorplan of release 1.1, moved
600 of the 712 pins: the pin placer places the streams and APB by their
connections, and the netlist had changed. The interface is frozen, so the
floorplan now places those pins from ``flow/pins.csv``, a table of every pin
shape of release 1.1's abstract written by ``scripts/pin_positions.py``, and
``make handoff`` checks every pin of the built abstract against it:

::

  notch-pins: ok, all 67 pins reach their notch edge, the last routing pitch of each is free of obstructions, and nothing of the block enters the notch
  pin-positions: ok, 712 of 712 pins equal flow/pins.csv

The pin ECO ran on the new final layout as in release 1.1: the router's check
found 0 violations on ``6_final`` and on ``7_pin_eco`` only the 134 where the
term pins meet the notch's blockage, and ``frozen`` held the ECO to the 67 pin
shapes (25 of 25 items unchanged, 0 nets rerouted).

Starting utilization
--------------------

The netlist fills 44.43% of the frozen L at the floorplan, against 46%
(45.98% in release 1.0), because the hold multiplexers are gone. Two further
attempts, synthesis with a late derate of 1.15 and 1.20 in place of 1.10,
spent more area on speed and reached 44.50% and 44.56%. The item is open in
``signoff/pending``, and the floorplan check prints it as a listed miss:

::

  Outline: utilization (9424.1 + 8730.1) / 40859.6 = 44.43 %, aim 46 %, allowed 44 to 48 %
  check: MISS starting utilization of the L is 46 +- 1 % (44.33 %) (open in signoff/pending)
  check_floorplan: 74 passed, 0 failed, 1 open

Function
--------

``make compare-release`` builds the locked bench on release 1.1's RTL (from
its commit) and on this RTL, traces every output at every edge of its clock
from the first edge after both resets are first released, and compares the
traces. It passed on all twelve bench runs:

::

  compare-release: workload PASS, 40066 cycles and 3995 pclk cycles equal
  compare-release: stalls-1 PASS, 19806 cycles and 1975 pclk cycles equal
  compare-release: stalls-2 PASS, 20688 cycles and 2063 pclk cycles equal
  compare-release: errors PASS, 21531 cycles and 2147 pclk cycles equal
  compare-release: build_edge PASS, 20769 cycles and 2071 pclk cycles equal
  compare-release: merge_disjoint PASS, 11702 cycles and 1167 pclk cycles equal
  compare-release: merge_level PASS, 17679 cycles and 1763 pclk cycles equal
  compare-release: long_passes PASS, 220005 cycles and 21935 pclk cycles equal
  compare-release: apb PASS, 11180 cycles and 1115 pclk cycles equal
  compare-release: reset_core PASS, 102503 cycles and 10220 pclk cycles equal
  compare-release: reset_apb PASS, 86987 cycles and 8673 pclk cycles equal
  compare-release: test_mode PASS, 19475 cycles and 1942 pclk cycles equal
  compare-release: PASS (12 runs, 592391 cycles)

The data outputs of the streams and the term port are compared where their
valid is high, because their registers have no reset and now keep a word
where release 1.1 loaded don't-care values. Planted, a one-cycle delay of
``apb_pslverr`` fails it (sign-off's ``late_output`` fault).

A gate held open changes no output, so ``make gate-duty`` compares each gate's
enabled cycles in the workload run with the committed table
``tb/gate_duty.txt``; it fails on a gate held open (the ``open_gate`` fault)
and catches the two surviving mutants of sign-off's check that only hold a
gate open.

Mutants
-------

Sign-off's mutants check caught 26 of 30 mutants over all modules (bar 85%)
and 20 of 20 in control logic. The survivors:

::

  note: survivor 10 (all): rtl/lkp_fill.sv:206: u_fill.third_slot[44] stuck at 1 in 'third_slot <= r_data[255:128];', in the logic of u_fill.third_slot (Yosys's $mux, pin A, bit 44 of 128)
  note: survivor 25 (all): rtl/lkp_mul_mod.sv:156: u_quotient.u_mul_den.g_split_row[4].g_kept.u_gate_split.enable stuck at 1
  note: survivor 27 (all): rtl/lkp_ctrl.sv:485: 'rst || pass_opening' inverted in 'rst || pass_opening || pass_start', in the logic of u_ctrl.sort_count_enable
  note: survivor 30 (all): rtl/lkp_merge.sv:615: '!active_q[0]' stuck at 1 in '!active_q[0] || (flush_q[0] && (pairs_left_q[0] == '0))', in the logic of u_merge.reads_done

Survivors 25 and 27 only hold a gate open, which changes no output. ``make
gate-duty`` failed on each of them as planted in a scratch copy, the first
with the split-row gates' enable held at 1 in every row of both multipliers
(their enabled edges rose to 40,074 of 40,074), the second as sign-off wrote
it (40,072 of 40,074). Survivors 10 and 30 are
not caught by any test of the project; the README lists them for the bench's
next change, since the bench is locked for this release.

Scan
----

Every flip-flop but the reset synchronizers' is on one of the 16 chains, and
``make scan-shift`` flushed all of them with ``scan_en`` at 1, which opens every
gate. In capture, with ``scan_en`` at 0, the gates follow their enables, so
the enable logic is exercised by scan; no part of it is left to the gates'
test pins alone.

SRAM activity
-------------

The SRAMs' clocks stay free, so that the IR drop is judged at the
specification's 4 mW a macro. In the workload run (``make gate-duty``):

::

  SRAM u_prefetch.u_prefetch_sram_0 enabled 3878 of 40138 edges (90.3% idle)
  SRAM u_prefetch.u_prefetch_sram_1 enabled 1024 of 40138 edges (97.4% idle)
  SRAM u_run_banks.u_bank0_sram_0 enabled 23689 of 40138 edges (41.0% idle)
  SRAM u_run_banks.u_bank0_sram_1 enabled 23689 of 40138 edges (41.0% idle)
  SRAM u_run_banks.u_bank0_sram_2 enabled 23689 of 40138 edges (41.0% idle)
  SRAM u_run_banks.u_bank0_sram_3 enabled 23689 of 40138 edges (41.0% idle)
  SRAM u_run_banks.u_bank1_sram_0 enabled 23688 of 40138 edges (41.0% idle)
  SRAM u_run_banks.u_bank1_sram_1 enabled 23688 of 40138 edges (41.0% idle)
  SRAM u_run_banks.u_bank1_sram_2 enabled 23688 of 40138 edges (41.0% idle)
  SRAM u_run_banks.u_bank1_sram_3 enabled 23688 of 40138 edges (41.0% idle)

Hand-off
--------

``make handoff`` wrote the views into ``build/doha_lkp/handoff/``. The abstract's
712 pins equal release 1.1's, and both constraint files are release 1.1's byte
for byte; the abstract's obstructions, the four Liberty views and the chain
table are new and committed, and ``rebuilt`` found them equal to this run's.
The manifest of the large views:

::

  # written by make handoff: file, bytes, SHA-256
  doha_lkp.gds 146264690 b961af0aee6c85fbce26eee3e328ac86d4839aad8a13771484a1b9c2d8e8a898
  doha_lkp.v 12853106 d28cf42eeb4e62d308944ba826a4e6f14858e29374ab2d5d7e38aa84d3955338
  doha_lkp_slow_max.spef 101023822 dc13ba72492c31112fe296b2845b2f6662388409e85dea205c713251b14dca41
  doha_lkp_fast_min.spef 101023822 dc13ba72492c31112fe296b2845b2f6662388409e85dea205c713251b14dca41

The same sizes and hashes stand in ``doc/releases.rst``.

What was not run
----------------

The term port's own timing report times shift mode with ``test_mode`` and
``scan_en`` free (OpenSTA passes no clock through a gate whose test enable is
held at 1); sign-off's ``slack`` times shift mode with both held. No
equivalence proof compares release 1.1's netlist with this one; the function
is compared by simulation only (``make compare-release``).
