Extraction correlation with sign-off
====================================

A review of the first top ECO found that the router's extraction and sign-off's disagree on long wires: the command chain from ``u_cmd_port.data_complement[65]`` to ``u_hub.stage_data[65]`` read 266 ps of wire delay in the router and 346 ps in sign-off's SPEF, with the same total R and C, and the ECO script answered with a net derate of 1.3 on that path.
We measured both extractions on the routed base partition and the routed base top, found the causes in the two SPEFs, and fitted per-layer factors on the router's extraction rules that make its wire delays agree with sign-off's on average over every class of net.
The factors still left single nets and paths 15 to 30% short, so the flow adopted another answer: its last repair at the top times the routes on the open extractor that sign-off runs (section What the flow adopted).

The layouts are the rebuild of commit c5d382b: the partition's ``final`` stage (42,429 cells, setup +31.5 ps in its own report) and the top's (53,826 cells, setup +13.8 ps), copied out of the main build before use.
Sign-off's SPEF comes from its parasitics check on those copies (signoff 1.6d, PASS, 345 s for the partition and 431 s for the top).
The flow's SPEF comes from the flow's own scripts, the partition SPEF script and the flat timing's top parasitics script, run in the router.

Method
------

Every net of the routed DEF gets its routed length by layer and its longest straight run, and a sample is drawn by class and main layer, 20 nets a group and 40 in the top's long-wire groups (461 nets of the partition, 656 of the top).

.. list-table:: Classes
   :header-rows: 1

   * - class
     - nets
   * - clock leaf
     - clock nets with a clock pin among more than two pins
   * - clock trunk
     - the other clock nets
   * - long single segment (top)
     - a straight run of 100 um or more on M6 or M7
   * - channel crossing (top)
     - 20 um or more, at least half of it on M6 and M7
   * - long, medium, short
     - the other signal nets, over 50 um, 10 to 50 um and under 10 um

Each SPEF is read in one OpenSTA session with the routed netlist, the SS libraries and the partition's or top's constraints, clocks propagated.
The wire delay of a load is its late arrival less the driver's, the worst of rise and fall, and the stage delay adds the driving cell's delay from its latest input with an arc.
Both include the constraints' 5% net derate, which cancels in the ratios.
Total R and total C (ground and coupling) come from the SPEF.
Loads under 1 ps of sign-off wire delay are left out of the delay ratios, so the short class has R and C ratios only.

.. code-block:: text

   cd /work/main
   taskset -c 11-14 signoff run signoff/qrx_pipe.toml --only parasitics -j 4 \
       --out /var/cache/qrx/build_corr/signoff_pipe -D layout=/var/cache/qrx/build_corr/qrx_pipe
   taskset -c 11-14 signoff run signoff/qrx_top.toml --only parasitics -j 4 \
       --out /var/cache/qrx/build_corr/signoff_top -D layout=/var/cache/qrx/build_corr/qrx_top

   cd /var/cache/qrx/wt_corr    # build -> /var/cache/qrx/build_corr
   $PNR flow/qrx_pipe/spef.tcl         # PNR: the router command of tools/tools.mk, CPUS=11-14 THREADS=4
   FLAT_TOP_STAGE=final FLAT_TOP_SPEF=build/qrx_top/flow_after.spef PNR_HOOKS=tools/pnr_hooks.tcl \
       $PNR flow/flat/parasitics.tcl
   python3 flow/correlation/correlate.py nets build/qrx_top/final.def build/qrx_top/nets.tsv
   python3 flow/correlation/correlate.py sample build/qrx_top/nets.tsv qrx_top build/qrx_top/sample.tsv
   CORR_LEVEL=qrx_top CORR_NETLIST=build/qrx_top/final.v CORR_SPEF=build/signoff_top/parasitics/SS.spef \
       CORR_DELAYS=build/qrx_top/delays_signoff.tsv taskset -c 11-14 sta -no_splash -exit flow/correlation/delays.tcl
   python3 flow/correlation/correlate.py table build/qrx_top/sample.tsv \
       signoff=build/qrx_top/delays_signoff.tsv,build/signoff_top/parasitics/SS.spef \
       flow=build/qrx_top/delays_flow_after.tsv,build/qrx_top/flow_after.spef
   python3 flow/correlation/correlate.py net build/signoff_pipe/parasitics/SS.spef _34748_

The partition SPEF script writes ``build/qrx_pipe/qrx_pipe.spef``, which was kept as ``flow_before.spef`` and ``flow_after.spef``.
The same commands ran for the partition and for the flow's SPEF before the change (``flow_before``), the delay script once more in the router on its own extraction for timing (``CORR_SPEF=router``), and ``flow/correlation/estimate.tcl`` for the global-route estimate.

Causes
------

