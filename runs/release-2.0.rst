Run release-2.0
===============

This run built release 2.0 in one piece from an empty build folder and signed it off. It ran in a new clone of main at commit
``2452b8a``, whose design, constraints, flow and views are those of ``da169d4`` (layout-2.0-2, runs/layout-2.0-1.rst); the
commits between them change only documents, records and the planted faults of sign-off. ``make signoff SIGNOFF_FLAGS=--record``
built release 1.1's layout from ``f1db2a3`` in a worktree, the 2.0 layout and its views, signed 2.0 off with every own check,
and ran the unused-state, lockstep and unit runs. ``signoff run signoff/fde.toml --release --out build/signoff-release``
followed in the same folder. Nothing was copied into the folder and no stage was found up to date.

The release run ran twice. The first was started by hand at 07:35, once the sign-off of ``make signoff`` had passed and while
its own checks, the unused-state and the lockstep runs were still running, and it passed at 08:07 (SIGNOFF PASS fde, 33
passed, faults 18 of 18). A script that had been set to start the release run when ``make signoff`` ended had not been
stopped, and it started the same command at 08:33 with the same --out folder and log, which emptied both. The figures below
are those of the second run, which followed ``make signoff`` as the release asks.

What was run
------------

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - ``make reference``: 1.0 layout from synthesis to GDS in the worktree of ``f1db2a3``
     - 04:02
     - 04:55 (52 minutes)
   * - ``make reference``: ECO 1 on that layout, which gives 1.1's final database
     - 04:55
     - 05:13 (19 minutes)
   * - ``make final``: synthesis, floorplan and placement of 2.0
     - 05:13
     - 05:20 (7 minutes)
   * - clock tree, and ``make power-gate`` on the placed and the tree databases
     - 05:20
     - 05:35 (15 minutes)
   * - global route
     - 05:35
     - 05:49 (14 minutes)
   * - detailed route
     - 05:49
     - 06:12 (23 minutes)
   * - fill, finish stage, final report and GDS
     - 06:12
     - 06:27 (15 minutes)
   * - ``make views`` with its check and ``make views-abstract``
     - 06:27
     - 06:34 (7 minutes)
   * - ``signoff run signoff/fde.toml --record`` (``-j 12``)
     - 06:34
     - 07:22 (48 minutes)
   * - own checks of the layout
     - 07:22
     - 07:46 (24 minutes)
   * - unused-state runs on the RTL, the synthesized and the final netlist
     - 07:46
     - 08:18 (32 minutes)
   * - ``make lockstep`` and ``make unit-lockstep``
     - 08:18
     - 08:33 (15 minutes)
   * - ``signoff run signoff/fde.toml --release --out build/signoff-release`` (``-j 12``)
     - 08:33
     - 09:00 (27 minutes)

The build folder was a link to an empty folder, and the lock's folder was linked beside the checkout, so both sign-off runs
checked the lock. The flow ran on its 8 threads.

Results
-------

The 2.0 layout equals layout-2.0-2 of the working folder: the final netlist (MD5 ``ccb2fa82ffc29fc30354189ef42a7940``) and DEF
(``a149b0697a6948fad8f226f06752d4a3``) are byte-equal, and the synthesized netlist differs only in its source paths. The power
gate gave 36.67 mW after the tree, as before. The views built here equal the committed ones, which sign-off's ``rebuilt`` check
confirmed (9 of 9). From ``make signoff``::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 206 s
    PASS  power        4 of 4 items passed, 380 s
    PASS  rtl          7 of 7 items passed, 560 s
    PASS  lvs          12 of 12 items passed, 754 s
    PASS  drc          3 of 3 items passed, 2468 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       15 of 15 items passed, 379 s
            note: 3 faults are planted only at a release
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fde: 32 passed; not applicable: levels, record
    signoff.mk: base: PASS
    unused-state: 156 of 156 cases pass
    unused-state: 156 of 156 cases pass
    unused-state: 156 of 156 cases pass
    signoff.mk: lockstep passed
    signoff.mk: unit-lockstep passed
    signoff.mk: PASS

