Routed run with the loop held
=============================

route-2 is ``make gds`` from the place-4 database: the cts-3 tree with its one wide clock net split, the loop held
against hold delay, and global-route repair at 30% slew margin, 20% capacitance margin and 0.1 ns of hold
margin. It wrote ``6_final.odb`` and ``6_final.gds``, and was the first run whose stages were chosen by content
stamps (synthesis, floorplan and placement were reported up to date).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree and repair
     - 2 min 30 s
     - 706 hold buffers, setup +0.024 ns (flow mode)
   * - global route and repair
     - 8 min 7 s
     - no overflow, 182 buffers in 141 nets, 603 hold buffers, antenna 51, 30, 1, 0
   * - detailed route
     - 15 min 32 s
     - 0 violations, one antenna round (5, then 0)
   * - fill, final report, GDS
     - 3 min 30 s
     - setup +0.526 ns, hold +0.015 ns in the flow's own report

Congestion at the channel
-------------------------

``make congestion`` reads the global route's congestion map (``reports/.../5_congestion.txt``). A tile's value
counts the router's blocked tracks (layer adjustments, pins and obstructions) as used, as the GUI's map does, so
Metal2 starts at 65% everywhere. The channel between weights A and feature B is the 120 x 191 um gap over the
middle row, and the column store is the middle 80% of its cells in each direction::

    region         box                              layer      tiles     mean      max     full
    channel        1190 703 1310 894                Metal2       390    93.5%   100.0%      171
    channel        1190 703 1310 894                Metal3       390    77.8%   100.0%       23
    channel        1190 703 1310 894                Metal4       390    80.3%   100.0%       30
    channel        1190 703 1310 894                Metal5       390    31.1%   100.0%        2
    column_store   415 333 1726 877                 Metal2     13394    90.9%   100.0%     5579
    column_store   415 333 1726 877                 Metal4     13394    50.7%   100.0%     2391

The column bus crosses the channel upright on Metal4, where the channel uses 80% of the tracks against 51% over
the column store. With 0.15 of Metal4 held back, that is about 77% of what the router may use, and no tile
overflowed. The channel has room, so DR-9's widening to 120 um holds. ``doc/routed.png`` shows route-3, which routes alike, and
the bus shows as the orange band between weights A and feature B.

Sign-off's view
---------------

``signoff run signoff/fde.toml --only timing --out build/so-timing``, per mode and corner (worst slack, total
negative slack, and the spread of ``clk`` register arrivals)::

    func  slow  setup -0.047 (3 endpoints, -0.098)  hold 0.139   clk 1.700-2.248 ns (0.547)
    func  typ   setup  1.884                        hold 0.086   clk 1.092-1.442 ns (0.350)
    func  fast  setup  2.680                        hold 0.010   clk 0.739-0.995 ns (0.257)
    shift slow  setup  2.118                        hold 0.138
    shift typ   setup  4.422                        hold 0.086
    shift fast  setup  5.756                        hold 0.010

Hold passes in every mode and corner. Four column store registers get 0.189 ns of clock slew at the typical
corner (at most 0.15). ``runs/runs.csv`` gives sign-off's worst setup and hold for the routed runs. It still fails electrical and setup::

    fail slew/func/slow_1p08V_125C: 111 pins over; worst _21812_/B2 3.158 ns (at most 2.507), place18206/A 3.158 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _20124_/Y 302.2 fF (at most 300), _20201_/Y 301.4 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 92 pins over; worst u_feature/u_feature_a/u_macro/A_DIN[53] 0.6336 ns (at most 0.476)
    fail setup/func/slow_1p08V_125C: -0.046857 ns (at least 0), u_regs/levels[0]$_DFF_PN0_/Q to u_cascade.levels_done[3]$_DFFE_PN0P_/D

104 of the 112 slow-corner slew misses are data inputs of feature A, feature B and weights A. Each data bit goes to
five pins of one SRAM across 430 um, and fanout repair put an ``sg13g2_buf_1`` in front of them, since the diodes
beside the pins count as loads to the flow. The other misses are select nets near the cascade driven by ``sg13g2_nor2_1``
over 0.2 pF. The setup miss, from the register block's level count into the cascade, runs through nets of the
same kind (an ``sg13g2_nor2_1`` over 149 fF takes 1.53 ns, an ``sg13g2_inv_1`` over 96 fF 1.33 ns). Sign-off reads the slow corner at 1.12 times
the nominal capacitance that the flow extracts.

Scoring loop
------------

``make loop-slack`` reads the final database with its extracted parasitics, in func mode at the slow corner. The loop
keeps 1.751 ns to the column index and 2.326 ns to the weight address, against 2.42 ns at placement::

    Startpoint: u_mac.column_sum[1]$_DFF_P_
    Endpoint: u_cascade.column_index[2]$_DFF_PN0_
       0.036    0.002    2.116 ^ u_mac.column_sum[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.166    0.420    2.536 ^ u_mac.column_sum[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.102    0.119    2.828 v _22069_/Y (sg13g2_nand2_2)
       0.240    0.266    5.633 ^ _22139_/Y (sg13g2_o21ai_1)
       0.110    0.145    6.263 v _22312_/Y (sg13g2_nand2_2)
       0.062    0.171    6.434 v place16992/X (sg13g2_buf_16)
       0.634    0.481    7.475 v _22392_/Y (sg13g2_nand2_2)
       0.069    0.069    8.198 v _22424_/Y (sg13g2_nor2_1)
                         8.198   data arrival time
                0.002   10.413 ^ u_cascade.column_index[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
               -0.250   10.163   clock uncertainty
               -0.353    9.949   library setup time
                         1.751   slack (MET)

The add and saturation take 3.7 ns from the column sum to the compare's output buffer (``place16992``), and the
decision's fanout of about 30 costs 0.48 ns at ``_22392_``, which drives 0.12 pF.

route-3 widens the repair margins against the slew misses.
