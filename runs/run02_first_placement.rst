.. ============================================================================
.. run02_first_placement.rst: first placement of the real design
.. ============================================================================

=====================================
Run 02: first placement
=====================================

The first RTL that linted was synthesized to 169,244 cells (23,272 flops),
1.7 times the planned 101,000, and placed in a die of 3435 x 2465 um at 55%
of the area left by macros and halos. Placed timing at slow_1p08V_125C, with
scan flops, the clock gate, ideal clocks, 5% derates and the uncertainties,
met on every clock.

The table below compares the early sign-off run before and after the change
to the scan ports.

.. table:: Early sign-off

   ============ ================================== ==========================
   Check        Before                             After
   ============ ================================== ==========================
   sdc          21 of 23, input_delay/func and     23 of 23
                output_delay/func on scan ports
   constrained  19 of 19                           19 of 19
   exceptions   3 of 3                             3 of 3
   ============ ================================== ==========================

The functional port limits give the scan ports no budget, so a port delay on
them failed ``sdc``. Without one, ``constrained`` would list them as untimed
inputs once the chains are stitched. In functional mode they are now bounded
by one core period with ``set_max_delay``, with hold not checked.
