First full sign-off run
=======================

``signoff run signoff/fde.toml --out build/signoff-full`` ran every check in both modes at the three corners on the route-2
database and GDS (RTL of commit ``728c075``, layout from the flow of commit ``35aea10``). It took 38 minutes, 38 of them in DRC
with the extra rules. The verdict was ``SIGNOFF FAIL``: 22 checks passed and 8 failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
     - after
   * - equiv, rtl
     - fail
     - the scan chains exist only in the layout, and the configuration had no ``[[inserted]]`` entry
     - pass with scan held off (``--only equiv`` and ``--only rtl``; 27 of 25,448 compare points of ``rtl`` rest on random cycles)
   * - structure
     - fail
     - the 18 record bits that the box format fixes at zero were not listed as constant outputs
     - pass (``--only crossings,structure``)
   * - crossings
     - fail
     - no ``[[crossing]]`` entries yet
     - pass with the register port's synchronizers, qualified held data and read data, and the reset synchronizers
   * - slack
     - fail
     - setup -0.047 ns at the slow corner in ``func``, 3 of 16,443 endpoints, worst ``u_regs/levels[0]`` to
       ``u_cascade.levels_done[3]``
     - open
   * - electrical
     - fail
     - slew on 111 pins at the slow corner (worst 3.158 ns against 2.507), on 92 SRAM data inputs at the typical corner (0.634 ns
       against 0.476), and capacitance on 2 pins (302 fF against 300)
     - open
   * - clocks
     - fail
     - clock pin slew 188.6 ps at the typical corner on 4 of 7,837 pins (``u_columns.staging[54]``), against 150 ps
     - open
   * - record
     - fail
     - no ``runs/signoff.csv`` yet
     - open

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, slow / typical / fast (ns)
     - -0.047 / 1.884 / 2.680
   * - setup slack, ``shift``, slow (ns)
     - 1.591
   * - hold slack, worst (fast corner) (ns)
     - 0.010
   * - mean clock arrival at the ``clk`` registers, slow / typical / fast (ns)
     - 1.953 / 1.248 / 0.848
   * - clock skew (ns)
     - 0.547
   * - port skew (ns)
     - 0.186
   * - DRC markers, router violations
     - 0, 0
   * - LVS
     - pass (12 of 12 items, SRAMs as the kit's black boxes)
   * - power, typical corner, workload run (mW)
     - 58.5
   * - static IR drop (%)
     - 0.08, with the supplies fed over all TopMetal1 pins
   * - die (um)
     - 2,114.88 x 1,409.94
   * - placed cells, cell area (um2)
     - 53,359, 984,602
   * - coverage, lines / branches (%)
     - 99.4 / 98.9
   * - mutants, all / control (%)
     - 90 / 85

The passing checks were lock, design, size, placement, bench, antenna, coverage, grid, parasitics, corners, exceptions, sdc, macros,
mutants, gatesim, constrained, power, routing, ir, lvs, drc and goals. The mean arrival at the slow corner, 1.953 ns, lies inside the
target of 2.2 ns within 0.25 ns, by 3 ps.

Not checked by this run: the scan chain length (the project's floorplan check lists it), and the timing of the scan chains' shift
paths, which sign-off does not trace.