The three unused-state lines are those of the RTL, the synthesized netlist and the final netlist. ``make signoff`` took 4 hours
30 minutes from 04:02 to 08:33, 71 minutes of it for the 1.1 reference.

From the second release run::

    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  frozen       4 of 4 items passed, 186 s
    PASS  power        4 of 4 items passed, 319 s
    PASS  mutants      2 of 2 items passed, 386 s
    PASS  rtl          7 of 7 items passed, 458 s
    PASS  lvs          12 of 12 items passed, 586 s
    PASS  drc          3 of 3 items passed, 615 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       18 of 18 items passed, 1026 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fde: 33 passed; not applicable: levels

The release run compared its figures with runs/signoff.csv, which ``make signoff`` of this run had written, and they equal the
committed record of layout-2.0-2.

The own checks gave, among others::

    scan: chain lengths 517, 517, 517, 517, 517, 517, 517, 517, 517, 517, 517, 517, 517, 517, 517, 88
    clock_tree: pass skew/func/slow_1p08V_125C: 0.579 ns, u_columns.ahead[104]$_DFF_P_/CLK at 1.948 to u_cascade.start_last_row[8]$_DFFE_PN0P_/CLK at 2.526 (limit 0.6 ns)
    port_timing: pass setup/box/slow_1p08V_125C: +0.199 ns, box_tready to u_box.queue_free[3]$_DFFE_PN1P_/D (neighbour late at 2.700 ns)
    port_timing: pass hold/box/fast_1p32V_m40C: +0.099 ns, u_box.offer_record[13]$_DFFE_PN0P_/Q to box_tdata[13] (neighbour late at 1.180 ns)
    fde loop: worst slack of the loop 0.171 ns (slow corner, func mode, store clock gate), u_cascade.acc[0]$_DFFE_PN0P_/Q to u_columns.u_gate_store.u_cell/GATE
    power_grid_em: pass VSS/Metal1: 0.1327 mA/um, 13.3% of 1, 0.05838 mA over 0.440 um at (1224.02, 771.12)
    antenna strict: PASS, 0 nets listed up to 110% of their limit
    report: 32.42 frames a second at 118 MHz, 30 required

1.1 against 2.0
---------------

