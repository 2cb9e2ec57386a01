First placement
===============

The first run through detailed placement (``make place``, 14 lanes) derived a die of 2,120.64 x 1,413.72 um
from 662,145 um2 of cells, 113,465 um2 of scan growth over 7,817 flip-flops and 729,515 um2 of macros, which is
a starting utilization of 0.529. The seven SRAMs, the grid, the pins and the eight chains came out as planned.

The placed timing at the slow corner (ideal clocks, 5% derates, 0.25 ns setup uncertainty) met the -0.42 ns
target but left two endpoints unconstrained::

    Warning: There are 3 input ports missing set_input_delay.
    Warning: There are 2 unconstrained endpoints.
      u_reset_core.stage1$_DFF_P_/D
      u_reset_periph.stage1$_DFF_P_/D

Diagnosis
---------

``rst_n`` and ``prst_n`` had only ``set_max_delay -ignore_clock_latency``. That bound times their paths to the
reset pins, which are recovery checks against a clock, but the D pin of each reset synchronizer's first stage
is reached from the unclocked port alone, so it counts as unconstrained. The CI gate fails on such endpoints.

Fix
---

Each reset now has an input delay of 0 against its own clock (through ``at_mean_arrival``), and the 8 ns bound
and the hold false path stay. ``test_mode`` got the same treatment, against both clocks.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - unconstrained endpoints
   * - place-1
     - -0.052
     - -0.28
     - -0.657
     - 2
   * - place-2
     - 0.207
     - 0.00
     - -0.500
     - 0

Hold is reported with ideal clocks and is repaired after the clock tree.
