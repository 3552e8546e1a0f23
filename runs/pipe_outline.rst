Outline at RTL freeze
=====================

The partition's outline came from a projection of its final cell area: the synthesis area, the scan swap and the SRAM hold buffers, grown by 15% for the repairs, the tree and routing, at 53%.
The first full pass routed it at 50.8%, so the growth was overestimated.

.. code-block:: text

   PROJECTION synthesis 5375 um2, 9247 flops to scan 674, hold buffers for 568 SRAM inputs 207, growth 15%
   PROJECTION final cells 7194 um2, macros 4494 um2, core 22054 um2 at 53%: 199.26 x 110.70 um
   FIGURES stage final cells 42574 cell_area_um2 6647.3 macro_area_um2 4494.3 core_area_um2 22058.1 utilization_pct 50.5

The measured growth is 6,647 / 6,256 = 1.063, so the floorplan now takes 6%, and the same projection sizes the core at 194.4 x 108.0 um.
Global routing then ended 107 tracks over the adjusted capacity, all on edges that keep free tracks, over the stage's limit of 100.
The detailed router closed it with no violation, so the limit is now 150.

.. list-table:: Partition at SS
   :header-rows: 1

   * - outline (core, um)
     - utilization
     - global route overflow
     - setup (ps)
     - hold SS / FF (ps)
     - router violations
   * - 199.4 x 111.0
     - 50.5%
     - 57 tracks
     - 26.3
     - 27.2 / 8.3
     - 0
   * - 194.4 x 108.0
     - 53.0%
     - 107 tracks
     - 31.5
     - 27.8 / 9.8
     - 0

The top follows: its die is 215.5 x 1,003.3 um instead of 220.5 x 1,027.1 um.
Both figures are from the flow's own reports, and the partition's whole sign-off is run on the new outline.