Sign-off extracts with OpenROAD and the kit's rules, one model for all three corners (its SS, TT and FF SPEFs are the same file byte for byte).
Its log reads::

   [INFO RCX-0436] RC segment generation qrx_pipe (max_merge_res 50.0) ...
   [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.

**Coupling on the far node.**
Sign-off makes each straight segment between vias one resistor, however long, puts half of the segment's ground capacitance on each end and all of its coupling on the end away from the driver.
The router cuts the same wire into pieces of about 50 ohm and spreads both along it.
On ``_34748_``, a 50 um M5 net with one load, sign-off's SPEF holds::

   res _34748_:24 _34748_:26 946.783
   cap _34748_:24 None 0.00131458
   cap _34748_:26 None 0.00135331
   cap _34748_:26 _34787_:26 0.00452778
   cap _34748_:26 _34828_:26 0.00199793

while the router's has 25 resistors, most of 45 to 50 ohm, with the coupling on every node between them.
Of the resistors of 300 ohm or more in the sampled nets, sign-off put 90% or more of the coupling at the far end on 93% of them in the partition (858 resistors) and 96% in the top (8,372), and the ground capacitance at 50% on average.
A segment of resistance R with coupling Cc then reads R·Cc/2 more delay in sign-off than spread out, so a long single segment whose capacitance is mostly coupling reads up to 1.7 times the router's wire delay (``net3177``, 117 um of M7, 26.2 of 31.1 fF coupling: 44.9 ps against 25.9 ps).
The same coupling, behind the whole wire, loads the driving cell less, so part of the wire delay comes back as a shorter cell delay.

**Capacitance per layer.**
With the same rules the router read more capacitance than sign-off on the lower layers: 22% on M2, 10% on M3, 5% on M4 and 4% on M5, 2.5% less on M6 and the same on M7 (nets with 80% of their length on one layer, both levels together).
On short nets and clock nets with many pins the router read 10 to 40% more, around vias and pins.

**Not a cause.**
Layer resistance agreed within 1%, and via resistance within 4% (17.2 against 16.6 ohm a via by regression).
The router's default coupling threshold is sign-off's 0.1 fF (``-coupling_threshold 0.1`` changed nothing).
Its neighbour reach (``-cc_model`` 3 and 10) hardly moved the capacitance, and a shallower context (``-context_depth 1``) brought the partition's layers within 7% of sign-off's but was not tried at the top, since the layer factors cover it.
Its cut length does not move the delay: ``-max_res 1000`` gave one resistor for the M5 run and the same Elmore delay, since the router keeps a piece's coupling at both its ends.
None of the router's extraction versions puts coupling on one end.

Per-layer factors, tried
------------------------

The router's extraction cannot place a segment's coupling on its far node, so the factors give it resistance in place of that coupling.
The tried change (not in the flow) wrote the kit's rules once a session to the block's build folder with each layer's resistance and capacitance scaled (``extraction_rules`` in the flow's procedures, factors in the platform file), and every extraction reads them: the flow's and the router's forms of the extraction for timing, the repairs on the routes, the ECO's repairs, the partition SPEF and the top's flat parasitics.

.. list-table:: Extraction factors
   :header-rows: 1

   * - layer
     - resistance
     - capacitance
   * - M2
     - 1.03
     - 0.812
   * - M3
     - 1.10
     - 0.911
   * - M4
     - 1.01
     - 0.959
   * - M5
     - 1.15
     - 0.962
   * - M6
     - 1.06
     - 1.03
   * - M7
     - 1.33
     - 0.992

The capacitance factor is sign-off's capacitance over the router's on nets that run mostly on the layer.
The resistance factor is sign-off's wire delay over the router's, summed over the sampled loads of nets on that layer at both levels, so long wires weigh most.
The factors came from rounds of this fit (``correlate.py fit``), and one more round on the committed rules moves none by more than 1.1%.
A resistance factor keeps the total capacitance right and, like sign-off's far-end coupling, shields the driving cell, which a larger coupling factor does not.
Doubling M7's coupling in the rules brought the most coupled M7 segments within 6% of sign-off, but read up to 1.6 times its wire delay on others, whose ground capacitance rose too, most likely because the rules' coupling figures also apply to the supply straps beside them, and it loaded every driver with the added coupling.
Factors set for the top's long single segments alone (M3 and M5 1.25, M7 1.45) left the same tails and read the partition's nets 5 to 10% long.

Results
-------

In each cell the first figure is the mean ratio flow over sign-off and the second the ratio farthest from 1.

