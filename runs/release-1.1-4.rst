Run release-1.1-4
=================

This run built release 1.1 in one piece from an empty build folder and signed it off. It ran in a new clone of main at
commit ``f1db2a3``, whose design, constraints, flow, ECO and views are those of ``6afe816`` (run release-1.1-3); the commits
between them change only documents and records. ``make signoff`` built the 1.0 layout, applied ECO 1, wrote the views,
signed off both layouts with every own check side by side and ran the unused-state runs. ``signoff run
signoff/fde-eco1.toml --release --out build/signoff-eco1-release`` followed in the same folder. Nothing was copied into the
folder and no stage was found up to date.

What was run
------------

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - ``make final``: synthesis, floorplan, placement, clock tree, routing, fill and GDS of the 1.0 layout
     - 18:43
     - 19:24 (41 minutes)
   * - ``make eco1``: patched RTL, its synthesis, the plan, the ECO stage, final report and GDS
     - 19:24
     - 19:39 (15 minutes)
   * - ``make views`` with its check
     - 19:39
     - 19:45 (6 minutes)
   * - both layouts signed off side by side, each with every own check
     - 19:45
     - 20:33 (48 minutes)
   * - unused-state runs on the 1.1 RTL, its synthesized and final netlists, and on the 1.0 netlist
     - 20:33
     - 20:56 (23 minutes)
   * - ``signoff run signoff/fde-eco1.toml --release --out build/signoff-eco1-release``
     - 20:56
     - 21:20 (24 minutes)

The build folder was a link to an empty folder, and the lock's folder was linked beside the checkout, so both sign-off runs
checked the lock. The flow and the ECO stage ran on their 8 threads and each sign-off run on 7.

Results
-------

The ECO stage gave the final netlist and DEF of run release-1.1-3 (MD5 ``5840c306d614277753cca481b67e238e`` and
``562ddb9bbf21c92d0408123277def1cd``), and the 1.0 layout equalled that of release-1.1-3's folder (netlist
``dd7c5760bb3b4f8b648d28ee1c404b62``, DEF ``51f4dfe0318d92602bf8e146d5e9ebc8``). The views built here equalled the committed
ones, and the record compared within its tolerance. From ``make signoff``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  frozen       6 of 6 items passed, 236 s
            note: placement: frozen.except allows 187 changes
    PASS  drc          3 of 3 items passed, 1847 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       17 of 17 items passed, 216 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fde-eco1: 33 passed; not applicable: levels
    signoff.mk: eco1: PASS
    SIGNOFF PASS fde: 31 passed; not applicable: frozen, rebuilt, levels
    signoff.mk: base: PASS
    unused-state: 156 of 156 cases pass   (1.1 RTL, synthesized netlist, final netlist)
    unused-state: 141 of 156 cases fail, 141 of 141 with a checked code, as expected of release 1.0 (known miss of 1.0)
    signoff.mk: PASS

From the release run::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 103 s
    PASS  frozen       6 of 6 items passed, 167 s
            note: placement: frozen.except allows 187 changes
    PASS  drc          3 of 3 items passed, 598 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       21 of 21 items passed, 856 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fde-eco1: 33 passed; not applicable: levels

The own checks of the 1.1 layout gave the lines of run release-1.1-3, among them::

    scan: chain lengths 516, 517, 517, 516, 517, 517, 517, 516, 517, 517, 517, 516, 517, 517, 517, 88
    clock_tree: pass skew/func/slow_1p08V_125C: 0.485 ns, u_columns.store[952]$_DFF_P_/CLK at 1.971 to u_feature/u_feature_a/u_macro/A_CLK at 2.456 (limit 0.6 ns)
    port_timing: pass hold/box/fast_1p32V_m40C: +0.065 ns, u_box.offer_record[34]$_DFFE_PN0P_/Q to box_tdata[49] (neighbour late at 1.226 ns)
    fde loop: worst slack of the loop 0.096 ns (slow corner, func mode, store clock gate), u_cascade.acc[0]$_DFFE_PN0P_/Q to u_columns.u_gate_store.u_cell/GATE
    power_grid_em: pass VSS/Metal1: 0.119 mA/um, 11.9% of 1, 0.05238 mA over 0.440 um at (120.67, 378.00)
    antenna strict: PASS, 0 nets listed up to 110% of their limit
    report: 32.42 frames a second at 118 MHz, 30 required

1.0 against 1.1
---------------

Every figure equals that of run release-1.1-3, whose table (runs/release-1.1-3.rst) therefore stands for this run too.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - release-1.1-4
   * - setup slack, slow corner, ``func`` / ``shift`` (ns)
     - +0.091 / +1.295
     - +0.096 / +1.095
   * - hold slack, fast / typical / slow corner, ``func`` (ns)
     - +0.048 / +0.118 / +0.210
     - +0.050 / +0.115 / +0.207
   * - scoring loop, worst end (store clock gate) / pending row / column index (ns)
     - +0.091 / +0.288 / +0.814
     - +0.096 / +0.726 / +0.824
   * - box setup / box hold against a late neighbour (ns)
     - +0.173 / +0.066
     - +0.173 / +0.065
   * - latest clock pin and skew, slow corner (ns)
     - 2.455, 0.482
     - 2.456, 0.485
   * - cells added / removed / resized / moved, nets routed again (``frozen``)
     -
     - 540 / 187 / 8 / 0, 1,329
   * - typical power on the workload (mW)
     - 58.66
     - 58.71
   * - worst grid segment against its DC limit (Metal1)
     - 12.0%
     - 11.9%

What was not run
----------------

- The pictures were not drawn again. The layout is the one of run release-1.1-3 (same DEF), whose pictures doc/routed.png and
  doc/placed.png show.
- The ``levels`` check is not applicable, as in every earlier run, since no macro is a hardened block.
- The release run does not run the project's own checks. They ran in ``make signoff`` of this run, on the same layout.

The coverage and mutant figures of this run's sign-off (99.2% of lines, 98.8% of branches, 27 of 30 and 15 of 20 mutants
caught) equal those of run release-1.1-3.
