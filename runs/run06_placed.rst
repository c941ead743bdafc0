.. ============================================================================
.. run06_placed.rst: placed and globally routed bayard_bf
.. ============================================================================

=====================================
Run 06: placed design
=====================================

The RTL of this run synthesizes to 165,358 cells, of which 22,565 are flops
and 33,563 buffers and inverters, with 2.43 mm2 of standard cells. The lanes,
the window and the geometry tables hold 85% of the area. After placement the
design has 181,466 cells and 2.83 mm2 of standard cells, and after the trees
184,067 cells and 2.89 mm2.

.. table:: Synthesized cells by unit

   ========================= ======== ======== ======== ===========
   Unit                      Cells    Flops    Buffers  Area (um2)
   ========================= ======== ======== ======== ===========
   u_core.g_lane[i], each    12,193   828      1,557    148,226
   u_core.u_window           29,405   7,874    9,951    576,516
   u_core.u_geometry         14,996   4,322    5,737    300,396
   u_core.u_tx_distance      6,731    635      813      89,138
   u_core.u_element_terms    3,345    199      445      40,649
   u_core (own logic)        3,435    400      1,615    48,491
   u_core.u_sequencer        886      231      158      17,244
   u_core.u_emission         465      68       127      7,181
   u_core.u_bank_k, all four 3,440    988      667      70,887
   other units               5,111    1,224    1,594    93,955
   ========================= ======== ======== ======== ===========

The die is 3431.52 x 2460.78 um and the core 3391.20 x 2422.98 um. The
standard cells fill 55% of the core left by the macros and their 40 um halos
before scan, and 61% after placement. Sixteen chains hold 22,503 scan flops:
fe_clk 403, host_clk 410 and fourteen of 1,549 or 1,550 on core_clk.

.. figure:: run06_place.png

   Placed cells and macros.

The table below gives the worst setup slack of each clock at the slow corner,
with scan flops, the clock gate, 5% derates and the uncertainties, and the
paths that set it. TNS is zero on every clock at every stage.

.. table:: Worst setup slack (ns)

   ========= ======= ======= ======== ================================================
   Clock     Place   CTS     Groute   Worst path
   ========= ======= ======= ======== ================================================
   core_clk  0.836   1.100   1.111    SRAM read data to its capture register
                                      (u_core.u_bank_k, u_element_buffer read port)
   fe_clk    5.283   5.761   5.444    fe_tvalid to u_fe_parser.ready_q
   host_clk  2.826   2.683   2.682    host_tready to u_host_port.skid_data_q
   ========= ======= ======= ======== ================================================

The bank macros take 9.0 to 9.5 ns from clock to read data at the slow
corner, so their capture registers must stay beside the pins: of the 11.111
ns period about 0.8 ns is left. Inside the lanes the latest paths run through
the distance pipeline (u_distance.steer_q) and the table rotation
(rotated_i_q), with over 1 ns to spare.

The early sign-off run on the placed DEF passes ``sdc`` (23 of 23 items),
``constrained`` (19 of 19) and ``exceptions`` (3 of 3) in both modes, with
91,341 timed endpoints and 18 exceptions:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 144 s
   PASS  sdc          23 of 23 items passed, 144 s
   PASS  exceptions   3 of 3 items passed, 144 s
   SIGNOFF PARTIAL bayard_bf (not signed off): 4 passed; not applicable: placement

Not checked yet: the Liberty fanout limit on the scan_en tree at sign-off,
crossings (which need the final netlist), IR drop, and anything after global
routing.
