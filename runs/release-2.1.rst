Run release-2.1
===============

This run built release 2.1 in one piece from an empty build folder and signed it off. It ran in a new clone of main at commit
``c130de5``. ``make signoff SIGNOFF_FLAGS=--record`` built release 1.1's layout from ``f1db2a3`` in a worktree, the 2.1 layout
and its views, signed 2.1 off with every own check, and ran the unused-state, lockstep and unit runs. ``signoff run signoff/fde.toml --release --out build/signoff-release -j 8`` ran in the
same folder once sign-off had written runs/signoff.csv, beside the own checks and the unused-state runs; it failed in one
planted fault's build, and its faults check was run again after the fault's script was mended (Release run, below).
Nothing was copied into the folder and no stage was found up to date. The build folder was a link to an empty folder, and the
lock's folder was linked beside the checkout, so the sign-off runs checked the lock. The flow ran on its 8 threads.

What was run
------------

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - ``make reference``: release 1.0's layout and ECO 1 in the worktree of ``f1db2a3``, which give 1.1's final database,
       beside the 2.1 flow
     - 05:22
     - 06:38 (76 minutes)
   * - ``make final``: synthesis, floorplan and placement of 2.1
     - 05:22
     - 05:30 (8 minutes)
   * - clock tree, and ``make power-gate`` on the placed and the tree databases
     - 05:30
     - 05:33 (3 minutes)
   * - global route
     - 05:33
     - 05:52 (19 minutes)
   * - detailed route
     - 05:52
     - 06:10 (18 minutes)
   * - fill, finish stage, final report and GDS
     - 06:10
     - 06:22 (12 minutes)
   * - waiting for the 1.1 reference
     - 06:22
     - 06:38
   * - ``make views`` with its check and ``make views-abstract``
     - 06:38
     - 06:44 (6 minutes)
   * - ``signoff run signoff/fde.toml --record`` (``-j 12``)
     - 06:44
     - 07:56 (72 minutes, drc 41 minutes of it, faults 29)
   * - own checks of the layout, from ``scan-shift`` to ``frame-rate``
     - 07:56
     - 08:32 (36 minutes)
   * - unused-state runs on the RTL, the synthesized and the final netlist
     - 08:32
     - 08:52 (20 minutes)
   * - ``make lockstep`` and ``make unit-lockstep``
     - 08:52
     - 09:07 (15 minutes)
   * - ``signoff run signoff/fde.toml --release --out build/signoff-release`` (``-j 8``), beside the own checks
     - 07:57
     - 08:39 (42 minutes); again at ``b9f77f2`` from 09:43 to 10:29

On the same machine and in the same hours, and not in the run's folder, CI (.ci/run) ran in a clean clone of ``5bb32d5`` with
an empty HOME (05:58 to 06:18, passed), sign-off's parasitics and ``make port-timing`` ran on 1.1's layout (runs/port-timing-3.rst),
and the pictures and the integration tables were drawn and written from the run's final database once the flow had ended. They
took cores from the run and changed none of its inputs.

Results
-------

The layout is layout-2.1-10 of the working folder (runs/layout-2.1-1.rst), built there from ``4a132fb``, whose RTL, flow and
constraints equal ``c130de5``'s. The DEFs hold the same cells, places and wires, except that the two buffers which the finish
stage put behind weak stages without a stronger size (after ``_26538_`` and ``_26549_``) and their nets carry each other's
names: ``eco_buffer_0`` follows ``_26538_`` here and ``_26549_`` in the working folder. flow/eco.tcl orders those pins with
``lsort -unique`` of their object handles, which are addresses and differ between runs. The routes differ only in the order of
their segments in the DEF. The timing models built here agree with the committed ones within 0.05 ps (``rebuilt``, 12 of 12), the
sign-off figures equal the working folder's, and the own checks' figures are the same. The power gate gave 35.53 mW after the
tree. From ``make signoff``::

    PASS  rebuilt      12 of 12 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        16 of 16 items passed, 102 s
    PASS  slack        39 of 39 items passed, 126 s
    PASS  crossings    10 of 10 items passed, 150 s
    PASS  frozen       4 of 4 items passed, 224 s
    PASS  power        4 of 4 items passed, 430 s
    PASS  lvs          12 of 12 items passed, 815 s
    PASS  drc          3 of 3 items passed, 2471 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       16 of 16 items passed, 1740 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_scoring_cycles=34429 bench_stage_evaluations=2340 bench_stage_passes=740 bench_row_ends=34 synth_cells=35399
      die_area_um2=2.998e+06 core_area_um2=2.8466e+06 cell_area_um2=9.7433e+05 wire_length_um=2.6295e+06 power_mw=36.071
      period_ns=8.474 setup_slack_ns=0.24414 hold_slack_ns=0.033036 timed_endpoints=43322 exceptions=11
      excepted_endpoints=19788 max_delays_ns=8 scoring_overrun_cycles=-2975
    SIGNOFF PASS fde: 32 passed; not applicable: levels, record
    signoff.mk: base: PASS
    unused-state: 156 of 156 cases pass
    unused-state: 156 of 156 cases pass
    unused-state: 156 of 156 cases pass
    lockstep-self-test: PASS, both planted faults stop the lockstep
    signoff.mk: lockstep passed
    signoff.mk: unit-lockstep passed
    signoff.mk: PASS

