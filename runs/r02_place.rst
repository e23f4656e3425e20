r02_place: placement after the timing restructure
=================================================

RTL commit 4f32d0e with PREFETCH_LINES = 48, which is the end of the range nearest
the planned 38,000 placed instances: synthesis gave 37,525 cells at 64 lines and
33,185 at 48, and placement adds about a fifth.

.. image:: r02_place.png
   :width: 600

The core is 2788.98 by 1740.80 um inside a die of 2809.10 by 1769.84 um. The seven
macros stand in two rows flush with the north and south core edges, port-0 edges
facing the channel, P0, P1, W0 and M in the north row and P2, P3 and W1 in the south
row, from the east. The channel holds the logic, and the south-west corner the ring
and scan logic.

.. list-table::
   :header-rows: 1

   * - Item
     - Floorplan
     - Placed
   * - Standard cells (no taps)
     - 33,178
     - 37,204 (9,036 buffers and inverters)
   * - Cell area (um2)
     - 338,699
     - 430,045
   * - Utilization, cells and macros over the core
     - 46.1%
     - 47.9%
   * - Utilization with 38,515 taps
     - 47.1%
     - 48.9%

Placed timing, placement parasitics, ideal clocks (worst slack, ns)::

    mode    corner  setup_ws  setup_tns  hold_ws  hold_tns
    fast    ss        0.405      0.000   -0.175    -0.691
    fast    ff        2.349      0.000   -0.075    -0.294
    slow    ss        0.876      0.000   -0.175    -0.691
    slow    ff        2.349      0.000   -0.075    -0.294
    shift   ss        0.218      0.000   -0.175    -0.691

The hold misses are before the clock tree, with ideal clocks, and are left to the
repair after the tree. Checks on this database: ``make check-floorplan`` passes and
``make check-floorplan-fails`` rejects its bad case; ``signoff run --early`` on the
global-placement database gives lock, exceptions (3 of 3), constrained (26 of 26),
sdc (36 of 36) and placement (taps, 2 of 2) passing, SIGNOFF PARTIAL as expected of
an early run. The mux gating view (``make mux-gating``) was last run on an earlier
global-placement database (see doc/design_review.rst, S4) and is to be run again
after the tree.

Not checked: the clock tree, routing, extracted parasitics and every check that
needs them.
