Early IR drop of the partition grid
===================================

The partition's grid was analysed at SS (0.63 V) on the placed partition of the west-narrowed run (``make ir-pipe``), fed over every node of its M6 supply pins, as the top feeds them from above.
The share of the static drop inside a partition is 0.4% (2.52 mV).

The grid has M1 and M2 rails, M5 straps of 0.12 um every 2.16 um and M6 straps of 0.288 um every 4.32 um, and vias from the SRAMs' M4 rails up to the M5 straps that cross them.
Cells drew their Liberty power at the default activity (0.1 transitions a cycle), and each SRAM the specification's total (4, 2.5 and 2 mW), 29.8 mW in all, of which 15 mW are SRAMs.

.. list-table:: Worst static drop at SS
   :header-rows: 1

   * - net
     - drop
     - share of 0.63 V
   * - VDD
     - 1.76 mV
     - 0.28%
   * - VSS
     - 1.81 mV
     - 0.29%

The worst points are logic cells in the lookup region near (89, 49) um, where the placement is densest, and not the SRAM pins.
The figures rest on an estimated activity and on placement before the tree, hold buffers and routing, so the 30% margin is to be confirmed by sign-off's ir check with the workload's power.
