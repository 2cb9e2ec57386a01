Power of release 1.1 on its own layout
======================================

power-1 measures where the 58.71 mW of release 1.1 go on the bench's ``workload`` run (64x48, one level, four stages,
1,536 beats, 356,320 ns, 42,049 ``clk`` cycles). Two sources are combined, and every table says which it takes:

* Sign-off's power run of run release-1.1-4 (typical corner, ``func``, whole workload run): the per-instance power
  (``power/instances.tsv``), the per-pin activity of the gate-level run (``activity/activity.tcl``) and the report's
  figures. The clock tree is walked from the ``clk`` and ``pclk`` ports in the 1.1 final database (``eco1/6_final.odb``
  of the worktree build of ``f1db2a3``).
* The RTL run of ``make rtl-activity``: the locked testbench with ``+test=workload`` on ``rtl/`` (1.1 with ECO 1
  folded in, commit ``dc0e5e3``) in Verilator 5.046 with the kit's SRAM models, dumped to VCD and counted by
  ``scripts/rtl_activity.py``. It gives each clock gate's enable ratio, each register group's load share (the share
  of its clock's cycles in which any of its flops takes a new value) and the SRAM reads and writes. It reads the same
  case line and figures as sign-off: ``STAGE_EVALS`` 2,340, ``STAGE_PASSES`` 740, ``ROW_ENDS`` 34, ``SCORE_CYCLES``
  34,429.

The per-instance sums match the report's groups to 0.01 mW. The report's clock group (23.37 mW) is the tree's 2,397
buffers and inverters with the 16 gate cells, and its sequential group (20.07 mW) is the 7,839 flip-flops. The 16
enable ratios of the RTL run equal those of sign-off's activity to four decimals, so both runs see the same workload.

Where the power goes
--------------------

The clock tree and the flops take 43.44 mW. Of the tree's 23.37 mW, the trunk from the root to the gates and leaf
buffers takes 5.23 mW, the leaves of the 1,928 ungated ``clk`` flops 7.67 mW, and the leaves behind the gates 10.28
mW, almost all of it behind the gradient's (4.91 mW) and the scaler's (3.65 mW) gates. Of the flops' 20.07 mW, the
ungated ones take 9.75 mW and the gradient and scaler branches 7.84 mW. The seven SRAMs take 11.25 mW, of which the
two weight macros take 8.01 mW because they are enabled in 86% of the cycles.

The gates that exist work. The column store's store and read-ahead branches (3,136 flops) pulse in 4.2% and 1.2% of
the cycles and take 1.32 mW with their leaves. The eight configuration gates pulse only on their own writes. What
stays clocked is the ungated logic and the two front-end branches, whose gates open on every active cycle of the
stream (0.79 and 0.85) while most of their register groups load in 2% to 7% of the cycles.

The reading of the issue, checked
---------------------------------

The issue divides 20.07 mW over 7,839 flops at 118 MHz and gets 21.7 fJ a flop a cycle, which it compares with
about 22 fJ that the Liberty gives for a scan flip-flop's clock pin a cycle. The Liberty figure is right:
``sg13g2_sdfrbpq_1`` takes 21.1 fJ for one rise and one fall of ``CLK`` at a 0.1 ns slew in functional mode with D
equal to Q. The conclusion is not. In sign-off's power run a clocked flop that holds its value costs 41.7 fJ a cycle
(882 ungated flops that load in under 1% of the cycles, internal power only, no switching power), twice the
Liberty's figure. The average of 21.7 fJ is therefore about half of a clocked flop. This agrees with the RTL run, in
which 51.4% of the flop cycles are clocked (0.514 x 41.7 fJ = 21.4 fJ). The registers are not clocked in most
cycles, and the gates do save: clocked in every cycle, the column store's 3,136 flops alone would take about 15.4 mW
more.

Why the power run charges twice the Liberty's clock pin energy was not looked into. Every lever below uses the power
run's own per-instance figures, which are what the 2.0 goal is measured with, so the factor is in the levers too.

SRAM accesses
-------------

Every access of the feature, gradient line and scores SRAMs is one that the data flow uses: the feature macros write
each of the 3,072 feature words once and read the 2,240 columns of the 35 window rows once, the gradient line SRAM
reads three words and writes one for each group of four pixels, and the scores SRAM reads and writes once a window
and reads 51 words more for the flush. The scaler's line SRAM is not enabled on a one-level run. The weight macros
read 35,906 words each against the 32,760 that the stage evaluations use. Of the other 3,146, 1,665 are the columns
that a pass of a stage that is not the last kills, and 1,481 fall in cycles in which no column is issued, because
the macros are selected whenever the engine is busy.

Levers
------

These are upper bounds, taken from the tables below, with no plan decided. Each assumes that a new gate opens only
in the cycles in which its group loads, and that the leaf power a flop of the branch goes with it. The cost of the
new gates and of their own leaves is not subtracted, and the leaf figures assume leaves that serve one group, which
needs the groups placed together.

* Gating the ungated groups of 8 flops or more on their own loads: at most 5.54 mW in flops and 4.62 mW in leaf
  cells. The largest are ``u_box.waiting_records`` (322 flops, no load on the workload, 1.65 and 1.28 mW),
  ``u_nms.queue_entry`` (196 flops, 0.80 and 0.75 mW), the suppression's score and neighbour registers (about 0.2 mW
  each), the 32-bit counters and read data of ``u_regs`` (about 0.15 mW each) and ``u_mac.products`` (loads in 77% of
  the cycles, 0.37 and 0.20 mW).
* Finer gates inside the gradient and scaler branches, whose groups load in 0% to 7% of the cycles while their gates
  are open in 79% and 85%: at most 4.75 mW in flops and 5.18 mW in leaf cells. The line queues, the windows of the
  vertical pass and the six held and next words of the gradient are the largest.
* Selecting the weight macros only in cycles that issue a column: at most 0.33 mW. The reads of killed columns
  (0.37 mW) stay, because only the loop's decision could stop them.
* The trunk (5.23 mW) is not gated by any of these. Only a tree built for power can reduce it.

Together the first three bound about 20.4 mW, against the 11.7 mW that the goal of 47.0 mW needs.

