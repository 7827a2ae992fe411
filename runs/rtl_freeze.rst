.. ===========================================================================
.. rtl_freeze.rst
.. RTL freeze and the outline it gives
.. ===========================================================================

==========
RTL freeze
==========

The RTL is frozen at commit e1d5286, the last commit that changed rtl/.
The first routed runs called for no RTL change: the one change that they
asked for, load-enable clock gates on frame_ctrl's register banks for the
idle ratio, is a synthesis setting (a950d67). Every later change to rtl/
needs a reason from a report, a review finding or a failing test, written
in its commit message.

The figures below come from the synthesis and floorplan of commit
a745256, the flow as it now stands, and are the ones by which the
floorplan sizes the core. Run route-1 was made with the synthesis before
a745256, which had 110 more cells and a core of 2,500.32 x 1,666.98 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized standard cells
     - 65,180 cells; 831,255 um2 as the floorplan reads them (plain flops, before the scan swap)
   * - SRAM macros
     - 10 macros, 1,331,028 um2
   * - Core at 52% utilization, 3:2
     - 2,495.04 x 1,663.20 um (4,149,751 um2)
   * - Die, with 10.08 um and 11.34 um margins for the pins
     - 2,515.20 x 1,685.88 um

The core is (831,255 + 1,331,028) / 0.52 = 4,158,237 um2 at 3:2, rounded
to whole sites (0.48 um) and rows (3.78 um), which gives 52.1%. The specification's plan
of 0.55 mm2 of cells gave 2,330 x 1,555 um; the synthesized cells are 51%
more than planned, which is where the outline grows.
