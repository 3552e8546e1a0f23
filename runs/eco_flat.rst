Flat timing of the ECO revision
===============================

The ECO revision had been judged only level by level: the partition ECO against its own budgets, and the top ECO on the partition ECO's timing views.
``make flat-eco`` now runs the flat sessions of ``make flat`` on the ECO databases and constraints (the top with the eight partitions' netlists and parasitics, both modes, SS and FF), so that the port budgets count from the mean clock arrival of every register of the block, as they do for the base.

First run
---------

On the ECO databases of the scripts of bc893b2, in the project's build (the same change count and clock cells as the clean ``make signoff`` of 7c94151), flat timing fails at SS:

.. code-block:: text

   FLAT top func SS setup -1.4 hold 41.9
   FLAT flat func SS setup -11.5 hold 27.8
   FLAT flat func FF setup 181.2 hold 10.1
   FAIL flat/func/SS/setup: -11.5 ps
   FAIL flat/func/SS/into.setup: -9.1 ps, egress6_tready to u_pipe6/u_egress.u_payload.out_word[39]$_SDFFE_PP0P_/D
   FLAT TIMING FAIL: 4 of 388 checks failed (pipe, top, flat)

The base passes the same check with setup +6.0 ps and hold +9.8 ps.
Five endpoints miss: the moved command registers of ``cmd_data[25]`` (-11.5 ps) and ``cmd_data[61]`` (-10.6 ps), and three payload registers of pipe 6 behind ``egress6_tready`` (-9.1 to -8.8 ps).
Sign-off's top ECO run, timed on the partition's views, reads +1.5 ps on these paths, and the top's own flat session -1.4 ps.

Cause
-----

The flat reference is the register nearest the mean of all 88,406 registers, about 10 ps later than the mean of the top's own registers, so every port path of the top loses that much against its own timing.
The command paths lose more to their clock.
The room leaves hang on the south spine, whose four long segments are mostly wire, and wire delay barely changes with the corner.
Against the reference register the moved registers are clocked early at SS and late at FF:

.. list-table:: Clock arrival of ``u_cmd_port.data_complement[25]`` against the reference register (ps, top session on the flat SPEF)
   :header-rows: 1

   * - corner
     - reference
     - moved register
     - difference
   * - SS
     - 590.6
     - 510.6
     - 80.0 early
   * - FF
     - 284.1
     - 343.6
     - 59.5 late

So the command inputs need hold padding at FF that SS setup pays for at about 2.5 times its FF delay.
The hold repair pads in whole buffers: ``cmd_data[25]`` carried six ECO hold buffers before its gate and two after it, with 37.7 ps of hold slack at FF against the 8 ps margin.

Fixes under trial
-----------------

* A hold recovery stage at the end of the top ECO takes out each hold buffer that the ECO added on a command input or egress ready while the FF hold slack through it, less its own FF delay, stays 2 ps above the margin. On the sign-off extraction it took out 15 buffers, and the change count fell from 4.77% to 4.74% (1,512 added, 930 moved). Flat timing then passes on the command paths, and its worst is the readies of pipe 6:

  .. code-block:: text

     FLAT flat func SS setup -9.1 hold 27.8
     FAIL flat/func/SS/into.setup: -9.1 ps, egress6_tready to u_pipe6/u_egress.u_payload.out_word[39]$_SDFFE_PP0P_/D

* The readies cross the partition edge, and the partition ECO's budget for them (the base's plus 100 ps) was set from the top's timing on the partition's views. With the readies due 125 ps earlier in the partition (trial), the partition ECO misses its own budget by 4.8 ps (``desc_tready`` to ``u_egress.u_desc.skid_count[1]``), so its internal ready path gives some 20 ps more and no further. The top ECO on those views then passes its own flat session (+3.1 ps), and flat timing misses by 6.4 ps on another class of port path:

  .. code-block:: text

     FLAT pipe func SS setup -4.8 hold 27.8
     FLAT flat func SS setup -6.4 hold 27.8
     FAIL flat/func/SS/into.setup: -6.4 ps, ingress0_tdata[103] to u_pipe0/u_ingress.pin_beat[103]$_SDFF_PP0_/D

A third trial let the recovery take the base's hold buffers too, and those on the ingress data. It took out 1,486 buffers, and the FF hold slack fell to -25.1 ps in the flow's report and -22.8 ps in the top's flat session (``ingress7_tdata[70]``), while the readies of pipe 6 still missed by 9.3 ps.
The recovery's estimate counts each buffer's own delay, and a hold buffer placed off the straight route also takes its detour with it, so the estimate is not safe on a large scale.
That trial ran from a copy of the script outside the repository and is not kept.

A fourth trial set the readies 115 ps earlier: the partition then meets its own budget (+2.6 ps in the flow), but the top ECO's repairs on its views end at -9.7 ps, and flat timing misses by 11.9 ps, again on ``egress6_tready`` into pipe 6.
The readies are bound at both ends. At FF the partition's view asks 77.8 ps of hold at ``out_tready`` from its clock pin, because the pipe's registers are clocked late against the top there, and the top pads that hold on the port side (28.5 ps of hold slack at FF in that trial), while at SS the same padding and the partition's own ready path leave nothing over the 489 ps budget.

