Sizing ECO on the routed layout
===============================

eco-2 is the layout in ``base`` now. It is route-3 with 14 cells changed by ``make eco`` (``flow/eco.tcl``), which
ran in the variant ``eco4`` and was then copied into ``base``. The route-3 database, GDS and netlist are kept in
the variant ``route-3``, which the ECO reads. Run it again with ``make eco ECO_VARIANT=<name>``.

Cause
-----

Sign-off extracts with ``IHP_rcx_patterns.rules`` and reads the slow corner at 1.12 times that capacitance, which
the flow's own estimate leaves out. The flow reported +0.405 ns of setup on route-3, and sign-off reported
-0.184 ns on a path from ``u_regs/levels[0]`` into ``u_cascade.state[2]`` through single-drive gates over long
wires::

     3  138.6398    1.2783    1.0527    5.2342 v _22684_/Y (sg13g2_nand2_1)
     2  164.2099    2.0780    1.6758    7.5645 ^ _24529_/Y (sg13g2_nor2_1)
     3   93.8431    0.9461    1.3883    8.9528 v _26727_/Y (sg13g2_inv_1)

Two data inputs of weights A were 0.03 ns over their slew limit, ``_20201_/Y`` (already an ``sg13g2_nor2_2``)
drove 310.7 fF against 300, and weights A's ``A_DOUT[63]`` drove 65.1 fF against 64. At the typical corner, four
column store registers at the far end of long leaf wires had 0.193 ns of clock slew against sign-off's 0.15 ns.

Fix
---

The ECO reads the routed database with sign-off's own SPEF for each corner, so its timing before any edit
equals sign-off's (-0.184 ns, TNS -0.664 ns, hold +0.032 ns, the same four electrical pins). It then:

- sizes up every stage whose output slew exceeds 0.4 ns on paths under +0.08 ns, by one drive step a round
  (``u_regs/levels[0]`` to ``sg13g2_sdfrbpq_2``, ``place18389`` to ``sg13g2_buf_2``, ``_22684_`` to
  ``sg13g2_nand2_2``, ``_24529_`` to ``sg13g2_nor2_2``, ``_26727_`` to ``sg13g2_inv_2``; +0.444 ns after one round),
- sizes the driver of the weights A data inputs (``place19483`` to ``sg13g2_buf_4``),
- buffers ``_20201_`` (``sg13g2_buf_8``) and ``A_DOUT[63]`` (``sg13g2_buf_4`` beside the pin, with a diode at its
  gate),
- moves register clock pins over 0.15 ns of slow-corner slew to an ``sg13g2_buf_8`` among them (five buffers,
  8 pins of the ``staging`` and ``store`` trees). SRAM clock pins are left out, see eco-1.
- locks every unchanged cell, legalizes, destroys the wires of the 31 touched nets, and routes them with
  incremental global routing and detailed routing, then repairs antennas until none is left (one round),
  places fill and connects the supplies. ``make eco`` then runs the flow's final report and GDS merge.

Detailed routing ended with no violations, and ``check_antennas`` with no net. ``make eco`` took 13 minutes
in all, with the router on 7 threads.

Result
------

``signoff run signoff/fde.toml --only timing --out build/so-eco`` passes slack, electrical and clocks, as well as
parasitics, corners, sdc, constrained and exceptions.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - eco-2
   * - setup, ``func``, slow / typical / fast (ns)
     - -0.184 / 1.853 / 2.662
     - +0.447 / 1.853 / 2.663
   * - setup, ``shift``, slow / typical / fast (ns)
     - 1.608 / 4.069 / 5.483
     - 1.598 / 4.063 / 5.479
   * - hold, slow / typical / fast, both modes (ns)
     - 0.120 / 0.092 / 0.032
     - 0.121 / 0.086 / 0.029
   * - failing setup endpoints, TNS (ns)
     - 6, -0.664
     - 0, 0
   * - electrical pins over
     - 4
     - 0
   * - worst clock pin slew, typical (ps)
     - 192.8
     - 108.8
   * - mean ``clk`` arrival, slow (ns), skew (ns)
     - 1.944, 0.541
     - 1.952, 0.534
   * - flow's final report, setup / hold (ns)
     - +0.405 / +0.034
     - +0.551 / +0.030
   * - standard cells, area (um2)
     - 53,531, 987,955
     - 53,540, 988,140

Hold at the fast corner fell by 3 ps, on the scan input of ``u_cascade.window_row[5]`` from
``u_columns.store[25]`` (0.0327 to 0.0294 ns). Its cause was not traced. The script's own hold estimate after
the edits read +0.010 ns, lower than sign-off's, since the new nets had no parasitics until they were routed
and extracted.

None of the 291 nets that the clock tree step holds on the loop into the weight addresses is among the edited
cells' nets. ``make loop-slack`` reads 1.761 ns to the column
index and 2.367 ns to the weight address (route-3: 1.714 and 2.369). ``doc/routed.png`` shows eco-2.

Not checked
-----------

Only the timing checks of sign-off were run on eco-2. DRC, LVS, equivalence, antenna, routing and the frozen
placement check were not run again. The router rerouted neighbouring wires as well as the 31 nets, so the GDS
differs from route-3's beyond the edits. The stricter antenna deck was not run.
