First routed layouts of release 2.0
===================================

layout-2.0-1 and layout-2.0-2 are the first two routed layouts of release 2.0 in the working build folder. Both come from the
same synthesis, floorplan, placement and clock tree (flow variant ``base``), and differ only in the routing of the clock and in
the finish stage's split of slow clock leaves. This record gives the faults that the runs before them found in the flow, then
the two layouts.

Faults found on the way
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - what went wrong
     - fix
   * - placement gate (CI)
     - 810 supply pins of the spare cells on no net, since ``dont_touch`` refuses new connections and the supplies were
       connected after it was set
     - ``flow/spares.tcl`` connects the supplies first
   * - floorplan
     - 2.0's cells alone sized a die of 2,098.08 x 1,398.60 um, which ``frozen`` would fail against 1.1's outline
     - ``FDE_DIE`` keeps 2,120.64 x 1,413.72 um (utilization 0.520 at the start)
   * - pin placement
     - the pin placer moved 169 of 204 pins against 1.1's
     - ``flow/pins_1.1.tsv``, written from 1.1's abstract, places every signal pin first, and the edge constraints are left out
   * - global route
     - the resizer stopped on pins of the loop nets that the tree step holds (ODB-0372), first by load splitting, then by pin
       swaps, at the store gate's enable (-0.25 ns at global route)
     - setup repair only sizes and removes buffers (``SETUP_MOVE_SEQUENCE``, ``SKIP_PIN_SWAP``)
   * - global route
     - heap underflow of the maze router on the tree's delay net ``delaynet_60_clk`` with its non-default rule (GRT-0183)
     - layout-2.0-1 took the rules off every clock net; layout-2.0-2 takes them off the delay nets only

layout-2.0-1
------------

With no non-default rule on any clock net, the routed tree ran from 2.184 to 2.811 ns at the slow corner, with a skew of 0.627 ns
and a mean of 2.318 ns. The latest pins were the ungated flip-flops (up to 2.811 ns) and the small gated branches of the
gradient and the column store's level gate (about 2.75 ns), against 2.768 ns for the latest pin after the tree. Routing gave no
slack back here, where 1.1's tree routed 0.26 to 0.39 ns earlier than its estimate (DR-33).

The finish stage's split of slow leaves placed one copy of a leaf driver among seven staging pins of the column store that lay
up to 600 um apart, and sign-off's ``clocks`` check found 263 ps of slew at the typical corner on four of them (limit 150 ps).

Sign-off ran in the working folder with ``--record`` and was stopped during ``drc`` and ``faults`` once layout-2.0-2 was routed.
Every check that ended passed but ``clocks``: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, frozen (ports, pins, pin order, outline against 1.1's final database), placement, macros, grid, routing, antenna,
power, ir, lvs, corners, parasitics, slack, electrical, sdc, constrained, exceptions and rebuilt. The own checks that ran passed:
scan shift (15 chains of 517 and one of 88), check_floorplan (27 spares held), topmetal2, xcheck, the fault run on the RTL and
on the synthesized netlist, frame rate (32.42 frames a second) and the stricter antenna deck (two nets at 200.7 and 200.5 of
200, within the 220 that may stand), and the unused-state run on the RTL and the synthesized netlist (156 of 156 each). The
flow's final timing gave +0.203 ns of setup at the slow corner and +0.040 ns of hold at the fast one.

layout-2.0-2
------------

Commit ``da169d4`` keeps the tree's rules on every clock net but the 19 delay nets, and gives each group of slow clock pins
within 150 um its own copy of the leaf driver. Global route passed. The flow's report gave the routed tree 2.045 to 2.652 ns at
the slow corner with a mean of 2.184 ns, so no root stage was added, and its final timing +0.171 ns of setup at the slow corner
and +0.014 ns of hold at the fast one.

Sign-off ran in the working folder (a worktree of ``da169d4`` with its own build folder and the reference build linked in), with
``--record``, and the own checks ran beside it by hand, as ``make signoff`` runs them one after another:

::

    PASS  frozen       4 of 4 items passed, 254 s
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          12 of 12 items passed, 651 s
    PASS  drc          3 of 3 items passed, 2102 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  faults       13 of 15 items passed, 364 s
            error scan_enable_tied: the fault's build failed ... Attempt to connect iterm to dont_touch net spare_u_scaler_0_low
            fail cascade_stale_tags: the command exited with 0 and did not print 'cycles after the fault'
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=37.199 setup_slack_ns=0.17059 hold_slack_ns=0.013763 synth_cells=35684 cell_area_um2=9.7858e+05
    SIGNOFF FAIL fde (not signed off): 31 passed; failed: faults; not applicable: levels, record

Both failed faults were the project's planted faults, not the design. ``scan_enable_tied`` tied a flip-flop's scan enable to the
first tie-low net it found, which was a spare group's net under ``dont_touch``; it now takes a functional tie cell.
``cascade_stale_tags`` dropped only the illegal-state clear of the unit tags, which ECO 1's abort term now also clears, so the
fault run saw nothing wrong; the patch now drops both. ``signoff run signoff/fde.toml --only faults`` in the same folder then
caught 15 of 15 (346 s). The whole sign-off was not run again after the mend, so layout-2.0-2 is not signed off in one run.

.. list-table::
   :header-rows: 1

   * - own check
     - result on layout-2.0-2
   * - ``make clock-tree`` (sign-off's parasitics)
     - pass: latest pin 2.526 ns, skew 0.579 ns at the slow corner; 1.123 ns and 0.275 ns at the fast corner
   * - ``make port-timing``
     - pass: +0.199 ns of setup (``box_tready``), +0.099 ns of hold (``box_tdata[13]``) against a neighbour at either end
   * - ``make loop-slack``
     - worst end +0.171 ns (the store gate's enable; 1.1: +0.096), pending row +0.229 ns (1.1: +0.726), issuing window
       +0.633 ns, column fetch +0.755 ns, column index +1.265 ns, weight address +2.239 ns
   * - ``make power-grid-em``
     - pass: worst segment Metal1 at 13.3% of its DC limit
   * - ``make antenna-strict``
     - pass, no net listed up to 110% of its limit
   * - ``make scan-shift``, check_floorplan
     - pass: 15 ``clk`` chains of 517 and one ``pclk`` chain of 88, 27 spares held, 50 checks
   * - ``make topmetal2``, ``make xcheck``, ``make fault``, ``make netlist-fault``, ``make frame-rate``
     - pass (32.42 frames a second)
   * - ``make unused-state``
     - 156 of 156 cases on the RTL, the synthesized and the final netlist
   * - ``make lockstep``
     - pass: 19 runs equal at every port in every clock edge, and both planted faults stop it

The pending row's slack fell by 0.5 ns against 1.1 and the loop's worst end gained 75 ps; each end stays above zero. The
flow's report of the tree (0.607 ns of skew) counts from other references than ``make clock-tree``, which judges the limit.
