Run release-1.1-2
=================

This run signed off the second cut of release 1.1, the release 1.0 layout with ECO 1 extended to the counts of the interface
specification's section "Unit fault". It ran in the working build folder of the repository, in which the 1.0 layout had been
built by ``make final`` and the ECO by ``make eco1`` in trial 9 of runs/eco1-2.rst, from the same patch, plan and scripts as
commit ``d420679``. No step ran from an empty build folder. ``signoff run signoff/fde-eco1.toml --release`` ran afterwards in
the same build folder.

The second cut is withdrawn. It let a window's decision reach suppression after a unit fault (DR-28), and its ECO stage gave
another layout in another build folder. Run release-1.1-3 signs off the third cut (runs/release-1.1-3.rst). Release 1.1 is
now commit ``f1db2a3`` (run release-1.1-4, runs/release-1.1-4.rst).

What was run
------------

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - ECO 1 (``make eco1``, trial 9), in a copy of the flow's work folder, then copied into ``build/flow``
     - 10:58
     - 11:16
   * - ``signoff run signoff/fde-eco1.toml --only logic,goals``
     - 11:17
     - 11:21
   * - views of the 1.1 layout (``make views``, ``make views-commit``), with their check
     - 11:17
     - 11:23
   * - ``make signoff-layout LAYOUT=eco1 SIGNOFF_FLAGS=--record``: sign-off, then every own check of the 1.1 layout
     - 11:23
     - 12:19 (56 minutes)
   * - ``signoff run signoff/fde-eco1.toml --release --out build/signoff-eco1-release -j 8``
     - 12:26
     - 12:57 (31 minutes)
   * - ``make eco1`` again, from the 1.0 layout in a third copy of the flow's work folder, to see that the stage repeats
     - 12:29
     - 12:47
   * - ``make unused-state`` on the 1.1 synthesized netlist, then on the final netlist (the RTL and the 1.0 netlist ran on the
       same patch and scripts before trial 9, at 10:02 and 10:06)
     - 10:53 and 11:17
     - 11:00 and 11:24

``make eco1`` said ``eco1: up to date`` in ``build/flow`` after the copy, because its stamp holds the hash of the edits, the
stage's scripts and the 1.0 layout's stamp. The 1.0 layout is that of run release-1.0, and its sign-off of run release-1.1
(``SIGNOFF PASS fde: 31 passed``) was not run again, since nothing that builds or judges it changed.

Results
-------

Sign-off passed, with the record renewed::

    PASS  equiv        6 of 6 items passed, 138 s
    PASS  frozen       6 of 6 items passed, 246 s
    PASS  drc          3 of 3 items passed, 2000 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       16 of 16 items passed, 302 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fde-eco1: 32 passed; not applicable: levels, record

The release run passed too, with every planted fault caught, the record compared, and the views equal to those rebuilt::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 261 s
            note: placement: frozen.except allows 176 changes
    PASS  drc          3 of 3 items passed, 733 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       20 of 20 items passed, 1141 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fde-eco1: 33 passed; not applicable: levels

The faults include the six of 1.1, ``eco1_phase_clock_delay`` among them (``clock_tree: FAIL skew/func/slow_1p08V_125C``). The
second ``make eco1`` gave a final netlist and DEF equal to trial 9's byte for byte (MD5 ``dab1f89b5848fbe881eb3dbfc8c49646`` and
``ee4e606114fcb741a63d83ef15514654``).

The own checks of the 1.1 layout, from the sign-off log::

    scan: chain lengths 516, 517, 517, 516, 517, 517, 517, 516, 517, 517, 517, 516, 517, 517, 517, 88
    clock_tree: pass insertion/func/slow_1p08V_125C: 2.455 ns at u_feature/u_feature_a/u_macro/A_CLK (limit 2.7 ns; 0 of 7758 pins over)
    clock_tree: pass skew/func/slow_1p08V_125C: 0.485 ns, u_columns.store[952]$_DFF_P_/CLK at 1.970 to u_feature/u_feature_a/u_macro/A_CLK at 2.455 (limit 0.6 ns)
    port_timing: pass setup/box/slow_1p08V_125C: +0.173 ns, box_tready to u_box.waiting_count[2]$_DFFE_PN0P_/D (neighbour late at 2.700 ns)
    port_timing: pass hold/box/fast_1p32V_m40C: +0.065 ns, u_box.offer_record[34]$_DFFE_PN0P_/Q to box_tdata[49] (neighbour late at 1.226 ns)
    fde loop: worst slack of the loop 0.124 ns (slow corner, func mode, store clock gate), u_cascade.acc[0]$_DFFE_PN0P_/Q to u_columns.u_gate_store.u_cell/GATE
    power_grid_em: pass VSS/Metal1: 0.119 mA/um, 11.9% of 1, 0.05238 mA over 0.440 um at (120.67, 378.00)
    topmetal2: PASS
    antenna strict: PASS, 0 nets listed up to 110% of their limit
    report: 1233 records received, 1233 expected, 0 differ from the model
    report: 32.42 frames a second at 118 MHz, 30 required
    signoff.mk: eco1: PASS

