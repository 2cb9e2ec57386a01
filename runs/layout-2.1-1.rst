Trial layouts of release 2.1
============================

Release 2.1 mends three faults of 2.0: a start right after a frame whose last level has no windows took the old frame's last
gradient rows as its first, the pixel and box ports were timed against a neighbour window narrower than the plan's, and the
reset assertion was timed by nothing. This record gives the layouts that were built in working folders before the deciding
run, with 8 threads each, and what each one decided. Each was started by ``make final`` in a clone of the commit named.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and constraints
     - placement WNS (ns)
     - global route WNS (ns)
     - final
   * - layout-2.1-head
     - ``1431483``, 2.0's design
     - +0.705
     - -0.05
     - setup +0.171 ns slow, hold +0.014 ns fast, equal to release 2.0
   * - layout-2.1-1
     - start clear (``cbe76d2``), neighbour spreads of 0.85 ns setup and 0.4 ns hold on every port
     - +0.121
     - -0.61
     - setup -0.514 ns slow at ``u_columns.u_gate_store``, hold +0.033 ns fast
   * - layout-2.1-2
     - start clear, 2.0's spreads (0.55 and 0.3 ns)
     - +0.716
     - -0.15
     - stopped after global route
   * - layout-2.1-3
     - 2.0's RTL, spreads of 0.85 and 0.4 ns
     - +0.275
     - -0.46
     - stopped after global route
   * - release-2.1-try
     - ``make signoff`` from an empty build folder at ``96e46ec``: spreads by direction, box port gated by the reset after the
       test mode bypass, reset trees bounded to 2.3 ns in the flow
     - +0.132
     - -0.97
     - stopped at detailed route
   * - layout-2.1-4
     - box port gated by the synchronizer's own output, reset trees bounded to 2.3 ns
     - +0.383
     - not reached
     - stopped during the global route's repair
   * - layout-2.1-5
     - ``97557ce``: as layout-2.1-4 without the bound on the reset trees
     - +0.383
     - 0.00
     - setup +0.110 ns slow, hold +0.050 ns fast, slew 0.596 ns against 0.595 ns at ``u_feature/u_feature_b`` ``A_DIN[49]``
   * - layout-2.1-6
     - ``8f70a25``: layout-2.1-5's routed database, finish stage again with the ECO's open-net mend and SRAM slew margin
     - +0.383
     - 0.00
     - setup +0.104 ns slow, hold +0.050 ns fast, worst slew 0.536 ns against 0.595 ns, no open net in the extraction
   * - layout-2.1-7
     - ``a4f46ae``: ``pix_tready`` cleared through D and held by its own synchronizer stage, which also drives the box gates
     - +0.151
     - -0.289
     - setup -0.434 ns slow at ``u_cascade.window_y[1]``, hold +0.010 ns fast
   * - layout-2.1-8
     - ``3caa5f0``: layout-2.1-7's routed database, finish stage again with a buffer behind weak stages without a stronger size
     - +0.151
     - -0.289
     - setup +0.157 ns slow, hold +0.010 ns fast; clock skew 0.667 ns at the slow corner
   * - layout-2.1-9
     - ``e7b9fdc``: the ports gated by the synchronizer's second stage, sized up after the tree
     - -0.293
     - +0.015
     - setup +0.237 ns slow, hold +0.010 ns fast; clock skew 0.619 ns at the slow corner
   * - layout-2.1-10
     - ``4a132fb``: layout-2.1-9's routed database, finish stage again with the clock leaf move
     - -0.293
     - +0.015
     - setup +0.244 ns slow, hold +0.033 ns fast; clock skew 0.529 ns at the slow corner

The worst path at global route and after routing in layout-2.1-1 and layout-2.1-3 is the loop's store gate enable, from
``u_cascade.acc`` through the add, saturation and compare to ``u_columns.u_gate_store``, whose clock pin sits 1.5 ns ahead of
the registers' on the tree. With the spreads of 2.0 the same path reached -0.05 and -0.15 ns at global route, with and without
the start clear, so the gradient's change does not move it, while the larger spreads do. Adding the larger of each pair of
directions to both directions over-constrained ``box_tready`` by 0.3 ns, since its setup binds against a late neighbour that
needs only 0.5 ns. The flow now takes a spread for each direction (constraints/fde.sdc, "Neighbour spread"): setup 0.55 ns on
the inputs and 0.85 ns on the outputs, hold 0.4 ns on the inputs and 0.3 ns on the outputs.

