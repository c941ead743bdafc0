.. ============================================================================
.. run01_bring_up.rst: flow bring-up on a stand-in netlist
.. ============================================================================

=====================================
Run 01: flow bring-up
=====================================

The scripts were first run on a stand-in netlist with the real ports, the ten
macros under their real instance names, the clock muxes and the root clock
gate, and about 88,000 cells of multiply-accumulate logic. It was kept out of
the repository. Two faults were found and mended.

1 Supply grid
=============

Metal5 straps across the cell rows, first at a pitch of 50 um and then placed
right over rails of their own net, stopped the grid builder in both forms:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (735.8400, 241.7000) - (1135.6800, 257.2600) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The rails next to each strap could not reach TopMetal1 through stacked vias.
The straps across the rows were dropped. Metal5 now runs over the macros only,
in their macro grids, and the rails meet TopMetal1 directly. The grid is
connected on both nets (PSM-0040). Its drop was not analysed.

2 LEF views
===========

The first early sign-off run could not read the placed DEF:

.. code-block:: text

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

Sign-off reads the flow platform's technology, cell and SRAM LEF views, whose
via rules differ from the kit's. The layout now uses the platform's views, and
the kit's only for the 2P macro, which the platform lacks. The TopMetal1
tracks follow the platform's pitch of 2.28 um.
