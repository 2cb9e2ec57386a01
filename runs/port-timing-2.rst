Port timing against the neighbours on the final layout
======================================================

The ``port-timing`` step of ``make signoff`` in run signoff-3 timed the pixel and box ports of the final layout against a
register of the frame DMA or the ISP clocked anywhere from 1.65 to 2.7 ns at the slow corner, with the parasitics of the same
run's sign-off. The model and its reasons are those of port-timing-1, which also shows the check failing on eco-2 and on three
bad inputs. The step took 28 s and passed all 12 items.

Two changes made the difference since eco-2. The finish stage's root chain moved the block's own mean ``clk`` arrival from
1.952 to 2.193 ns, the middle of the window, so a neighbour is never more than 0.55 ns before or 0.51 ns after it. The flow
now times the pixel and box ports with that spread added to their budgets (0.55 ns of setup, 0.3 ns of hold), so the tree and
routing stages repaired these paths instead of leaving them at the budgets alone.

::

    port_timing: mean clk arrival 2.193 ns slow, 0.995 ns fast, ratio 0.454, neighbour at 0.749 to 1.225 ns fast
    port_timing: pass setup/pix/slow_1p08V_125C: +0.448 ns, pix_tvalid to u_scaler/port_level[3]$_DFFE_PN0P_/D (neighbour late at 2.700 ns)
    port_timing: pass setup/box/slow_1p08V_125C: +0.173 ns, box_tready to u_box.waiting_count[2]$_DFFE_PN0P_/D (neighbour late at 2.700 ns)
    port_timing: pass hold/pix/fast_1p32V_m40C: +0.165 ns, u_scaler/ready$_DFF_PN0_/Q to pix_tready (neighbour late at 1.225 ns)
    port_timing: pass hold/box/fast_1p32V_m40C: +0.066 ns, u_box.offer_record[34]$_DFFE_PN0P_/Q to box_tdata[49] (neighbour late at 1.225 ns)
    port_timing: 12 items, 0 failed, 0 listed misses

.. list-table::
   :header-rows: 1

   * - worst slack (ns)
     - eco-2 (port-timing-1)
     - signoff-3
   * - pixel setup, slow corner
     - +0.505
     - +0.448
   * - box setup, slow corner
     - -0.338
     - +0.173
   * - pixel hold, fast corner
     - -0.225
     - +0.165
   * - box hold, fast corner
     - -0.229
     - +0.066

Every port of both groups was timed (20 pixel ports, 48 box ports, the other 18 box bits being tied record bits). The
neighbour's late end binds every item: the late launch against the box and pixel inputs, and the late capture against the
outputs' hold. What port-timing-1 lists as not checked still holds here.
