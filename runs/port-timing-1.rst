Port timing against the neighbours on eco-2
===========================================

``make port-timing`` times the pixel and box ports of the final layout against a register of the frame DMA or the
ISP, whose clock can arrive anywhere that the insertion target and the skew limit allow. The block's own budgets count
from its mean clock arrival, so sign-off only shows that the ports close when the neighbour's register sits exactly at
that mean. This check moves the neighbour's register over its whole range instead. It ran on run eco-2
(``build/flow/results/ihp-sg13g2/fde/base/6_final.odb``) with the parasitics of the sign-off run signoff-2
(``build/signoff-full/parasitics``), and failed.

Model
-----

Each corner is timed in an OpenROAD session of its own (``scripts/port_timing.tcl``, driven by
``scripts/port_timing.py``), setup at the slow corner and hold at the fast one. The choices are these.

.. list-table::
   :header-rows: 1

   * - item
     - choice
     - reason
   * - neighbour's register
     - a virtual clock of the ``clk`` period with a source latency L, timed at the early and the late end of the
       range, worst of both
     - the neighbours are built to the same target but not to the same tree, so any register can be anywhere in
       the range
   * - range at the slow corner
     - 1.65 to 2.7 ns (``PORT_LATENCY``)
     - a mean of 2.2 ns within 0.25 ns and 0.6 ns of skew allow 1.65 to 2.75 ns, and the insertion limit of 2.7 ns
       caps the late end
   * - range at the fast corner
     - the slow range times this layout's fast-to-slow ratio of mean ``clk`` arrival, measured in both sessions
     - the neighbours use the same cells and the same target, so their trees scale as this one does
   * - derate on L
     - 0.95 early and 1.05 late, the late value where the neighbour launches and the early one where it captures
     - an ideal latency takes no timing derate, and the block's own clock paths carry 5% each way
   * - outside delay
     - the limits' ``input_ns`` and ``output_ns`` of ``pix_*`` and ``box_*`` (0 to 3.4 ns and 0 to 4.2 ns), counted
       from L
     - the budget is the outside's share of the period, counted from the neighbour's clock arrival
   * - uncertainty, drivers, loads
     - 0.25 ns setup and 0.05 ns hold on both clocks, ``sg13g2_buf_4`` on every input, 20 fF on every output, 5%
       derates, ``test_mode`` and ``scan_en`` held low
     - as the limits and the block's functional constraints
   * - ``clk``
     - propagated through the routed tree from the ``clk`` port, with sign-off's SPEF of the corner
     - the mean arrival and the port paths must be the ones sign-off times

Sign-off's extraction drops the escape from the slash in the names that the tree builder makes under a kept module,
and writes its SPEF with ``|`` as the divider. The session therefore renames those instances and nets in memory and
reads the SPEF with the timer's divider set to the file's. Every loaded net must then carry parasitics, and a SPEF older
than the layout is refused.

With L set to the block's own mean (``PORT_LATENCY="1.952 1.952"``) the inputs give sign-off's port slacks exactly
(``box_tready`` setup +0.447 ns, ``pix_tvalid`` setup +1.290 ns, ``pix_tdata[8]`` hold +0.122 ns). The outputs come out
10% of L lower than sign-off's (``box_tvalid`` setup +2.534 against +2.729 ns, ``box_tdata[0]`` hold +0.112 against
+0.197 ns), because the timer takes the same-side arrival of the reference register for an output delay, where this
model takes the opposite side for a capturing clock. All four items pass in that run.

Result
------

The mean ``clk`` arrival is 1.952 ns at the slow corner and 0.848 ns at the fast one, a ratio of 0.435, so the
neighbour's range is 0.717 to 1.174 ns at the fast corner. 20 of the 20 pixel ports and 48 of the 66 box ports are
timed. The 18 others are the record bits held at zero by tie cells. The check took 31 s::

    port_timing: pass setup/pix/slow_1p08V_125C: +0.505 ns, pix_tvalid to u_scaler/port_line[7]$_DFFE_PN0P_/D (neighbour late at 2.700 ns)
    port_timing: FAIL setup/box/slow_1p08V_125C: -0.338 ns, box_tready to u_box.offer_record[24]$_DFFE_PN0P_/D (neighbour late at 2.700 ns)
    port_timing: FAIL hold/pix/fast_1p32V_m40C: -0.225 ns, u_scaler/ready$_DFF_PN0_/Q to pix_tready (neighbour late at 1.174 ns)
    port_timing: FAIL hold/box/fast_1p32V_m40C: -0.229 ns, u_box.offer_record[0]$_DFFE_PN0P_/Q to box_tdata[0] (neighbour late at 1.174 ns)
    port_timing: 12 items, 3 failed, 0 listed misses
    port_timing: FAIL