What the checks said on layout-2.1-head
---------------------------------------

``make port-timing`` with the fixed windows (1.35 to 2.7 ns slow, 0.59 to 1.23 ns fast) passed 12 of 12 items on
layout-2.1-head, against sign-off's parasitics of that layout:

.. list-table::
   :header-rows: 1

   * - item
     - worst slack (ns)
     - at
   * - pixel setup, slow corner
     - +1.106
     - ``pix_tvalid``
   * - box setup, slow corner
     - +0.199
     - ``box_tready``
   * - pixel hold, fast corner
     - +0.109
     - ``pix_tdata[14]``
   * - box hold, fast corner
     - +0.025
     - ``box_tready``

With a deliberately wrong window (``--slow-latency "1.35 3.5" --fast-latency "0.2 1.23"``) the check failed on box setup
(-0.641 ns), pixel hold (-0.261 ns) and box hold (-0.346 ns).

``make reset-assertion`` failed on the same layout. The core reset's tree took 0.670 to 3.466 ns from the clock pin of
``u_reset_core.stage2`` to a clear pin at the slow corner, a chain of ``sg13g2_buf_1`` placement buffers behind one
``sg13g2_buf_4``, and 0.250 to 1.225 ns at the fast corner.

::

   reset_assertion: FAIL setup/u_reset_core/SRAM input/slow_1p08V_125C: -0.528 ns at u_weights.u_weights_b/u_macro/A_ADDR[0] (51 ends)
   reset_assertion: FAIL setup/u_reset_core/port box/slow_1p08V_125C: -1.928 ns at box_tdata[7] (47 ends)
   reset_assertion: pass setup/u_reset_core/port pix/slow_1p08V_125C: +0.384 ns at pix_tready (1 ends)
   reset_assertion: pass setup/u_reset_periph/port reg/slow_1p08V_125C: +7.900 ns at reg_rdata[1] (33 ends)
   reset_assertion: pass hold/u_reset_core/SRAM input/fast_1p32V_m40C: +0.682 ns at u_weights.u_weights_a/u_macro/A_ADDR[4] (51 ends)
   reset_assertion: pass hold/u_reset_core/port box/fast_1p32V_m40C: +0.767 ns at box_tdata[61] (47 ends)

The path to ``box_tdata[7]`` took 2.44 ns of clock latency to the stage, 0.35 ns to its output, 0.32 ns through the test mode
multiplexer, 2.2 ns through the tree, 0.53 ns from the clear to the register's output and 1.38 ns through a hold delay cell and
the output buffer, against 5.307 ns required for a neighbour clocked at 1.35 ns. Sizing every buffer of the tree to
``sg13g2_buf_8`` on the routed parasitics, as a scratch estimate, gave a tree of 2.16 ns, a pass on the SRAM inputs
(+0.735 ns) and still -0.670 ns on the box outputs. The box port therefore no longer waits for the tree: ``box_tvalid`` and
``box_tdata`` are the offer register ANDed with the synchronized reset, and the offer flag and record clear through their D
inputs one edge later. The flow bounds each reset tree to 2.3 ns from the synchronizer's clock pin.

Ends that the check reports but does not judge missed too: the D inputs of registers of the same clock without reset
(-1.608 ns at ``u_columns.column[34]``) and the enables of clock gates in front of such registers (-2.596 ns at
``u_columns.u_gate_store``). These paths run from a cleared loop register through the whole loop, so no reset tree can close
them. Such a register holds an undefined value after every reset and is loaded again before it is read (``make xcheck``), so
the check reports these ends with that reason and does not fail on them.

