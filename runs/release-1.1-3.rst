Run release-1.1-3
=================

This run signed off the third cut of release 1.1: the release 1.0 layout with ECO 1, now with the fix of DR-28 (a decision in
the abort cycle is dropped, runs/unused-states-3.rst) and with an ECO stage that repeats in any build folder. The run took
four attempts on this day. The last one signed the layout off at commit ``d782866``, and the release run at commit
``6afe816``, which adds the record that the sign-off wrote (runs/signoff.csv) and nothing else.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what ran
     - outcome
   * - 1, working build folder, ``74c890e``
     - ``make eco1`` (13:54 to 14:09), then ``make signoff-layout LAYOUT=eco1 SIGNOFF_FLAGS=--record`` (14:23 to 15:19)
     - ``SIGNOFF PASS fde-eco1: 32 passed``, every own check passed, setup +0.107 ns. 550 cells added by the stage's count.
   * - 2, empty build folder, ``74c890e``
     - ``make signoff``: 1.0 layout 14:23 to 15:10, ECO 1 15:10 to 15:30, views 15:30 to 15:36, then both sign-offs
     - stopped at 15:42. The committed views, built in attempt 1, differed from those built here (``rebuilt`` 1 of 9, up to
       33 ps on ``pix_tvalid`` and another reference pin in both SDC files). The stage had added 547 cells.
   * - 3, the same folder, ``cabb39c`` (views of attempt 2 committed)
     - ``make signoff`` again, every build stage up to date (15:43 to 16:24)
     - ``SIGNOFF PASS fde: 31 passed``, but ``SIGNOFF FAIL fde-eco1`` on ``record``: 19,508 excepted endpoints against 19,510
       recorded. The fix moves that count, and the record renewed in attempt 1 had not been committed. Stopped.
   * - 4, a new folder, ``d782866``
     - see below
     - signed off

Attempt 2 showed that the ECO stage did not repeat across build folders. Its sweep of dead logic sorted the Tcl handles of
the released nets, and a handle's text holds a memory address, so the order of removal, and with it the ids and the order of
the new nets, changed with the folder. The three 1.0 databases at hand (the working one and two built from empty, at
``74c890e`` and at the first cut ``e2b2a01``) hold the same nets, instances, routing guides, netlist and DEF, yet gave 550, 547 and
549 added cells. ``9f5051b`` sorts those nets by name. The fixed stage then ran in two new folders, one on a copy of the
1.0 layout of attempt 2 and one on a copy of that of the first cut's empty-folder build, and gave the same final netlist and DEF
(MD5 ``5840c306d614277753cca481b67e238e`` and ``562ddb9bbf21c92d0408123277def1cd``, 553 cells added by the stage's count,
787 nets routed again).

What was run
------------

Attempt 4 ran in the first of those two folders. Its 1.0 layout is a file copy of the one that ``make signoff`` built from
an empty folder in attempt 2, with its stamps, so ``make final`` found every stage up to date.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - ``make eco1`` with the fixed stage (synthesis, plan, stage, final report, GDS)
     - 16:08
     - 16:27
   * - ``make views`` with its check, then the text views copied into views/ and committed as ``d782866``
     - 16:28
     - 16:35
   * - ``make signoff SIGNOFF_FLAGS=--record`` at ``d782866``: both layouts signed off side by side with every own check,
       then the unused-state runs
     - 16:36
     - 17:57 (80 minutes)
   * - ``signoff run signoff/fde-eco1.toml --release --out build/signoff-eco1-release`` at ``6afe816``
     - 17:40
     - 18:06 (26 minutes)

The folder had no link to the lock's folder during ``make signoff``, so both sign-off runs gave ``lock`` as not applicable.
``signoff lock`` passed in the same checkout once the link was made, and the release run checked the lock.

Results
-------

Sign-off of both layouts passed, the record renewed rather than compared::

    SIGNOFF PASS fde: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  frozen       6 of 6 items passed, 250 s
            note: placement: frozen.except allows 187 changes
    PASS  drc          3 of 3 items passed, 2016 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       17 of 17 items passed, 236 s
    SIGNOFF PASS fde-eco1: 31 passed; not applicable: lock, levels, record

The release run passed, with the lock checked, every planted fault caught (the seven of 1.1 among them, ``eco1_late_decision``
and ``eco1_phase_clock_delay`` included), the record compared and the views equal to those rebuilt::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  frozen       6 of 6 items passed, 210 s
            note: placement: frozen.except allows 187 changes
    PASS  drc          3 of 3 items passed, 646 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       21 of 21 items passed, 923 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fde-eco1: 33 passed; not applicable: levels

