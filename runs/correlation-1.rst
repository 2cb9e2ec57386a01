Parasitics of the flow against sign-off
=======================================

This run compares the flow's timing with sign-off's on the final layout, run eco-2 (``base/6_final.odb``), and
the sign-off run signoff-2 on exactly that database. The global route is compared on ``base/5_1_grt.odb``, the
global route of route-3, from which eco-2 was made.

Cause
-----

Sign-off extracts the routed layout with the kit's OpenRCX rules and the LEF's cut resistances, writes one
SPEF, and reads it at 1.12 times its capacitance at the slow corner, 1.0 at the typical and 0.88 at the fast
corner, one corner and one mode per session. The flow's final report extracts with the same rules (the
platform's ``rcx_patterns.rules`` is a link to the kit's file) and gets the same cut resistances from the
database, so its SPEF differs from sign-off's typical one only in the header and in the escaped slash of 878
clock tree names. It reads that SPEF once for every corner, however, so the slow corner is timed at the nominal
capacitance. That made the slow setup slack 0.104 ns too high in ``func`` and 0.241 ns in ``shift``, and the
fast corner 0.066 to 0.097 ns too low. The stock final report, which also times the flow's own constraints
rather than a mode, read +0.55 ns of setup on eco-2 against sign-off's +0.447 ns.

Before routing, the platform's ``setRC.tcl`` has 4 to 5 times the LEF's sheet resistance on Metal2 and Metal3,
a tenth of the LEF's 20 ohm a via, and half the extracted capacitance on Metal5. The global route's estimate
was 33% over sign-off's capacitance in all, since short nets dominate, and 15% under it on nets over 100 fF.

Fix
---

``flow/extract.tcl`` extracts the loaded design exactly as sign-off does and writes one nominal SPEF with a copy
per corner whose ``*C_UNIT`` carries the corner's scale (``fde_extract_corners ODB SPEF`` extracts and reads the
copies with ``read_spef -corner``). ``flow/final_timing.tcl`` runs after the stock final report
(``POST_FINAL_REPORT_TCL``). It extracts once and times ``func`` and ``shift`` in two sessions side by side, each
with the slow, typical and fast corners, the mode's SDC and the parasitics read again after the SDC. Each
corner gives one line in the log and in ``reports/.../6_final_timing.txt``::

    fde final: func slow setup 0.448 hold 0.121 slew 0.022 u_weights.u_weights_a/u_macro/A_DIN[52] 0.573/0.595 cap 6.0 _20212_/Y 294.0/300.0

``flow/setrc.tcl`` (``LAYER_PARASITICS_FILE``) replaces the platform's values. Each layer's resistance and
capacitance was fitted by least squares, net by net over the 4,678 nets above 20 fF, to sign-off's nominal
extraction of eco-2, with the global route's estimate of each layer's share as the model (one estimate with
each layer set to zero gives that share). The wire values for placement estimates were scaled the same way
against ``estimate_parasitics -placement`` on the routed placement. Capacitance is scaled by corner as in
sign-off, resistance is not.

Result on the routed layout
---------------------------

Each cell gives the flow before, the flow after, and signoff-2, in ns (slack) and fF (capacitance slack). Slew
and capacitance are the slack of the worst pin against its limit.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - worst slew
     - worst capacitance
   * - ``func``, slow
     - 0.551 / 0.448 / 0.447
     - 0.104 / 0.121 / 0.121
     - 0.080 / 0.022 / 0.022
     - 16.8 / 6.0 / 6.0
   * - ``func``, typical
     - 1.853 / 1.852 / 1.853
     - 0.086 / 0.086 / 0.086
     - 0.139 / 0.139 / 0.139
     - 16.7 / 16.7 / 16.7
   * - ``func``, fast
     - 2.597 / 2.664 / 2.663
     - 0.030 / 0.029 / 0.029
     - 0.155 / 0.180 / 0.180
     - 16.5 / 21.7 / 21.7
   * - ``shift``, slow
     - 1.839 / 1.599 / 1.598
     - 0.104 / 0.121 / 0.121
     - 0.080 / 0.022 / 0.022
     - 16.8 / 6.0 / 6.0
   * - ``shift``, typical
     - 4.063 / 4.062 / 4.063
     - 0.086 / 0.086 / 0.086
     - 0.139 / 0.139 / 0.139
     - 16.7 / 16.7 / 16.7
   * - ``shift``, fast
     - 5.382 / 5.480 / 5.479
     - 0.030 / 0.029 / 0.029
     - 0.155 / 0.180 / 0.180
     - 16.5 / 21.7 / 21.7

