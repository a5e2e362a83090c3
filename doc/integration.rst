Integration notes
=================

doha_lkp is delivered as a hard macro for the accelerator top, which carries
eight copies, one per lookup argument in flight. This note tells you how to
place it, connect it and drive it. The pins and registers are specified in the
interface document, and the plan behind them in the specification.

Views
-----

``make handoff`` builds the views from a clean checkout into
``build/doha_lkp/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``doha_lkp.gds``
   * - abstract
     - ``doha_lkp.lef``
   * - timing, slow and fast corners
     - ``doha_lkp_slow.lib``, ``doha_lkp_fast.lib``
   * - scan-inserted netlist
     - ``doha_lkp.v``
   * - parasitics
     - ``doha_lkp.spef``
   * - constraints by mode
     - ``doha_lkp_func.sdc``, ``doha_lkp_shift.sdc``, and
       ``doha_lkp_func_routed.sdc`` with the port budgets resolved against the
       routed clock tree

The Liberty views are written one corner to a session, from constraints without
a driving cell on the clock port, so that the fast view does not carry the slow
clock-to-output.

Placement at the top
--------------------

The outline is an L. Place the batch-inversion block in the notch, against the
two inner edges, where the term port lies: ``term_num`` on the south-facing
edge, ``term_den`` on the west-facing edge, and ``term_valid``, ``term_ready``
and ``term_last`` at the inner corner. The input stream enters on the west edge.
The output stream, APB, scan and test pins are on the south edge, with the
clocks and resets near its centre.

Signals use M1 to M7 inside the block. The block's supply pins are its M9
straps (``VDD`` and ``VSS``). Join them from the top's grid on M9. The block's
own static drop must leave the rest of the 3% budget to the top's grid, because
the drops of the two levels add.

Clocks and budgets
------------------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, asynchronous to each other.
The port budgets count from the mean clock arrival at the block's registers, so
the top balances its clock to the block's insertion delay: 234 ps at SS and
139 ps at FF for ``clk``, 94 ps and 55 ps for ``pclk`` (run record
``r04_first_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Port
     - Outside share of the cycle
   * - ``s_axis_``
     - 500 ps each way
   * - ``m_axis_``
     - 450 ps each way
   * - ``term_``
     - 350 ps each way
   * - ``apb_``
     - 4 ns of 10 ns

Resets and start-up
-------------------

Hold ``rst_n`` and ``presetn`` low for at least 50 ns with both clocks running.
They may be released in either order. After release, read STATUS until
CORE_RESET is 0 before the first START.

Running a pass
--------------

For each pass:

1. Read STATUS and wait for BUSY = 0 and CORE_RESET = 0.
2. Write PASS (KIND, LOG2_LENGTH and, for MERGE, LOG2_RUN), and BETA and GAMMA
   before a FILL.
3. Write 1 to CTRL.START. PSLVERR means that the setup was refused.
4. Send each tag's beats only on the grants of ``s_axis_fetch``, eight beats a
   grant, with TLAST where the interface document puts it.
5. Take the output stream and the terms, then wait for STATUS.BUSY = 0 and read
   the flags and counts.

A column of N values takes one SORT pass, then one MERGE pass for each level
above 2,048 (log2 N - 11 levels), then BUILD for A' against T, then FILL. T is
sorted the same way as A before BUILD. The unused values that BUILD sends on
tag 1 are kept in HBM and sent back unchanged as tag 1 of FILL.

Test
----

Hold ``test_mode`` and ``scan_en`` low in functional use. In shift mode both
are high and both clocks run at up to 100 MHz. Chains 0 to 14 are clocked by
``clk``, chain 15 by ``pclk``. Each scan flip-flop drives the next from its
inverting output, so a bit leaves a chain inverted when the chain has an odd
number of cells. The scan report of the run records gives each chain's length.