The planted fault of the check, delay cells in place of the buffers behind the core reset's multiplexer
(tests/faults/reset_tree_delay.tcl), first crashed OpenROAD in ``odb::dbWire_destroy`` on the buffers' shared input net; the
script now removes each touched wire once.

The later layouts
-----------------

In release-2.1-try ``box_tvalid`` and ``box_tdata`` were ANDed with the reset after the test mode multiplexer. The flow leaves
``test_mode`` free, so ``test_mode`` and ``rst_n`` reached the box outputs within the 8 ns bound of a reset input less the box
budget, and global route ended at -0.97 ns on ``box_tdata[18]`` with a TNS of -184.91 ns, and -0.76 ns at the store gate enable.
The run was stopped. The gate now takes the synchronizer's second stage itself (``synchronized_n`` of ``fde_reset_sync``), so the
box port follows a clocked path in every mode.

In layout-2.1-4 the flow's 2.3 ns bound on the reset trees held the global route's repair at -0.97 ns on 1,005 clear pins
(``u_columns.last_row[0]``) for over 270 iterations, since the repair only sizes cells there. The run was stopped and the bound
removed. The SRAM address misses that the bound was meant to close run through the whole loop, so no tree closes them. The check
now judges the SRAM controls and reports address, data and mask, because ``make xcheck`` shows every select low from the third
edge of the core reset.

layout-2.1-5 met setup and hold at global route and after routing, with the power estimate after the tree at 35.98 mW. It is
not sign-off ready:

- sign-off's parasitics check fails, since three tie-low nets of the spare groups have no or partial parasitics
  (``spare_u_cascade_0_low``, ``spare_u_scaler_0_low``, ``spare_u_scaler_1_low``), and both own timing checks then cannot run.
  In sign-off's slow SPEF the resistor network of ``spare_u_cascade_0_low`` joins the tie cell's ``L_LO`` to one internal node
  only, which reaches none of the 35 loads, so the tie cell's output is open from the rest of the net in the extraction. Sign-off's
  LVS passes on the same layout, so the layout connects it, probably through shapes that touch without a routed wire. Routing
  the three nets again on the final database (a scratch run, not committed) mended ``spare_u_cascade_0_low`` and left the two
  of the scaler as they were;
- the worst slew at the slow corner is 1 ps over the limit of a feature SRAM data pin, which the finish stage's sizing did not
  see on its own parasitics;
- ``make views`` fails its check on ``box_tdata[0]``: the early clock-to-output is 3.791 ns in the model and 3.501 ns on the
  netlist, where the new path from the synchronizer through the box port's reset gate is the earliest.

Sign-off's full run on layout-2.1-5 in the working folder (``signoff run signoff/fde.toml --record``, -j 12, about 40 minutes,
with views/ still holding 2.0's) ended in SIGNOFF FAIL with 28 checks passed:

