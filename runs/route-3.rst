Routed run with wider repair margins
====================================

route-3 is the final layout. It repeats route-2 from the same clock tree database with global-route repair at
50% slew margin and 30% capacitance margin, and keeps ``sg13g2_buf_1`` out of that repair, since fanout repair
had put it in front of five SRAM data pins and their diodes (``flow/route.tcl``). It ran in a variant of its own
(``r3``) while route-2 stayed in place, and its results, logs and reports were then copied into ``base`` with the
stamps of the current inputs, so that ``make gds`` reports every stage up to date.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - global route and repair
     - 11 min 5 s
     - no overflow, 325 buffers in 261 nets, 624 hold buffers, antenna 46, 25, 0
   * - detailed route
     - 18 min 48 s
     - 0 violations, one antenna round (9, then 0)
   * - fill, final report, GDS
     - 3 min 34 s
     - setup +0.405 ns, hold +0.034 ns in the flow's own report

Its detailed routing shared the machine with a sign-off DRC run, which route-2's did not.

Sign-off's view
---------------

``signoff run signoff/fde.toml --only timing --out build/so-timing`` on ``6_final.odb``::

    func  slow  setup -0.184 (6 endpoints, -0.664)  hold 0.120   clk 1.689-2.230 ns (0.541)
    func  typ   setup  1.853                        hold 0.092   clk 1.085-1.443 ns (0.358)
    func  fast  setup  2.662                        hold 0.032   clk 0.735-0.998 ns (0.262)
    shift slow  setup  2.231                        hold 0.120
    shift typ   setup  4.484                        hold 0.092
    shift fast  setup  5.790                        hold 0.032

The electrical misses fell from 205 pins over both corners to four::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_weights.u_weights_a/u_macro/A_DIN[61] 0.6242 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _20201_/Y 310.7 fF (at most 300), u_weights.u_weights_a/u_macro/A_DOUT[63] 65.11 fF (at most 64)
    fail setup/func/slow_1p08V_125C: -0.18376 ns (at least 0), u_regs/levels[0]$_DFF_PN0_/Q to u_cascade.state[2]$_DFFE_PN0P_/D; 6 of 16443 endpoints miss, by 0.6644 ns in all
    fail slew/func/typ_1p20V_25C: 192.79 ps (at most 150), u_columns.store[462]$_DFF_P_/CLK; 4 of 7837 pins over

The setup miss is on the path from the register block's level count into the cascade's state, through weak
gates over long wires, and is 0.14 ns worse than in route-2. Four column store registers get a clock slew of
0.19 ns at the typical corner (0.189 ns in route-2 too), on leaves of the gated store and staging trees. Hold
passes everywhere. ``runs/runs.csv`` gives sign-off's figures.

The loop keeps 1.714 ns to the column index and 2.369 ns to the weight address at the slow corner
(``make loop-slack``). The routed tree, with SRAM pins, spans 1.723 to 2.272 ns at the slow corner (0.549 ns)
and 0.699 to 0.960 ns at the fast one (``make clock-report``). The congestion map of its global route reads as
route-2's within two points (channel Metal4 79.6%, no overflow).

Not run
-------

The kit's DRC deck (``signoff run --only drc``) did not finish within 25 minutes on route-2's GDS and was stopped.
The stricter antenna deck was not run, so the SRAM pins are covered only by the diodes and ``check_antennas``.
An ECO script that repaired on extracted parasitics and rerouted incrementally was tried on route-1's database and
stopped: it saw 925 hold endpoints under its margin and the router met non-orthogonal wires (``DRT-1010``).
