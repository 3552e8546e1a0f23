Early IR drop of the top grid
=============================

The top's grid was analysed at SS (0.63 V) on the placed stand-in top, fed at the bumps with each bump a 15 um source on its M9 strap.
Each partition drew an estimated 45 mW at its M6 pins (15 mW of SRAMs and 30 mW of logic, until the partition's own run gives a figure), and the top's cells drew what their Liberty gives at default activity, 401 mW in all.
The top's share of the static drop is 1.6% (10.1 mV).

With the first bump plan (VDD rows from 25 um, VSS half a pitch north and east) and 4 um M9 straps, VDD dropped 13.2 mV (2.10%) in the north strip.
The last VDD row lay at 875 um, so the north strip's current ran 30 um along a 4 um M9 strap of about 0.36 ohm a square.
Elsewhere the drop stayed between 4 and 7 mV.

We moved the bump rows to 10 um from the south edge, so that the array is symmetric about the middle of channel 3/4 and a VDD row lies over each end strip, and widened the M9 straps to 8 um.
The M9 columns are unchanged, with a VDD and a VSS column over every pipe's east macro column (x from 110 to 144 um).

.. list-table:: Worst static drop at SS
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - bump rows from 25 um, 4 um M9
     - 13.24 mV (2.10%)
     - 10.12 mV (1.61%)
   * - bump rows from 10 um, 4 um M9
     - 6.47 mV (1.03%)
     - 9.38 mV (1.49%)
   * - bump rows from 10 um, 8 um M9
     - 5.69 mV (0.90%)
     - 7.64 mV (1.21%)

The worst VSS point is now in the north strip, 17 um from the last VSS row.
On the final stand-in placement, with the partitions blocked below M7, the same grid gave 5.81 mV (0.92%) on VDD and 9.17 mV (1.46%) on VSS, so the north strip's VSS keeps little margin once the workload's power replaces the estimate.
The analysis spreads each partition's current over all of its M6 pins, so the east macro columns' density shows only inside the partition's own analysis.
All three figures rest on estimated power and a stand-in partition, and M8 and M9 take the extraction rules' resistance (8.4e-3 and 8.9e-3 per um) because the kit gives them none.
Sign-off's ir check, with the workload's power, has not been run.
