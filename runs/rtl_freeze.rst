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

The figures below come from the synthesis and floorplan of run route-1
(commit 7232b53), and are the ones by which the floorplan sizes the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized standard cells
     - 65,290 cells; 831,873 um2 as the floorplan reads them (plain flops, before the scan swap)
   * - SRAM macros
     - 10 macros, 1,331,028 um2
   * - Core at 52% utilization, 3:2
     - 2,500.32 x 1,666.98 um (4,167,983 um2)
   * - Die, with 10.08 um and 11.34 um margins for the pins
     - 2,520.48 x 1,689.66 um

The core is (831,873 + 1,331,028) / 0.52 = 4,159,425 um2 at 3:2, rounded
up to whole sites (0.48 um) and rows (3.78 um). The specification's plan
of 0.55 mm2 of cells gave 2,330 x 1,555 um; the synthesized cells are 51%
more than planned, which is where the outline grows.