The own checks of the 1.1 layout, from the sign-off log::

    scan: chain lengths 516, 517, 517, 516, 517, 517, 517, 516, 517, 517, 517, 516, 517, 517, 517, 88
    clock_tree: pass insertion/func/slow_1p08V_125C: 2.456 ns at u_feature/u_feature_a/u_macro/A_CLK (limit 2.7 ns; 0 of 7758 pins over)
    clock_tree: pass skew/func/slow_1p08V_125C: 0.485 ns, u_columns.store[952]$_DFF_P_/CLK at 1.971 to u_feature/u_feature_a/u_macro/A_CLK at 2.456 (limit 0.6 ns)
    port_timing: pass setup/box/slow_1p08V_125C: +0.173 ns, box_tready to u_box.waiting_count[2]$_DFFE_PN0P_/D (neighbour late at 2.700 ns)
    port_timing: pass hold/box/fast_1p32V_m40C: +0.065 ns, u_box.offer_record[34]$_DFFE_PN0P_/Q to box_tdata[49] (neighbour late at 1.226 ns)
    fde loop: worst slack to the store clock gate 0.096 ns (slow corner, func mode), u_cascade.acc[0]$_DFFE_PN0P_/Q to u_columns.u_gate_store.u_cell/GATE
    power_grid_em: pass VSS/Metal1: 0.119 mA/um, 11.9% of 1, 0.05238 mA over 0.440 um at (120.67, 378.00)
    topmetal2: PASS
    antenna strict: PASS, 0 nets listed up to 110% of their limit
    report: 1233 records received, 1233 expected, 0 differ from the model
    report: 32.42 frames a second at 118 MHz, 30 required
    signoff.mk: eco1: PASS
    signoff.mk: base: PASS

The unused-state runs of ``make signoff``: 156 of 156 cases pass on the 1.1 RTL (119 s), its synthesized netlist (460 s) and
its final netlist (454 s), and 141 of 156 cases fail on the 1.0 netlist, 141 of 141 with a checked code, as 1.0's known miss.
``make signoff`` ended with ``signoff.mk: PASS``.

1.0 against 1.1
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - second cut, release-1.1-2
     - release-1.1-3
   * - setup slack, slow corner, ``func`` / ``shift`` (ns)
     - +0.091 / +1.295
     - +0.124 / +1.096
     - +0.096 / +1.095
   * - hold slack, fast / typical / slow corner, ``func`` (ns)
     - +0.048 / +0.118 / +0.210
     - +0.048 / +0.111 / +0.207
     - +0.050 / +0.115 / +0.207
   * - scoring loop, worst end (store clock gate) / pending row / column index (ns)
     - +0.091 / +0.288 / +0.814
     - +0.124 / +0.722 / +0.844
     - +0.096 / +0.726 / +0.824
   * - ports against a late neighbour: box setup / box hold (ns)
     - +0.173 / +0.066
     - +0.173 / +0.065
     - +0.173 / +0.065
   * - mean ``clk`` insertion, slow / typical / fast (ns)
     - 2.193 / 1.424 / 0.995
     - 2.200 / 1.430 / 0.999
     - 2.199 / 1.429 / 0.999
   * - latest clock pin and skew, slow corner (ns)
     - 2.455, 0.482
     - 2.455, 0.485
     - 2.456, 0.485
   * - latest clock pin and skew, fast corner (ns)
     - 1.172, 0.280
     - 1.178, 0.290
     - 1.175, 0.286
   * - port skew (ns)
     - 0.159
     - 0.137
     - 0.147
   * - cell area (um2)
     - 987,491
     - 991,880
     - 992,094
   * - cells added / removed / resized / moved (``frozen``)
     -
     - 520 / 176 / 8 / 0
     - 540 / 187 / 8 / 0
   * - nets routed again (``frozen``)
     -
     - 1,258
     - 1,329
   * - wire length (um)
     - 2,553,560
     - 2,613,821
     - 2,618,790
   * - typical power on the workload (mW)
     - 58.66
     - 58.71
     - 58.71
   * - static IR drop, worst rail
     - 0.072%
     - 0.072%
     - 0.072%
   * - worst grid segment against its DC limit (Metal1)
     - 12.0%
     - 11.9%
     - 11.9%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
     - 0, pass
   * - lines / branches covered on the bench
     - 99.6% / 99.1%
     - 99.2% / 98.8%
     - 99.2% / 98.8%
   * - mutants caught, all / control
     - 27 of 30 / 15 of 20
     - 27 of 30 / 15 of 20
     - 27 of 30 / 15 of 20
   * - unused-state run
     - 141 of 141 checked codes fail (known miss, on this run's 156 cases)
     - 132 of 132 cases pass on the RTL and both netlists
     - 156 of 156 cases pass on the RTL and both netlists

The slack figures are sign-off's (the ``shift`` setup from its slow-corner report of register paths), the clock and port
figures those of ``make clock-tree`` and ``make port-timing``, and the loop figures those of ``make loop-slack``, all on the
SPEF of each run's sign-off. The store clock gate lost 28 ps against the second cut: the fix's inverter reads the decision's
net ``_21647_`` beside its driver, and that net carries 35 fF to five loads. The loop's worst end keeps 5 ps more than in 1.0.
Hold at the fast corner is +0.0496 ns against 1.0's +0.0476 ns, and the box hold margin is 1 ps under 1.0's, as in the second
cut.

What was not run
----------------

- A single ``make signoff`` from an empty build folder at the release commit. The 1.0 layout of this run was built from an
  empty folder by ``make signoff`` at ``74c890e``, whose 1.0 sources are the same, and copied here. The ECO stage, views and
  sign-offs ran in this folder at ``d782866``. The stage's repeat from two 1.0 layouts built from empty is the evidence that a
  clean build gives this layout. The row ``signoff_from_empty`` of signoff/pending stays open. Run release-1.1-4
  (runs/release-1.1-4.rst) later made that run at ``f1db2a3`` and got the same netlist, DEF and figures.
- The record check compared nothing in the sign-off run, which wrote runs/signoff.csv. The release run compared it.
- ``lock`` in the sign-off runs of attempt 4, which had no lock folder. It passed in attempt 3, in ``signoff lock`` in this
  checkout and in the release run.
