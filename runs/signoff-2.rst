Full sign-off run on the final layout
=====================================

``signoff run signoff/fde.toml --record --out build/signoff-full`` ran every check in both modes at the three corners on the final
layout, run eco-2 (route-3 with the sizing ECO), with the RTL of commit ``728c075`` and the configuration of commit ``debed3a``. It
took 36 minutes, 32 of them in DRC with the extra rules, and ended::

    PASS  drc          3 of 3 items passed, 1911 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against the first full run (signoff-1, on route-2), the configuration gained the crossings, the zero record bits and the scan
entry, and the ECO mended the setup miss, the slew and capacitance pins and the clock-pin slew.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1 (route-2)
     - signoff-2 (eco-2)
   * - setup slack, ``func``, slow / typical / fast (ns)
     - -0.047 / 1.884 / 2.680
     - 0.447 / 1.853 / 2.663
   * - setup slack, ``shift``, slow (ns)
     - 1.591
     - 1.598
   * - hold slack, fast / slow corner (ns)
     - 0.010 / 0.139
     - 0.029 / 0.121
   * - electrical pins over a limit
     - 111 slew and 2 capacitance at slow, 92 slew at typical
     - 0
   * - worst clock pin slew at typical (ps)
     - 188.6
     - 108.8
   * - mean ``clk`` arrival at slow, skew, port skew (ns)
     - 1.953, 0.547, 0.186
     - 1.952, 0.534, 0.189
   * - DRC markers, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - power at typical on the workload (mW), IR drop (%)
     - 58.5, 0.08
     - 58.6, 0.08
   * - placed cells, cell area (um2), utilization (%)
     - 53,359, 984,602
     - 53,540, 988,140, 60.7
   * - checks failed
     - equiv, rtl, structure, crossings, slack, clocks, electrical, record
     - none

The project's own scripts ran on the same layout afterwards, each through make: ``scan-shift`` (eight chains shifted through the
final netlist, each pattern out after exactly its chain's length), ``clock-tree`` (2.230 ns at most and 0.534 ns skew at the slow
corner with the SRAM clock pins, in both modes), ``power-grid-em`` (worst grid segment at 14.4% of the LEF's DC limit),
``topmetal2`` (no shape), ``scripts/check_floorplan.tcl`` on ``6_final.odb`` (33 of 40 items pass, the seven long chains are the listed
miss) and ``make views`` (all view checks pass). ``xcheck`` and ``frame-rate`` run on the RTL and passed on the frozen RTL.

Not signed off: the seven ``clk`` scan chains hold 1,107 flip-flops each against the plan's 600, which the floorplan check lists
under ``scan_chain_length`` in signoff/pending. Not run: the stricter antenna deck of the kit notes, and ``make signoff`` from an
empty build folder, whose ``final`` stage repeats by script the ECO that was copied into ``base`` by hand here.
