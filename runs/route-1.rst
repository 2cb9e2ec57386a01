First routed run
================

route-1 took the cts-3 tree (repeaters at 250 um) through global and detailed routing to a GDS in a variant of its
own (``cta``), with the first routing script: 1,121 diodes beside the SRAM pins, the IHP layer adjustments
(0.65 on Metal2, 0.5 on Metal3, 0.15 above) and fill cells without decap. Its post-tree script still held only
the 13 address nets, so the loop had hold delay in it. It served as the pilot for the main run (route-2).

Global route had no overflow at any step. The stage took 6 min 35 s, of which pin access took 94 s and routing
26 s, the rest being repair (119 buffers for slew and capacitance, 174 hold buffers) and three rounds of antenna
repair (51, 24, then 0 violations)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          188148         95000           50.49%             0 /  0 /  0
    Metal3          347228        157987           45.50%             0 /  0 /  0
    Metal4          464722         52090           11.21%             0 /  0 /  0
    Metal5          530977         52004            9.79%             0 /  0 /  0

Detailed routing took 16 min 42 s on 8 threads and ended clean, including one antenna round (10 violations,
17 diodes, then ``Found 0 net violations``). Fill, the final report and the GDS took 4 minutes.

Sign-off's view
---------------

``signoff run --only timing`` on this result (a scratch configuration under ``build/`` pointing at the variant)
failed on three counts::

    fail slew/func/slow_1p08V_125C: 174 pins over; worst u_columns.column[24]$_DFF_P_/D 4.021 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_feature/u_feature_b/u_macro/A_DOUT[57] 78.07 fF (at most 64)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_pclk/X 16 (at most 8)
    fail setup/func/slow_1p08V_125C: -0.73315 ns (at least 0), u_cascade.column_index[0]$_DFF_PN0_/Q to u_columns.column[24]$_DFF_P_/D
    fail hold/func/fast_1p32V_m40C: -0.033416 ns (at least 0), u_scaler/memory_address[2]$_DFFE_PP_/Q to u_scaler/u_line/u_macro/A_ADDR[2]

The setup miss is the slew miss: a ``sg13g2_nand4_1`` drives 0.2 pF of routed wire to a column register (3.17 ns).
Most slew misses are SRAM data inputs (0.98 ns against 0.6 ns at the slow corner, and 0.64 against 0.48 at the
typical corner, which the flow does not load). The routed wires came out longer than the global route's estimate,
on which ``repair_design`` had judged them. The tree builder gave the ``pclk`` root 16 leaves. Hold repair worked to a
margin of 0.05 ns, and sign-off read 12 SRAM address pins of the scaler line 0.033 ns short at the fast corner.

Fix for route-2
---------------

- ``flow/route.tcl`` repairs at global route with 30% slew and 20% capacitance margin, and 0.1 ns of hold margin.
- ``flow/cts.tcl`` splits every clock net over 8 loads after the tree.

The flow's own final report read a worst slack of -0.07 ns, on ``scan_en`` into the ``pclk`` domain under the 8 ns
crossing bound, which exists only in the flow's constraints (``scan_en`` is held by case analysis in func and
timed in shift). The loop's routed slack at the slow corner was 1.624 ns to the column index and 1.665 ns to the
weight address (``make loop-slack``).
