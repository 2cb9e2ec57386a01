Power of release 2.0 before routing
===================================

power-2 judges the 2.0 base on power after the clock tree, before detailed routing, with ``make power-estimate``. The estimate
writes the database's netlist with its tree, runs the locked testbench's ``workload`` case on it in Verilator with the kit's
cell and SRAM models, counts every net's toggles and samples its duty once a cycle, and gives OpenSTA those figures with
placement parasitics and the typical views. It is the project's own estimate, not sign-off's power check, which judges only the
final layout.

Calibration
-----------

On release 1.0's layouts of the reference build (worktree of ``f1db2a3``), against sign-off's 58.66 mW for the same final layout
(run release-1.1-4):

.. list-table::
   :header-rows: 1

   * - database
     - total (mW)
     - clock
     - sequential
     - combinational
     - macro
   * - sign-off, final layout
     - 58.66
     - 23.34
     - 20.07
     - 4.00
     - 11.25
   * - estimate, final layout
     - 58.53
     - 23.51
     - 19.87
     - 3.97
     - 11.18
   * - estimate, after the tree
     - 58.32
     - 23.39
     - 19.87
     - 3.88
     - 11.18
   * - estimate, placed
     - 31.73
     - 0.60
     - 16.14
     - 3.81
     - 11.18

After the tree the estimate is within 0.6% of sign-off. On a placed database the clock is ideal and the tree's power is missing,
so the estimate says so and is not used to judge a placement.

Runs after the tree
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - tree
     - total (mW)
     - clock
     - sequential
     - combinational
     - macro
   * - p2
     - 1.1
     - ``sg13g2_buf_8`` leaves, no balancing loads
     - 51.48
     - 16.42
     - 19.98
     - 3.90
     - 11.18
   * - base, first
     - 2.0
     - ``sg13g2_buf_8`` leaves, no balancing loads
     - 34.22
     - 11.69
     - 7.91
     - 3.76
     - 10.86
   * - base
     - 2.0
     - the builder's ``sg13g2_buf_16``, balancing loads (as 1.1)
     - 36.52
     - 13.97
     - 7.92
     - 3.77
     - 10.86

The finer gates took the flip-flops from 19.9 to 7.9 mW and, with the stock tree, the clock network from 23.4 to 14.0 mW.
Selecting the weight SRAMs only in cycles that can issue a column took 0.32 mW off the macros. The smaller leaves would save
2.3 mW more on 2.0 (6.9 mW on 1.1's RTL, where more leaves toggle in every cycle), but p2, routed to the end, gave a clock skew
of 0.854 ns at the slow corner against the limit of 0.6 (1.812 to 2.666 ns, the column store's branches earliest and the
ungated branch latest), and the flow's root chain could not raise the mean, which stayed at 1.997 ns. The base therefore keeps
1.1's tree settings. Both 2.0 estimates lie more than 10 mW under the goal of 47.0 mW, so detailed routing was started.

The tree of the base after the builder read 2.303 to 2.768 ns at the slow corner with a skew of 0.466 ns, with placement
parasitics (1.1 at the same stage: 2.091 to 2.583 ns, which routed to 2.072 to 2.578 ns with four root stages).

Not checked
-----------

* The estimate samples duty once a ``clk`` cycle, so the ``pclk`` side is approximate, and it has no glitch power.
* The placed figure is not a judge of power, as above.
