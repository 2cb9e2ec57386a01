Release run 1.0
===============

Run release-1.0 signs off release 1.0 of ``fde`` at commit ``43060a1``. The checkout was a fresh clone of main in
``/var/cache/fde-rel1/main``, with its build folder linked to an empty ``/var/cache/fde-rel1/build``, run on the flow's 8
threads. Two commands were run, one after the other, with nothing changed in between::

    make signoff
    signoff run signoff/fde.toml --release --out build/signoff-release

``make signoff`` ended in ``SIGNOFF PASS fde: 32 passed; not applicable: frozen, levels`` and ``signoff.mk: PASS``, and the release run in
``SIGNOFF PASS fde: 32 passed; not applicable: frozen, levels`` with the release bars. signoff/pending is empty.

Stage times
-----------

Wall times from the stage stamps and the logs of this run (start 21:31:50):

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - wall time
   * - synthesis
     - 21:32:23
     - 0:33
   * - floorplan, scan replacement, grid
     - 21:32:44
     - 0:21
   * - placement, chain stitching
     - 21:38:09
     - 5:25
   * - clock tree
     - 21:39:56
     - 1:47
   * - routing (global 6:55, detailed 10:54)
     - 21:57:50
     - 17:54
   * - finish: ECO, fill, final report, GDS
     - 22:12:04
     - 14:14
   * - views
     - 22:15:35
     - 3:31
   * - sign-off run of ``make signoff``
     - 22:46:59
     - 31:24
   * - own checks
     - 23:02:58
     - 15:59
   * - ``signoff run --release``
     - 23:26:23
     - 23:25

Layout and views
----------------

The final netlist, the DEF and the constraints of the finish stage are equal, byte for byte, to those of run signoff-3, apart
from the checkout's path in the source attributes of the synthesized netlist. KLayout's layout comparison finds the two GDS files
equal (only the creation time in their header differs). The flow therefore repeats exactly at 8 threads, and the figures and
pictures of signoff-3 hold for this layout.

``make views`` wrote the views from the final database, and each text view equals its committed copy in views/ (sign-off's
``rebuilt`` check, 6 of 6 items). The build products of the same run:

.. list-table::
   :header-rows: 1

   * - file
     - size (bytes)
     - content
   * - ``build/views/fde.gds``
     - 60,137,292
     - top cell ``fde``, 332 cells; sign-off's DRC 0 markers, LVS passes (12 of 12 items)
   * - ``build/views/fde.v``
     - 7,649,234
     - netlist without supplies (MD5 ``c678208cbccd``...)
   * - ``build/views/fde_power.v``
     - 15,426,963
     - netlist with supplies (MD5 ``f9c1f9bda6de``...)
   * - ``build/views/fde_slow_1p08V_125C.spef``
     - 49,632,113
     - parasitics, slow corner
   * - ``build/views/fde_typ_1p20V_25C.spef``
     - 49,646,386
     - parasitics, typical corner
   * - ``build/views/fde_fast_1p32V_m40C.spef``
     - 49,664,414
     - parasitics, fast corner

The views check passed at every corner. Clock to ``box_tdata[0]`` at 20 fF, model against the netlist with its SPEF::

    views check: slow_1p08V_125C clk to box_tdata[0] late 3.470 ns in the model, 3.471 ns on the netlist
    views check: typ_1p20V_25C clk to box_tdata[0] late 2.206 ns in the model, 2.208 ns on the netlist
    views check: fast_1p32V_m40C clk to box_tdata[0] late 1.516 ns in the model, 1.518 ns on the netlist

Sign-off
--------

The sign-off step of ``make signoff`` passed 32 checks, and ``frozen`` and ``levels`` had nothing to judge. The slowest were
DRC (1,753 s), LVS (529 s) and the RTL match (431 s). Its figures equal those of signoff-3 in runs/signoff.csv, so the
``record`` check passed 20 of 20 items. The eleven faults that are not marked for release were caught (131 s)::

    PASS  drc          3 of 3 items passed, 1753 s
    PASS  faults       11 of 11 items passed, 131 s
            note: 3 faults are planted only at a release
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fde: 32 passed; not applicable: frozen, levels

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - signoff-3
   * - setup slack, slow corner, ``func`` / ``shift`` (ns)
     - +0.091 / +1.295
     - +0.091 / +1.295
   * - hold slack, fast / typical / slow corner (ns)
     - +0.048 / +0.118 / +0.210
     - +0.048 / +0.118 / +0.210
   * - mean ``clk`` arrival, slow / typical / fast (ns)
     - 2.193 / 1.424 / 0.995
     - 2.193 / 1.424 / 0.995
   * - clock skew, port skew (ns), clock slew (ps)
     - 0.461, 0.159, 90.3
     - 0.461, 0.159, 90.3
   * - die area (um2), cell area (um2)
     - 2,997,991, 987,491
     - 2,997,991, 987,491
   * - logic cells, placed cells
     - 37,378, 54,584
     - 37,378, 54,584
   * - power on the workload, typical corner (mW)
     - 58.66
     - 58.66
   * - IR drop (% of the supply)
     - 0.072
     - 0.072
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