What was not checked
--------------------

* The factor of two between the power run's clock pin energy and the Liberty's (see above).
* The leaf figures of the levers assume that a leaf buffer's power follows the flops it drives. Leaves shared by
  several groups, and the new gates' own cells, will take part of them back. No placement was tried.
* The RTL has 7,919 flops and the layout 7,839. Every ungated group of the layout has an RTL register of the same
  name, but the flop counts in the tables are the layout's.
* The data-flow counts of the SRAM table hold for a one-level workload, and the generator stops on any other.
* Both runs count the whole workload, reset and configuration included, as sign-off's power check does.

Tables
------

The tables below are generated by ``scripts/power_analysis.py`` (``make power-1``, which runs ``make rtl-activity``
first when its tables are missing) and are included as generated. ``make power-1-check`` fails if they differ from
a new run. The RTL run takes about 2 minutes, most of it the Verilator build, and the tables about 4 seconds.

.. Generated by scripts/power_analysis.py (make power-1) from run release-1.1-4 and the RTL run of make rtl-activity. Do not edit.

.. list-table:: Sums of the per-instance power against the groups of run release-1.1-4 (mW)
   :header-rows: 1

   * - cells
     - sum of instances
     - group in the report
   * - clock tree buffers and inverters
     - 23.32
     - 23.37
   * - clock gate cells
     - 0.05
     - -
   * - flip-flops
     - 20.07
     - 20.07
   * - SRAM macros
     - 11.25
     - 11.25
   * - other cells
     - 4.02
     - 4.02
   * - all
     - 58.71
     - 58.71

.. list-table:: Power by unit, run release-1.1-4 (mW)
   :header-rows: 1

   * - unit
     - flops
     - flops
     - logic
     - clock tree
     - SRAM
     - total
   * - u_gradient
     - 1,351
     - 4.75
     - 0.16
     - 4.97
     - 0.64
     - 10.53
   * - u_weights
     - 195
     - 1.18
     - 0.00
     - 0.92
     - 8.01
     - 10.11
   * - u_scaler
     - 748
     - 3.09
     - 0.04
     - 3.69
     - 0.04
     - 6.86
   * - trunk (clk)
     - 0
     - 0.00
     - 0.00
     - 5.19
     - 0.00
     - 5.19
   * - u_nms
     - 539
     - 2.32
     - 0.11
     - 1.93
     - 0.75
     - 5.10
   * - no unit in the name
     - 0
     - 0.00
     - 3.60
     - 0.00
     - 0.00
     - 3.60
   * - u_columns
     - 3,435
     - 1.83
     - 0.00
     - 1.42
     - 0.00
     - 3.26
   * - u_box
     - 383
     - 1.92
     - 0.00
     - 1.26
     - 0.00
     - 3.19
   * - u_feature
     - 228
     - 0.52
     - 0.09
     - 0.58
     - 1.82
     - 3.01
   * - u_cascade
     - 311
     - 1.56
     - 0.00
     - 1.32
     - 0.00
     - 2.89
   * - u_mac
     - 244
     - 1.77
     - 0.00
     - 1.09
     - 0.00
     - 2.86
   * - u_regs
     - 401
     - 1.10
     - 0.02
     - 0.95
     - 0.00
     - 2.07
   * - trunk (pclk)
     - 0
     - 0.00
     - 0.00
     - 0.04
     - 0.00
     - 0.04
   * - u_reset_core
     - 2
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - u_reset_periph
     - 2
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - all
     - 7,839
     - 20.07
     - 4.02
     - 23.37
     - 11.25
     - 58.71

.. list-table:: Clock gate branches: flops and leaf cells behind each gate (mW of run release-1.1-4; enable as clock pulses a clk cycle from the activity of run release-1.1-4 and from the RTL run)
   :header-rows: 1

   * - gate
     - enable, sign-off
     - enable, RTL
     - flops
     - flops mW
     - leaf cells
     - leaf mW
     - gate mW
     - total mW
   * - u_gradient.u_gate_gradient
     - 0.7901
     - 0.7901
     - 1,350
     - 4.75
     - 246
     - 4.91
     - 0.006
     - 9.66
   * - u_scaler.u_gate_scaler
     - 0.8543
     - 0.8543
     - 748
     - 3.09
     - 227
     - 3.65
     - 0.006
     - 6.75
   * - u_weights.u_gate_weights
     - 0.8539
     - 0.8539
     - 112
     - 0.76
     - 21
     - 0.53
     - 0.006
     - 1.29
   * - u_columns.u_gate_select
     - 0.8187
     - 0.8187
     - 112
     - 0.70
     - 21
     - 0.51
     - 0.006
     - 1.22
   * - u_columns.u_gate_store
     - 0.0425
     - 0.0425
     - 1,568
     - 0.51
     - 556
     - 0.46
     - 0.002
     - 0.97
   * - u_columns.u_gate_ahead
     - 0.0117
     - 0.0117
     - 1,568
     - 0.22
     - 584
     - 0.13
     - 0.002
     - 0.35
   * - u_feature.u_gate_capture
     - 0.0533
     - 0.0533
     - 128
     - 0.06
     - 37
     - 0.05
     - 0.002
     - 0.11
   * - u_columns.u_gate_staging
     - 0.0416
     - 0.0416
     - 112
     - 0.04
     - 25
     - 0.04
     - 0.002
     - 0.08
   * - u_regs.u_gate_threshold2
     - 0.0004
     - 0.0004
     - 24
     - 0.00
     - 5
     - 0.00
     - 0.002
     - 0.00
   * - u_regs.u_gate_threshold0
     - 0.0004
     - 0.0004
     - 24
     - 0.00
     - 5
     - 0.00
     - 0.002
     - 0.00
   * - u_regs.u_gate_threshold1
     - 0.0004
     - 0.0004
     - 24
     - 0.00
     - 5
     - 0.00
     - 0.002
     - 0.00
   * - u_regs.u_gate_threshold3
     - 0.0004
     - 0.0004
     - 24
     - 0.00
     - 5
     - 0.00
     - 0.002
     - 0.00
   * - u_regs.u_gate_width
     - 0.0004
     - 0.0004
     - 9
     - 0.00
     - 4
     - 0.00
     - 0.002
     - 0.00
   * - u_regs.u_gate_ctrl
     - 0.0004
     - 0.0004
     - 8
     - 0.00
     - 3
     - 0.00
     - 0.002
     - 0.00
   * - u_regs.u_gate_height
     - 0.0004
     - 0.0004
     - 8
     - 0.00
     - 3
     - 0.00
     - 0.002
     - 0.00
   * - u_regs.u_gate_shift
     - 0.0004
     - 0.0004
     - 4
     - 0.00
     - 3
     - 0.00
     - 0.002
     - 0.00
   * - no gate (clk)
     - 1
     - 1
     - 1,928
     - 9.75
     - 319
     - 7.67
     - -
     - 17.42
   * - no gate (pclk)
     - 1
     - 1
     - 88
     - 0.18
     - 16
     - 0.15
     - -
     - 0.32
   * - trunk (root to leaves and gates)
     - 1
     - 1
     - 0
     - 0
     - 312
     - 5.23
     - -
     - 5.23

