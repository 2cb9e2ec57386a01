Releases of fde
===============

``fde`` is the face detection engine of the camera SoC, handed to chip integration as one flat hard macro on IHP SG13G2:
2,120.64 x 1,413.72 um, about 33,000 logic cells and seven SRAM macros, ``clk`` at 118 MHz and ``pclk`` at 50 MHz. Release 2.1
is the current signed-off release. It mends three faults of release 2.0, the power derivative that replaced 1.1 in the SoC with
the same abstract and function. Releases 1.0, 1.1 and 2.0 stay buildable from their own commits.

Release 2.1
-----------

Release 2.1 is commit ``c130de5``. Run release-2.1 built it from an empty build folder and signed it off, the release run
included once the script of one planted fault was mended (runs/release-2.1.rst), and every 2.1 figure below comes from that run. Its layout is layout-2.1-10 of the working folder
(runs/layout-2.1-1.rst), where the trial layouts' failures were mended, with the names of two finish-stage buffers swapped. 2.1 keeps 2.0's outline, pins, pin order, layers and
abstract, and mends three faults of 2.0 on a new all-layer layout:

* A frame started right after a frame whose last level has no windows took the gradient's last rows of the ended frame as its
  first. From 2.1 a start clears the gradient's pipeline and output queue as an abort does (doc/plan.rst, "Frame sequence"), and
  the restart bench holds such a frame to the same frame after reset. Releases 1.0 to 2.0 keep this fault, so 2.1 differs from
  1.1 at the ports in that case and in no other bench case.
* The pixel and box ports are timed against a neighbour clocked anywhere from 1.35 to 2.7 ns at the slow corner and from 0.59 to
  1.23 ns at the fast corner (doc/integration.rst, "Port timing"), fixed figures of the neighbours in place of 2.0's narrower
  window and its ratio of this block's own tree.
* The reset assertion is timed through the clear arcs (``make reset-assertion``), against the output budgets and the SRAMs' own
  checks. The stream ports follow the reset through an ordinary path: ``box_tvalid``, ``box_tdata`` and ``pix_tready`` are
  their registers ANDed with the synchronized reset, and those registers clear through their D inputs on the next edge.
* Each functional timing model has an early copy (``views/fde_<corner>_early.lib``) whose output arcs follow the earliest path,
  for a top level's min analysis, since two paths of different length now reach each stream port (doc/integration.rst).

.. list-table:: 2.0 against 2.1
   :header-rows: 1

   * - figure
     - 2.0 (run release-2.0)
     - 2.1 (run release-2.1)
   * - power on the workload at the typical corner (mW)
     - 37.20
     - 36.07
   * - of it clock network / sequential / SRAM macros / combinational (mW)
     - 14.12 / 8.19 / 10.94 / 3.95
     - 12.98 / 8.19 / 10.93 / 3.97
   * - energy of the workload run (uJ)
     - 13.25
     - 12.85
   * - static IR drop (worst rail)
     - 0.075%
     - 0.076%
   * - logic cells / cell area (um2)
     - 33,526 / 978,577
     - 33,217 / 974,333
   * - setup at the slow corner / hold at the fast corner, ``func`` (ns)
     - +0.171 / +0.014
     - +0.244 / +0.033
   * - port timing against the fixed neighbour windows, box setup / box hold (ns)
     - +0.199 / +0.025 (layout-2.1-head)
     - +0.105 / +0.030
   * - reset assertion, worst judged end (ns)
     - -1.928 (``box_tdata[7]``, setup)
     - +0.079 (weight SRAM ``A_MEN``, setup)
   * - scoring loop, worst end (ns)
     - +0.171
     - +0.244
   * - latest clock pin and skew, slow corner (ns)
     - 2.526, 0.579
     - 2.473, 0.529
   * - mean ``clk`` insertion, slow / typical / fast (ns)
     - 2.184 / 1.397 / 0.955
     - 2.181 / 1.394 / 0.952

