Placement and tree on the newer RTL
===================================

place-4 and cts-2 repeat place-3 and cts-1 with the same scripts on the RTL of commit ``728c075``, which opens
the register and front-end clock gates during core reset. The die stays at 2,114.88 x 1,409.94 um (660,634 um2
of cells, the same 7,864 flip-flops).

.. list-table::
   :header-rows: 1

   * - figure
     - place-3
     - place-4
     - cts-1
     - cts-2
   * - setup WNS, slow corner (ns)
     - 0.615
     - 0.202
     - 0.013
     - 0.024
   * - worst register-launched path (ns)
     - 0.870
     - 0.861
     -
     -
   * - loop to the weight address (ns)
     - 2.057
     - 2.423
     - 1.910
     - 1.370
   * - hold WNS (ns)
     - -0.530
     - -0.580
     - 0.050
     - 0.049
   * - hold buffers
     -
     -
     - 839
     - 618
   * - latest clock arrival (ns)
     -
     -
     - 2.90
     - 2.96

The worst placed path is again the ``scan_en`` tree, now into the column store (``u_columns.store[457]/SCE``,
+0.202 ns against the 3.4 ns budget of the flow). The worst functional path is the feature A read into
``u_feature/captured_a[32]`` (+0.861 ns). After the tree the loop keeps 1.37 ns, less than the 1.91 ns of
cts-1, and the cause is not analysed yet. The weight address pins are still driven by placement buffers and not by
hold delay.
