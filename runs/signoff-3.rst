Rebuild from nothing and full sign-off
======================================

signoff-3 is the first layout that ``make signoff`` built from a clean checkout with an empty build folder: every stage from
synthesis to GDS, the sizing ECO included, then ``signoff run signoff/fde.toml`` and every own check. The checkout was a clone of
main in ``/var/cache/fde-release/main`` with its build folder linked to an empty ``/var/cache/fde-release/build``, run on 8
threads (``NUM_CORES = 8`` in flow/config.mk). Failures were mended at their cause in the scripted flow, committed, pulled into
the same checkout, and ``make signoff`` was run again, which redid only the stages whose inputs had changed.

Invocations
-----------

.. list-table::
   :header-rows: 1

   * - start
     - commit
     - stages run
     - result
   * - 15:24
     - ``3139b93`` (``flow/eco.tcl`` of ``a898be6``, pulled before the finish stage began)
     - all, from the empty folder
     - sign-off FAIL on ``slack``: setup -0.005 ns at ``u_columns.u_gate_store.u_cell/GATE`` (slow corner, ``func``), hold -0.005 ns at
       ``u_columns.staging[5]/SCD`` (fast). Own ``clock-tree`` FAIL: 2.707 ns at ``u_columns.staging[5]/CLK``, skew 0.635 ns.
       Every other own check passed.
   * - 16:59
     - ``ce95215``
     - finish
     - stopped: sign-off's ``parasitics`` check failed and ``make views`` warned 604 times, because the ECO named its new clock
       nets as their driving instances (``eco_clock_1:27`` read as a pin)
   * - 17:24
     - ``6fbea32``
     - finish
     - the finish stage completed; the sign-off step refused to start, because a sign-off process of the stopped invocation was
       still running on the same output folder. That process and the folder were removed by hand.
   * - 17:48
     - ``6fbea32``
     - none (every stage up to date)
     - ``SIGNOFF PASS fde: 29 passed``, then ``signoff.mk: PASS`` (every own check passed)

The first invocation's causes and fixes:

- The ECO placed its new cells with unknown wires. A split clock leaf then took 5 ps of hold, and the column store's clock gate
  enable lost 5 ps of setup once routed. The ECO now extracts its own routing and repairs setup and hold again with small margins,
  up to two more rounds (``04d8b2a``). One round was enough: +0.091 ns of setup and +0.048 ns of hold after it.
- The ECO fed slow clock leaf pins through a buffer in series, which put three staging registers 0.1 ns late. It now feeds them
  from a copy of the leaf's driver at the same depth (``ce95215``).
- Five root stages raised the mean ``clk`` insertion from 1.940 to 2.292 ns, more than the 0.05 ns a stage measured on route-3. That figure came from run eco-trial, which tried the finish stage as the
  ECO hook on a copy of route-3's routed database (three stages, 1.944 to 2.091 ns) before the rebuild.
  The stage is now taken as 0.065 ns, and four stages gave 2.193 ns (``04d8b2a``).

Stage times
-----------

Wall times of the flow's steps on 8 threads, from the logs of the first invocation (synthesis to routing) and of the 17:24
invocation (finish):

.. list-table::
   :header-rows: 1

   * - stage
     - steps
     - wall time
   * - synth
     - Yosys with ABC's area script
     - 42 s
   * - floorplan
     - floorplan, scan replacement, macros, taps, grid
     - 34 s
   * - place
     - global placement, stitching of 16 chains, pins, global placement, resizing, detailed placement
     - 5 min 39 s
   * - cts
     - tree, fanout splits, loop nets held, repair, legalization
     - 1 min 58 s
   * - route
     - diodes at the SRAMs, global routing with repair (442 s), detailed routing (797 s), fill cells
     - 20 min 46 s
   * - finish
     - sizing ECO with two rounds (667 s), final report with extraction at three corners (255 s), GDS merge
     - 15 min 34 s
   * - sign-off
     - ``signoff run signoff/fde.toml --record``, DRC most of it
     - 28 min 26 s
   * - own checks
     - the steps of ``scripts/signoff.mk`` after sign-off
     - 13 min 59 s

From the empty folder to the final GDS the flow took 45 minutes on 8 threads, of which 15 were the finish stage.

Results
-------

The sign-off run ended::

    PASS  drc          3 of 3 items passed, 1705 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the own checks::

    signoff.mk: scan-shift passed        (16 chains, 7,839 of 7,839 scan flip-flops)
    signoff.mk: clock-tree passed        (12 items)
    signoff.mk: port-timing passed       (12 items, runs/port-timing-2.rst)
    signoff.mk: loop-slack passed        (0.814 and 2.085 ns, runs/loop-slack.rst)
    signoff.mk: power-grid-em passed     (24 items)
    signoff.mk: topmetal2 passed
    signoff.mk: antenna-strict passed    (0 items, runs/antenna-2.rst)
    signoff.mk: check-floorplan passed   (49 checks)
    signoff.mk: xcheck passed
    signoff.mk: fault passed
    signoff.mk: netlist-fault passed     (4 items)
    signoff.mk: frame-rate passed        (32.42 frames a second)
    signoff.mk: PASS