.. list-table::
   :header-rows: 1

   * - group, corner, check
     - neighbour at its own mean (ns)
     - early end (ns)
     - late end (ns)
   * - ``pix_*`` in, slow, setup
     - +1.290
     - +1.607
     - +0.505
   * - ``box_*`` in, slow, setup
     - +0.447
     - +0.764
     - -0.338
   * - ``pix_*`` in, fast, hold
     - +0.122
     - -0.003
     - +0.431
   * - ``pix_*`` out, fast, hold
     - +0.117
     - +0.255
     - -0.225
   * - ``box_*`` out, fast, hold
     - +0.112
     - +0.250
     - -0.229

The setup miss is ``box_tready``, which enters through an ``sg13g2_buf_1`` that drives 82 fF with 0.52 ns of slew and
then a chain of placement buffers to the record registers, 3.1 ns inside the block::

     1    0.008    0.040    0.011    6.911 ^ box_tready (in)
     3    0.082    0.524    0.456    7.367 ^ input7800/X (sg13g2_buf_1)
     ...
     8    0.042    0.272    0.387    9.583 ^ place17754/X (sg13g2_buf_1)
                   0.134    0.000    9.975 ^ u_box.offer_record[24]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                    -0.338   slack (VIOLATED)

The hold misses are the output registers, which drive their ports through one buffer and reach them about 1.06 ns
after the edge at the fast corner, while a late neighbour captures at 1.232 ns plus 0.05 ns::

     3    0.049    0.110    0.192    0.953 v u_scaler/ready$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     1    0.023    0.055    0.103    1.056 v output7924/X (sg13g2_buf_1)
                            1.232    1.232   clock network delay (ideal)
                                    -0.225   slack (VIOLATED)

``pix_tdata[8]`` keeps only -0.003 ns of hold against an early neighbour. The fixes lie in the layout (a stronger input
buffer and a shorter fanout tree on ``box_tready``, hold delay on the pixel and box outputs) and are not made here.

Failing inputs
--------------

The check was run on three bad inputs, and each stopped it with a non-zero exit::

    $ make port-timing PORT_FAST_SPEF=build/ports/none.spef PORT_OUT=build/ports/missing
    port_timing: cannot run: no file build/ports/none.spef

    $ make port-timing PORT_SLOW_SPEF=build/so-timing-r3/parasitics/slow_1p08V_125C.spef PORT_OUT=build/ports/stale
    port_timing: cannot run: build/so-timing-r3/parasitics/slow_1p08V_125C.spef is older than build/flow/results/ihp-sg13g2/fde/base/6_final.odb; run signoff on this layout first

    $ make port-timing PORT_SLOW_SPEF=build/ports/route-3_slow.spef PORT_OUT=build/ports/wrong-spef
    port_timing: cannot run: the slow_1p08V_125C session failed (exit 1): ... Error: port_timing.tcl, 85 29 loaded nets have no parasitics

The last is route-3's SPEF copied so that it is newer than the layout. It lacks the 29 nets that the ECO made or
rerouted (``_20201_/Y``, ``eco_clock_322893/X`` and others).

Not checked
-----------

- The sessions read the SRAM Liberty files that the flow lists. Sign-off reads its own copies of the 512x64 and 64x64
  views, which no port path passes through.
- The ratio assumes that the neighbours' trees scale as this one does between the corners. A tree with a different
  share of wire delay would scale otherwise.
- Hold at the slow corner and setup at the fast corner are not timed, and neither is the typical corner.
- The register port, the interrupt and the scan ports are outside this check.