Own checks
----------

Every own check passed (``signoff.mk: PASS``):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``scan-shift``
     - 16 chains traced (15 of 516 or 517 flip-flops on ``clk``, 88 on ``pclk``) and shifted, 0 failed
   * - ``clock-tree``
     - 2.455 ns at most (``u_feature/u_feature_a/u_macro/A_CLK``), skew 0.482 ns at the slow corner; 1.172 ns and 0.280 ns at
       the fast corner; 12 items
   * - ``port-timing``
     - worst setup +0.173 ns (``box_tready``), worst hold +0.066 ns (box outputs)
   * - ``loop-slack``
     - 0.814 ns to the column index, 2.085 ns to the weight address
   * - ``power-grid-em``
     - worst segment ``VDD`` Metal1 at 12.0% of its DC limit
   * - ``topmetal2``
     - no TopMetal2 shape in ``fde``
   * - ``antenna-strict``
     - 0 items of 31 rules (deck 576 s)
   * - ``check-floorplan``
     - 49 checks, 0 failed
   * - ``xcheck``, ``fault``, ``netlist-fault``
     - pass
   * - ``frame-rate``
     - 32.42 frames a second at 118 MHz (3,639,575 cycles)

Release run
-----------

``signoff run signoff/fde.toml --release --out build/signoff-release`` started at 23:02:58 on the same build folder and ended
at 23:26:23 with ``SIGNOFF PASS`` (``report.json``: verdict PASS, release true). Every check gave the figures of the sign-off
step of ``make signoff``. All 14 planted faults were caught, the three release faults among them, which this run planted as
release faults for the first time::

    PASS  drc          3 of 3 items passed, 555 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  faults       14 of 14 items passed, 845 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fde: 32 passed; not applicable: frozen, levels

.. list-table::
   :header-rows: 1

   * - fault
     - the check's line on the faulted copy
   * - ``long_scan_chain``
     - ``check_floorplan: FAIL chain 0: 601 flops (limit 600)``
   * - ``pixel_ready_east``
     - ``check_floorplan: FAIL every port on its edge {pix_tready (east)}``
   * - ``topmetal2_strap``
     - ``topmetal2: FAIL no TopMetal2 shape in fde (1 on 134/0)``
   * - ``feature_clock_delay`` (release)
     - ``clock_tree: FAIL insertion/func/slow_1p08V_125C``
   * - ``box_hold_buffer`` (release)
     - ``port_timing: FAIL hold/box/fast_1p32V_m40C``
   * - ``rail_vias`` (release)
     - ``power_grid_em: FAIL VDD/Metal1``
   * - ``scan_enable_tied``, ``scan_flop_skipped``
     - ``FAIL chain 9 (`` and ``FAIL chain 4 (-1 flops)`` from the scan shift
   * - ``box_valid_no_reset``, ``rdata_no_reset``
     - ``box_tvalid is unknown`` and ``reg_rdata is unknown`` from the four-state check
   * - ``cascade_no_speculation``
     - ``under the 30 required`` from the frame-rate run
   * - ``cascade_start_no_flush``, ``cascade_unused_legal``
     - ``FAIL bench stall:`` and ``FAIL recovery idle_unused.fault failed and is not listed`` from the scenario bench
   * - ``cascade_stale_tags``
     - ``cycles after the fault`` from the top-level fault run

After the release run, ``make mission MISSION_RUN=release-1.0`` (65 s) and ``make integration-tables`` (13 s) ran in the same
checkout. The first printed every figure of runs/mission-1.rst unchanged and ended in ``mission_figures: PASS``, and the second
wrote tables equal to those in doc/integration.rst.

Figures against the documents
-----------------------------

Every figure in sign-off's ``report.json`` of this run equals that of signoff-3 except the RTL simulation time (5.269 s
against 5.133 s), and every own check printed the figures of signoff-3. The figures in README, doc/release.rst and
doc/integration.rst, written from signoff-3, were compared with this run's reports, and none differed. Their run is now named
as release-1.0.

Not checked
-----------

The GDS of this run is not byte-equal to signoff-3's, because its header holds the time it was written, so the comparison above
rests on KLayout's layout comparison. Sign-off's DRC notes that the kit's extra rules and density were not run at a release of this
size. The SRAM macros are black boxes for DRC and LVS.
