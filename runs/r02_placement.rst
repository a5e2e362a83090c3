Placement of the L floorplan
============================

The floorplan, power grid, scan swap and stitch and the timing-driven
placement were run with ``make place`` on the synthesized netlist, at 8
threads, and timed at SS with ideal clocks, OCV and uncertainty in.

The first runs used a synthesis of the RTL with stand-ins for the build and
fill units, to judge the unit guides. Fencing units by their registers alone
pulled their logic across the die and lost 387 ps, so only the input strip and
the two multiplier bands along the notch's edges (taken from the registers'
fan-in cones) are guided.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Change
     - WNS (ps)
     - TNS (ps)
     - Die above 100% routing use
   * - stand-ins for build and fill
     - no unit areas
     - +15.7
     -
     - 1.1%
   * - same
     - input strip only
     - -4.9
     -
     - 0.8%
   * - same
     - multipliers fenced by their registers alone
     - -387.2
     -
     - 4.3%
   * - same
     - multiplier bands from fan-in cones, and the strip
     - -30.4
     -
     - 1.7%
   * - same
     - scan flops allowed to resize
     - -11.9
     -
     - 1.4%
   * - full RTL
     - without setup repair after legalization
     - -40.2
     - -317
     - 3.5%
   * - full RTL
     - with setup repair after legalization
     - +27.7
     - 0
     - 3.3%

Without repair after legalization the worst paths ran from
``u_run_banks.read_count_q`` to bank 0's ``addr_in``, with 113 ps of wire on a
48.6 fF net to four macros. Repair after legalization sizes and buffers that
net, which cost 0.1% of area and left SLVT at 11.5% of the cells.

The outline came from the netlist's area: 9,536 um2 of cells (12,386 flops at
scan-flop area) and 8,730 um2 of macros over 0.46 gave 39,709 um2 for the L,
so W = 266.5 um and H = 177.7 um. The notch starts at x = 173.2 um (0.65 W)
and y = 106.7 um (0.6 H). Global routing used 16.7% of capacity with no
overflow. The busiest place, at 121% of its capacity, was bank 1's pin edge.

The clean rebuild at commit b06b321 placed at WNS +44.7 ps and TNS 0, with
the L at 45.94% utilization before placement and 47.46% after it, and SLVT at
6.0% of the cells. Its worst 200 setup endpoints by unit:

.. code-block:: text

   Worst 200 endpoints by unit (count, worst slack in ps):
     u_prefetch                          3     44.7
     u_quotient                         32     46.9
     u_stream_in                        17     52.0
     u_build                             5     77.2
     u_sort                             50     78.9
     port                                1     80.0
     u_merge                            92     81.7
