First clock tree
================

cts-1 ran the flow's clock tree step once on the place-3 database (``make place FLOW_ARGS=cts``), to try the
first clock tree script: the stock tree builder with clusters of 8 and buffers every 100 um, then
``flow/cts.tcl``, which reads the constraints again with the built tree, holds the weight address nets and
repairs setup and hold. Parasitics are still estimated from placement.

The script held 12 nets from the address select to the weight SRAMs (``fde cts: 12 weight address nets held``)
and the repair ended with::

    final |  0 |  43 |  2 | 0 | 0 | +0.0% | 0.013 | 0.0 | 0.0 | 0 | u_regs/settle\[2\]$_DFFE_PN0P_/SCE
    [INFO RSZ-0046] Found 1007 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 839 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - place-3
     - cts-1
   * - setup WNS, slow corner (ns)
     - 0.615
     - 0.013
   * - hold WNS, both corners (ns)
     - -0.530 (ideal clocks)
     - 0.050
   * - loop to the weight address, setup (ns)
     - 2.057
     - 1.910
   * - weight address hold (ns)
     -
     - 0.070
   * - latest clock arrival at a ``clk`` flip-flop (ns)
     -
     - 2.90

The address pins are driven by the select gate (``sg13g2_a21o_1``) or by placement buffers, and no hold delay
sits between the select and the pins, so the loop kept its margin. Hold repair took 839 buffers, within the
budget of about 1,000. The cell count rose from 48,370 to 52,320 and the cell area from 864,928 to 980,734 um2,
most of it in the tree, which the builder made of ``sg13g2_buf_16`` alone.

Open
----

The stock tree misses the clock targets: arrival reaches 2.90 ns against the cap of 2.7 ns, and the tree builder
balances the gated branches coarsely (``report_clock_skew`` reads 2.21 ns, measured against a clock gate's
clock pin). The planned trunk along the middle row, built from placed buffers, is the next step. The worst
setup endpoints after the tree are ``scan_en`` paths into the ``pclk`` domain, which meet the 8 ns crossing
bound by 13 ps.
