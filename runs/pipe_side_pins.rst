Partition side pins and views for the top
=========================================

The top places pipes 0 to 3 mirrored (MX), and its macro placement stopped on them with MPL-0005 while the partition had its west and east pins on M4 and M6.
Mirroring moves a side pin to ``H - y``, so a mirrored pipe lands on the top's tracks only if all its side pins share one track offset.
The M4 and M6 offsets differ by 4 nm after mirroring, and no position of the pipe suits both layers.

Fix
---

Both side edges now use M4 alone (``edge_pin_layers`` in the partition setup), and the target check holds them to one layer.
M4 has about 2,300 tracks on each side edge, for 147 pins on the west and 310 on the east.
The pins are still placed by port pattern, in bit order, between the same edge fractions as before.

The abstract was placed twice in a scratch design on the top's tracks, once MX and once R0, with ``place_macro`` and no ``-exact``.
Both placed without MPL-0005, and ``in_tdata[0]`` (M4) and ``clk`` (M5) fell on the top's M4 and M5 tracks in both orientations.

The first detailed route of the partition then left 1,279 violations, all at its edges:

.. code-block:: text

   Violations left: 457 Width Table on M4, 363 Width Table on M5, 311 Rect Only on M5, 147 Rect Only on M4, 1 Metal Spacing on M4.
     12 at ( 149.75 111.98 ) - ( 151.04 112.05 ): more nets than tracks

Every edge pin was a square of twice the wire width (48 x 48 nm).
M4 and M5 allow only widths of 24, 120, 216 nm and up, so the square broke the width table, and the wire that joined it made a shape that is not a rectangle.
The shared pin procedure now draws each pin one wire wide along its track and deep enough for the layer's least area (96 nm on M4 and M5, 72 nm on M6).
The same route then left one violation, which is described in the routing record of the partition.

.. list-table::
   :header-rows: 1

   * - run
     - side pins
     - pin shape
     - MX placement at the top
     - router violations
   * - before
     - M4 and M6
     - 48 x 48 nm
     - MPL-0005
     - not routed
   * - one layer
     - M4
     - 48 x 48 nm
     - on track
     - 1,279
   * - pin one wire wide
     - M4
     - 24 x 96 nm
     - on track
     - 1

Views
-----

``make views-pipe`` writes ``build/qrx_pipe/qrx_pipe.lef`` and ``qrx_pipe_SS.lib``, ``_TT.lib`` and ``_FF.lib`` from the latest stage database, one corner in each session.
The views are timed from a copy of the constraints without the ``set_driving_cell`` line, so that the input driver is not counted into every arc.
Their key holds the stage database, the settings, the script and the stage name, as the other stages do.
On the placed partition (ideal clock) the clock to ``out_tdata[0]`` came out at 213 ps at SS and 124 ps at FF, so the fast view does not carry the slow clock to output.

Not checked
-----------

The top was not rerun on the new abstract.
The top's own west and east ports are still set on M4 and M6 in its flow settings, and they must follow to M4, as the integration notes give.