.. csv-table:: Partition, flow over sign-off (mean / worst)
   :header: "class", "layer", "nets", "loads", "sign-off ps", "wire before", "wire after", "R before", "R after", "C before", "C after", "stage before", "stage after"

   clock leaf, M2, 20, 87, 1.4, 1.042 / 1.072, 1.022 / 1.050, 0.978 / 0.976, 1.001 / 1.015, 1.264 / 1.356, 1.071 / 1.157, 1.016 / 1.020, 1.006 / 1.011
   clock leaf, M3, 20, 145, 1.5, 1.028 / 1.066, 1.022 / 1.051, 0.979 / 0.975, 1.009 / 1.025, 1.193 / 1.296, 1.044 / 1.126, 1.013 / 1.018, 1.006 / 1.010
   clock leaf, M4, 20, 180, 1.6, 1.014 / 1.045, 1.023 / 1.063, 0.980 / 0.972, 1.010 / 1.035, 1.108 / 1.156, 1.034 / 1.078, 1.009 / 1.014, 1.005 / 1.011
   clock leaf, M5, 20, 169, 2.7, 0.995 / 0.782, 1.025 / 0.831, 0.983 / 0.970, 1.039 / 1.095, 1.068 / 1.136, 1.017 / 0.926, 1.007 / 1.014, 1.006 / 1.015
   clock leaf, M6, 14, 118, 2.2, 0.986 / 0.885, 1.018 / 1.072, 0.982 / 0.973, 1.026 / 1.076, 1.044 / 1.101, 1.026 / 1.067, 1.006 / 1.015, 1.006 / 1.012
   clock leaf, all, 94, 699, 1.9, 1.011 / 0.782, 1.022 / 0.831, 0.980 / 0.970, 1.017 / 1.095, 1.141 / 1.356, 1.039 / 1.157, 1.009 / 1.020, 1.006 / 1.015
   clock trunk, M2, 15, 0, -, -, -, 0.976 / 0.963, 0.985 / 0.972, 1.254 / 1.563, 1.043 / 1.311, -, -
   clock trunk, M3, 8, 0, -, -, -, 0.975 / 0.970, 0.991 / 0.977, 1.293 / 1.396, 1.116 / 1.234, -, -
   clock trunk, M4, 8, 57, 2.4, 1.002 / 1.016, 1.017 / 1.057, 0.981 / 0.975, 1.004 / 1.023, 1.093 / 1.187, 1.045 / 1.122, 1.006 / 1.011, 1.007 / 1.009
   clock trunk, M5, 20, 138, 2.6, 0.997 / 0.935, 1.031 / 1.097, 0.986 / 0.981, 1.051 / 1.132, 1.052 / 1.092, 1.023 / 1.046, 1.005 / 1.015, 1.007 / 1.027
   clock trunk, M6, 20, 108, 4.3, 0.978 / 0.911, 1.025 / 1.088, 0.988 / 0.981, 1.050 / 1.073, 1.020 / 1.057, 1.021 / 1.061, 1.002 / 0.986, 1.006 / 1.022
   clock trunk, all, 71, 303, 3.2, 0.991 / 0.911, 1.026 / 1.097, 0.983 / 0.963, 1.025 / 1.132, 1.117 / 1.563, 1.040 / 1.311, 1.004 / 1.015, 1.007 / 1.027
   long, M2, 16, 81, 13.0, 1.033 / 0.850, 0.999 / 0.883, 0.985 / 0.979, 1.018 / 1.044, 1.100 / 1.174, 0.987 / 0.931, 1.041 / 1.121, 1.000 / 0.977
   long, M3, 20, 94, 10.0, 1.014 / 0.864, 1.033 / 0.861, 0.988 / 0.980, 1.051 / 1.083, 1.081 / 1.164, 1.005 / 1.068, 1.026 / 1.063, 1.006 / 1.028
   long, M4, 20, 267, 8.8, 1.010 / 0.958, 1.010 / 1.059, 0.983 / 0.975, 1.017 / 1.051, 1.075 / 1.126, 1.012 / 1.029, 1.026 / 1.054, 1.005 / 1.014
   long, M5, 20, 164, 7.1, 0.989 / 0.645, 1.017 / 0.693, 0.988 / 0.977, 1.067 / 1.120, 1.051 / 1.092, 1.008 / 1.044, 1.021 / 1.042, 1.006 / 1.032
   long, M6, 20, 70, 12.2, 0.977 / 0.855, 1.015 / 0.888, 0.988 / 0.978, 1.044 / 1.071, 1.031 / 1.063, 1.014 / 1.048, 1.023 / 1.046, 1.011 / 1.039
   long, all, 96, 676, 9.4, 1.005 / 0.645, 1.014 / 0.693, 0.987 / 0.975, 1.040 / 1.120, 1.066 / 1.174, 1.006 / 0.931, 1.026 / 1.121, 1.005 / 1.039
   medium, M2, 20, 159, 3.1, 1.005 / 1.051, 0.997 / 0.955, 0.982 / 0.974, 1.005 / 1.028, 1.139 / 1.271, 0.976 / 0.821, 1.023 / 1.049, 0.995 / 0.942
   medium, M3, 20, 170, 4.2, 1.001 / 0.742, 1.012 / 0.778, 0.982 / 0.975, 1.019 / 1.092, 1.123 / 1.268, 1.010 / 1.084, 1.022 / 1.036, 1.002 / 0.973
   medium, M4, 20, 43, 2.5, 0.995 / 0.922, 0.990 / 0.890, 0.985 / 0.978, 1.009 / 1.034, 1.084 / 1.172, 1.006 / 1.069, 1.030 / 1.051, 1.008 / 1.019
   medium, M5, 20, 39, 4.1, 0.952 / 0.817, 1.014 / 0.885, 0.986 / 0.978, 1.059 / 1.101, 1.069 / 1.131, 1.013 / 1.090, 1.020 / 1.038, 1.001 / 1.009
   medium, M6, 20, 35, 4.7, 0.926 / 0.794, 0.961 / 0.854, 0.986 / 0.978, 1.028 / 1.043, 1.028 / 1.112, 1.019 / 1.090, 1.017 / 1.038, 1.011 / 1.027
   medium, all, 100, 446, 3.7, 0.992 / 0.742, 1.001 / 0.778, 0.984 / 0.974, 1.024 / 1.101, 1.088 / 1.271, 1.005 / 0.821, 1.023 / 1.051, 1.000 / 0.942
   short, M2, 20, 0, -, -, -, 0.979 / 0.969, 0.992 / 0.981, 1.184 / 1.420, 0.986 / 1.153, -, -
   short, M3, 20, 0, -, -, -, 0.979 / 0.957, 1.004 / 1.035, 1.197 / 1.426, 1.047 / 1.227, -, -
   short, M4, 20, 0, -, -, -, 0.980 / 0.972, 0.994 / 1.027, 1.107 / 1.254, 1.026 / 1.113, -, -
   short, M5, 20, 0, -, -, -, 0.983 / 0.975, 1.040 / 1.072, 1.086 / 1.188, 1.017 / 1.107, -, -
   short, M6, 20, 0, -, -, -, 0.980 / 0.973, 1.003 / 1.019, 1.034 / 1.116, 1.014 / 1.101, -, -
   short, all, 100, 0, -, -, -, 0.980 / 0.957, 1.007 / 1.072, 1.122 / 1.426, 1.018 / 1.227, -, -
   all, all, 461, 2124, 4.8, 1.002 / 0.645, 1.016 / 0.693, 0.983 / 0.957, 1.022 / 1.132, 1.106 / 1.563, 1.020 / 1.311, 1.016 / 1.121, 1.005 / 0.942