::

   FAIL  parasitics   0 of 3 items passed
   FAIL  electrical   17 of 19 items passed: u_feature/u_feature_b/u_macro/A_DIN[49] 0.5957 ns (at most 0.5952), A_DIN[41] 0.5954 ns
   FAIL  rebuilt      0 of 9 items passed (the committed views are 2.0's)
   ERROR faults       15 of 16 items passed: reset_tree_delay: the command fails without the fault (the parasitics check)
   SIGNOFF FAIL fde (not signed off): 28 passed; failed: parasitics, electrical, rebuilt, faults; not applicable: levels, record

slack, frozen, clocks, equiv, gatesim, coverage, mutants, power, ir, routing, LVS and DRC passed. Its figures: power on the
workload 36.54 mW (goal at most 47.0), setup +0.110 ns at the slow corner and hold +0.050 ns at the fast corner in ``func``,
static IR drop 0.065%. The run's --record wrote runs/signoff.csv in the working folder only, which is not committed.

runs/layout-2.1-5.png shows the signal wiring of layout-2.1-5. ``make routed-picture REVIEW_RUN=layout-2.1-5`` in the working
folder drew it from that layout's 6_final.def, and doc/routed.png stays the picture of release 2.0.

The failed sign-off checks of layout-2.1-5 (parasitics, electrical, ``rebuilt``, faults) have no rows in signoff/pending, since the
lock allows the project's copy only its own locked rows and 'tool:' rows. They are open items of the next layout run.

layout-2.1-6: the finish stage again
------------------------------------

The flow's stages are redone when the content of their inputs changes, and only the finish stage's inputs changed from
layout-2.1-5 (flow/eco.tcl, flow/spef_opens.py, flow/finish.mk, at ``8f70a25``). ``make gds`` in a copy of layout-2.1-5's
working folder found synthesis to routing up to date and ran the finish stage alone. The flow repeats exactly on its 8 threads,
so a build from an empty folder at that commit reaches the same routed database.

- flow/spef_opens.py lists, for each net of a SPEF, the parts that the resistor network leaves apart. On sign-off's slow SPEF
  of layout-2.1-5 it lists exactly the three nets of sign-off's parasitics check: ``spare_u_cascade_0_low`` with the tie cell
  alone in one part and its 35 loads in the other, ``spare_u_scaler_0_low`` with the three inputs of ``spare_u_scaler_0_8``
  cut off, and ``spare_u_scaler_1_low`` in parts of 19 and 17 pins. The flow's own extraction of the routed database gave the
  same three.
- The ECO gave each cut-off part a new tie-low net and tie cell (``spare_u_cascade_0_eco1_low``, ``spare_u_scaler_0_eco2_low``,
  ``spare_u_scaler_1_eco3_low``) and removed the cascade group's old tie cell, which drove nothing then. Its two rounds of
  routing and extraction left no open net, and the final extraction lists none of 49,388 nets.
- The SRAM slew margin sized the driver of ``u_feature/u_feature_a`` ``A_DIN[23]`` (0.615 ns before the ECO). The worst slew at
  the slow corner after the ECO is 0.536 ns at ``u_weights.u_weights_a`` ``A_BM[16]``, against 0.595 ns, and the two data pins
  of layout-2.1-5 are under it.
- Setup after the ECO's rounds +0.031 ns, and +0.104 ns slow, hold +0.050 ns fast in the final timing of both modes.

Sign-off on layout-2.1-6
------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran in a clone of ``f8c856c`` whose build folder held layout-2.1-6's
flow results (every stage up to date by content) and the 1.1 reference. It built the views again, which equalled the
committed ones (``rebuilt`` 12 of 12), and ended as follows (excerpt of its log):

::

   PASS  rebuilt, lock, design, size, structure, equiv, crossings, placement, antenna, grid, coverage, parasitics,
         electrical, corners, slack, bench, frozen, clocks, exceptions, sdc, power, gatesim, macros, constrained,
         routing, ir, rtl, mutants, lvs, drc, goals
   ERROR faults       reset_tree_delay: no buffer behind the reset multiplexer (the planted fault's own script)
   SIGNOFF FAIL fde (not signed off): 31 passed; failed: faults; not applicable: levels, record
   signoff.mk: base: clock-tree FAILED   skew 0.664 ns at the slow corner (limit 0.6), u_columns.store[1511] at 1.984 ns
                                         to u_regs/height[1] at 2.648 ns
   port_timing: pass, 13 items           setup +0.103 ns (box_tready), hold +0.084 ns (box_tdata[38]), +0.134 ns (pix_tvalid)
   reset_assertion: OPEN                 pix_tready -0.937 ns, u_weights.u_weights_b A_MEN -0.109 ns (listed in signoff/pending)
   scan-shift, loop-slack, power-grid-em, topmetal2, antenna-strict, check-floorplan, xcheck, fault, netlist-fault: passed

Its figures: setup +0.104 ns at the slow corner in ``func`` (+0.683 ns in ``shift``), hold +0.050 ns at the fast corner, power
36.54 mW on the workload (goal at most 47.0), static IR drop 0.065%, clock skew 0.664 ns and mean ``clk`` arrival 2.247 ns at
the slow corner, 33,056 logic cells. The planted fault's script looked for a ``sg13g2_mux2`` after ``u_reset_core.stage2``, and
synthesis maps the test mode multiplexer of 2.1 to three gates; ``3caa5f0`` finds the tree's root from the clear pins instead
(it finds ``place17645`` and ``place17569`` on layout-2.1-6). The clock skew of 0.664 ns holds for layout-2.1-5 as well, whose
tree is the same: the ``clocks`` check of sign-off passed on it, and the project's own check, which holds the tree to the
specification's 0.6 ns, failed. ``make signoff`` in this clone therefore ended in FAIL.

layout-2.1-7: the stream ports and a stage of their own
-------------------------------------------------------

On layout-2.1-6 the reset reached ``pix_tready`` through the tree 0.937 ns after the pixel budget, and a weight SRAM's
``A_MEN`` 0.109 ns after the macro's setup. The root of the core reset tree was slow: ``u_reset_core.stage2`` drove the box
gates too, 0.142 pF with 0.738 ns of slew. ``a4f46ae`` clears ``pix_tready``'s register through its D input and ANDs the port
with the synchronized reset, as the box port is, and gives that reset a second stage of its own (``port_stage``), so that the
tree's root drives the test mode multiplexer alone. On the RTL: the bench, coverage, mutants (90% and 90%), ``make lockstep``
(19 of 19), ``make unit-lockstep`` (the scaler's proof against 1.1 with the same change in its reference copy: 1,200 points),
``make xcheck`` and ``make unused-state-rtl`` (156 of 156) passed.

The layout placed at +0.151 ns, reached -0.289 ns at global route at the loop's store gate enable, and after routing and the
finish stage missed setup by 0.434 ns into ``u_cascade.window_y[1]``, behind ``_26274_``, a ``sg13g2_nor2_2`` (the largest
nor2) that drove 0.235 pF with 1.5 ns of slew (1.316 ns of delay). The ECO's sizing found no stronger size for it and left it.
Hold +0.010 ns at the fast corner. ``3caa5f0`` lets the ECO put a buffer behind such a stage.

layout-2.1-8: a buffer behind the weak stage
--------------------------------------------

The finish stage ran again on layout-2.1-7's routed database (``make gds`` found synthesis to routing up to date). The ECO found
two stages without a stronger size on failing paths, ``_26274_`` (slew 1.52 ns, path at -0.504 ns) and ``_20351_`` (1.03 ns,
-0.312 ns), both ``sg13g2_nor2_2``, and put an ``sg13g2_buf_8`` behind each. After its first round of routing and extraction
setup was +0.084 ns. It also gave the three cut-off pins of ``spare_top_2_low`` a tie cell of their own and sized five feature
SRAM data drivers for slew. Final timing in both modes: setup +0.157 ns slow (``shift`` +0.736 ns), hold +0.010 ns fast, worst
slew 0.536 ns against 0.595 ns at a feature SRAM data pin, no open net in the extraction.

On sign-off's parasitics of it (``signoff run signoff/fde.toml --only parasitics``, passed), ``make port-timing`` passed 12 of
12 items (box hold +0.020 ns at ``box_tdata[33]``) and ``make reset-assertion`` passed every judged end (SRAM controls +1.422 ns
at the slow corner, the core reset tree 1.440 to 3.869 ns), so both rows left signoff/pending. ``make clock-tree`` fails:
skew 0.667 ns at the slow corner in both modes against the specification's 0.6 ns, from ``u_columns.store[1283]`` at 1.944 ns
to ``u_cascade.window_row[5]`` at 2.612 ns. 74 pins lie more than 0.58 ns after the earliest, on ``clk_regs`` leaves and the
gradient's flush and slot trees, and 10 pins of the column store's ``store`` and ``ahead`` trees more than 0.58 ns before the
latest. Layouts 2.1-5 and 2.1-6 have 0.664 ns on their own tree, and release 2.0 had 0.579 ns. Insertion is within the cap
(2.612 ns at most). The tree needs balancing in the next layout run; no ECO for it was tried.

runs/layout-2.1-8.png shows the signal wiring of layout-2.1-8, drawn from its 6_final.def by flow/picture.py with the arguments of
``make routed-picture`` (title and output path changed) in its working folder.

Sign-off on layout-2.1-8
------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in layout-2.1-8's working folder after it was brought to ``c0aa20e``, whose RTL and
flow equal ``3caa5f0``'s (every stage up to date by content; the views up to date and equal to the committed ones). Excerpt:

::

   PASS  rebuilt, lock, design, size, structure, placement, bench, antenna, grid, parasitics, electrical, corners, slack,
         equiv, clocks, exceptions, sdc, macros, coverage, constrained, frozen, gatesim, power, ir, routing, mutants, rtl,
         lvs, drc, goals, faults (16 of 16, the reset tree fault among them)
   FAIL  crossings    9 of 10 items passed: reset/rst_n: stage 1 of 2 (u_reset_core.stage1) must feed one flip-flop of its
                      own clock and nothing else, and feeds u_reset_core.port_stage, u_reset_core.stage2
   SIGNOFF FAIL fde (not signed off): 31 passed; failed: crossings; not applicable: levels, record
   signoff.mk: base: clock-tree FAILED   skew 0.667 ns at the slow corner (limit 0.6)

Its figures: setup +0.157 ns at the slow corner in ``func`` (+0.737 ns in ``shift``), hold +0.010 ns at the fast corner, power
37.34 mW on the workload (goal at most 47.0), static IR drop 0.065%, mean ``clk`` arrival 2.223 ns, 33,289 logic cells, no DRC
violation, lines 99.4% and branches 98.9% covered, mutants 90% and control mutants 90% caught. The own checks after
``clock-tree`` were still running when this record was written. The ``crossings`` failure is a design fault of ``a4f46ae``: the
ports' stage sampled the synchronizer's first stage beside the second, so a metastable first stage could resolve differently in
the two. ``10f4e63`` takes the ports' gate from the second stage again, and the flow sizes that stage up after the clock tree,
which was the aim of the separate stage. The run's --record wrote runs/signoff.csv in the working folder only.

layout-2.1-9: the head's RTL
----------------------------

``10f4e63`` takes the ports' gate from the synchronizer's second stage again, since the separate stage of layout-2.1-8 failed the
``crossings`` check, and ``e7b9fdc`` has the flow size both synchronizers' second stage to ``sg13g2_sdfrbpq_2`` after the tree
(the first attempt stopped on EST-0104, as the parasitics were not estimated again after the swap). The layout placed at -0.293
ns, reached +0.015 ns after the global route's repair, and met setup at +0.061 ns after routing; the ECO mended one open spare
tie-low net (``spare_u_nms_0_low``, 29 pins) and buffered two nor2 stages. Final timing: setup +0.237 ns slow, hold +0.010 ns
fast, worst slew 0.569 ns against 0.595 ns.

``signoff run signoff/fde.toml --only parasitics,crossings,electrical,slack,clocks`` passed all five on it, ``crossings`` among
them, and ``make port-timing`` passed 12 of 12 (box hold +0.031 ns at ``box_tdata[33]``). ``make clock-tree`` failed on 0.619 ns
of skew at the slow corner, from ``u_columns.ahead[315]`` at 1.945 ns to ``u_cascade.start_width[7]`` at 2.564 ns. Seven pins
lie more than 0.58 ns after the earliest, all on one leaf of the ungated register tree (``clkbuf_leaf_27_clk_regs``), and 17
more than 0.58 ns before the latest, on the column store's and the scoring array's trees. ``4a132fb`` lets the ECO feed such a
leaf from its driver's input, which takes one buffer stage off its pins, and the finish stage ran again as layout-2.1-10.

layout-2.1-10: the latest leaves one stage higher
-------------------------------------------------

The finish stage ran again on layout-2.1-9's routed database. On its own extraction the ECO found pins more than 0.58 ns (0.609 ns
with the late derate) after the earliest ``clk`` register pin on four leaves, and fed each from its driver's input:
``clkbuf_leaf_27_clk_regs`` and three leaves of the column store's ``store`` tree (``clkbuf_leaf_244``, ``_16`` and ``_59``).
Final timing: setup +0.244 ns slow (``shift`` +0.814 ns), hold +0.033 ns fast, worst slew 0.569 ns against 0.595 ns.

Checks on it in its working folder (at ``4a132fb``, then at ``96a2ff8`` with its views committed):

- ``signoff run signoff/fde.toml --only parasitics,crossings,electrical,slack,clocks``: all five passed;
- ``make clock-tree``: PASS, skew 0.529 ns at the slow corner (``u_columns.ahead[315]`` at 1.944 ns to
  ``u_columns.staging[65]`` at 2.473 ns), 0.410 ns typical, 0.325 ns fast, insertion 2.473 ns at most;
- ``make port-timing``: PASS, 12 of 12 (pixel setup +1.036 ns, box setup +0.105 ns at ``box_tready``, pixel hold +0.161 ns,
  box hold +0.030 ns at ``box_tdata[33]``);
- ``make reset-assertion``: PASS, 16 items (SRAM controls +0.079 ns at a weight SRAM's ``A_MEN`` at the slow corner and
  +1.022 ns hold at the fast one, register port +7.977 / +0.465 ns, ``irq`` +8.867 / +0.619 ns, the other domain's registers
  +3.654 ns; the stream ports on no clear path; the core tree 1.881 to 4.646 ns slow, 0.596 to 1.588 ns fast);
- ``make views``: every model check passed (``box_tdata[0]`` early 3.537 ns in the early model, 3.538 ns on the netlist), the
  abstract equals 1.1's, and ``make views-commit`` gave views/ of ``96a2ff8``; ``signoff run signoff/fde.toml --only rebuilt``
  then passed 12 of 12.

``signoff run signoff/fde.toml -j 10`` ran on layout-2.1-10 in its working folder at ``4a132fb``, started before its views were
committed. Excerpt:

::

   PASS  lock, design, size, structure, bench, placement, equiv, parasitics, antenna, electrical, corners, slack, grid,
         crossings, coverage, clocks, exceptions, sdc, frozen, gatesim, macros, constrained, power, routing, ir, mutants, rtl,
         lvs, drc, goals
   FAIL  rebuilt      1 of 12 items passed (views/ still held layout-2.1-8's; --only rebuilt after 96a2ff8 passed 12 of 12)
   ERROR faults       15 of 16 items passed: reset_tree_delay: no clear tree within three gates after u_reset_core.stage2
   FAIL  record       18 of 20 items passed: power_mw 36.071 and excepted_endpoints 19788 against release 2.0's record
                      (37.199, 19796); the run was not made with --record
   SIGNOFF FAIL fde (not signed off): 30 passed; failed: rebuilt, faults, record; not applicable: levels

Its figures: setup +0.244 ns at the slow corner in ``func`` (+0.817 ns in ``shift``), hold +0.033 ns at the fast corner, power
36.07 mW on the workload (goal at most 47.0), static IR drop 0.076%, clock skew 0.529 ns and mean ``clk`` arrival 2.181 ns at the
slow corner, 33,217 logic cells, no DRC violation, lines 99.4% and branches 98.9% covered, mutants 90% and control mutants 90%
caught. Placement put two buffers after ``u_reset_core.stage2``, which the planted fault's search did not pass; ``ebfb477`` lets it
pass buffers, and ``signoff run signoff/fde.toml --only faults`` at ``ebfb477`` then passed 16 of 16 on the same layout (the
reset tree fault made ``make reset-assertion`` fail, as it must). The project's own checks on the same layout: scan-shift, topmetal2, unused-state-synth, unused-state-final,
check-floorplan, netlist-fault, antenna-strict (no net listed up to 110% of its limit), loop-slack (+0.244 ns), power-grid-em,
clock-tree, port-timing and reset-assertion passed (run one by one with the commands of scripts/signoff.mk, not by
``make signoff``).

runs/layout-2.1-10.png shows the signal wiring of layout-2.1-10, the layout of the head, drawn from its 6_final.def by
flow/picture.py with the arguments of ``make routed-picture`` (title and output path changed) in its working folder.