``--record`` renewed runs/signoff.csv with this run's 18 main figures, so the record check was not compared in this run.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (eco-2)
     - signoff-3
   * - setup slack, ``func``, slow / typical / fast (ns)
     - 0.447 / 1.853 / 2.663
     - 0.091 / 1.990 / 2.721
   * - setup slack, ``shift``, slow (ns)
     - 1.598
     - 1.295
   * - hold slack, fast / typical / slow (ns)
     - 0.029 / - / 0.121
     - 0.048 / 0.118 / 0.210
   * - mean ``clk`` arrival at slow / typical / fast (ns)
     - 1.952 / - / -
     - 2.193 / 1.424 / 0.995
   * - clock skew, port skew (ns), worst clock pin slew (ps)
     - 0.534, 0.189, 108.8
     - 0.461, 0.159, 90.3
   * - DRC markers, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - power at typical on the workload (mW), IR drop (%)
     - 58.6, 0.08
     - 58.7, 0.07
   * - die (um), die area (um2)
     - 2,114.88 x 1,409.94, 2,981,846
     - 2,120.64 x 1,413.72, 2,997,991
   * - logic cells, placed cells, cell area (um2), utilization (%)
     - 36,036, 53,540, 988,140, 60.7
     - 37,378, 54,584, 987,491, 60.3
   * - scan chains
     - 8 (seven of 1,107)
     - 16 (15 of 516 or 517, one of 88)

The die grew with the fault logic of the RTL, since the flow sizes it from the synthesized area at 53%, and it lies 2,009 um2
under the outline goal of 3,000,000 um2. Setup at the slow corner is lower than on eco-2 because the flow now closes against
sign-off's own parasitics and stops at small margins, and the paths that bind are the column store's clock gate enable and the
scoring loop.

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

The finish stage's report (``fde final`` lines, ``flow/final_timing.tcl``) extracts and times the final layout as sign-off does.
Against sign-off's figures of the same layout:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, flow / sign-off (ns)
     - hold, flow / sign-off (ns)
   * - ``func``, slow
     - 0.091 / 0.091
     - 0.210 / 0.210
   * - ``func``, typical
     - 1.995 / 1.990
     - 0.118 / 0.118
   * - ``func``, fast
     - 2.720 / 2.721
     - 0.048 / 0.048
   * - ``shift``, slow
     - 1.290 / 1.295
     - 0.210 / 0.210

The flow stays within 5 ps of sign-off, against the target of 25 ps. runs/correlation-1.rst gives the comparison before and
after the change, with the worst slew and capacitance, on eco-2.

Clock tree
~~~~~~~~~~

Four ``sg13g2_buf_16`` stages beside the ``clk`` port took the mean insertion at the slow corner from 1.939 to 2.193 ns, 7 ps
from the plan's target of 2.2 ns and 0.24 ns from either edge of its window. The own check reads the latest pin at 2.455 ns (an
SRAM clock pin) and the skew at 0.482 ns at the slow corner, 1.172 ns and 0.280 ns at the fast one, in both modes. Sign-off's
clocks check passed with a skew of 0.461 ns.

Hold buffers
~~~~~~~~~~~~

``make hold-report`` counts 962 hold buffers (``sg13g2_dlygate4sd3_1``, 15,709 um2). The repairs of the tree and routing
stages placed all but 8, at hold margins of 0.05 and 0.1 ns, and the ECO placed 8. Counted by the load at the end of each
chain (1,033 loads): unnamed logic 313, column store 172, feature buffer 94, cascade 89, suppression 65, weight store 44,
scaler 40, box output 34, scoring array 30, gradient 27, register port 26, and SRAM inputs 99 (``A_DIN`` 87, ``A_ADDR`` 9, and
one each of ``A_BM``, ``A_WEN`` and ``A_MEN``). doc/placed.png shows
them in yellow. None lies on the scoring loop's paths into the weight addresses, whose nets the tree stage holds.

Not checked
~~~~~~~~~~~

The stale sign-off process and output folder of the stopped invocation were removed by hand, outside make. The 15:24 invocation
is the one that built synthesis to routing from the empty folder; the final one redid nothing but the sign-off and own checks on
the finish stage of the 17:24 invocation. The pictures, the views and the hold report were made afterwards in the same checkout,
from the same database. The placed picture uses ``flow/picture.py`` of commit ``476d5d0``, which changed only the colouring of
clock and hold buffers inside kept modules.

