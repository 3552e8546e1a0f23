Hand-off of both revisions
==========================

We ran ``make handoff`` in the hand-off worktree, on the files of commit 9379f95, with a copy of the base and ECO databases in its build folder::

    make handoff CPUS=11-14 TOP_CPUS=11-14 ECO_TOP_CPUS=11-14 THREADS=4

It took 667 s, with a peak of 3.2 GB in one session.
About 6 minutes of that went to the top ECO, which make ran again on the base because its stage key did not match the copied database.
Its setup and hold match the local run of the top ECO script of e86ea7b in the run record 'Top ECO on the base's room' (setup -13.6 ps, hold +14.0 ps at FF)::

    FIGURES stage final cells 52659 ... setup_wns_ps -13.6 setup_tns_ps -13.6 hold_wns_ps 14.0 hold_ss_ps 39.6 hold_ff_ps 14.0 antennas 0 moved_cells 848

A second ``make handoff`` found every file up to date in 6 s.

What was built
--------------

.. list-table::
   :header-rows: 1

   * - folder
     - files
     - size
   * - ``build/handoff/base``
     - 20 and ``manifest.txt``
     - 445 MB
   * - ``build/handoff/eco``
     - 20 and ``manifest.txt``
     - 449 MB

Each folder has, for ``qrx_top`` and ``qrx_pipe``: GDS, LEF, SS, TT and FF Liberty, final netlist, SPEF, SDC of ``func`` and ``shift``, and the pin-order CSV.
Every SDC holds ``scan_en`` at its mode's value, which the rule checks.
The pin comparison (``build/handoff/pin_changes.txt``) reads::

    qrx_top: 4180 pins in the base, 4180 in the ECO, 130 moved edge, 0 moved along their edge, 0 changed layer, 0 added, 0 removed
      north to south: 130 pins: cmd_data[0:127] cmd_ready cmd_valid
    qrx_pipe: 768 pins in the base, 768 in the ECO, 0 moved edge, 0 moved along their edge, 0 changed layer, 0 added, 0 removed

The two partitions' SDCs differ only in the ``out_tready`` and ``desc_tready`` input delays (534 ps in the base, 634 ps in the ECO).

Timing views read alone
-----------------------

Each top view was read into OpenSTA with nothing else, as one instance whose clock, ``ingress0_tvalid``, ``egress0_tvalid``, ``cmd_valid`` and ``cmd_ready`` are on wrapper ports (``tests/handoff/liberty_arcs.tcl``, at zero slew and load).
Each session ran as::

    ARCS_LIB=build/handoff/base/qrx_top_SS.lib ARCS_CELL=qrx_top ARCS_CLOCK=clk \
        ARCS_WRAPPER=build/handoff/logs/arcs_base_SS.v \
        ARCS_PAIRS="ingress0_tvalid egress0_tvalid cmd_valid cmd_ready" \
        taskset -c 11-14 sta -no_splash -exit tests/handoff/liberty_arcs.tcl

All six sessions linked and reported without an error or a warning.
The clock to output figures are the view's own arcs, the later of rise and fall, and setup and hold are the timer's library times against the clock pin.

.. list-table:: Top views (ps)
   :header-rows: 1

   * - revision
     - corner
     - clk to ``egress0_tvalid``
     - clk to ``cmd_ready``
     - ``ingress0_tvalid`` setup
     - ``ingress0_tvalid`` hold
     - clock tree path, late
   * - base
     - SS
     - 832.1
     - 743.0
     - -130.8
     - 335.5
     - 627.7
   * - base
     - TT
     - 601.6
     - 534.9
     - -135.4
     - 277.3
     - 467.3
   * - base
     - FF
     - 468.8
     - 416.0
     - -130.3
     - 239.3
     - 374.6
   * - ECO
     - SS
     - 811.4
     - 719.4
     - -165.9
     - 357.9
     - 628.2
   * - ECO
     - TT
     - 591.0
     - 517.0
     - -151.3
     - 285.2
     - 467.5
   * - ECO
     - FF
     - 463.3
     - 400.4
     - -136.2
     - 241.0
     - 374.8

In both revisions FF's clock to output is well below SS's (469 against 832 ps in the base), and TT lies between, so no view took another corner's clock.

Constraints read back
---------------------

The base revision's ``func`` SDC of each level was read into OpenSTA with the level's hand-off netlist and the SS libraries (the top's with the partition's SS view), without parasitics::

    CORNER=SS EXTRA_LIBS=build/handoff/base/qrx_pipe_SS.lib NETLIST=build/handoff/base/qrx_top.v TOP=qrx_top \
        SDC=build/handoff/base/qrx_top_func.sdc taskset -c 11-14 sta -no_splash -exit tests/handoff/read_sdc.tcl

Both linked and read their SDC without an error, with 1 clock and 274 inputs in the partition and 2 clocks and 1,480 inputs at the top.
The only warnings were the kit's own library notes and the fill, decap and tap cells, which have no timing view.

Not checked
-----------

* Sign-off was not run on either folder, and the ECO folder holds a top that has not signed off.
* The LEF abstracts and GDS files were copied or written without being read back.
* The ECO's SDCs and the ``shift`` SDCs were not read back, and no slack was taken from the read-back sessions.
* The SPEFs were not read back or compared with the router's extraction.
* The views were not compared with flat timing of the netlists and SPEFs.

Rebuild on the kept ECO
-----------------------

``make handoff CPUS=3-6 TOP_CPUS=3-6 ECO_TOP_CPUS=3-6 THREADS=4`` in the project's own build, after the top ECO of bc893b2 (setup +1.4 ps, hold +2.9 ps at FF, 4.77% changed), built both folders in 211 s; every view was written again there, the top's views in six sessions, one corner each.
The pin comparison read the same 130 command pins moved from the north to the south edge and no other change.
The netlist checks ran on that ECO's netlists too (``make netlist-checks TOP_NETLIST=build/qrx_top_eco/final.v PIPE_NETLIST=build/qrx_pipe_eco/final.v NETLIST_BUILD=build/netlist_checks_eco``): scan shift of all 96 chains of the block (166 to 962 flops) and the 10 partition chains, and the four-state reset of both levels, pass, as on the base.