.. list-table:: Register groups behind no gate: flops and power from run release-1.1-4, load shares from the RTL run (cycles of its clock in which any flop of the group takes a new value, and the mean over its flops)
   :header-rows: 1

   * - group
     - clock
     - flops
     - mW
     - load share
     - mean bit share
   * - u_box.waiting_records
     - clk
     - 322
     - 1.645
     - 0.0000
     - 0.0000
   * - u_mac.products
     - clk
     - 224
     - 1.633
     - 0.7714
     - 0.3445
   * - u_nms.queue_entry
     - clk
     - 196
     - 0.838
     - 0.0425
     - 0.0031
   * - u_nms.score_word
     - clk
     - 50
     - 0.207
     - 0.0425
     - 0.0168
   * - u_box.offer_record
     - clk
     - 46
     - 0.201
     - 0.0004
     - 0.0001
   * - u_weights.weight_read_data
     - clk
     - 32
     - 0.164
     - 0.0000
     - 0.0000
   * - u_regs.score_cycles
     - clk
     - 32
     - 0.160
     - 0.8188
     - 0.0512
   * - u_regs.read_data
     - clk
     - 32
     - 0.158
     - 0.0006
     - 0.0001
   * - u_regs.row_ends
     - clk
     - 32
     - 0.157
     - 0.0008
     - 0.0000
   * - u_weights.access_data
     - clk
     - 32
     - 0.157
     - 0.0053
     - 0.0026
   * - u_cascade.acc
     - clk
     - 24
     - 0.156
     - 0.7203
     - 0.2722
   * - u_regs.stage_passes
     - clk
     - 32
     - 0.154
     - 0.0176
     - 0.0011
   * - u_regs.stage_evals
     - clk
     - 32
     - 0.151
     - 0.0556
     - 0.0035
   * - u_mac.column_sum
     - clk
     - 20
     - 0.141
     - 0.7713
     - 0.3576
   * - u_cascade.threshold
     - clk
     - 24
     - 0.117
     - 0.0264
     - 0.0110
   * - u_cascade.decision_score
     - clk
     - 24
     - 0.107
     - 0.0556
     - 0.0226
   * - u_nms.center_middle
     - clk
     - 25
     - 0.103
     - 0.0425
     - 0.0170
   * - u_nms.center_upper
     - clk
     - 25
     - 0.103
     - 0.0412
     - 0.0165
   * - u_nms.center_lower
     - clk
     - 25
     - 0.102
     - 0.0425
     - 0.0170
   * - u_nms.left_upper
     - clk
     - 25
     - 0.102
     - 0.0412
     - 0.0165
   * - u_nms.left_middle
     - clk
     - 25
     - 0.102
     - 0.0424
     - 0.0170
   * - u_nms.left_lower
     - clk
     - 25
     - 0.102
     - 0.0425
     - 0.0170
   * - u_nms.step_score
     - clk
     - 24
     - 0.098
     - 0.0425
     - 0.0175
   * - u_nms.box_score
     - clk
     - 24
     - 0.098
     - 0.0420
     - 0.0174
   * - u_regs.box_count
     - clk
     - 16
     - 0.077
     - 0.0004
     - 0.0000
   * - u_regs.rdata_hold
     - pclk
     - 32
     - 0.067
     - 0.0013
     - 0.0001
   * - u_cascade.start_row
     - clk
     - 11
     - 0.057
     - 0.0000
     - 0.0000
   * - u_regs.held_wdata
     - pclk
     - 32
     - 0.056
     - 0.0519
     - 0.0257
   * - u_columns.last_row
     - clk
     - 11
     - 0.055
     - 0.0000
     - 0.0000
   * - u_cascade.frame_row
     - clk
     - 11
     - 0.055
     - 0.0000
     - 0.0000
   * - u_cascade.start_last_row
     - clk
     - 11
     - 0.055
     - 0.0000
     - 0.0000
   * - u_cascade.pending_row
     - clk
     - 11
     - 0.050
     - 0.0008
     - 0.0001
   * - u_columns.ahead_row
     - clk
     - 11
     - 0.050
     - 0.0008
     - 0.0001
   * - u_cascade.window_row
     - clk
     - 11
     - 0.050
     - 0.0011
     - 0.0002
   * - u_cascade.free_row
     - clk
     - 11
     - 0.050
     - 0.0008
     - 0.0001
   * - u_feature.head_row
     - clk
     - 11
     - 0.049
     - 0.0011
     - 0.0002
   * - u_feature.input_row
     - clk
     - 11
     - 0.049
     - 0.0011
     - 0.0002
   * - u_feature.rows_written
     - clk
     - 11
     - 0.049
     - 0.0011
     - 0.0002
   * - u_feature.tail_row
     - clk
     - 11
     - 0.049
     - 0.0008
     - 0.0001
   * - u_nms.flush_last_x
     - clk
     - 9
     - 0.046
     - 0.0000
     - 0.0000
   * - u_feature.head_column
     - clk
     - 9
     - 0.046
     - 0.0731
     - 0.0160
   * - u_nms.flush_x
     - clk
     - 9
     - 0.046
     - 0.0012
     - 0.0003
   * - u_nms.flush_y
     - clk
     - 9
     - 0.046
     - 0.0000
     - 0.0000
   * - u_columns.width
     - clk
     - 9
     - 0.046
     - 0.0000
     - 0.0000
   * - u_cascade.start_width
     - clk
     - 9
     - 0.046
     - 0.0000
     - 0.0000
   * - u_cascade.queued_width
     - clk
     - 9
     - 0.045
     - 0.0000
     - 0.0000
   * - u_feature.input_column
     - clk
     - 9
     - 0.045
     - 0.0731
     - 0.0160
   * - u_columns.read_column
     - clk
     - 9
     - 0.045
     - 0.0932
     - 0.0324
   * - u_feature.tail_column
     - clk
     - 9
     - 0.044
     - 0.0042
     - 0.0014
   * - u_cascade.weight_next_address
     - clk
     - 6
     - 0.041
     - 0.8187
     - 0.2602
   * - u_cascade.window_x
     - clk
     - 9
     - 0.040
     - 0.0688
     - 0.0150
   * - u_cascade.decision_x
     - clk
     - 9
     - 0.040
     - 0.0424
     - 0.0092
   * - u_nms.step_x
     - clk
     - 9
     - 0.040
     - 0.0436
     - 0.0095
   * - u_cascade.queued_height
     - clk
     - 8
     - 0.040
     - 0.0000
     - 0.0000
   * - u_cascade.pending_x
     - clk
     - 9
     - 0.040
     - 0.0424
     - 0.0092
   * - u_nms.box_x
     - clk
     - 9
     - 0.040
     - 0.0432
     - 0.0094
   * - u_nms.step_y
     - clk
     - 9
     - 0.040
     - 0.0008
     - 0.0002
   * - u_cascade.last_y
     - clk
     - 8
     - 0.040
     - 0.0000
     - 0.0000
   * - u_nms.box_y
     - clk
     - 9
     - 0.039
     - 0.0009
     - 0.0002
   * - u_columns.stage_column
     - clk
     - 9
     - 0.039
     - 0.0425
     - 0.0098
   * - u_cascade.last_x
     - clk
     - 8
     - 0.039
     - 0.0000
     - 0.0000
   * - u_feature.head_data
     - clk
     - 8
     - 0.036
     - 0.0662
     - 0.0259
   * - u_feature.tail_data
     - clk
     - 8
     - 0.035
     - 0.0042
     - 0.0017
   * - u_cascade.pending_y
     - clk
     - 8
     - 0.035
     - 0.0008
     - 0.0002
   * - u_cascade.window_y
     - clk
     - 8
     - 0.035
     - 0.0011
     - 0.0003
   * - u_cascade.decision_y
     - clk
     - 8
     - 0.035
     - 0.0008
     - 0.0002
   * - u_cascade.column_index
     - clk
     - 5
     - 0.034
     - 0.7771
     - 0.2840
   * - u_weights.access_word
     - clk
     - 6
     - 0.030
     - 0.0013
     - 0.0004
   * - u_cascade.column
     - clk
     - 4
     - 0.027
     - 0.8187
     - 0.3749
   * - u_cascade.weight_restart_address
     - clk
     - 5
     - 0.023
     - 0.0132
     - 0.0059
   * - u_cascade.tag_last
     - clk
     - 4
     - 0.022
     - 0.2782
     - 0.1113
   * - u_cascade.level_number
     - clk
     - 4
     - 0.021
     - 0.0000
     - 0.0000
   * - u_cascade.queued_index
     - clk
     - 4
     - 0.021
     - 0.0000
     - 0.0000
   * - u_regs.held_addr
     - pclk
     - 10
     - 0.021
     - 0.0134
     - 0.0026
   * - u_box.queue_free
     - clk
     - 4
     - 0.021
     - 0.0008
     - 0.0008
   * - u_nms.box_level
     - clk
     - 4
     - 0.020
     - 0.0000
     - 0.0000
   * - u_nms.flush_level
     - clk
     - 4
     - 0.020
     - 0.0000
     - 0.0000
   * - u_cascade.decision_level
     - clk
     - 4
     - 0.020
     - 0.0000
     - 0.0000
   * - u_nms.step_level
     - clk
     - 4
     - 0.020
     - 0.0000
     - 0.0000
   * - u_cascade.levels_done
     - clk
     - 4
     - 0.020
     - 0.0000
     - 0.0000
   * - u_columns.ahead_received
     - clk
     - 4
     - 0.018
     - 0.0125
     - 0.0058
   * - u_columns.ahead_requested
     - clk
     - 4
     - 0.018
     - 0.0125
     - 0.0058
   * - u_cascade.tag_valid
     - clk
     - 4
     - 0.018
     - 0.0530
     - 0.0198
   * - u_feature.rotate_captured
     - clk
     - 4
     - 0.018
     - 0.0824
     - 0.0377
   * - u_cascade.state
     - clk
     - 3
     - 0.017
     - 0.1114
     - 0.1113
   * - u_nms.queue_space
     - clk
     - 3
     - 0.017
     - 0.0849
     - 0.0849
   * - u_feature.rotate_pending
     - clk
     - 4
     - 0.017
     - 0.0824
     - 0.0377
   * - u_columns.read_rotate
     - clk
     - 4
     - 0.017
     - 0.0824
     - 0.0377
   * - u_columns.store_slot
     - clk
     - 4
     - 0.016
     - 0.0008
     - 0.0004
   * - u_cascade.outstanding
     - clk
     - 3
     - 0.016
     - 0.1113
     - 0.0742
   * - u_box.waiting_count
     - clk
     - 3
     - 0.015
     - 0.0000
     - 0.0000
   * - u_box.write_pointer
     - clk
     - 3
     - 0.015
     - 0.0000
     - 0.0000
   * - u_box.read_pointer
     - clk
     - 3
     - 0.015
     - 0.0000
     - 0.0000
   * - u_columns.fetch_to_ahead
     - clk
     - 2
     - 0.011
     - 0.1249
     - 0.0833
   * - u_columns.fetch_valid
     - clk
     - 2
     - 0.011
     - 0.1234
     - 0.0817
   * - u_cascade.stage
     - clk
     - 2
     - 0.011
     - 0.0264
     - 0.0176
   * - u_cascade.offset
     - clk
     - 2
     - 0.010
     - 0.1113
     - 0.0557
   * - u_weights.captured_group
     - clk
     - 2
     - 0.010
     - 0.0053
     - 0.0040
   * - u_weights.access_group
     - clk
     - 2
     - 0.010
     - 0.0053
     - 0.0040
   * - u_weights.read_group
     - clk
     - 2
     - 0.010
     - 0.0053
     - 0.0040
   * - u_cascade.tag_stage1
     - clk
     - 2
     - 0.010
     - 0.0264
     - 0.0176
   * - u_cascade.tag_stage2
     - clk
     - 2
     - 0.009
     - 0.0264
     - 0.0176
   * - u_cascade.tag_stage3
     - clk
     - 2
     - 0.009
     - 0.0264
     - 0.0176
   * - u_feature.queue_count
     - clk
     - 2
     - 0.009
     - 0.0097
     - 0.0091
   * - u_cascade.pending_next_stage
     - clk
     - 2
     - 0.009
     - 0.0176
     - 0.0132
   * - u_nms.queue_head
     - clk
     - 2
     - 0.008
     - 0.0425
     - 0.0318
   * - u_nms.queue_tail
     - clk
     - 2
     - 0.008
     - 0.0425
     - 0.0318
   * - u_regs.settle
     - pclk
     - 3
     - 0.007
     - 0.2593
     - 0.1383
   * - u_cascade.decision_pulse
     - clk
     - 1
     - 0.006
     - 0.0849
     - 0.0849
   * - u_feature.read_pending
     - clk
     - 1
     - 0.006
     - 0.0817
     - 0.0817
   * - u_nms.sram_select
     - clk
     - 1
     - 0.006
     - 0.1722
     - 0.1722
   * - u_columns.read_valid
     - clk
     - 1
     - 0.006
     - 0.0817
     - 0.0817
   * - u_cascade.decision_sent
     - clk
     - 1
     - 0.006
     - 0.0849
     - 0.0849
   * - u_nms.step_resolve
     - clk
     - 1
     - 0.006
     - 0.0873
     - 0.0873
   * - u_cascade.eval_pulse
     - clk
     - 1
     - 0.006
     - 0.1113
     - 0.1113
   * - u_nms.step_release
     - clk
     - 1
     - 0.006
     - 0.0873
     - 0.0873
   * - u_columns.read_to_ahead
     - clk
     - 1
     - 0.006
     - 0.0833
     - 0.0833
   * - u_nms.step_access
     - clk
     - 1
     - 0.006
     - 0.0873
     - 0.0873
   * - u_nms.sram_write
     - clk
     - 1
     - 0.005
     - 0.0849
     - 0.0849
   * - u_nms.step_read
     - clk
     - 1
     - 0.005
     - 0.0873
     - 0.0873
   * - u_columns.staging_valid
     - clk
     - 1
     - 0.005
     - 0.0832
     - 0.0832
   * - u_cascade.pass_pulse
     - clk
     - 1
     - 0.005
     - 0.0352
     - 0.0352
   * - u_weights.access
     - clk
     - 1
     - 0.005
     - 0.0107
     - 0.0107
   * - u_weights.weight_done
     - clk
     - 1
     - 0.005
     - 0.0107
     - 0.0107
   * - u_weights.access_write
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_regs.weight_request_pulse
     - clk
     - 1
     - 0.005
     - 0.0107
     - 0.0107
   * - u_reset_core.stage2
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_reset_core.stage1
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_nms.box_valid
     - clk
     - 1
     - 0.005
     - 0.0008
     - 0.0008
   * - u_weights.write_issued
     - clk
     - 1
     - 0.005
     - 0.0107
     - 0.0107
   * - u_columns.staging_busy
     - clk
     - 1
     - 0.005
     - 0.0832
     - 0.0832
   * - u_cascade.scored
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_feature.tail_row_last
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_weights.write_finished
     - clk
     - 1
     - 0.005
     - 0.0107
     - 0.0107
   * - u_cascade.threshold_floor
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_box.box_sent
     - clk
     - 1
     - 0.005
     - 0.0008
     - 0.0008
   * - u_feature.head_row_last
     - clk
     - 1
     - 0.005
     - 0.0023
     - 0.0023
   * - u_box.offer_valid
     - clk
     - 1
     - 0.005
     - 0.0008
     - 0.0008
   * - u_weights.read_captured
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_cascade.row_end_pulse
     - clk
     - 1
     - 0.005
     - 0.0016
     - 0.0016
   * - u_cascade.level_full
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_cascade.level_start_pulse
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_weights.read_issued
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_regs.frame_start_pulse
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_nms.keep_right
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_regs.access_error
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_regs.stream_error_flag
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_regs.fault_flag
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_regs.config_error
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_regs.interrupt_level
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_regs.frame_done
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_nms.flushing
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_regs.weight_pending
     - clk
     - 1
     - 0.005
     - 0.0107
     - 0.0107
   * - u_cascade.decision_level_last
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_cascade.pending_level_last
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_nms.step_row_last
     - clk
     - 1
     - 0.005
     - 0.0017
     - 0.0017
   * - u_regs.frame_abort_pulse
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_cascade.decision_row_last
     - clk
     - 1
     - 0.005
     - 0.0016
     - 0.0016
   * - u_cascade.pending_row_last
     - clk
     - 1
     - 0.005
     - 0.0016
     - 0.0016
   * - u_cascade.store_stale
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_nms.keep_center
     - clk
     - 1
     - 0.005
     - 0.0013
     - 0.0013
   * - u_cascade.tag_final4
     - clk
     - 1
     - 0.005
     - 0.0088
     - 0.0088
   * - u_cascade.decision_survivor
     - clk
     - 1
     - 0.005
     - 0.0089
     - 0.0089
   * - u_regs.ack_level
     - clk
     - 1
     - 0.005
     - 0.0439
     - 0.0439
   * - u_cascade.cycle_pulse
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_regs.u_sync_request.stage2
     - clk
     - 1
     - 0.005
     - 0.0439
     - 0.0439
   * - u_regs.u_sync_request.stage1
     - clk
     - 1
     - 0.005
     - 0.0439
     - 0.0439
   * - u_regs.busy_state
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_columns.level_active
     - clk
     - 1
     - 0.005
     - 0.0000
     - 0.0000
   * - u_nms.step_decision
     - clk
     - 1
     - 0.004
     - 0.0000
     - 0.0000
   * - u_cascade.scoring
     - clk
     - 1
     - 0.004
     - 0.0000
     - 0.0000
   * - u_columns.staging_enable
     - clk
     - 1
     - 0.004
     - 0.0000
     - 0.0000
   * - u_nms.step_survivor
     - clk
     - 1
     - 0.004
     - 0.0041
     - 0.0041
   * - u_gradient.active
     - clk
     - 1
     - 0.004
     - 0.0001
     - 0.0001
   * - u_regs.ack_pulse
     - pclk
     - 1
     - 0.002
     - 0.1037
     - 0.1037
   * - u_regs.request_level
     - pclk
     - 1
     - 0.002
     - 0.1037
     - 0.1037
   * - u_reset_periph.stage1
     - pclk
     - 1
     - 0.002
     - 0.0001
     - 0.0001
   * - u_reset_periph.stage2
     - pclk
     - 1
     - 0.002
     - 0.0001
     - 0.0001
   * - u_regs.complete
     - pclk
     - 1
     - 0.002
     - 0.1037
     - 0.1037
   * - u_regs.u_sync_acknowledge.stage2
     - pclk
     - 1
     - 0.002
     - 0.1037
     - 0.1037
   * - u_regs.u_sync_interrupt.stage2
     - pclk
     - 1
     - 0.002
     - 0.0001
     - 0.0001
   * - u_regs.u_sync_acknowledge.stage1
     - pclk
     - 1
     - 0.002
     - 0.1037
     - 0.1037
   * - u_regs.interrupt_out
     - pclk
     - 1
     - 0.002
     - 0.0001
     - 0.0001
   * - u_regs.u_sync_interrupt.stage1
     - pclk
     - 1
     - 0.002
     - 0.0001
     - 0.0001
   * - u_regs.held_we
     - pclk
     - 1
     - 0.002
     - 0.0001
     - 0.0001