The forced-state run (runs/unused-states-2.rst) passed 132 of 132 cases on the 1.1 RTL, on its synthesized netlist and on the
final netlist, and failed 117 of 117 cases with a checked code on the 1.0 netlist, as 1.0's known miss, with the 15 others
passing. ``make unused-state-mutant`` caught mutant 110 of sign-off's mutant run with 8 of 8 cases.

1.0 against 1.1
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - first cut, release-1.1
     - release-1.1-2
   * - setup slack, slow corner, ``func`` / ``shift`` (ns)
     - +0.091 / +1.295
     - +0.088 / +1.028
     - +0.124 / +1.096
   * - hold slack, fast / typical / slow corner, ``func`` (ns)
     - +0.048 / +0.118 / +0.210
     - +0.049 / +0.119 / +0.206
     - +0.048 / +0.111 / +0.207
   * - scoring loop, worst end (store clock gate) / pending row / column index (ns)
     - +0.091 / +0.288 / +0.814
     - +0.088 / +0.228 / +0.789
     - +0.124 / +0.722 / +0.844
   * - ports against a late neighbour: box setup / box hold (ns)
     - +0.173 / +0.066
     - +0.172 / +0.066
     - +0.173 / +0.065
   * - mean ``clk`` insertion, slow / typical / fast (ns)
     - 2.193 / 1.424 / 0.995
     - 2.193 / 1.425 / 0.995
     - 2.200 / 1.430 / 0.999
   * - latest clock pin and skew, slow corner (ns)
     - 2.455, 0.482
     - 2.454, 0.484
     - 2.455, 0.485
   * - latest clock pin and skew, fast corner (ns)
     - 1.172, 0.280
     - 1.173, 0.285
     - 1.178, 0.290
   * - port skew (ns)
     - 0.159
     - 0.159
     - 0.137
   * - cell area (um2)
     - 987,491
     - 988,422
     - 991,880
   * - cells added / removed / resized / moved (``frozen``)
     -
     - 141 / 48 / 0 / 0
     - 520 / 176 / 8 / 0
   * - nets routed again (``frozen``)
     -
     - 444
     - 1,258
   * - wire length (um)
     - 2,553,560
     - 2,569,340
     - 2,613,821
   * - typical power on the workload (mW)
     - 58.66
     - 58.68
     - 58.71
   * - static IR drop, worst rail
     - 0.072%
     - 0.072%
     - 0.072%
   * - worst grid segment against its DC limit (Metal1)
     - 12.0%
     - 12.0%
     - 11.9%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
     - 0, pass
   * - lines / branches covered on the bench
     - 99.6% / 99.1%
     - 99.6% / 99.1%
     - 99.2% / 98.8%
   * - unused-state run
     - 117 of 117 checked codes fail (known miss)
     - 8 of 8 phase cases pass
     - 132 of 132 cases pass on the RTL and both netlists

The slack figures are sign-off's, the clock and port figures those of ``make clock-tree`` and ``make port-timing``, and the
loop figures those of ``make loop-slack``, all on the SPEF of each run's sign-off. Hold at the fast corner is +0.04767 ns against
1.0's +0.04762 ns. The box hold margin lost 1 ps, and the 1.1 layout's margins stay as thin as 1.0's.

What was not run
----------------

- ``make signoff`` from an empty build folder at this commit. The 1.1 layout was built step by step in the working build
  folder, and the stage's repeat from the 1.0 layout is the only evidence that a clean build gives the same layout.
- The record check compared nothing in the sign-off run, since that run wrote runs/signoff.csv. The release run compared it.
- The sign-off of the 1.0 layout, which nothing here changed.
