Cycle-exactness of the ECO revision
===================================

The ECO revision is made by scripts on the base's routed databases.
The partition ECO resizes and buffers, and the top ECO moves the command input and ready registers and their logic to the south edge.
Neither may change what the block does on any cycle, and every register keeps its name, so we prove each level's ECO netlist equal to the base's register for register.

The check runs in mode ``func``, with ``scan_en`` held at 0 and ``scan_out`` taken off both netlists.
Its copies of the netlists lose every cell that has no pin connected (decap, fill and taps).
The five SRAM macros of the partition, and at the top the eight ``qrx_pipe`` instances, are boxes compared at their pins.
Every pin of a paired register is a compare point (``D``, ``SI``, ``SE`` and the clock of a scan flop, the enables of a clock gate), so the scan stitch and the clock gating are held to the base's as well.
The partition's own run covers what the top's boxes hide, and the box at the top is built from the ports of the base partition's netlist.

Commands
--------

The runs used cores 11 to 14 with 4 threads, a wall budget of 1,200 s and a memory budget of 8 GB.
The netlists were copied from another build folder into ``build/inputs`` first and named on the command line::

    make cycle-exact \
        CYCLE_PIPE_BASE=build/inputs/qrx_pipe/final.v CYCLE_PIPE_ECO=build/inputs/qrx_pipe_eco/final.v \
        CYCLE_TOP_BASE=build/inputs/qrx_top/final.v CYCLE_TOP_ECO=build/inputs/qrx_top_eco/final.v

Without these variables the target reads ``build/qrx_pipe/final.v``, ``build/qrx_pipe_eco/final.v``, ``build/qrx_top/final.v`` and ``build/qrx_top_eco/final.v``, as ``make signoff`` leaves them.
``make cycle-exact-pipe`` and ``make cycle-exact-top`` run one level each.

Inputs
------

.. list-table:: Netlists checked (cells without fill, decap and taps)
   :header-rows: 1

   * - level
     - revision
     - cells
     - sha256
   * - ``qrx_pipe``
     - base
     - 42,434
     - ``04e8fd08a48a58d35448433c8c23afe1a0e61964c0242536bfc08ee3ff36f9a1``
   * - ``qrx_pipe``
     - ECO
     - 42,760
     - ``751aad5a55f853cf5acc012cb3ae73f67b3e4f2bbe6780f1620a61fec1b3d446``
   * - ``qrx_top``
     - base
     - 51,514
     - ``34609c404d20a593174d27c8ecd539946b05771c4643702451d63d47130e1889``
   * - ``qrx_top``
     - ECO
     - 52,792
     - ``41e29c4a568a5c2d7045de0ff3cc99945f55afd6801bdf2b52dac64be49ffc8e``

The ECO top checked here is not the result of the committed top ECO script.
It comes from the trial variant that kept the base's hold buffers in the command path's fan-in (the third run in the run record Top ECO on the base's room).
Its function is the same as the committed script's result, but that result itself has not been through this check.
``make cycle-exact`` has since passed at both levels on the netlists of the committed script of commit bc893b2 (run record 'Top ECO on the base's room', section Change count and the egress readies).

Results
-------

.. list-table:: ``make cycle-exact`` on the netlists above
   :header-rows: 1

   * - level
     - result
     - paired registers
     - compare points
     - of them box pins
     - proof, wall
     - peak memory
   * - ``qrx_pipe``
     - pass
     - 9,270
     - 38,115
     - 574
     - 3.1 s
     - 299 MB
   * - ``qrx_top``
     - pass
     - 14,980
     - 64,332
     - 2,192
     - 3.7 s
     - 360 MB

Both levels passed with no register left unpaired or renamed.
The whole target took 12.0 s, most of it in copying the netlists, and printed::

    CYCLE EXACT PASS qrx_pipe: build/inputs/qrx_pipe_eco/final.v equals build/inputs/qrx_pipe/final.v register for register
    CYCLE EXACT PASS qrx_top: build/inputs/qrx_top_eco/final.v equals build/inputs/qrx_top/final.v register for register
    cycle-exact: 2 passed, 0 failed

The checker's own verdict lines are kept with the tool notes (Tools).
Each proof ended with a certificate that the checker's proof judge accepted.

Bad inputs
----------

We made copies of both ECO netlists in ``build/bad`` with one ``AND2x2`` turned into an ``OR2x2`` of the same pins, and ran each level on its copy.
Both failed, and the checker named the changed gate as the one to mend.
A missing netlist and a wall budget too short for the proof fail as well.

.. list-table:: Runs expected to fail
   :header-rows: 1

   * - run
     - result
     - found
   * - partition, ``_36190_`` made ``OR2x2`` (sha256 ``4c1cf999...``)
     - fail, not equivalent, 5.2 s for the target
     - 7 points, the ``addr_in[0]`` pins of the key and result SRAMs and three registers of ``u_lookup.u_insert``
   * - top, ``_28354_`` made ``OR2x2`` (sha256 ``d3af59bf...``)
     - fail, not equivalent, 6.7 s for the target
     - 1 point, ``ingress7_tready``
   * - partition, ``CYCLE_PIPE_ECO=build/bad/none.v``
     - fail before the proof, ``no netlist build/bad/none.v``
     - nothing
   * - top, ``CYCLE_EXACT_WALL_S=1``
     - fail, no answer within the budget
     - nothing

Each of these made the target exit non-zero.

Not checked
-----------

* The netlist of the committed top ECO script, which must be checked once it is built. It has since been checked at commit bc893b2 (run record 'Top ECO on the base's room', section Change count and the egress readies).
* Mode ``shift`` (``scan_en`` at 1) and ``scan_out``. The scan input of every flop is compared with ``scan_en`` at 0, but no shift is proven, and the scan shift netlist check runs on the base only. It has since run on the ECO netlists of commit bc893b2 (run record 'Hand-off of both revisions', section Rebuild on the kept ECO).
* The SRAM macros' contents and the partitions' insides at the top, beyond their pins.
* Glitches and crossings between ``clk`` and ``ring_clk``, which the checker guards on a best-effort basis only, and all timing.
* The cells removed from the copies are chosen by having no pin connected, not by their library entries.
* None of these runs was part of a ``make signoff``, and none ran in CI.