.. list-table:: SRAM accesses on the workload (64x48, 4 stages, 1,785 windows, 2,340 stage evaluations): mW and MEN duty from run release-1.1-4, accesses from the RTL run, data-flow counts from the plan
   :header-rows: 1

   * - macro
     - size
     - mW
     - MEN duty
     - MEN cycles, sign-off
     - MEN cycles, RTL
     - reads
     - writes
     - reads used
     - writes used
     - accesses not used
   * - u_feature.u_feature_a
     - 512x64
     - 0.91
     - 0.0898
     - 3,776
     - 3,776
     - 2,240
     - 1,536
     - 2,240
     - 1,536
     - 0
   * - u_feature.u_feature_b
     - 512x64
     - 0.91
     - 0.0898
     - 3,776
     - 3,776
     - 2,240
     - 1,536
     - 2,240
     - 1,536
     - 0
   * - u_gradient.u_lines
     - 512x64
     - 0.64
     - 0.0731
     - 3,072
     - 3,072
     - 2,304
     - 768
     - 2,304
     - 768
     - 0
   * - u_nms.u_scores
     - 512x64
     - 0.75
     - 0.0861
     - 3,621
     - 3,621
     - 1,836
     - 1,785
     - 1,836
     - 1,785
     - 0
   * - u_scaler.u_line
     - 256x16
     - 0.04
     - 0.0000
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - u_weights.u_weights_a
     - 64x64
     - 4.01
     - 0.8566
     - 36,018
     - 36,018
     - 35,906
     - 112
     - 32,760
     - 112
     - 3,146
   * - u_weights.u_weights_b
     - 64x64
     - 4.00
     - 0.8566
     - 36,018
     - 36,018
     - 35,906
     - 112
     - 32,760
     - 112
     - 3,146

