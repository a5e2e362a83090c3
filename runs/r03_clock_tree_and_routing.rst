Clock tree and routing
======================

The clock tree, routing, ECO, fill and GDS stages were run with ``make gds`` on
the placement of the full RTL, and judged with ``signoff run --only
slack,electrical,clocks,routing,placement,macros,grid,antenna,parasitics`` and
``--only drc,lvs``.

The first routed layout failed sign-off in three places.

- Clock slew at the typical corner reached 61.9 ps at registers in the input
  strip, over the 60 ps limit, because leaf clusters there spanned the narrow
  strip's length. Capping leaf clusters at 20 um brought the worst to 34.8 ps.
- Hold in shift mode missed by about 27 ps at the reset synchronizers' first
  stages, which the flow had repaired in functional mode only. The clock-tree
  stage now repairs hold in shift mode too.
- Four ports drove logic with no buffer (``m_axis_tvalid``, ``term_valid``,
  ``term_ready``, ``presetn``). The clock-tree stage buffers every such port
  and keeps repair off those buffers.

Shift-mode setup also failed by about 7.4 ns, because the 1 ns bound between
the clocks caught the reset pins, which the tester drives at 4 ns against both
clocks. The shift constraints now bound only register-to-register crossings.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Clock slew, TT (ps)
     - Skew (ps)
     - Router violations
   * - first routing
     - +40.9
     - +2.8
     - 61.9 (fails)
     - 38
     - 0
   * - 20 um leaf clusters, shift hold, port buffers
     - +43.7
     - +4.7
     - 34.8
     - 21.7
     - 0

The second layout passed slack in both modes at every corner, the clock,
electrical, routing, placement, macro and grid checks, and the DRC and LVS
decks (98 of the die's 486 windows; the 53,934 markers in the 15 rules that
stock blocks also break are not judged). About 3,500 hold buffers were added,
most of them on port inputs, whose minimum input delay is 0 from the mean
clock arrival. The chain from the clock tree to the hand-off views takes under
three minutes at 8 threads.