.. csv-table:: Top, flow over sign-off (mean / worst)
   :header: "class", "layer", "nets", "loads", "sign-off ps", "wire before", "wire after", "R before", "R after", "C before", "C after", "stage before", "stage after"

   channel crossing, M4, 2, 2, 19.7, 0.911 / 0.901, 0.937 / 0.929, 0.995 / 0.993, 1.038 / 1.040, 1.016 / 1.036, 1.012 / 1.031, 1.003 / 1.024, 1.003 / 1.018
   channel crossing, M5, 6, 9, 31.3, 0.927 / 0.851, 1.054 / 1.207, 0.995 / 0.993, 1.144 / 1.185, 0.990 / 0.928, 0.976 / 0.927, 0.979 / 0.922, 1.021 / 1.082
   channel crossing, M6, 40, 70, 7.3, 0.896 / 0.659, 0.946 / 0.704, 0.989 / 0.979, 1.038 / 1.083, 0.993 / 1.109, 1.002 / 1.075, 0.978 / 0.828, 0.990 / 0.886
   channel crossing, M7, 40, 51, 28.2, 0.833 / 0.629, 0.992 / 1.256, 0.995 / 0.992, 1.227 / 1.288, 0.977 / 0.884, 0.965 / 0.870, 0.951 / 0.837, 0.982 / 0.884
   channel crossing, all, 88, 132, 17.2, 0.874 / 0.629, 0.971 / 0.704, 0.992 / 0.979, 1.131 / 1.288, 0.986 / 0.884, 0.984 / 0.870, 0.966 / 0.828, 0.989 / 0.884
   clock leaf, M2, 20, 19, 1.1, 1.045 / 1.072, 1.028 / 1.043, 0.977 / 0.974, 1.000 / 0.993, 1.353 / 1.500, 1.138 / 1.262, 1.023 / 1.032, 1.008 / 1.014
   clock leaf, M3, 20, 110, 1.5, 1.049 / 1.101, 1.036 / 1.071, 0.978 / 0.973, 1.007 / 1.027, 1.241 / 1.390, 1.086 / 1.179, 1.025 / 1.039, 1.010 / 1.014
   clock leaf, M4, 20, 133, 1.6, 1.019 / 1.055, 1.015 / 0.943, 0.979 / 0.971, 1.002 / 1.020, 1.130 / 1.242, 1.056 / 1.105, 1.017 / 1.029, 1.007 / 1.012
   clock leaf, M5, 20, 114, 1.9, 1.002 / 1.039, 1.020 / 1.100, 0.976 / 0.969, 1.014 / 1.047, 1.113 / 1.184, 1.063 / 1.093, 1.010 / 1.016, 1.007 / 1.016
   clock leaf, M6, 19, 121, 3.4, 0.977 / 0.777, 1.028 / 0.825, 0.984 / 0.971, 1.039 / 1.079, 1.012 / 1.163, 1.012 / 0.889, 1.002 / 0.974, 1.007 / 1.024
   clock leaf, M7, 2, 17, 1.5, 1.007 / 0.978, 1.047 / 1.074, 0.974 / 0.967, 1.030 / 1.060, 1.091 / 1.150, 1.073 / 1.133, 1.011 / 1.013, 1.010 / 1.013
   clock leaf, all, 101, 514, 2.0, 1.012 / 0.777, 1.025 / 0.825, 0.979 / 0.967, 1.013 / 1.079, 1.170 / 1.500, 1.072 / 1.262, 1.014 / 1.039, 1.008 / 1.024
   clock trunk, M2, 20, 0, -, -, -, 0.977 / 0.970, 0.986 / 0.972, 1.372 / 1.727, 1.141 / 1.425, -, -
   clock trunk, M3, 20, 0, -, -, -, 0.972 / 0.964, 0.995 / 0.975, 1.208 / 1.503, 1.061 / 1.284, -, -
   clock trunk, M4, 20, 74, 2.3, 1.005 / 0.936, 1.021 / 0.933, 0.981 / 0.966, 1.000 / 1.027, 1.118 / 1.190, 1.067 / 1.131, 1.006 / 1.016, 1.006 / 1.010
   clock trunk, M5, 20, 72, 2.3, 1.004 / 1.032, 1.030 / 1.066, 0.979 / 0.971, 1.023 / 1.067, 1.119 / 1.207, 1.077 / 1.156, 1.004 / 1.012, 1.006 / 1.019
   clock trunk, M6, 20, 80, 4.1, 0.971 / 0.873, 1.013 / 1.088, 0.986 / 0.978, 1.036 / 1.105, 1.016 / 1.133, 1.020 / 1.118, 0.996 / 0.962, 1.002 / 0.981
   clock trunk, M7, 10, 16, 9.4, 0.999 / 0.797, 1.141 / 1.317, 0.992 / 0.970, 1.222 / 1.285, 1.043 / 1.123, 1.036 / 1.110, 0.982 / 0.933, 1.038 / 1.103
   clock trunk, all, 110, 242, 3.3, 0.993 / 0.797, 1.029 / 1.317, 0.980 / 0.964, 1.027 / 1.285, 1.155 / 1.727, 1.070 / 1.425, 1.001 / 0.933, 1.007 / 1.103
   long, M2, 20, 55, 12.4, 1.035 / 1.268, 0.977 / 0.761, 0.994 / 0.980, 1.021 / 1.028, 1.192 / 1.365, 1.009 / 1.131, 1.072 / 1.246, 1.000 / 1.076
   long, M3, 20, 21, 34.9, 0.895 / 0.704, 0.896 / 0.703, 0.998 / 0.992, 1.091 / 1.104, 1.105 / 1.151, 1.008 / 1.062, 1.033 / 1.128, 0.985 / 0.932
   long, M4, 20, 70, 11.4, 1.005 / 0.720, 1.001 / 0.702, 0.990 / 0.980, 1.014 / 1.038, 1.075 / 1.138, 1.010 / 0.862, 1.034 / 1.122, 1.008 / 0.923
   long, M5, 20, 25, 26.6, 0.771 / 0.655, 0.834 / 0.713, 0.996 / 0.994, 1.127 / 1.149, 1.024 / 1.099, 0.985 / 0.921, 0.963 / 0.847, 0.963 / 0.860
   long, M6, 20, 83, 9.9, 0.988 / 0.880, 0.997 / 0.914, 0.988 / 0.979, 1.024 / 1.069, 1.051 / 1.114, 1.021 / 1.048, 1.027 / 1.075, 1.010 / 1.040
   long, M7, 4, 6, 26.4, 0.908 / 0.795, 0.977 / 0.906, 0.995 / 0.993, 1.141 / 1.163, 0.998 / 0.967, 0.963 / 0.940, 0.985 / 0.917, 0.970 / 0.921
   long, all, 104, 260, 14.8, 0.973 / 0.655, 0.970 / 0.702, 0.993 / 0.979, 1.059 / 1.163, 1.086 / 1.365, 1.005 / 0.862, 1.032 / 1.246, 0.999 / 0.860
   long single segment, M6, 6, 6, 17.9, 0.926 / 0.857, 1.020 / 1.113, 0.996 / 0.994, 1.068 / 1.080, 0.994 / 0.936, 1.017 / 1.051, 0.978 / 0.940, 1.006 / 1.031
   long single segment, M7, 40, 45, 19.6, 0.860 / 0.577, 1.044 / 1.293, 0.996 / 0.994, 1.269 / 1.288, 1.027 / 1.073, 1.017 / 0.932, 0.994 / 1.131, 1.019 / 1.081
   long single segment, all, 46, 51, 19.4, 0.868 / 0.577, 1.041 / 1.293, 0.996 / 0.994, 1.243 / 1.288, 1.023 / 1.073, 1.017 / 0.932, 0.993 / 1.131, 1.018 / 1.081
   medium, M2, 20, 50, 4.1, 1.018 / 0.821, 0.988 / 0.712, 0.990 / 0.975, 1.018 / 1.036, 1.224 / 1.473, 1.034 / 1.245, 1.059 / 1.214, 1.014 / 0.935
   medium, M3, 20, 132, 3.6, 1.001 / 0.878, 1.013 / 0.886, 0.986 / 0.974, 1.033 / 1.083, 1.163 / 1.247, 1.043 / 1.122, 1.025 / 1.119, 1.006 / 1.054
   medium, M4, 20, 48, 4.8, 0.986 / 0.690, 0.985 / 0.676, 0.988 / 0.978, 1.008 / 1.040, 1.079 / 1.209, 1.018 / 1.091, 1.026 / 0.917, 1.010 / 0.951
   medium, M5, 20, 17, 2.0, 0.992 / 0.881, 1.033 / 1.087, 0.988 / 0.980, 1.059 / 1.113, 1.103 / 1.215, 1.043 / 1.092, 1.028 / 1.083, 1.016 / 1.054
   medium, M6, 20, 29, 2.7, 0.934 / 0.623, 0.960 / 0.670, 0.985 / 0.978, 1.019 / 1.044, 1.017 / 1.124, 1.003 / 0.945, 1.013 / 1.023, 1.003 / 1.024
   medium, M7, 5, 5, 1.6, 0.963 / 0.931, 1.004 / 1.040, 0.982 / 0.980, 1.069 / 1.096, 1.061 / 1.102, 1.021 / 1.048, 0.995 / 1.028, 0.988 / 0.983
   medium, all, 105, 281, 3.7, 0.993 / 0.623, 0.999 / 0.670, 0.987 / 0.974, 1.029 / 1.113, 1.115 / 1.473, 1.028 / 1.245, 1.030 / 1.214, 1.008 / 0.935
   short, M2, 20, 2, 1.1, 1.005 / 1.006, 0.966 / 0.965, 0.981 / 0.970, 0.996 / 0.972, 1.251 / 1.984, 1.043 / 1.632, -, -
   short, M3, 20, 3, 1.1, 1.016 / 1.017, 1.010 / 1.010, 0.981 / 0.972, 1.007 / 1.044, 1.257 / 1.755, 1.104 / 1.495, -, -
   short, M4, 20, 0, -, -, -, 0.983 / 0.967, 0.999 / 0.969, 1.129 / 1.200, 1.057 / 1.119, -, -
   short, M5, 20, 1, 1.5, 0.937 / 0.937, 1.010 / 1.010, 0.977 / 0.966, 1.016 / 1.073, 1.144 / 1.321, 1.068 / 1.199, 0.869 / 0.869, 0.938 / 0.938
   short, M6, 20, 0, -, -, -, 0.979 / 0.973, 1.009 / 1.029, 1.059 / 1.151, 1.040 / 1.140, -, -
   short, M7, 2, 0, -, -, -, 0.973 / 0.971, 1.032 / 1.071, 1.145 / 1.230, 1.107 / 1.174, -, -
   short, all, 102, 6, 1.2, 0.999 / 0.937, 0.995 / 0.965, 0.980 / 0.966, 1.006 / 1.073, 1.168 / 1.984, 1.063 / 1.632, 0.869 / 0.869, 0.938 / 0.938
   all, all, 656, 1486, 6.7, 0.981 / 0.577, 1.007 / 0.670, 0.986 / 0.964, 1.056 / 1.288, 1.110 / 1.984, 1.037 / 1.632, 1.013 / 1.246, 1.005 / 0.860

