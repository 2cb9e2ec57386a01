Port timing of release 1.1's layout against the fixed neighbour windows
=========================================================================

Release 1.1 was timed by ``make port-timing`` against a fast-corner neighbour that scaled with its own tree (up to 1.226 ns, a
ratio of 0.454), and release 2.0 against one up to 1.180 ns (its ratio of 0.437), so their box hold figures (+0.065 and
+0.099 ns) were timed against different neighbours. This run times 1.1's layout against the fixed windows of release 2.1
(1.35 to 2.7 ns at the slow corner, 0.59 to 1.23 ns at the fast corner, doc/integration.rst, "Port timing"), which the layout
of release 2.0 (layout-2.1-head, runs/layout-2.1-1.rst) and layout-2.1-10 were timed against too.

What was run, with the port-timing script of ``c130de5``:

- 1.1's final database: ``build/ref-1.1/build/flow/results/ihp-sg13g2/fde/eco1/6_final.odb``, built by ``make reference`` from
  ``f1db2a3``;
- its sign-off parasitics: ``signoff run signoff/fde-eco1.toml --only parasitics -j 2`` in that worktree (3 of 3 items, 179 s);
- ``python3 scripts/port_timing.py`` on them with ``--slow-latency "1.35 2.7" --fast-latency "0.59 1.23"`` and the limits of the
  head: 12 items, 0 failed.

::

    port_timing: neighbour latency 1.35 to 2.7 ns slow, 0.59 to 1.23 ns fast, reading .../ref-1.1/build/flow/results/ihp-sg13g2/fde/eco1/6_final.odb
    port_timing: pass setup/pix/slow_1p08V_125C: +0.414 ns, pix_tvalid to u_scaler/port_level[3]$_DFFE_PN0P_/D (neighbour late at 2.700 ns)
    port_timing: pass setup/box/slow_1p08V_125C: +0.173 ns, box_tready to u_box.waiting_count[2]$_DFFE_PN0P_/D (neighbour late at 2.700 ns)
    port_timing: pass hold/pix/fast_1p32V_m40C: +0.137 ns, pix_tdata[9] to u_scaler/input_entry1[9]$_DFFE_PP_/D (neighbour early at 0.590 ns)
    port_timing: pass hold/box/fast_1p32V_m40C: +0.045 ns, box_tready to u_box.read_pointer[2]$_DFFE_PN0P_/D (neighbour early at 0.590 ns)
    port_timing: 12 items, 0 failed, 0 listed misses
    port_timing: PASS

Against the same windows, each on the sign-off parasitics of its own layout:

.. list-table::
   :header-rows: 1

   * - worst slack (ns)
     - release 1.1 (this run)
     - release 2.0 (layout-2.1-head)
     - layout-2.1-10
   * - pixel setup, slow corner
     - +0.414 (``pix_tvalid``)
     - +1.106 (``pix_tvalid``)
     - +1.036 (``pix_tvalid``)
   * - box setup, slow corner
     - +0.173 (``box_tready``)
     - +0.199 (``box_tready``)
     - +0.105 (``box_tready``)
   * - pixel hold, fast corner
     - +0.137 (``pix_tdata[9]``)
     - +0.109 (``pix_tdata[14]``)
     - +0.161 (``pix_tlast``)
   * - box hold, fast corner
     - +0.045 (``box_tready``)
     - +0.025 (``box_tready``)
     - +0.030 (``box_tdata[33]``)

Against the early end of the fixed fast window every layout's box hold binds at an input, ``box_tready`` on 1.1 and 2.0,
where the ratio windows bound it at ``box_tdata``. Box hold is thus smaller in 2.0 than in 1.1 (+0.025 against +0.045 ns)
when both face the same neighbour, not larger as the two releases' own windows made it read.
