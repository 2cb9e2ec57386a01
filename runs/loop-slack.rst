Scoring loop slack on sign-off's parasitics
===========================================

The add, saturation and compare of the running score form the only single-cycle loop of the scorer. Its decision
does more than steer the column index and the weight address. It clears the accumulator, enables the column store's
clock gate (``store_shift`` and ``store_load``), moves the issuing window and reloads the pending one, and updates the
controller state, the unit tags, the column fetch and the counters. The earlier record gave only the column index
(0.814 ns) and the weight address (2.085 ns), and so missed the block's worst setup path, +0.091 ns from
``u_cascade.acc[0]`` to the enable of ``u_columns.u_gate_store.u_cell``.

How the ends are found
----------------------

``make loop-slack`` (``flow/loop_slack.tcl``) now finds the decision's ends on the netlist by query. The stage threshold
(``u_cascade.threshold`` and ``threshold_floor``) feeds only the compare, so a pin that is reached both from the
threshold registers and from the running score and the column sums lies behind the decision. The timing ends of that
cone are the decision's ends in the same cycle. Each reported path must pass an input pin inside the cone, so a path
through the adder alone, such as the accumulator's own sum, is not counted. Antenna diode inputs on the decision's nets
are set aside, because they have no timing check.

The script sorts the ends into the groups below, which are the registers that rtl/fde_cascade.v and
rtl/fde_column_store.v write from ``pass``, ``restart``, ``finish`` or the store controls in the same cycle. It stops
with an error when an end falls in no group, when a group has no end, or when a group has no timed path. As before, it
reads sign-off's slow-corner SPEF of the layout, refuses a SPEF older than the database and stops when a loaded net has
no parasitics.

.. list-table::
   :header-rows: 1

   * - group
     - registers or pins
     - ends
   * - column index
     - ``u_cascade.column_index``
     - 5
   * - weight address
     - ``A_ADDR`` of both weight SRAMs
     - 12
   * - accumulator
     - ``u_cascade.acc`` (clear on a decided window)
     - 24
   * - store clock gate
     - ``GATE`` of ``u_columns.u_gate_store.u_cell``
     - 1
   * - pending row
     - ``u_cascade.pending_row``
     - 11
   * - pending window
     - ``pending_x``, ``pending_y``, ``pending_next_stage``, ``pending_row_last``, ``pending_level_last``,
       ``weight_restart_address``
     - 26
   * - issuing window
     - ``window_x``, ``window_y``, ``window_row``, ``stage``, ``column``, ``offset``, ``weight_next_address``
     - 42
   * - controller state
     - ``u_cascade.state``
     - 3
   * - unit tags
     - ``tag_valid``, ``tag_last``, ``tag_stage1``
     - 7
   * - column fetch
     - ``u_columns`` ``staging_enable``, ``staging_valid``, ``stage_column``, ``store_slot``, ``ahead_row``,
       ``ahead_requested``, ``ahead_received``
     - 34
   * - frame progress
     - ``levels_done``, ``free_row``, ``store_stale``, ``outstanding``
     - 19
   * - decision record
     - ``decision_pulse``, ``decision_survivor``
     - 2
   * - scoring counters
     - ``scoring``, ``cycle_pulse``, ``pass_pulse``, ``row_end_pulse``
     - 4

On the release-1.0 netlist the query found 190 ends and 13 antenna diode inputs, and every end fell in exactly one
group. It agrees with the list read from the RTL. The registers ``half`` and ``column_half`` are constant at 14 lanes
and were removed by synthesis, and bit 0 of ``weight_restart_address`` is always zero. ``decision_score`` takes the
saturated sum but not the decision, so it is reached from the running score and not from the threshold, and is left
out. The other clock gates and the SRAMs' other pins are not reached in one cycle. The full list of ends is written to
``6_loop_ends.txt`` beside the report.

Release 1.0
-----------

The script of main was run on the database of run release-1.0 (``6_final.odb``) with the parasitics of its release
sign-off, from a copy of the repository's scripts with the results and logs sent to ``build/loop-slack``::

    make loop-slack NUM_CORES=4 FLOW_VARIANT=release-1.0 \
        LOOP_SPEF=/var/cache/fde-rel1/build/signoff-release/parasitics/slow_1p08V_125C.spef \
        FLOW_ARGS="RESULTS_DIR=/var/cache/fde-rel1/build/flow/results/ihp-sg13g2/fde/base \
                   LOG_DIR=build/loop-slack/release-1.0 REPORTS_DIR=build/loop-slack/release-1.0"