The 1.1 figures come from run release-1.1-4 (runs/release-1.1-4.rst) and the analysis of its power (runs/power-1.rst); those of
2.0 from this run. The flip-flop cycles gated off are the share of flip-flop clock cycles in which the flop's gate passes no edge
on the RTL's ``workload`` run (``make rtl-activity``: 1.1 clocks 51.4% of its flop cycles, 2.0 16.9%). The tree and power by
level come from ``make power-2.0``, which runs the generator of runs/power-1.rst on this run's sign-off folder.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (release-1.1-4)
     - 2.0 (release-2.0)
   * - power on the workload at the typical corner (mW)
     - 58.71
     - 37.20 (goal 47.0)
   * - of it clock network / sequential / SRAM macros / combinational (mW)
     - 23.37 / 20.07 / 11.25 / 4.02
     - 14.12 / 8.19 / 10.94 / 3.95
   * - energy of the workload run (uJ)
     - 20.92
     - 13.25
   * - flip-flops (sign-off's count) / on the scan chains / spare flip-flops
     - 7,866 / 7,839 / 0
     - 7,870 / 7,843 / 27
   * - clock gates
     - 16
     - 108
   * - flip-flop cycles gated off on the RTL's workload run
     - 48.6%
     - 83.1%
   * - clock tree cells, gates included (``clk`` and ``pclk``)
     - 2,413
     - 2,815
   * - spare cells
     - none
     - 27 groups, 405 cells
   * - logic cells (sign-off's count) / cell area (um2)
     - 36,570 / 992,094
     - 33,526 / 978,577
   * - utilization of the core
     - 60.5%
     - 60.0%
   * - setup slack at the slow corner, ``func`` / ``shift`` (ns)
     - +0.096 / +1.095
     - +0.171 / +1.443
   * - hold slack, fast / typical / slow corner, ``func`` (ns)
     - +0.050 / +0.115 / +0.207
     - +0.014 / +0.096 / +0.220
   * - box setup / box hold against a neighbour in the insertion window (ns)
     - +0.173 / +0.065
     - +0.199 / +0.099
   * - mean ``clk`` insertion, slow corner (ns)
     - 2.199
     - 2.184
   * - latest clock pin and skew, slow corner (ns)
     - 2.456, 0.485
     - 2.526, 0.579
   * - latest clock pin and skew, fast corner (ns)
     - 1.175, 0.286
     - 1.123, 0.275
   * - static IR drop (worst rail)
     - 0.072%
     - 0.075%
   * - worst grid segment against its DC limit (Metal1)
     - 11.9%
     - 13.3%
   * - stricter antenna deck, nets listed (limit 200, 220 may stand)
     - none (its worst signal net read 198.2 in runs/antenna-2.rst)
     - none
   * - frame rate on a QVGA pyramid (frames a second)
     - 32.42
     - 32.42

.. list-table:: Loop slack by group, slow corner, ``func``, on each run's own sign-off SPEF (ns)
   :header-rows: 1

   * - group
     - 1.1 (release-1.1-3, equal to release-1.1-4)
     - 2.0 (release-2.0)
     - worst end in 2.0
   * - column index
     - 0.824
     - 1.265
     - ``column_index[3]``
   * - weight address
     - 2.134
     - 2.239
     - ``u_weights_b`` ``A_ADDR[0]``
   * - accumulator
     - 1.244
     - 1.169
     - ``acc[19]``
   * - store clock gate
     - 0.096
     - 0.171
     - ``u_gate_store.u_cell/GATE``
   * - pending row
     - 0.726
     - 0.229
     - ``pending_row[8]``
   * - pending window
     - 0.628
     - 0.767
     - ``pending_level_last``
   * - issuing window
     - 0.478
     - 0.633
     - ``window_row[7]``
   * - controller state
     - 1.205
     - 1.540
     - ``state[1]``
   * - unit tags
     - 1.493
     - 1.010
     - ``tag_stage1[1]``
   * - column fetch
     - 0.551
     - 0.755
     - ``stage_column[0]``
   * - frame progress
     - 0.671
     - 0.769
     - ``free_row[0]``
   * - decision record
     - 2.615
     - 2.699
     - ``decision_pulse``
   * - scoring counters
     - 0.414
     - 1.733
     - ``row_end_pulse``
   * - whole loop
     - 0.096
     - 0.171
     - store clock gate

.. list-table:: Clock tree by level from the root port (level = cells from the root; mW of each run's sign-off power)
   :header-rows: 1

   * - clock, level
     - 1.1 cells
     - 1.1 gates
     - 1.1 mW
     - 2.0 cells
     - 2.0 gates
     - 2.0 mW
   * - ``clk`` 1
     - 1
     - 0
     - 0.020
     - 2
     - 0
     - 0.048
   * - ``clk`` 2
     - 1
     - 0
     - 0.021
     - 3
     - 0
     - 0.071
   * - ``clk`` 3
     - 1
     - 0
     - 0.021
     - 4
     - 0
     - 0.097
   * - ``clk`` 4
     - 1
     - 0
     - 0.042
     - 5
     - 0
     - 0.115
   * - ``clk`` 5
     - 2
     - 0
     - 0.052
     - 6
     - 0
     - 0.136
   * - ``clk`` 6
     - 3
     - 0
     - 0.078
     - 9
     - 2
     - 0.147
   * - ``clk`` 7
     - 4
     - 0
     - 0.124
     - 9
     - 0
     - 0.162
   * - ``clk`` 8
     - 7
     - 2
     - 0.155
     - 13
     - 0
     - 0.223
   * - ``clk`` 9
     - 10
     - 1
     - 0.184
     - 20
     - 0
     - 0.332
   * - ``clk`` 10
     - 14
     - 2
     - 0.181
     - 40
     - 5
     - 0.486
   * - ``clk`` 11
     - 19
     - 0
     - 0.280
     - 101
     - 5
     - 0.883
   * - ``clk`` 12
     - 41
     - 3
     - 0.605
     - 229
     - 17
     - 1.990
   * - ``clk`` 13
     - 143
     - 0
     - 2.225
     - 711
     - 24
     - 2.704
   * - ``clk`` 14
     - 490
     - 4
     - 6.540
     - 683
     - 32
     - 1.121
   * - ``clk`` 15
     - 743
     - 4
     - 1.671
     - 406
     - 16
     - 0.928
   * - ``clk`` 16
     - 360
     - 0
     - 0.609
     - 245
     - 7
     - 0.757
   * - ``clk`` 17
     - 84
     - 0
     - 2.560
     - 113
     - 0
     - 1.341
   * - ``clk`` 18
     - 320
     - 0
     - 7.120
     - 137
     - 0
     - 2.105
   * - ``clk`` 19
     - 141
     - 0
     - 0.649
     - 53
     - 0
     - 0.285
   * - ``clk`` 20
     - 2
     - 0
     - 0.046
     - 0
     - 0
     - -
   * - ``pclk`` 1
     - 2
     - 0
     - 0.038
     - 2
     - 0
     - 0.039
   * - ``pclk`` 2
     - 16
     - 0
     - 0.148
     - 16
     - 0
     - 0.147
   * - ``pclk`` 3
     - 8
     - 0
     - 0.001
     - 8
     - 0
     - 0.001
   * - all
     - 2,413
     - 16
     - 23.37
     - 2,815
     - 108
     - 14.12

Margins that shrank
-------------------

Three margins are smaller than 1.1's. Their causes were read from this run's reports.

* Hold at the fast corner fell from +0.050 to +0.014 ns. The four worst ends are scan inputs of the column store's staging
  register, each fed straight from a store flip-flop on the same chain (``u_columns.store[1235]`` to ``staging[23]``, +0.0138
  ns in ``timing/func/fast_1p32V_m40C/hold.rpt``). The staging gate's branch reaches its flip-flops 0.213 ns after the store
  gate's branch, against 0.167 ns in 1.1 on the same pair of branches (+0.054 ns there), and the path holds only the store
  flip-flop's clock-to-output.
* The loop's pending row fell from +0.726 to +0.229 ns. Its path from ``u_mac.column_sum[0]`` runs through three placement
  buffers of the smallest size (``place16266``, ``place16265`` and ``place16264``, ``sg13g2_buf_1``), and the first of them
  drives 214 fF with 1.36 ns of slew and takes 1.11 ns (``6_loop_slack.rpt`` of the flow's reports). Timing repair leaves
  a path that meets timing as it is, so the buffers kept the size that placement gave them.
* The skew at the slow corner rose from 0.485 to 0.579 ns of 0.6. The latest pin is now an ungated register of the cascade
  controller (``start_last_row[8]``, 2.526 ns), where 1.1's was a feature SRAM
  (2.456 ns), and the earliest is in the read-ahead branch of the column store (1.948 ns). DR-33 of doc/design_review.rst
  gives the tree's margin with 108 gates.

Each of them meets its limit. A larger margin needs a new layout run, which this release does not make.

What was not run
----------------

- The ``levels`` check is not applicable, as in every earlier run, since no macro is a hardened block.
- The kit's extra DRC rules were not run by the release run, which leaves them out for a release of over 10,000 cells, and
  density was not checked, as sign-off's notes say.
- ``make rtl-activity`` and ``make power-2.0``, which give the gated-off share and the tree by level, ran afterwards in the
  working folder at ``1cfd3b5`` on the head's RTL (equal to that of ``2452b8a``) and on this run's sign-off folder.
- The release run does not run the project's own checks. They ran in ``make signoff`` of this run, on the same layout.
- The pictures were not drawn again. The layout is that of layout-2.0-2 (same DEF), whose pictures doc/routed.png and
  doc/placed.png show.
