First synthesis and the lane count
==================================

The full RTL was synthesized with ``make synth`` (4 threads, pinned), timed
with the functional constraints at 1.0 GHz on the slow-corner libraries, and
proved equal to the RTL with ``make equiv``.

The first build used sign-off's late derate of 1.05. By the synthesis
estimate of the layout it met the clock with 1 ps to spare, but the netlist as
written, before the layout adds buffers, had 2,168 failing endpoints, most of
them in the merger and the sort network. Building with a late derate of 1.10,
5% above sign-off's, and timing the reports at 1.05 again cut them to 822,
with fewer cells.

.. list-table::
   :header-rows: 1

   * - Build derate
     - Cells
     - Area (um2)
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - 1.05
     - 62,361
     - 17,369
     - -198.8
     - -155.8
     - 2,168
   * - 1.10
     - 61,775
     - 17,336
     - -116.9
     - -29.4
     - 822

The worst path left runs around the merger's H loop, from ``high_q`` to
``kept_q`` through two compare-exchange levels (-116.9 ps). The sort network
follows (-61.9 ps), then the numerator multiplier (-37.4 ps). SLVT is 4.75% of
the cells. No crossing exception reaches the sort network or the merger.

Cells by unit at LANES = 8:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - ``u_merge``
     - 13,645
     - 10,000
   * - ``u_build``
     - 12,038
     - 5,000 with ``u_fill``
   * - ``u_quotient``
     - 11,949
     - 20,000
   * - ``u_sort``
     - 4,878
     - 6,000
   * - ``u_fill``
     - 4,150
     -
   * - ports, APB, SRAM interface, control and top
     - 15,115
     - 9,000

Lane count
----------

At LANES = 8 the block has 61,775 cells, 24% over the planned 50,000 and well
under the ceiling of 100,000. Built alone at LANES = 4, the sort network and
the merger lose about 10,400 cells (sort 4,627 to 1,303, merger 14,788 to
7,692), which would put the block near 51,500, the value nearest 50,000.

LANES stays at 8. Sort throughput equals the lane count, and the sustained
run must measure eight values a cycle while sorting, which the locked goal
``bench_sort_values_per_cycle`` holds at 8.0 or more. LANES = 4 would miss
that goal and halve the MERGE rate, so the count nearest 50,000 is not a
value the requirements allow. The overrun lies in the build unit (the 256-bit
chunk registers, the eight-wide unused-value packer and fifteen comparators)
and in the ports and control, not in the sort network.

Not checked here: hold, shift-mode timing beyond the early sign-off run, and
the layout netlist's equivalence. The check let x values of the RTL pass,
because ``lkp_quotient`` reads past the end of an array that it never reaches.