The router's own extraction for timing (``-for_timing``, timed in its session) gives the same wire delays as its SPEF read into OpenSTA: the mean ratio over the sample is 1.000 at both levels and the worst 0.998 and 1.003.

Before the change the partition agreed on average only because the router's extra capacitance on the lower layers made up for the missing far-end coupling (with the capacitance alone corrected it read 2.3% short), while the top's long wires on M5 to M7 read 7 to 23% less wire delay than sign-off's.
After it, the class means of wire delay lie within 5% of sign-off's at the partition, and at the top except long M3 (0.896), long M5 (0.834), channel crossings on M6 (0.946) and M4 (0.937, two nets), and clock trunks on M7 (1.141).
The stage delay, which is what a path sums, lies within 4% in every class mean at both levels (0.963 to 1.038), the top's short nets aside (six loads over 1 ps, 0.94).

Path of the review
------------------

The ECO top was not measured here.
On the base top the same registers are joined by a chain of five inverters and buffers over three M3 nets of 91 to 121 um and one M7 net of 109 um, each with a straight run of 75 to 111 um:

.. list-table:: ``u_cmd_port.data_complement[65]`` to ``u_hub.stage_data[65]`` at SS (ps)
   :header-rows: 1

   * - parasitics
     - wire delay
     - cell delay
     - QN to D
     - slack
   * - sign-off
     - 196.8
     - 326.7
     - 523.6
     - 168.1
   * - flow before
     - 150.8
     - 341.6
     - 492.2
     - 201.1
   * - flow after
     - 158.6
     - 324.4
     - 483.0
     - 185.1