It took 25 s of wall time. The SPEF (23:03) is newer than the database (22:07), so the age check passed. It differs
from the SPEF of the ``make signoff`` step of the same run only in its date line. Two lines of its log::

    fde loop: worst slack to the pending row 0.288 ns (slow corner, func mode), u_cascade.acc[0]$_DFFE_PN0P_/Q to u_cascade.pending_row[1]$_DFFE_PN0P_/D
    ...
    fde loop: worst slack of the loop 0.091 ns (slow corner, func mode, store clock gate), u_cascade.acc[0]$_DFFE_PN0P_/Q to u_columns.u_gate_store.u_cell/GATE

Each figure equals the slack that sign-off's slow-corner table of run release-1.0 gives at the same endpoint (for
example 0.091497 ns at the store clock gate and 0.288067 ns at ``pending_row[1]``). Every worst path starts at
``u_cascade.acc[0]``, except the one to the unit tags, which starts at ``acc[2]``.

.. list-table::
   :header-rows: 1

   * - group, slow corner, ``func``, sign-off's SPEF
     - worst end in 1.0
     - 1.0, run release-1.0 (ns)
     - 1.1 first cut, run release-1.1 (ns)
     - 1.1 second cut, run release-1.1-2 (ns)
     - 1.1, run release-1.1-3 (ns)
   * - column index
     - ``column_index[3]``
     - 0.814
     - 0.789
     - 0.844
     - 0.824
   * - weight address
     - ``u_weights_b`` ``A_ADDR[3]``
     - 2.085
     - 2.096
     - 2.214
     - 2.134
   * - accumulator
     - ``acc[21]``
     - 1.256
     - 1.230
     - 1.250
     - 1.244
   * - store clock gate
     - ``u_gate_store.u_cell/GATE``
     - 0.091
     - 0.088
     - 0.124
     - 0.096
   * - pending row
     - ``pending_row[1]``
     - 0.288
     - 0.228
     - 0.722
     - 0.726
   * - pending window
     - ``pending_y[6]``
     - 0.568
     - 0.497
     - 0.622
     - 0.628
   * - issuing window
     - ``window_row[1]``
     - 0.421
     - 0.360
     - 0.432
     - 0.478
   * - controller state
     - ``state[1]``
     - 1.758
     - 1.320
     - 1.621
     - 1.205
   * - unit tags
     - ``tag_stage1[0]``
     - 1.679
     - 1.525
     - 1.572
     - 1.493
   * - column fetch
     - ``ahead_row[1]``
     - 0.587
     - 0.577
     - 0.568
     - 0.551
   * - frame progress
     - ``levels_done[2]``
     - 0.365
     - 0.335
     - 0.680
     - 0.671
   * - decision record
     - ``decision_pulse``
     - 2.494
     - 2.468
     - 2.492
     - 2.615
   * - scoring counters
     - ``row_end_pulse``
     - 0.421
     - 0.421
     - 0.427
     - 0.414
   * - whole loop
     - store clock gate
     - 0.091
     - 0.088
     - 0.124
     - 0.096

The last column comes from the sign-off of run release-1.1-3 (its ``make signoff``, the ``loop-slack`` step on that run's
slow-corner SPEF), the layout of the third cut, which adds the fix of DR-28. The fix's inverter reads the decision's net
``_21647_`` beside its driver, so that net carries five loads and 35 fF, and the store clock gate lost 28 ps against the second
cut (+0.124 to +0.096 ns), 5 ps better than 1.0. The controller state lost 416 ps against the second cut (1.621 to 1.205 ns),
since resynthesis of the flat controller gave its cone another shape. Five groups are below 1.0: the controller state (553 ps),
the unit tags (186 ps), the column fetch (36 ps), the accumulator (12 ps) and the scoring counters (7 ps). Each keeps more
than 0.4 ns.

Run release-1.1-4, the from-empty build of the release commit ``f1db2a3``, gave every figure of the release-1.0 and
release-1.1-3 columns again, group by group, on its own sign-off SPEF of each layout.