The three unused-state lines are those of the RTL, the synthesized netlist and the final netlist. ``make signoff`` took 3 hours
45 minutes, from 05:22 to 09:07.

Release run
-----------

The release run at ``c130de5`` passed 32 checks, ``record`` among them (20 of 20 against the runs/signoff.csv that this run's
``make signoff`` had written), and failed ``faults``, 18 of 19::

    PASS  rebuilt      12 of 12 items passed, 1 s
    PASS  drc          3 of 3 items passed, 791 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    ERROR faults       18 of 19 items passed, 1737 s
            error box_hold_buffer: the fault's build failed, which is no catch (...): Error: box_hold_buffer.tcl, 24
            box_hold_buffer: no delay cell before the output buffer of box_tdata[49]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL fde (not signed off): 32 passed; failed: faults; not applicable: levels

``box_hold_buffer`` is one of the three faults planted only at a release. Its script looked for the hold delay cell right behind
the output buffer of ``box_tdata[49]``, where 2.0's layout had it. In 2.1 the port is gated by the synchronized reset, and the
delay cell sits three cells before the port (output buffer, inverter, the ``nand2`` with the reset). ``b9f77f2`` lets the script
follow the data input back up to six cells; on this run's database it found ``hold20908`` three cells back and swapped it for
``sg13g2_buf_1``. The design, the layout and every other input are unchanged. In the same folder, with the checkout moved to
``b9f77f2`` after ``make signoff`` had ended::

    signoff run signoff/fde.toml --release --out build/signoff-release-2 -j 12   (09:43 to 10:29)
    PASS  rebuilt      12 of 12 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 312 s
    PASS  power        4 of 4 items passed, 539 s
    PASS  lvs          12 of 12 items passed, 977 s
    PASS  drc          3 of 3 items passed, 1017 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       19 of 19 items passed, 1761 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fde: 33 passed; not applicable: levels

Before it, the mended script was run by hand on a copy of this run's final database: it found ``hold20908`` three cells before
``box_tdata[49]``, swapped it and routed its two nets again (11 minutes). CI (.ci/run) passed in a clean clone of ``61dc695``
with an empty HOME during the release run.