Of the weight reads that the data flow uses, 1,665 a macro belong to the three columns that a pass of a stage that is not the last kills (2,340 evaluations less 1,785 windows, times 3); they are counted as not used.

.. list-table:: Clock tree by level from the root port in the final database (level = cells from the root; power of run release-1.1-4, mW)
   :header-rows: 1

   * - clock
     - level
     - cells
     - gates
     - mW
     - flop sinks
     - SRAM sinks
   * - clk
     - 1
     - 1
     - 0
     - 0.020
     - 0
     - 0
   * - clk
     - 2
     - 1
     - 0
     - 0.021
     - 0
     - 0
   * - clk
     - 3
     - 1
     - 0
     - 0.021
     - 0
     - 0
   * - clk
     - 4
     - 1
     - 0
     - 0.042
     - 0
     - 0
   * - clk
     - 5
     - 2
     - 0
     - 0.052
     - 0
     - 0
   * - clk
     - 6
     - 3
     - 0
     - 0.078
     - 0
     - 0
   * - clk
     - 7
     - 4
     - 0
     - 0.124
     - 0
     - 0
   * - clk
     - 8
     - 7
     - 2
     - 0.155
     - 0
     - 0
   * - clk
     - 9
     - 10
     - 1
     - 0.184
     - 0
     - 0
   * - clk
     - 10
     - 14
     - 2
     - 0.181
     - 0
     - 0
   * - clk
     - 11
     - 19
     - 0
     - 0.280
     - 0
     - 0
   * - clk
     - 12
     - 41
     - 3
     - 0.605
     - 0
     - 0
   * - clk
     - 13
     - 143
     - 0
     - 2.225
     - 7
     - 0
   * - clk
     - 14
     - 490
     - 4
     - 6.540
     - 2,223
     - 0
   * - clk
     - 15
     - 743
     - 4
     - 1.671
     - 3,468
     - 0
   * - clk
     - 16
     - 360
     - 0
     - 0.609
     - 49
     - 0
   * - clk
     - 17
     - 84
     - 0
     - 2.560
     - 94
     - 0
   * - clk
     - 18
     - 320
     - 0
     - 7.120
     - 1,910
     - 1
   * - clk
     - 19
     - 141
     - 0
     - 0.649
     - 0
     - 3
   * - clk
     - 20
     - 2
     - 0
     - 0.046
     - 0
     - 3
   * - pclk
     - 1
     - 2
     - 0
     - 0.038
     - 0
     - 0
   * - pclk
     - 2
     - 16
     - 0
     - 0.148
     - 88
     - 0
   * - pclk
     - 3
     - 8
     - 0
     - 0.001
     - 0
     - 0
   * - all
     - -
     - 2,413
     - 16
     - 23.37
     - 7,839
     - 7

