.. ============================================================================
.. run03_trees_and_routes.rst: clock trees and global routing
.. ============================================================================

=====================================
Runs 03 to 06: trees and routes
=====================================

The first clock trees had up to 20 levels on core_clk and a latency of 2.64
to 3.32 ns at the slow corner with derates, over the 3.0 ns allowed. Global
routing left 23 gcell edges over the adjusted capacity, all near the west
mouth of the middle band and at TopMetal1 straps. Four changes brought the
overflow to none, one run each.

.. table:: Changes and results

   ===== ========================================================= ==========
   Run   Change                                                     Overflow
   ===== ========================================================= ==========
   03    first trees: buffers 2, 4 and 8, clusters of 60 um         23 edges
   04    buffers 4, 8 and 16 as tree cells, clusters of 80 um;      3 edges
         adjustments on Metal2 and Metal3 of 0.55 and 0.4
   05    stacked vias from the rails to TopMetal1 two cuts wide     1 edge
   06    core margin of 20 um in place of 10                        none
   ===== ========================================================= ==========

Vias as wide as the 10 um straps had closed every upright Metal2 and Metal4
track under each strap, a fifth of the upright tracks (capacity 2 where its
neighbours had 7). The last edge lay between a west element buffer and the
die edge, where routes round the macro had only the 10 um margin.

After run 06 the core_clk latency is 1.83 to 2.52 ns at the slow corner, with
derates, and 0.69 ns of spread. fe_clk (1.33 to 1.83 ns) and host_clk (1.26
to 1.79 ns) lie below the 2.0 to 2.6 ns window and need a delay at their
roots. Hold was repaired at the slow and fast corners after the trees; on
global-route wires it misses by 0.045 ns on core_clk, which is left to the
repair after routing. Detailed routing has not been run, so no DRC count is
known.
