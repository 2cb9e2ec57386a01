Crossing bounds and the scan enable
===================================

In place-2 the worst setup path started at ``scan_en`` against ``pclk`` and ended at a ``clk`` flip-flop's
scan enable, inside the crossing bound::

    Startpoint: scan_en (input port clocked by pclk)
    Endpoint: u_nms/queue_entry[2][31]$_DFFE_PP_
    Path Group: path delay
                                8.000    8.000   max_delay
                                        0.207   slack (MET)

Diagnosis
---------

``scan_en`` was timed against both clocks, so each launch reached the other domain and fell under the
clock-to-clock bound of 8 ns. In the flow its budget is 3.4 ns and the path still met, but in shift the budget
is 8 ns, and 8 ns of external delay can never fit an 8 ns bound.

The first attempt bounded only register-launched paths, with lists from ``all_registers``. The next CI run
(ci-1) stopped in macro placement::

    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
    Error: 2_1_floorplan.sdc, 382 STA-0562

Scan replacement swaps every flip-flop, so the register lists read at synthesis went stale, and the floorplan
step wrote the bound with an empty ``-from``.

Fix
---

The crossing bounds are clock-to-clock again. ``scan_en`` is a ``clk`` input in the flow and in func (where case
analysis holds it low). In shift it is bounded like an asynchronous input, 8 ns from the port with no hold check,
because the tester changes it only while both clocks are stopped. The early sign-off run accepts this with the
note ``timed by set_max_delay alone, with no port budget: prst_n, rst_n, scan_en``.