The own checks gave, among others::

    scan: chain lengths 517, 517, 517, 517, 517, 517, 517, 517, 517, 517, 517, 517, 517, 517, 517, 88
    clock_tree: pass skew/func/slow_1p08V_125C: 0.529 ns, u_columns.ahead[315]$_DFF_P_/CLK at 1.944 to u_columns.staging[65]$_DFF_P_/CLK at 2.473 (limit 0.6 ns)
    clock_tree: pass skew/func/fast_1p32V_m40C: 0.325 ns, u_columns.ahead[1394]$_DFF_P_/CLK at 0.844 to u_columns.staging[13]$_DFF_P_/CLK at 1.169 (limit 0.6 ns)
    port_timing: pass setup/pix/slow_1p08V_125C: +1.036 ns, pix_tvalid to u_scaler/u_gate_tail.u_cell/GATE (neighbour late at 2.700 ns)
    port_timing: pass setup/box/slow_1p08V_125C: +0.105 ns, box_tready to u_box.offer_record[32]$_SDFFE_PN0P_/D (neighbour late at 2.700 ns)
    port_timing: pass hold/pix/fast_1p32V_m40C: +0.161 ns, pix_tlast to u_scaler/input_entry1[16]$_DFF_P_/D (neighbour early at 0.590 ns)
    port_timing: pass hold/box/fast_1p32V_m40C: +0.030 ns, u_box.offer_record[25]$_SDFFE_PN0P_/Q to box_tdata[33] (neighbour late at 1.230 ns)
    reset_assertion: slow_1p08V_125C u_reset_core: 1002 clear pins, clock pin at 2.450 ns, tree 1.881 ns to u_box.queue_free[1]$_DFFE_PN0P_/RESET_B and 4.646 ns to u_gradient/queue_write[0]$_DFFE_PN0P_/RESET_B
    reset_assertion: pass setup/u_reset_core/SRAM control/slow_1p08V_125C: +0.079 ns at u_weights.u_weights_b/u_macro/A_MEN (21 ends)
    reset_assertion: pass setup/u_reset_periph/port reg/slow_1p08V_125C: +7.977 ns at reg_rdata[12] (33 ends)
    reset_assertion: pass hold/u_reset_core/SRAM address, data and mask/fast_1p32V_m40C: +0.973 ns at u_weights.u_weights_a/u_macro/A_ADDR[3] (30 ends)
    reset_assertion: pass hold/u_reset_core/SRAM control/fast_1p32V_m40C: +1.022 ns at u_nms/u_scores/u_macro/A_MEN (21 ends)
    reset_assertion: pass hold/u_reset_periph/port reg/fast_1p32V_m40C: +0.465 ns at reg_rdata[29] (33 ends)
    reset_assertion: 17 items, 0 failed, 0 listed misses
    sram_hold: planted -0.010 ns of hold slack at u_weights.u_weights_a/u_macro/A_ADDR[3]
    sram_hold: PASS
    fde loop: worst slack of the loop 0.244 ns (slow corner, func mode, frame progress), u_cascade.acc[2]$_DFFE_PN0P_/Q to u_cascade.free_row[2]$_DFFE_PN0P_/D
    power_grid_em: pass VDD/Metal1: 0.1879 mA/um, 18.8% of 1, 0.08268 mA over 0.440 um at (1182.31, 691.74)
    antenna strict: PASS, 0 nets listed up to 110% of their limit
    check_floorplan: 50 checks, 0 failed, 0 listed misses
    xcheck: PASS
    netlist-fault: PASS
    report: 32.42 frames a second at 118 MHz, 30 required

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run release-2.1
     - source
   * - power on the workload, typical corner (mW): total / clock network / sequential / SRAM macros / combinational
     - 36.07 / 12.98 / 8.19 / 10.93 / 3.97 (12.85 uJ over 356.3 us)
     - sign-off power
   * - setup at the slow corner, ``func`` / ``shift``; hold at the fast corner (ns)
     - +0.244 / +1.322; +0.033
     - sign-off slack
   * - static IR drop, worst rail
     - 0.076% (VDD)
     - sign-off ir
   * - logic cells / cell area (um2) / wire length (um)
     - 33,217 / 974,333 / 2,629,500
     - sign-off size and figures
   * - latest clock pin and skew, slow / fast corner (ns)
     - 2.473, 0.529 / 1.169, 0.325
     - ``make clock-tree``
   * - mean ``clk`` arrival, slow / typical / fast (ns)
     - 2.181 / 1.394 / 0.952
     - ``make views``
   * - coverage lines / branches; mutants all / control
     - 99.4% / 98.9%; 90% / 90%
     - sign-off coverage, mutants
   * - spare cells
     - 26 groups, 390 cells (1.12% of the logic cells); the finish stage moved 29 pins of ``spare_u_nms_0_low``, which the
       extraction cut off, to a tie net of their own (``spare_u_nms_0_eco1_low``)
     - flow log, ``make spare-table``

What was not run
----------------

- The kit's extra DRC rules and density: sign-off leaves them out at a release of over 10,000 cells, as in 1.1 and 2.0.
- ``make same-function``, which cannot pass on a gated design (DR-32); the lockstep runs stand for the function bound.
- ``levels``: no macro is a hardened block.