Release 2.0
-----------

Release 2.0 is commit ``2452b8a``, whose design is that of ``da169d4``. Run release-2.0 built it from an empty build folder
and signed it off, the release run included (runs/release-2.0.rst). Every 2.0 figure below comes from that run. Its layout equals
layout-2.0-2 of the working folder (runs/layout-2.0-1.rst), where the flow's first routing attempts were mended.

2.0 replaces 1.1 in the SoC with the same outline, pins, pin order, layers and abstract, and with 1.1's function at every port
in every cycle (doc/interface.rst). It is a new all-layer base, built by the flow from the RTL (``make final``), with these
changes against 1.1 (doc/plan.rst, "Power"):

* 108 clock gates in place of 16, each register group of eight or more flip-flops that holds its value in most cycles behind a
  gate of its own, whose enable is the group's load condition, so that synthesis keeps no hold multiplexer;
* the weight SRAMs selected only in cycles that can issue a column;
* 27 groups of spare cells (405 cells, 1.15% of the logic cells), listed in doc/integration.rst;
* the flow keeps 1.1's outline and pins (``FDE_DIE``, flow/pins_1.1.tsv), judges the power after the clock tree before it routes
  (``make power-gate``), and repairs setup without moves that reconnect the held loop nets.

.. list-table:: 1.1 against 2.0
   :header-rows: 1

   * - figure
     - 1.1 (run release-1.1-4)
     - 2.0 (run release-2.0)
   * - power on the workload at the typical corner (mW)
     - 58.71
     - 37.20
   * - of it clock network / sequential / SRAM macros / combinational (mW)
     - 23.37 / 20.07 / 11.25 / 4.02
     - 14.12 / 8.19 / 10.94 / 3.95
   * - energy of the workload run (uJ)
     - 20.92
     - 13.25
   * - static IR drop (worst rail)
     - 0.072%
     - 0.075%
   * - power after the tree, own estimate (mW)
     - 58.32 (1.0's layout)
     - 36.67
   * - flip-flops on chains / spare flip-flops
     - 7,839 / 0
     - 7,843 / 27
   * - clock gates
     - 16
     - 108
   * - flip-flop cycles gated off on the RTL's workload run
     - 48.6%
     - 83.1%
   * - clock tree cells, gates included
     - 2,413
     - 2,815
   * - logic cells / cell area (um2)
     - 36,570 / 992,094
     - 33,526 / 978,577
   * - spare cells
     - none
     - 27 groups, 405 cells
   * - setup at the slow corner / hold at the fast corner, ``func`` (ns)
     - +0.096 / +0.050
     - +0.171 / +0.014
   * - port timing against the fixed neighbour windows of 2.1 (1.35 to 2.7 ns slow, 0.59 to 1.23 ns fast), box setup / box
       hold (ns), runs/port-timing-3.rst
     - +0.173 / +0.045
     - +0.199 / +0.025
   * - scoring loop, worst end / pending row (ns)
     - +0.096 / +0.726
     - +0.171 / +0.229
   * - latest clock pin and skew, slow corner (ns)
     - 2.456, 0.485
     - 2.526, 0.579
   * - latest clock pin and skew, fast corner (ns)
     - 1.175, 0.286
     - 1.123, 0.275
   * - mean ``clk`` insertion, slow corner (ns)
     - 2.199
     - 2.184
   * - worst grid segment against its DC limit (Metal1)
     - 11.9%
     - 13.3%
   * - stricter antenna deck, nets listed (limit 200, 220 may stand)
     - none (its worst signal net read 198.2 in runs/antenna-2.rst)
     - none
   * - frame rate on a QVGA pyramid (frames a second)
     - 32.42
     - 32.42

The flip-flops of 2.0 are clocked in far fewer cycles: their power fell from 20.07 to 8.19 mW and the clock network's from 23.37
to 14.12 mW. The margins that shrank are hold at the fast corner (+0.014 ns), the loop's pending row (0.5 ns less) and the clock
skew (0.579 of 0.6 ns). runs/release-2.0.rst gives the cause of each, the loop slack of every group and the tree by level.

To rebuild 2.0, run ``make final`` and ``make views`` in a checkout of its commit. ``make signoff`` first builds 1.1's layout
from ``f1db2a3`` in a worktree (``make reference``), which the ``frozen`` check compares 2.0 with.


Release 1.1
-----------

Release 1.1 is the routed layout of release 1.0 with functional ECO 1 applied (doc/eco1.rst). It is commit ``f1db2a3``, and
run release-1.1-4 built it from an empty build folder and signed it off, the release run included (runs/release-1.1-4.rst).
Every figure below comes from that run unless the table names another. They equal those of run release-1.1-3, which signed off
the same design files at ``6afe816`` (runs/release-1.1-3.rst). Two earlier cuts are withdrawn, and their views are replaced by those of views/. The first,
commit ``e2b2a01`` (run release-1.1, runs/release-1.1.rst), checked the phase registers only. The second, commit ``d420679``
(run release-1.1-2, runs/release-1.1-2.rst), let a window's decision reach suppression after a unit fault (DR-28), and its ECO
stage gave another layout in another build folder.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Synthesis of release 1.0 recoded the scaler's and the gradient's phase registers as one-hot, and the netlist held codes that the
RTL could not name. An upset to such a code hung the engine in mid-frame until ``rst_n`` (runs/unused-states-1.rst). The same
record lists the counts whose unused values stop the engine too: the queue counts and credits of the scaler and the gradient,
the scaler's line, beat and level, the column store's read-ahead count, the cascade controller's outstanding windows, column
offset and finished levels, and the register block's weight request flag. In 1.1 every one of these flags its unused codes,
and the engine ends the frame with the contract of the interface specification's section "Unit fault", which release 1.0 gave
the cascade controller's state alone: ``fault`` set, ``irq`` where enabled, ``busy`` low, ``pix_tready`` low, no
``frame_done``, and a clean next frame after software clears the flag and starts. A decision that falls in the abort cycle is
dropped, so no record of the ended frame follows the abort. Software sees no new register or bit.

The change is an ECO on the routed 1.0 database. ``make eco1`` synthesizes the patched RTL, copies the changed cones into the
layout and routes them. It added 540 cells and removed 187, sized 8 cells of the scoring loop in place, moved none, kept every
pin, the outline, the scan chains and the clock tree, and routed 1,329 nets again (sign-off's ``frozen`` figures). The stage
sorts the nets it sweeps by name, so it gives the same layout in any build folder.

How to rebuild either release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a checkout of the 1.1 commit, ``make signoff`` builds the 1.0 layout (``make final``), applies ECO 1 (``make eco1``), writes
the views of the 1.1 layout (``make views``), and signs off both layouts with every own check. The 1.0 layout is
``build/flow/results/ihp-sg13g2/fde/base/``, the 1.1 layout ``build/flow/results/ihp-sg13g2/fde/eco1/``, and ``build/views/``
holds the 1.1 views. For the views of release 1.0, check out ``43060a1`` and run ``make final`` and ``make views`` there.

.. list-table::
   :header-rows: 1

   * - item
     - where (1.1)
   * - abstract
     - ``views/fde.lef``, equal to 1.0's but for its first line
   * - timing models, functional mode
     - ``views/fde_slow_1p08V_125C.lib``, ``views/fde_typ_1p20V_25C.lib``, ``views/fde_fast_1p32V_m40C.lib``
   * - timing models, shift mode (new in 1.1)
     - ``views/fde_shift_slow_1p08V_125C.lib``, ``views/fde_shift_typ_1p20V_25C.lib``, ``views/fde_shift_fast_1p32V_m40C.lib``
   * - constraints for flat timing
     - ``views/fde_func.sdc``, ``views/fde_shift.sdc``
   * - layout, netlists, parasitics
     - ``build/views/`` after ``make views``
   * - RTL and its source list
     - ``build/eco1/src/rtl/`` and ``build/eco1/src/rtl/fde.f`` after ``make eco1-src`` (rtl/ with ``eco/eco1/rtl.patch``)

1.0 against 1.1
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - second cut, release-1.1-2
     - release-1.1-4 (equal to release-1.1-3)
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
   * - ports against a late neighbour (2.7 ns slow; at the fast corner 1.225 or 1.226 ns, 1.1's own ratio of 0.454): box
       setup / box hold (ns)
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

What was run
~~~~~~~~~~~~

Run release-1.1-4 ran in a new clone of main at ``f1db2a3`` with its build folder linked to an empty folder. ``make signoff``
built the 1.0 layout (41 minutes), applied ECO 1 (15 minutes), wrote the views with their check (6 minutes), signed off both
layouts with every own check side by side (48 minutes, ``SIGNOFF PASS fde: 31 passed``, ``SIGNOFF PASS fde-eco1: 33 passed``,
the lock and the record compared in both) and ran the unused-state runs (23 minutes), and it ended in ``signoff.mk: PASS``.
``signoff run signoff/fde-eco1.toml --release --out build/signoff-eco1-release`` then passed in the same folder in 24 minutes
(``SIGNOFF PASS fde-eco1: 33 passed``, 21 of 21 planted faults caught, 9 of 9 views equal to those rebuilt, the record
compared). The ECO stage gave the final netlist and DEF of run release-1.1-3. runs/release-1.1-4.rst gives the reports' lines.

Run release-1.1-3 had signed off the same design files at ``d782866`` and ``6afe816`` in a folder whose 1.0 layout was a file
copy of a from-empty build (runs/release-1.1-3.rst).

Open and known items of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No sign-off check is open or waived, and signoff/pending is empty. Besides the
items of release 1.0 below, which hold for 1.1 too, these are open or known in 1.1.

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - five groups of the scoring loop lost 7 to 553 ps against 1.0
     - the controller state and unit tags are the patch's own cones; the column fetch, accumulator and scoring counters keep
       over 0.4 ns; the loop's worst end is 5 ps better than 1.0's and 28 ps worse than the second cut's, where the DR-28 fix
       reads the decision's net (runs/loop-slack.rst)
   * - bounds on cells removed and nets routed again
     - raised after the third cut's runs, from 176 to 187 and from 1,300 to 1,340 (doc/eco1.rst)
   * - two new mutant survivors (``u_scaler.row_fraction``, ``u_cascade.counting``)
     - argued in the 1.1 copy of tb/README.rst (``eco/eco1/tb.patch``); the second is caught by ``make unused-state-mutant``
   * - the ECO's cone plan selects cones by random simulation
     - cut points must also read the same leaves; sign-off's ``equiv`` proves the final netlist against the patched RTL's
       netlist, and ``rtl`` against the patched RTL
   * - registers whose unused codes spoil at most the records of a frame
     - not checked (runs/unused-states-1.rst lists them); software keeps a time-out on ``busy``
   * - the forced-state run
     - one seed, cells of no delay, a force that holds a code across one clock edge, and decision cases that judge the
       decision toward suppression rather than every record it could cause (runs/unused-states-2.rst,
       runs/unused-states-3.rst)

Release 1.0
-----------

Release 1.0 hands ``fde``, the face detection engine of the camera SoC, to chip integration as one flat hard macro on IHP
SG13G2: 2,120.64 x 1,413.72 um, 37,378 logic cells and seven SRAM macros, ``clk`` at 118 MHz and ``pclk`` at 50 MHz. It is
commit ``43060a1``, and run release-1.0 signed it off (runs/release-1.0.rst). Every figure below comes from that run
unless the table names another.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - where
     - how to rebuild
   * - abstract
     - ``views/fde.lef``
     - ``make views``, then ``make views-commit`` copies the text views into views/
   * - timing models, functional mode
     - ``views/fde_slow_1p08V_125C.lib``, ``views/fde_typ_1p20V_25C.lib``, ``views/fde_fast_1p32V_m40C.lib``
     - ``make views``
   * - constraints for flat timing
     - ``views/fde_func.sdc``, ``views/fde_shift.sdc``
     - ``make views``
   * - layout
     - ``build/views/fde.gds``
     - ``make views`` (copies the final GDS of ``make final``)
   * - netlists without and with supplies
     - ``build/views/fde.v``, ``build/views/fde_power.v``
     - ``make views``
   * - parasitics at three corners
     - ``build/views/fde_<corner>.spef``
     - ``make views``
   * - RTL and its source list
     - ``rtl/``, ``rtl/fde.f``
     - checked by ``make filelist``
   * - constraints by mode, as the flow and sign-off read them
     - ``constraints/func.sdc``, ``constraints/shift.sdc``, ``constraints/fde.sdc``
     -

The GDS, the SPEF and the netlists are build products, because the project commits no layout, parasitics or netlist. You get
them by running ``make final`` and ``make views`` (or ``make signoff``) in a checkout of the release commit. The flow repeats
exactly on 8 threads, so that run gives the files of run release-1.0, and sign-off's ``rebuilt`` check holds the committed views
to those just built. doc/integration.rst tells you how to place, connect and time the block.

Targets and results
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target (the specification's)
     - result
     - run
   * - core clock 118 MHz at the slow corner with 5% OCV, 0.25 ns setup and 50 ps hold uncertainty, hold at the fast corner too
     - setup +0.091 ns (``func``) and +1.295 ns (``shift``) at the slow corner, hold +0.048 ns at the fast corner, every mode and
       corner met
     - release-1.0
   * - register port clock 50 MHz, asynchronous
     - every crossing has a listed scheme and the structure it needs, bounded at 8 ns
     - release-1.0
   * - functional and scan shift modes, full scan and clock gating
     - both modes timed at three corners; every flip-flop is a scan flip-flop; 16 clock gates
     - release-1.0
   * - pixel input 3.4 ns, box output 4.2 ns, register port 9 ns
     - in the constraints, counted from the mean clock arrival; port skew 0.159 ns
     - release-1.0
   * - pixel and box ports against a neighbour anywhere from 1.65 to 2.7 ns slow and 0.749 to 1.225 ns fast (1.0's own ratio
       of 0.454)
     - +0.173 ns of setup (``box_tready``) and +0.066 ns of hold (``box_tdata``) at worst
     - release-1.0, ``make port-timing``
   * - insertion delay at most 2.7 ns at every flip-flop and SRAM clock pin, skew within 0.6 ns
     - 2.455 ns at most and 0.482 ns of skew at the slow corner
     - release-1.0, ``make clock-tree``
   * - mean ``clk`` insertion 2.2 ns within 0.25 ns at the slow corner
     - 2.193 ns (1.424 ns typical, 0.995 ns fast)
     - release-1.0
   * - 3:2 outline at 53% starting utilization, die at most 3,000,000 um2
     - 2,120.64 x 1,413.72 um, 2,997,991 um2
     - release-1.0
   * - pixels west, boxes east, register port and interrupt south, scan in west and out east
     - every pin on its edge
     - release-1.0, ``scripts/check_floorplan.tcl``
   * - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left to the SoC
     - no TopMetal2 shape in the GDS
     - release-1.0, ``make topmetal2``
   * - static IR drop at most 3% per rail, within the LEF's DC current limits
     - 0.072% on ``VDD``, worst grid segment at 12.0% of its limit
     - release-1.0, ``make power-grid-em``
   * - DRC with no waiver, LVS, antennas
     - 0 DRC markers, LVS passes, no antenna violation in sign-off and no item in the stricter antenna deck
     - release-1.0, ``make antenna-strict``
   * - 16 scan chains of at most 600 flip-flops, none mixing clocks
     - 15 ``clk`` chains of 516 or 517 and one ``pclk`` chain of 88, each shifted in simulation
     - release-1.0, ``make scan-shift``
   * - the scoring loop's routed slack at the slow corner, recorded
     - 0.091 ns at the worst of the decision's 190 ends (the column store's clock gate enable), 0.288 ns to the pending row,
       0.814 ns to the column index, 2.085 ns to the weight address
     - release-1.0, ``make loop-slack`` (runs/loop-slack.rst)
   * - 14 cycles a stage plus at most 6 a pass or row end on the 64x48 level
     - 34,429 scoring cycles, 2,975 under the 37,404 allowed
     - release-1.0, bench run ``test=workload``
   * - 30 frames a second on a QVGA pyramid with 10% first-stage passes
     - 32.42 frames a second on the RTL
     - release-1.0, ``make frame-rate``
   * - cascade scenario coverage with ordered sequences within one level
     - 7 of 7 states, 13 of 13 transitions, 9 of 9 ordered sequences
     - release-1.0, ``make scenario``
   * - bench, coverage and mutants
     - 12 runs pass; 99.6% of lines and 99.1% of branches; 27 of 30 and 16 of 20 mutants caught
     - release-1.0
   * - about 31,000 cells (the plan's corrected estimate is 36,000 logic cells)
     - 37,378 logic cells, 54,584 placed with tree, hold, diode and fill cells
     - release-1.0
   * - typical power on the workload
     - 58.66 mW
     - release-1.0

RTL and bench
~~~~~~~~~~~~~

The RTL of the release is rtl/ at the release commit, and ``rtl/fde.f`` lists it for simulation with the kit's SRAM models and
the ``FUNCTIONAL`` define (doc/integration.rst, RTL). At the release commit the top-level testbench passed every run of sign-off's
bench check on the RTL in run release-1.0:

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
   * - ``+test=workload``
     - the sustained 64x48 level with four stages, which gives the cycle figures and the activity for power
   * - ``+test=pyramid``
     - a full pyramid of levels
   * - ``+test=stalls`` (seed 1)
     - random gaps on the pixel stream and back-pressure on the box stream
   * - ``+test=config``
     - register reads and writes of every field
   * - ``+test=resets`` (seeds 1 to 4, random start state)
     - each reset alone, both together, in mid-traffic and in each cycle of a register transfer
   * - ``+test=malformed``
     - frames with wrong line lengths and flags
   * - ``+test=corner_cases``
     - saturation, odd sizes and score ties
   * - ``+test=small``
     - the smallest level
   * - ``+test=regs``
     - the register port protocol

The same bench passed on the synthesized and the final netlist, from three random starts and from all ones (sign-off's
``gatesim``, 24 items). The cascade fault run (``make fault``) and the four-state check (``make xcheck``) passed on the RTL, and
the fault run on the synthesized netlist (``make netlist-fault``).

What was run
~~~~~~~~~~~~

Run release-1.0 started from a clean checkout of the release commit with its build folder linked to an empty folder. It ran
``make signoff``, which built synthesis, floorplan, scan, placement, clock tree, routing, the finish stage and the GDS, wrote the
views, ran ``signoff run signoff/fde.toml`` and every own check, and then ``signoff run signoff/fde.toml --release``, which
runs every check once more with the release bars and every planted fault. Both passed: ``SIGNOFF PASS fde: 32 passed`` each
time, ``signoff.mk: PASS``, and 14 of 14 planted faults caught. ``make signoff`` took 91 minutes (flow 40, views 4, sign-off 31,
own checks 16) and the release run 23. The final netlist, DEF and GDS equal those of the earlier run signoff-3, and every
sign-off figure is the same. runs/release-1.0.rst gives the wall times and the reports' lines.

The planted faults are listed in signoff/faults_layout.toml and signoff/faults_bench.toml. Each one damages a copy of the project
or its layout and must make one own check fail: a chain of 601 flip-flops and a pin on the wrong edge (floorplan check), a late
clock leaf (clock tree check), a late box port (port check), a TopMetal2 strap (TopMetal2 check), a rail fed from fewer vias
(grid current check), a tied scan enable and a skipped flip-flop (scan shift), two lost resets (four-state check), a scoring
pipeline without speculation (frame rate), two controller defects (scenario coverage and recovery) and stale unit tags after a
recovery (top-level fault run).

CI runs ``make ci`` on every landing: the model check, bench, coverage, mutants, scenario coverage, the fault run on the RTL and
on CI's synthesized netlist, the four-state check, the file list check and the flow through placement with its floorplan gate.

Not run: a Verilator build of the file list inside make, timing models of the shift mode (shift is timed flat only), simulation
with the SRAM models' timing, the kit's extra DRC rules and density check (sign-off leaves them out at this size), DRC and LVS
inside the SRAM macros (black boxes), scenario coverage at the top level or on the netlist (it comes from the controller's unit
bench), and any measurement on silicon.

Open and waived items
~~~~~~~~~~~~~~~~~~~~~

At release 1.0 signoff/pending was empty, and no check was waived. The items below are allowed by name in signoff/fde.toml or
stated as limits.

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - 18 box record bits are constant outputs (``[[allow]]``)
     - the record format holds them at zero between the level, x, y and score fields
   * - seven mutants survive (numbers 3, 4, 15, 96, 102, 106, 107)
     - each is argued in tb/README.rst as not observable at the ports; two of the arguments rest on the kit's behavioural SRAM
       model holding ``A_DOUT`` through a write, which its datasheet does not promise
   * - the fast-corner figures rest on the SRAMs' -55 C view
     - the kit has no SRAM view at -40 C, so those figures are estimates
   * - the timing models cover ``func`` only
     - ``scan_in`` carries only the first flip-flop's setup and hold checks, and ``scan_out`` its clock-to-output; time shift
       flat from the netlist, SPEF and ``fde_shift.sdc``
   * - the view constraints carry no comments
     - ``write_sdc`` drops them, so the written reason of each exception stands in constraints/fde.sdc
   * - the abstract leaves a strip of 6.18 um along the north edge open
     - the block has no shape there
   * - the cascade's unit recovery bench does not catch stale unit tags after a recovery
     - it never forces a state while a window's last unit is in flight; the top-level fault run catches it (planted fault
       ``cascade_stale_tags``)
   * - Yosys re-encodes the scaler's and gradient's phase registers as one-hot, and no count is checked for its range
     - only the cascade controller's encoding is kept on purpose; an unused code of either phase, or of a count of the "Unit
       fault" table, can hang the engine until ``rst_n`` (runs/unused-states-1.rst). This is release 1.0's known miss, fixed in
       release 1.1, and ``make signoff`` shows it on the 1.0 netlist in ``make unused-state-1.0``: 141 of 141 cases with a
       checked code fail there (runs/unused-states-3.rst)
   * - the layout has no spare cells
     - every later change is an ECO on all layers, as ECO 1 is
   * - chain 2 begins at ``u_reset_core.stage1``, the first stage of the core reset synchronizer
     - the rule bars a chain from ending there, which none does; in capture that flip-flop samples ``rst_n`` as in functional use
   * - Yosys ``read_slang`` warns of a missing asynchronous load value for the local of the function ``slot_offset`` in the gradient unit
     - the function assigns its local before reading it on every call, and sign-off's equivalence and RTL checks pass on the netlist
   * - thin margins
     - the die lies 2,009 um2 under the outline goal, setup at the slow corner is +0.091 ns, and hold at the box outputs against a
       late neighbour is +0.066 ns