The trials that are kept are on the branch ``eco-flat-trials`` (commits 10a2359, e5f48c7 and 0b42270) and not on the main line, whose ECO scripts are those that the clean ``make signoff`` signed off.

What was left after the trials
------------------------------

Every class of the ECO's port paths (ingress at 470 ps, egress readies at 489 ps through the partition, commands at 518 ps) ended within about 10 ps of its budget in the top's own timing, and that is the shift of the flat reference.
The top ECO times its budgets from the mean of its own registers, as sign-off of the top does, so its repairs stopped short by that shift.

Hold recovery on the input paths
--------------------------------

The hold padding on the ECO's input paths was read path by path on the signed-off ECO (a probe on its final database and the sign-off extraction, outside the repository).
The inputs carry more hold than the top's own check at FF asks, because the base's hold repair padded them for the base partition's views and the ECO's repair added whole buffers on top:

.. list-table:: Hold buffers on some input paths of the signed-off ECO (FF hold slack and SS setup slack in the top's own timing, ps; B from the base, E added by the ECO)
   :header-rows: 1

   * - input
     - hold buffers
     - hold at FF
     - setup at SS
   * - ``ingress0_tdata[99]``
     - 3 B, 1 E
     - 52.5
     - 6.0
   * - ``egress6_tready``
     - 2 B, 1 E
     - 20.4
     - 2.1
   * - ``cmd_data[25]``
     - 6 E
     - 37.7
     - 2.2

Flat timing counts from a reference about 10 ps later at SS than the top's, and about 17 ps later at FF, so it reads the same inputs with less setup and more hold: there the top's own hold at FF binds one end and flat setup at SS the other, and the spare hold of these inputs is the room that flat setup needs.
The top ECO now ends with a hold recovery stage (commit ee3e713, section HOLD RECOVERY ON THE ECO'S PORT PATHS of the top ECO script).
On every datagram, command and egress ready input whose setup slack at SS is under 40 ps, it weighs the hold buffers, the base's and the ECO's, on the input's path through cells of one load up to the first register, partition pin or fan-out.
It takes out the set that gains the most setup at SS while every hold path through them keeps 2 ps above the 8 ps margin at FF and at SS.
A buffer costs the delay from its driver's output to its load's input, wire included, and the room is the worst hold slack through any buffer of the path.
A buffer that drives a partition pin stays, and after the buffers are out every such input must keep the margin at both corners on the sign-off extraction, or the stage fails.
Taking out cells does not count against the ECO's change limit.

Four runs of ``make eco-top flat-eco`` in the project's build, on the partition ECO as signed off:

.. list-table:: Hold recovery runs (top ECO flow figures on the sign-off extraction; flat from ``make flat-eco``)
   :header-rows: 1

   * - recovery
     - buffers out
     - top ECO setup, hold at FF
     - change count
     - flat timing
   * - command and ready inputs, up to the first gate
     - 22
     - +1.4, +2.9
     - 4.73%
     - -8.8 ps (``ingress0_tdata[99]``); the top's own session -1.4 ps (``egress6_desc_tready``, hold buffers behind its gate)
   * - every datagram, command and ready input, partition pin drivers included
     - 370
     - +7.9, -10.3
     - not counted
     - not run
   * - as above with the partition pin drivers kept, then a hold repair
     - 307
     - +3.1, +3.1
     - 4.88%
     - -7.1 ps (``cmd_data[8]``)
   * - as above, the margin checked and no repair (kept, ee3e713)
     - 307 on 207 inputs
     - +3.1, +2.9
     - 4.66% (1,486 added, 916 moved, 911 removed)
     - passes: setup +1.2 ps at SS, hold +10.1 ps at FF

The second run shows what the estimate leaves out: ``ingress6_tdata[58]`` lost its one hold buffer, which drove the partition pin over a detour, and missed hold by 10.3 ps at FF, about 20 ps more than estimated, because the partition view's hold time at the pin rises as the pin's slew sharpens.
In the third run the hold repair found only one endpoint under the margin and put 113 buffers and 70 resizes on it without reaching the margin; those buffers cost the command inputs setup. The same recovery in the kept run leaves every recovered input above the margin, so that endpoint is the one at +2.9 ps that the ECO's last round had already left.
The kept run passes every check of ``make flat-eco``:

.. code-block:: text

   FLAT pipe func SS setup 11.3 hold 27.8
   FLAT top func SS setup 9.4 hold 34.3
   FLAT top func FF setup 198.6 hold 4.8
   FLAT flat func SS setup 1.2 hold 27.8
   FLAT flat func FF setup 181.2 hold 10.1
   FLAT TIMING PASS: 388 checks (pipe, top, flat)

Its clock cells equal the base's (``make eco-clock-cells``) and both levels stay cycle-exact to the base (``make cycle-exact``).
The flat setup margin at SS is small (+1.2 ps); the hold at FF of the top's own timing is +2.9 ps in the flow, on a path that the recovery did not touch.
The sign-off runs of this ECO are those of the clean ``make signoff`` that follows (run record of the sign-off of the first full pass).
The time-from-the-flat-mean approach named after the trials was not needed and was not tried.