After the change every figure is within 1 ps (0.1 fF) of sign-off's, and the worst pins are the same. Before,
the slow corner's worst capacitance was on ``A_DOUT[62]`` of weights A (47.2 of 64 fF), whereas sign-off's is
``_20212_/Y`` (294.0 of 300 fF).

Result at global routing
------------------------

The global route of route-3 was timed with each set of layer values, and compared with the timing-only
sign-off of route-3 (the ECO's input, worst -0.184 ns on ``u_cascade.state[2]``) and with signoff-2. Both
layouts carry detailed routing, and eco-2 also the ECO, so neither is the same layout as the global route.

.. list-table::
   :header-rows: 1

   * - figure
     - platform
     - fitted
     - route-3 sign-off
     - signoff-2
   * - setup, ``func``, slow / typical / fast (ns)
     - 0.041 / 1.798 / 2.549
     - 0.244 / 1.811 / 2.647
     - -0.184 / 1.853 / 2.662
     - 0.447 / 1.853 / 2.663
   * - setup, ``shift``, slow / typical / fast (ns)
     - 1.227 / 3.638 / 5.064
     - 1.339 / 3.925 / 5.408
     - 1.608 / 4.069 / 5.483
     - 1.598 / 4.063 / 5.479
   * - hold, ``func``, slow / typical / fast (ns)
     - 0.165 / 0.062 / -0.052
     - 0.145 / 0.076 / 0.020
     - 0.120 / 0.092 / 0.032
     - 0.121 / 0.086 / 0.029
   * - capacitance, sign-off over estimate, all nets / over 20 fF / over 100 fF
     - 0.752 / 0.928 / 1.178
     - 0.902 / 1.003 / 1.090
     -
     -
   * - resistance, sign-off over estimate, same nets
     - 1.234 / 1.035 / 0.929
     - 0.914 / 0.996 / 1.017
     -
     -
   * - 308 endpoints under 1 ns at route-3 sign-off: difference mean, deviation (ns), correlation
     - -0.003, 0.247, 0.12
     - -0.019, 0.152, 0.57
     -
     -

The fitted values bring the hold and the typical and fast setup figures close to sign-off's, and endpoint
slacks follow sign-off's far better. The worst slow setup slack is not improved, and 0.43 ns separates it from
route-3's sign-off. The platform's worst path, into the clock gate ``u_columns.u_gate_store.u_cell/GATE``
(0.041 ns), has 0.671 ns at sign-off, so its close figure is a coincidence. The path that failed at sign-off
reads +1.064 ns with the platform's values and +0.469 ns with the fitted ones. Its three long nets, driven by
single-drive gates, carry 335 fF together at route-3's sign-off, 229 fF in the platform's estimate and 291 fF in
the fitted one, and detailed routing alone moved them by up to 40% (the ECO's rerouting of the same nets gave
95 to 147 fF). No set of layer values can follow those detours, so a margin at global routing is still needed
for weak drivers on long nets.

Commands
--------

Sign-off's figures come from ``build/signoff-full`` (signoff-2) and ``build/so-timing`` (route-3). The flow's
figures were made in ``build/parasitics``, where the timing sessions ran as::

    FDE_TIMING_MODE=func FDE_TIMING_ODB=.../base/6_final.odb FDE_TIMING_SPEF=.../fde.spef \
        openroad -no_init -threads 2 -exit flow/final_timing.tcl

with the flow's ``6_final.spef`` standing in for every corner's copy before the change, and the copies from
``fde_extract_spef`` after it. Extraction took 13 s and each mode 67 to 71 s on 2 threads. The hook ran once in
the flow's own environment on a copy of eco-2's database (90 s)::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/parasitics/orfs FLOW_VARIANT=base \
        FDE_ROOT=$PWD run RUN_SCRIPT=flow/final_timing.tcl

The global route's estimate was written with ``estimate_parasitics -global_routing -spef_file`` on
``5_1_grt.odb`` (5 s each), and each global-route timing session took 40 s.

Not checked
-----------

The flow was not run from placement with ``flow/setrc.tcl``, so its effect on repair and on the next layout's
slack is not known. The fit used one layout. The fitting scripts stayed in the scratch folder. With a corner
missing its copy, the timing session stops with ``no parasitics for corner typ``. The parent's handling of a
failing child session was not tried.
