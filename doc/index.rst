QRX documents
=============

QRX is the QUIC receive coalescer and connection-ID demultiplexer of an 800G server NIC, eight receive pipes under one top in ASAP7 at 1.0625 GHz.

* `QRX specification <specification.rst>`_: structure, lookup pipeline, resets, budgets, floorplans, clocking, power, scan and the ECO revision.
* `QRX interface <interface.rst>`_: ports, encodings, tables and registers of both levels, binding for verification.
* `QRX integration notes <integration.rst>`_: views, clocks, resets, pins, scan and power for chip integration.
* `QRX design review <design_review.rst>`_: findings on the plan with their fixes and the tests that cover them.
* `Runs <../runs/table.rst>`_: the table of runs, with a record beside it of each run that decided something, such as the first partition placement, the top placed on the partition's abstract and the early IR analyses.