.. list-table:: Clock pin energy of sg13g2_sdfrbpq_1 a cycle (rise and fall) at the typical corner, functional mode, D equal to Q
   :header-rows: 1

   * - clock slew (ns)
     - energy (fJ)
   * - 0.0186
     - 21.8
   * - 0.0966
     - 21.1
   * - 0.1740
     - 21.2
   * - 0.3294
     - 21.8

.. list-table:: Flop energy from run release-1.1-4 (fJ a flop for each cycle or clock pulse)
   :header-rows: 1

   * - flops
     - count
     - mW
     - pulses a cycle
     - fJ
   * - every flop, a clk cycle
     - 7,839
     - 20.07
     - -
     - 21.7
   * - ungated flops loading in under 1% of cycles, a pulse
     - 882
     - 4.34
     - 1
     - 41.7
   * - the same, internal power only
     - 882
     - 4.34
     - 1
     - 41.7
   * - behind u_columns.u_gate_store, a pulse
     - 1,568
     - 0.51
     - 0.0425
     - 65.0
   * - behind u_columns.u_gate_ahead, a pulse
     - 1,568
     - 0.22
     - 0.0117
     - 102.6
   * - behind u_gradient.u_gate_gradient, a pulse
     - 1,350
     - 4.75
     - 0.7901
     - 37.7
   * - behind u_scaler.u_gate_scaler, a pulse
     - 748
     - 3.09
     - 0.8543
     - 41.0
   * - behind u_feature.u_gate_capture, a pulse
     - 128
     - 0.06
     - 0.0533
     - 77.1
   * - behind u_weights.u_gate_weights, a pulse
     - 112
     - 0.76
     - 0.8539
     - 67.5
   * - behind u_columns.u_gate_select, a pulse
     - 112
     - 0.70
     - 0.8187
     - 64.8
   * - behind u_columns.u_gate_staging, a pulse
     - 112
     - 0.04
     - 0.0416
     - 77.3