The cell delays now agree, but the wire delay is still 19% short: these nets carry 57 to 79% of their capacitance in coupling, where the far-end coupling is worth a resistance factor of 1.6 to 1.8 against the layer's average.
The slack gap fell from 33.0 to 17.0 ps, but only because the flow now reads the launch register's clock 21 ps later than sign-off (the capture clock within 3 ps), while the data path reads 41 ps short against 31 ps before.

Global-route estimate
---------------------

The flow balances the top's clock and repairs timing on the global routes' estimate, with the platform's layer values.
We estimated the routed placement of each level again on fresh global routes (``flow/correlation/estimate.tcl``) and compared it with sign-off's SPEF on the same sample.
The platform's values have M2 at 46 ohm/um against the rules' 30, and M2 to M5 about 20% more capacitance per micron than sign-off reads, so the estimate read wire delays 14% (partition) and 20% (top) above sign-off's and arrivals 20 to 40 ps late on average.
The commit after the extraction change sets each layer's resistance to the rules' times the extraction factor and its capacitance to sign-off's per micron:

.. list-table:: Estimate layer values
   :header-rows: 1

   * - layer
     - platform R (kohm/um)
     - new R
     - platform C (fF/um)
     - new C
   * - M2
     - 0.0462
     - 0.0306
     - 0.185
     - 0.153
   * - M3
     - 0.0363
     - 0.0344
     - 0.154
     - 0.127
   * - M4
     - 0.0203
     - 0.0182
     - 0.189
     - 0.159
   * - M5
     - 0.0193
     - 0.0218
     - 0.172
     - 0.146
   * - M6
     - 0.0119
     - 0.0126
     - 0.176
     - 0.172
   * - M7
     - 0.0125
     - 0.0166
     - 0.147
     - 0.144

