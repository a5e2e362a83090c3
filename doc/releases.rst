Releases
========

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
  runs on. The first pair loses 10 cycles for random runs and 62 when run 0
  lies wholly below run 1, so a level of eight pairs gives 3.9956 and 3.9704.
  The goal of 4.0 is a reported figure, not a locked limit.
- A BUILD row waits one cycle when exactly eight unused table values begin in
  lane 7 of a table beat.
- The term pins lie 0.1 um inside the notch's edges.
- No hierarchy exists, so flat timing across levels had nothing to judge.