.. list-table:: Ungated groups of 8 flops or more: the most that a gate opening only on a load could save (mW, flop power and the ungated leaf power a flop, times the share of cycles without a load)
   :header-rows: 1

   * - group
     - flops
     - load share
     - flops
     - leaf cells
   * - u_box.waiting_records
     - 322
     - 0.0000
     - 1.65
     - 1.28
   * - u_mac.products
     - 224
     - 0.7714
     - 0.37
     - 0.20
   * - u_nms.queue_entry
     - 196
     - 0.0425
     - 0.80
     - 0.75
   * - u_nms.score_word
     - 50
     - 0.0425
     - 0.20
     - 0.19
   * - u_box.offer_record
     - 46
     - 0.0004
     - 0.20
     - 0.18
   * - u_weights.weight_read_data
     - 32
     - 0.0000
     - 0.16
     - 0.13
   * - u_regs.read_data
     - 32
     - 0.0006
     - 0.16
     - 0.13
   * - u_regs.row_ends
     - 32
     - 0.0008
     - 0.16
     - 0.13
   * - u_weights.access_data
     - 32
     - 0.0053
     - 0.16
     - 0.13
   * - u_regs.stage_passes
     - 32
     - 0.0176
     - 0.15
     - 0.13
   * - u_regs.stage_evals
     - 32
     - 0.0556
     - 0.14
     - 0.12
   * - u_cascade.threshold
     - 24
     - 0.0264
     - 0.11
     - 0.09
   * - u_cascade.decision_score
     - 24
     - 0.0556
     - 0.10
     - 0.09
   * - u_nms.center_middle
     - 25
     - 0.0425
     - 0.10
     - 0.10
   * - u_nms.center_upper
     - 25
     - 0.0412
     - 0.10
     - 0.10
   * - u_nms.center_lower
     - 25
     - 0.0425
     - 0.10
     - 0.10
   * - u_nms.left_upper
     - 25
     - 0.0412
     - 0.10
     - 0.10
   * - u_nms.left_middle
     - 25
     - 0.0424
     - 0.10
     - 0.10
   * - u_nms.left_lower
     - 25
     - 0.0425
     - 0.10
     - 0.10
   * - u_nms.step_score
     - 24
     - 0.0425
     - 0.09
     - 0.09
   * - u_nms.box_score
     - 24
     - 0.0420
     - 0.09
     - 0.09
   * - u_regs.box_count
     - 16
     - 0.0004
     - 0.08
     - 0.06
   * - u_cascade.start_row
     - 11
     - 0.0000
     - 0.06
     - 0.04
   * - u_columns.last_row
     - 11
     - 0.0000
     - 0.06
     - 0.04
   * - u_cascade.frame_row
     - 11
     - 0.0000
     - 0.06
     - 0.04
   * - u_cascade.start_last_row
     - 11
     - 0.0000
     - 0.06
     - 0.04
   * - u_cascade.pending_row
     - 11
     - 0.0008
     - 0.05
     - 0.04
   * - u_columns.ahead_row
     - 11
     - 0.0008
     - 0.05
     - 0.04
   * - all listed
     - -
     - -
     - 5.54
     - 4.62