.. csv-table:: Partition, global-route estimate over sign-off (mean / worst)
   :header: "class", "nets", "loads", "sign-off ps", "wire before", "wire after", "R before", "R after", "C before", "C after", "stage before", "stage after"

   clock leaf, 94, 699, 1.9, 1.228 / 2.440, 1.079 / 2.055, 1.170 / 1.947, 1.087 / 1.735, 1.282 / 1.602, 1.079 / 1.447, 1.052 / 1.320, 1.023 / 1.196
   clock trunk, 71, 303, 3.2, 1.144 / 1.632, 1.100 / 1.607, 1.193 / 2.326, 1.200 / 2.276, 1.446 / 3.324, 1.251 / 2.786, 1.059 / 1.109, 1.035 / 1.076
   long, 96, 676, 9.4, 1.102 / 3.329, 0.976 / 2.905, 0.978 / 1.703, 0.933 / 1.637, 1.101 / 1.631, 0.956 / 1.382, 1.030 / 1.320, 0.974 / 1.246
   medium, 100, 446, 3.7, 1.077 / 2.501, 0.941 / 2.302, 1.054 / 2.151, 0.982 / 1.665, 1.119 / 1.842, 0.967 / 1.528, 1.023 / 1.296, 0.981 / 1.243
   short, 100, 0, -, -, -, 1.154 / 1.768, 1.088 / 1.562, 1.137 / 1.950, 0.961 / 1.642, -, -
   all, 461, 2124, 4.8, 1.144 / 3.329, 1.020 / 2.905, 1.105 / 2.326, 1.050 / 2.276, 1.203 / 3.324, 1.030 / 2.786, 1.041 / 1.320, 1.002 / 1.246

.. csv-table:: Top, global-route estimate over sign-off (mean / worst)
   :header: "class", "nets", "loads", "sign-off ps", "wire before", "wire after", "R before", "R after", "C before", "C after", "stage before", "stage after"

   channel crossing, 88, 132, 17.2, 1.238 / 3.046, 1.089 / 1.863, 1.475 / 3.098, 1.437 / 2.496, 1.069 / 1.560, 0.948 / 0.579, 1.062 / 1.513, 0.992 / 1.317
   clock leaf, 101, 514, 2.0, 1.201 / 2.451, 1.046 / 1.886, 1.168 / 2.068, 1.085 / 1.822, 1.282 / 1.592, 1.087 / 1.319, 1.050 / 1.242, 1.021 / 1.129
   clock trunk, 110, 242, 3.3, 1.288 / 1.882, 1.228 / 1.791, 1.179 / 3.251, 1.180 / 3.205, 1.487 / 8.568, 1.273 / 7.159, 1.059 / 1.169, 1.038 / 1.136
   long, 104, 260, 14.8, 1.205 / 2.935, 0.948 / 1.855, 1.093 / 2.142, 1.003 / 1.790, 1.252 / 2.025, 1.085 / 1.686, 1.105 / 1.505, 1.013 / 1.280
   long single segment, 46, 51, 19.4, 0.980 / 2.155, 1.094 / 1.776, 1.105 / 2.092, 1.318 / 1.728, 1.074 / 1.491, 1.033 / 0.603, 1.045 / 1.359, 1.039 / 1.264
   medium, 105, 281, 3.7, 1.156 / 3.210, 1.000 / 2.863, 1.098 / 2.960, 1.012 / 2.144, 1.211 / 2.363, 1.044 / 2.109, 1.054 / 1.464, 1.010 / 1.258
   short, 102, 6, 1.2, 1.094 / 1.364, 0.891 / 0.728, 1.148 / 2.485, 1.081 / 2.081, 1.206 / 2.287, 1.017 / 1.921, 0.841 / 0.841, 0.864 / 0.864
   all, 656, 1486, 6.7, 1.203 / 3.210, 1.054 / 2.863, 1.180 / 3.251, 1.139 / 3.205, 1.245 / 8.568, 1.078 / 7.159, 1.062 / 1.513, 1.019 / 1.317

