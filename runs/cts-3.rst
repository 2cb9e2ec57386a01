Clock tree within the insertion cap
===================================

cts-3 is the clock tree of the routed run. It starts from the place-4 database and keeps the stock tree builder,
but moves its repeaters from 100 um to 250 um apart (``CTS_BUF_DISTANCE``), with leaves of at most 8 loads. The
figures below come from ``flow/clock_report.tcl``, which the post-tree script runs and writes to
``reports/.../4_clock.txt``. It takes every ``clk`` register and SRAM clock pin, sorted by the clock gate above
it, and gives the late arrival at the slow corner and the early arrival at the fast corner, with placement
parasitics. The stock tree balances the gated branches and the SRAMs against the free registers with delay
buffers at their entries, so no SRAM gets useful skew::

    free                                       1926   2.159   2.427   0.966   1.150
    sram                                          7   2.288   2.424   1.043   1.143
    u_columns.u_gate_ahead.u_cell              1568   2.190   2.469   1.063   1.245
    u_gradient/u_gate_gradient.u_cell          1350   2.209   2.310   1.081   1.174
    u_scaler/u_gate_scaler.u_cell               748   2.057   2.256   0.999   1.117
    fde clock: 7756 pins, slow insertion 2.057 to 2.469 ns (skew 0.413), fast 0.966 to 1.245 ns (skew 0.279)

.. list-table::
   :header-rows: 1

   * - tree
     - slow insertion (ns)
     - slow skew (ns)
     - fast insertion (ns)
     - fast skew (ns)
   * - cts-2, repeaters at 100 um (``report_clock_latency``)
     - 2.39 to 2.97
     - 0.57
     - 1.21 to 1.55
     - 0.34
   * - cts-3, repeaters at 250 um (``report_clock_latency``)
     - 1.86 to 2.47
     - 0.61
     - 0.97 to 1.38
     - 0.41
   * - cts-3, late arrivals at the slow corner, early at the fast one
     - 2.057 to 2.469
     - 0.413
     - 0.966 to 1.245
     - 0.279

``report_clock_latency`` mixes the early (0.95) and the late (1.05) derate in its minimum and maximum, so its skew
is wider than the spread of the arrivals by 10% of the insertion. The limits (2.7 ns, 0.6 ns) hold in both readings
at the slow corner except the stock report's 0.61 ns, which is the derate's 0.2 ns of pessimism.

The deepest branches are the column store's two gated branches (``u_gate_ahead``, ``u_gate_store``), whose 1,568
flip-flops each spread over most of the core. At 100 um a level of their binary tree took up to four repeaters
of ``sg13g2_buf_16`` at 0.12 ns each, and the builder delayed every other branch to match. Three more settings
changed nothing: ``-sink_clustering_levels 2`` and ``-balance_levels`` gave the same tree to the picosecond, and
300 um repeaters gave a latest arrival of 2.51 ns.

Loop and hold
-------------

The post-tree script (``flow/cts.tcl``) now holds every net in the fan-in of the weight SRAMs' ``A_ADDR`` whose
setup slack is under 3.5 ns, which marks the loop from the column sums and the running score through the add,
saturation, compare and address select (291 nets), and leaves the register-fed select inputs to hold repair.
cts-2 lost the loop's slack from 2.42 ns at placement to 1.37 ns, and its path report gives the cause. Hold
repair had put a delay cell between two gates of the address select, where only the last buffer before the pin was
held, and the weight SRAM's clock arrived 0.25 ns before the column sums' flip-flop::

       0.100    8.121 v _22340_/Y (sg13g2_nor2_1)
       0.645    8.766 v hold21437/X (sg13g2_dlygate4sd3_1)
       0.138    8.903 ^ _22341_/Y (sg13g2_a21oi_1)
       0.311    9.214 ^ place16972/X (sg13g2_buf_4)

With the loop held, cts-3 keeps 2.131 ns on the loop to ``A_ADDR`` (2.42 ns placed). The rest of the loss is that
same clock skew (launch at 2.315 ns, capture at 2.070 ns) and 0.06 ns of the tree's loads on the path.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-2
     - cts-3
   * - setup WNS, slow corner, flow mode (ns)
     - 0.024
     - 0.024
   * - hold WNS, both corners (ns)
     - 0.049
     - 0.050
   * - hold buffers
     - 618
     - 706
   * - loop to the weight address (ns)
     - 1.370
     - 2.131
   * - loop nets held
     - 13
     - 291

An own trunk from the port along the middle row was tried as well and missed the insertion cap (cts-4).