.. list-table:: Groups behind an open gate (enable 0.2 or more): the most that a finer gate opening only on a load could save (mW, flop power and the branch's leaf power a flop, times the share of pulses without a load)
   :header-rows: 1

   * - gate
     - group
     - flops
     - enable
     - load share
     - flops
     - leaf cells
   * - u_gradient.u_gate_gradient
     - u_gradient.queue_memory
     - 144
     - 0.7901
     - 0.0723
     - 0.43
     - 0.48
   * - u_gradient.u_gate_gradient
     - u_gradient.window_smooth
     - 91
     - 0.7901
     - 0.0728
     - 0.28
     - 0.30
   * - u_gradient.u_gate_gradient
     - u_gradient.window_derivative
     - 91
     - 0.7901
     - 0.0609
     - 0.28
     - 0.31
   * - u_scaler.u_gate_scaler
     - u_scaler.queue_memory
     - 80
     - 0.8543
     - 0.0694
     - 0.28
     - 0.36
   * - u_gradient.u_gate_gradient
     - u_gradient.next_word0
     - 64
     - 0.7901
     - 0.0173
     - 0.22
     - 0.23
   * - u_gradient.u_gate_gradient
     - u_gradient.held_word2
     - 64
     - 0.7901
     - 0.0165
     - 0.22
     - 0.23
   * - u_gradient.u_gate_gradient
     - u_gradient.memory_capture
     - 64
     - 0.7901
     - 0.0433
     - 0.22
     - 0.22
   * - u_gradient.u_gate_gradient
     - u_gradient.next_word1
     - 64
     - 0.7901
     - 0.0173
     - 0.22
     - 0.23
   * - u_gradient.u_gate_gradient
     - u_gradient.held_word1
     - 64
     - 0.7901
     - 0.0173
     - 0.22
     - 0.23
   * - u_gradient.u_gate_gradient
     - u_gradient.next_word2
     - 64
     - 0.7901
     - 0.0165
     - 0.22
     - 0.23
   * - u_gradient.u_gate_gradient
     - u_gradient.held_word0
     - 64
     - 0.7901
     - 0.0173
     - 0.22
     - 0.23
   * - u_gradient.u_gate_gradient
     - u_gradient.taps
     - 56
     - 0.7901
     - 0.0703
     - 0.19
     - 0.19
   * - u_gradient.u_gate_gradient
     - u_gradient.memory_write_pixels
     - 32
     - 0.7901
     - 0.0173
     - 0.10
     - 0.11
   * - u_scaler.u_gate_scaler
     - u_scaler.div_divisor
     - 24
     - 0.8543
     - 0.0005
     - 0.10
     - 0.12
   * - u_scaler.u_gate_scaler
     - u_scaler.div_remainder
     - 21
     - 0.8543
     - 0.0003
     - 0.09
     - 0.10
   * - u_scaler.u_gate_scaler
     - u_scaler.row_position_next
     - 20
     - 0.8543
     - 0.0012
     - 0.08
     - 0.10
   * - u_scaler.u_gate_scaler
     - u_scaler.column_position_next
     - 21
     - 0.8543
     - 0.0742
     - 0.08
     - 0.09
   * - u_gradient.u_gate_gradient
     - u_gradient.write_buffer
     - 24
     - 0.7901
     - 0.0487
     - 0.07
     - 0.08
   * - u_gradient.u_gate_gradient
     - u_gradient.tap_slots
     - 21
     - 0.7901
     - 0.0012
     - 0.07
     - 0.08
   * - u_gradient.u_gate_gradient
     - u_gradient.rounded
     - 21
     - 0.7901
     - 0.0728
     - 0.07
     - 0.07
   * - u_scaler.u_gate_scaler
     - u_scaler.read_entry3
     - 16
     - 0.8543
     - 0.0000
     - 0.07
     - 0.08
   * - u_scaler.u_gate_scaler
     - u_scaler.read_entry4
     - 16
     - 0.8543
     - 0.0000
     - 0.07
     - 0.08
   * - u_scaler.u_gate_scaler
     - u_scaler.read_entry0
     - 16
     - 0.8543
     - 0.0000
     - 0.07
     - 0.08
   * - u_scaler.u_gate_scaler
     - u_scaler.read_entry2
     - 16
     - 0.8543
     - 0.0000
     - 0.07
     - 0.08
   * - u_scaler.u_gate_scaler
     - u_scaler.read_entry1
     - 16
     - 0.8543
     - 0.0000
     - 0.07
     - 0.08
   * - u_scaler.u_gate_scaler
     - u_scaler.memory_capture
     - 16
     - 0.8543
     - 0.0000
     - 0.07
     - 0.08
   * - u_scaler.u_gate_scaler
     - u_scaler.memory_write_data
     - 16
     - 0.8543
     - 0.0000
     - 0.07
     - 0.08
   * - u_scaler.u_gate_scaler
     - u_scaler.write_data
     - 16
     - 0.8543
     - 0.0000
     - 0.07
     - 0.08
   * - u_scaler.u_gate_scaler
     - u_scaler.input_entry1
     - 18
     - 0.8543
     - 0.0325
     - 0.07
     - 0.08
   * - u_scaler.u_gate_scaler
     - u_scaler.input_entry0
     - 18
     - 0.8543
     - 0.0325
     - 0.07
     - 0.08
   * - u_scaler.u_gate_scaler
     - u_scaler.step
     - 16
     - 0.8543
     - 0.0000
     - 0.07
     - 0.08
   * - u_gradient.u_gate_gradient
     - u_gradient.magnitude
     - 19
     - 0.7901
     - 0.0728
     - 0.06
     - 0.06
   * - u_gradient.u_gate_gradient
     - u_gradient.gradient_y
     - 20
     - 0.7901
     - 0.0609
     - 0.06
     - 0.07
   * - u_scaler.u_gate_scaler
     - u_scaler.row_position
     - 16
     - 0.8543
     - 0.0011
     - 0.06
     - 0.08
   * - u_scaler.u_gate_scaler
     - u_scaler.column_position
     - 17
     - 0.8543
     - 0.0742
     - 0.06
     - 0.08
   * - u_gradient.u_gate_gradient
     - u_gradient.gradient_x
     - 18
     - 0.7901
     - 0.0727
     - 0.05
     - 0.06
   * - all listed
     - -
     - -
     - -
     - -
     - 4.75
     - 5.18

Weight reads in cycles with no issued column cost at most 0.33 mW over both weight macros, and the reads of killed columns 0.37 mW, taking the power of a macro as spread evenly over its enabled cycles.
