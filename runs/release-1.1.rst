Run release-1.1
===============

This run signed off release 1.1, the release 1.0 layout with ECO 1 applied. It ran in a clean clone of the repository with
``build/`` linked to an empty folder on the same machine, in two parts, because the first part found a fault in
``make signoff`` itself.

This first cut, commit ``e2b2a01``, is withdrawn, since its ECO checked the phase registers only. Release 1.1 is now commit
``f1db2a3``, built from an empty build folder and signed off by run release-1.1-4 (runs/release-1.1-4.rst).

First part: ``make signoff`` from empty at ``cf94991``
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - 1.0 layout (``make final``): synthesis to GDS
     - 05:25:51
     - 06:09:19 (routed at 05:54:28)
   * - ECO 1 (``make eco1``): patched synthesis, plan, stage, final report and GDS
     - 06:09:19
     - 06:23:22 (stage written at 06:18:22)
   * - views of the 1.1 layout (``make views``), with their check
     - 06:23:22
     - 06:28:40
   * - sign-off and own checks of both layouts, side by side
     - 06:28:40
     - stopped at 07:09

The 1.0 layout came out equal to run release-1.0's (``6_final.v`` MD5 ``dd7c5760bb3b4f8b648d28ee1c404b62`` in both). ECO 1
applied the same 131-cell plan as trial 3 of runs/eco1-1.rst and gave the same final netlist (``6_final.v`` MD5
``8a34a7c5560fc53de4a28215b25d7812``)::

    eco1: 48 cells removed
    eco1: round 1: 141 cells placed, 223 nets routed again
    eco1: after round 1: setup 0.088 ns, hold 0.049 ns
    summary: cells added 146, removed 48, resized 0, nets routed again 223

The nine views built from it equal the committed ones byte for byte. Sign-off of the 1.0 layout passed, and its own checks passed
as far as they had run. Sign-off of the 1.1 layout passed every check but one::

    FAIL  faults       8 of 11 items passed, 131 s
            fail topmetal2_strap: the command exited with 0 and did not print 'topmetal2: FAIL no TopMetal2 shape in fde (1 on 134/0)'
            fail scan_enable_tied: the command exited with 0 and did not print 'FAIL chain 9 ('
            fail scan_flop_skipped: the command exited with 0 and did not print 'FAIL chain 4 (-1 flops)'
    SIGNOFF FAIL fde-eco1 (not signed off): 32 passed; failed: faults; not applicable: levels

The three faults damage the 1.0 layout in a copy of the project and run ``make scan-shift`` or ``make topmetal2`` there. Under
``make signoff-layout LAYOUT=eco1`` the sign-off command inherited ``LAYOUT=eco1`` from make, so those commands judged the
undamaged 1.1 layout and passed. The same faults were caught in every sign-off run started outside make. Commits ``1a0bbce``
and ``e2b2a01`` run the sign-off command without make's variables, and a faults-only sign-off under ``make LAYOUT=eco1`` then caught all 11.
The first part was stopped there.

Second part: ``make signoff`` and the release run at ``e2b2a01``
----------------------------------------------------------------

The clone was updated to ``e2b2a01``. Since ``cf94991`` it changes that fix in scripts/signoff.mk, and otherwise only documents
and the two layout pictures. In the same build folder ``make signoff`` found the 1.0
layout, the ECO and the views up to date and ran the two sign-offs, every own check and the unused-state runs again. ``signoff run
signoff/fde-eco1.toml --release --out build/signoff-release`` ran beside it.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - ``make signoff``: layouts and views found up to date, then sign-off and own checks of both layouts side by side, then
       the unused-state runs
     - 07:09:32
     - 08:09:50
   * - ``signoff run signoff/fde-eco1.toml --release``, beside it
     - 07:10:32
     - 07:40:39

Both runs passed::

    SIGNOFF PASS fde: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS fde-eco1: 33 passed; not applicable: levels
    signoff.mk: base: PASS
    signoff.mk: eco1: PASS
    unused-state: 8 of 8 cases pass          (1.1 RTL, synthesized netlist and final netlist, each)
    unused-state: 7 of 8 cases fail, as expected of release 1.0 (known miss of 1.0)
    signoff.mk: unused-state-1.0 failed on the 1.0 netlist as expected: known miss of release 1.0, fixed in 1.1
    signoff.mk: PASS

    (release run)
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 263 s
            note: placement: frozen.except allows 48 changes
    PASS  drc          3 of 3 items passed, 801 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       14 of 14 items passed, 1003 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fde-eco1: 33 passed; not applicable: levels

The own checks on the 1.1 layout, from ``build/signoff-logs/eco1.log``::

    scan: chain lengths 516, 517, 517, 516, 517, 517, 517, 516, 517, 517, 517, 516, 517, 517, 517, 88
    clock_tree: pass insertion/func/slow_1p08V_125C: 2.454 ns at u_feature/u_feature_a/u_macro/A_CLK (limit 2.7 ns; 0 of 7758 pins over)
    clock_tree: pass skew/func/slow_1p08V_125C: 0.484 ns, u_columns.store[952]$_DFF_P_/CLK at 1.970 to u_feature/u_feature_a/u_macro/A_CLK at 2.454 (limit 0.6 ns)
    port_timing: pass setup/box/slow_1p08V_125C: +0.172 ns, box_tready to u_box.waiting_count[2]$_DFFE_PN0P_/D (neighbour late at 2.700 ns)
    port_timing: pass hold/box/fast_1p32V_m40C: +0.066 ns, u_box.offer_record[34]$_DFFE_PN0P_/Q to box_tdata[49] (neighbour late at 1.225 ns)
    fde loop: worst slack of the loop 0.088 ns (slow corner, func mode, store clock gate), u_cascade.acc[0]$_DFFE_PN0P_/Q to u_columns.u_gate_store.u_cell/GATE
    power_grid_em: pass VSS/Metal1: 0.119 mA/um, 11.9% of 1, 0.05237 mA over 0.440 um at (120.67, 378.00)
    antenna strict: PASS, 0 nets listed up to 110% of their limit
    report: 1233 records received, 1233 expected, 0 differ from the model
    report: 32.42 frames a second at 118 MHz, 30 required

Every figure of the 1.1 sign-off equals that of trial 3 (runs/eco1-1.rst), whose netlist and DEF are the same (the DEF's MD5 is
``370172fefa468a63f2175ca20223fe6f`` in both): setup +0.088 ns, hold +0.049 ns, power 58.68 mW, IR drop 0.072%, 141 cells added
and 48 removed, 444 nets routed again. doc/routed.png and doc/placed.png were made from trial 3's layout, so they show this one.
The figures of the 1.0 layout equal run release-1.0's. doc/release.rst puts the two releases side by side.

What was not run: a ``make signoff`` from an empty build folder at ``e2b2a01`` in one piece (the first part ran from empty at
``cf94991``, whose ``make signoff`` differs only by the fix), the kit's extra DRC rules and density (sign-off leaves them out at
this size), planted faults made for the 1.1 layout, and the unused-state run at other moments of the frame or other seeds.