Per net the estimate stays far from the routes (worst ratios 0.4 to 2.9), since a global route is not the detailed route, but every class mean of stage delay comes within 4% of sign-off's, short nets aside, against up to 10.5% before.
These values also set the clock estimates on M5 and the top's placement estimates on M4 and M7, so the placement and the clock tree of both levels change with them, and the top's clock padding errors (7 ps and 4 ps a buffer) were measured with the platform's values.
With them the partition's flow through placement, as CI runs it (``make checks-pipe targets-pipe CPUS=11-14 THREADS=4``), passes its flow checks in both modes and every floorplan target; the placed partition has 39,084 cells and setup +37.0 ps on its estimate, against 39,334 cells and +60.4 ps in the main build with the platform's values.

What remains unmatched
----------------------

* Single segments whose coupling share is far from their layer's average, at both levels. The far-end coupling adds R·Cc/2 to each segment, which depends on the segment's length and coupling share, and a factor for each layer follows only the layer's average. Segments with much coupling read short: the worst loads read 0.67 to 0.71 of sign-off's wire delay (top medium M6 and M4, long M3, M4 and M5, channel crossings on M6, partition long M5), and 0.86 of its stage delay. Segments with little coupling read long: single M7 runs with under 20% coupling read up to 1.29 (``net4778``, 0.23 of 13.6 fF).
* The top's long M5 class stays 17% short in wire delay and 4% in stage delay, and its long M3 class 10% short in wire delay: at the top these layers carry long single segments, in the partition nets with many taps, and one factor serves both.
* Clock nets are routed at twice the spacing and carry little coupling, so the M5 to M7 factors read them long: the top's clock trunks on M7 read 1.14 of sign-off's wire delay, and the top's clock reaches the registers 14.5 ps after sign-off's on average (up to 24.5 ps), where it came 3.8 ps before it before the change. Launch and capture move together inside the top, but on paths between the top's registers and the partitions, whose clock comes from their timing views, the flow reads setup into the top's registers that much easier and out of them that much harder, and hold the other way round.
* The capacitance of short nets and of clock nets with many pins stays over sign-off's (top short M2 nets up to 1.63, clock trunks on M2 up to 1.43, partition clock trunks 1.04 on average).
* Total R reads up to 29% over sign-off's on M7 and 15% on M5, on purpose, since the resistance stands in for the coupling.

What the flow adopted
---------------------

The factors move the class means but no single net, so the flow keeps the kit's rules unscaled and instead times the top's last repair on the open extractor itself (commit 0dbbfcb).
``flow/lib/extract.tcl`` hands the routed DEF to OpenROAD, which extracts it with the kit's rules and the kit's via resistances, as sign-off does, and the router reads the SPEF back for one round of setup and hold repair and for the final report.
On the top of commit 9bbca76 sign-off's slack check found one miss that the flow had not seen, and the router's timer, given sign-off's SPEF, reads it as sign-off does:

.. list-table:: ``g_slice[7].u_slice.credit_return`` to ``u_hub.credits[23]`` at SS (ps)
   :header-rows: 1

   * - parasitics and timer
     - arrival
     - slack
   * - router's extraction, router's timer
     - 1387.2
     - +24.8
   * - router's extraction with ``-max_res 1000``
     - 1391.7
     - +21.0
   * - the router's older extraction (``set_extraction_version e6c046fa``)
     - 1406.8
     - +3.6
   * - sign-off's SPEF, router's timer
     - 1428.5
     - -15.9
   * - sign-off (``--only slack``)
     - 1427.9
     - -15.5

After the last round on the open extractor (commit 0dbbfcb, 1,261 cells changed) sign-off's slack and electrical checks pass on the top, and the flow's final report reads setup +15.2 ps and hold +9.9 ps from the same extraction.
The partition keeps its router-only repair: it signed off with 34 ps of setup in hand, and its classes agree within 5% on average before any change (table above).
Stages before the last round (the repairs on the global routes and the first round on the routes) still time on the router's extraction and estimates, with the gaps in the tables above.

Not checked
-----------

* Neither level was rebuilt with the factors or the new estimate values, so their effect on the repairs, the clock tree and the stages' slack is not known.
* The ECO top was not measured; the path of the review was taken on the base top. The ECO script's net derate of 1.3 on the command path is left as it is: with the new rules it adds to the layer factors on the average net, while the command path's M3 segments still read short without it.
* Only late delays at SS in the func mode were compared. Sign-off's three corners share one SPEF and the router's one rules model, so FF and TT scale alike, but early delays and the shift mode were not timed.
* The via and pin capacitance that the router reads in excess was not traced to a cause.