The column before it comes from the sign-off of run release-1.1-2 (``make signoff-layout LAYOUT=eco1``, its ``loop-slack`` step on
that run's slow-corner SPEF). The second cut of ECO 1 keeps the patch's new readers off the loop's nets and sizes eight weak
1.0 stages of the loop in place (``eco/eco1/loop_fix.tcl``, runs/eco1-2.rst). The whole loop gained 33 ps (+0.091 to +0.124 ns),
and the pending row 434 ps, since ``place17217`` is now a ``buf_2``. Five groups are still below 1.0: the controller state
(137 ps) and the unit tags (107 ps), whose cones are the patch's own and read the decision behind a buffer, the column fetch
(19 ps), whose 1.0 driver ``_26625_`` drives 141 fF at 0.92 ns of slew, the accumulator (6 ps) and the decision record
(2 ps). Each of them keeps more than 0.5 ns.

The rest of this section describes the first cut.

In the first cut of release 1.1 the loop still met timing at every end, but ECO 1 took slack from most groups, up to 60 ps at the pending row
and 3 ps at the worst end, the store clock gate. The ECO copied the cones of the controller's state, unit tags and cycle count
from the patched netlist, and those cones read the decision's nets (``restart``, ``finish``) besides the 1.0 gates that they
replaced, so the decision drives more load. On the path to the store clock gate the net of ``_21647_`` carries 2 fF more
(0.031 to 0.033 pF). The controller state's worst end moved to ``state[0]``. The weight address gained 11 ps, and the scoring counters
kept their slack. The review of 1.0 asked that the ECO not make this path worse, so the loss is
listed as open in README and doc/release.rst.

The path to the store clock gate shares the adder and compare with the others (24 cells after the flop, to 6.77 ns),
and then loses most of its time in its last two stages. From ``6_loop_slack.rpt``::

     3    0.020    0.127    0.139    7.717 v _26532_/Y (sg13g2_nand2_2)
     3    0.113    0.731    0.625    8.341 ^ _26533_/Y (sg13g2_nor2_2)
     4    0.099    0.185    0.539    8.881 ^ place17197/X (sg13g2_buf_4)
                   0.194    0.034    8.914 ^ u_columns.u_gate_store.u_cell/GATE (sg13g2_slgcp_1)
                   0.046    0.006    9.384 ^ u_columns.u_gate_store.u_cell/CLK (sg13g2_slgcp_1)
                           -0.250    9.134   clock uncertainty
                            0.046    9.180   clock reconvergence pessimism
                           -0.174    9.006   library setup time
                                     0.091   slack (MET)

The gate's clock pin is reached 0.910 ns after the edge, on a short branch of the tree, while the launching flop is
clocked at 2.400 ns, so the gating check gives away about 1.44 ns of the cycle after pessimism removal. The path to the
pending row leaves the compare through the issue logic and reaches the pending registers' input logic through a chain of
placement buffers::

     8    0.049    0.353    0.415    8.153 ^ _26562_/Y (sg13g2_nor2b_2)
     8    0.170    1.072    0.960    9.113 ^ place17217/X (sg13g2_buf_1)
     8    0.037    0.247    0.562    9.675 ^ place17216/X (sg13g2_buf_1)
                   0.157    0.000    9.919 ^ u_cascade.pending_row[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                     0.288   slack (MET)

``place17217``, an ``sg13g2_buf_1`` that drives 170 fF with 1.07 ns of slew (0.96 ns), and ``_27757_``, an
``sg13g2_nand2_1`` on the path to ``levels_done`` that drives 125 fF with 1.17 ns of slew (1.05 ns), are the largest
single stages of the thirteen reported paths. They and the ``nor2_2`` before the store clock gate are the first
candidates for sizing.

Failing inputs
--------------

Three bad inputs were tried, each in a copy of ``flow/loop_slack.tcl`` with one change, run by the same ``make``
command on the same database. Each stopped the target with a non-zero exit:

- the store clock gate's pattern misspelled as ``u_gate_staging``::

      fde loop: end u_columns.u_gate_store.u_cell/GATE is in no group
      Error: loop_slack.tcl, 170 fde loop: 1 of the ends behind the decision fall in no group

- an extra group for the select clock gate, whose enable the decision does not reach::

      Error: loop_slack.tcl, 213 fde loop: the query finds no end of the select clock gate (^u_columns\.u_gate_select\.u_cell/GATE$)

- a ``set_false_path`` to the store clock gate's enable, so that the group has no timed path::

      Error: loop_slack.tcl, 214 fde loop: no timed path from the decision to the store clock gate

``scripts/mission_figures.py`` reads the thirteen group lines and the line of the whole loop, and stops when a group is
missing or added, or when the loop's figure is not the least of its groups. Its loop parser was run alone on the log
of this run, which it read, and on the earlier two-end log and on this log without its pending row line, which it
refused. ``make mission`` was not run.

Earlier records
---------------

The method of reading sign-off's parasitics was set up on run eco-2, where the script's two figures equalled
sign-off's at the same endpoints. Runs signoff-3 and release-1.0 are the same layout, so the figures recorded for
signoff-3 (0.814 and 2.085 ns) are the first two rows of the table above.

Not checked
-----------

Only the slow corner in ``func`` mode is reported. Hold, the fast corner and ``shift`` mode are left to sign-off. The
script reports slack and does not judge it, since sign-off's timing check does. The query rests on the threshold
register feeding the compare alone. A later change that joins it with the score elsewhere would show up as ends in no
group and stop the script rather than go unnoticed. The groups name registers as synthesis names them, so a renamed register
in a later netlist stops the script too, and its pattern then needs updating.
