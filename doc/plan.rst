Violet-FDE plan
===============

Violet-FDE is the face detection engine of the camera SoC. You program it through the register port, start a frame, and the frame
DMA then streams the same QVGA luma frame once for each pyramid level. The engine scales each pass by 0.8 per level, forms a
gradient feature map, scores every 14x14 window against a cascade of up to four linear stages, suppresses windows that are not
local maxima and sends one 64-bit box record for each face it keeps. It is hardened as one flat macro, ``fde``, on IHP SG13G2 at
118 MHz (``clk``, 8.474 ns), with a 50 MHz register port clock (``pclk``) that is asynchronous to it.

This document is the specification. Ports, registers and the outcome of requests that meet are given in the interface
specification. Every rule below is bit-exact, and the reference model under ``model/`` follows it.

Units and data flow
-------------------

Data flows west to east through one module per unit.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - memory
   * - top
     - ``fde``
     - ports, reset synchronizers, scan ports
     -
   * - register port
     - ``fde_regs``
     - request/acknowledge port on ``pclk``, handshake into ``clk``, registers, counters, interrupt
     -
   * - scaler
     - ``fde_scaler``
     - AXI4-Stream input, level sequencing, bilinear scaling
     - 256x16
   * - gradient
     - ``fde_gradient``
     - separable 7x7 smoothing and derivative, magnitude, shift, round, saturate
     - 512x64
   * - feature buffer
     - ``fde_feature_buffer``
     - 16 feature row slots, column reads rotated to window row order
     - 2 x 512x64
   * - column store
     - ``fde_column_store``
     - the window's 14 columns, staging, column select
     -
   * - scoring array
     - ``fde_mac_array``
     - ``LANES`` signed multipliers and the adder tree
     -
   * - cascade controller
     - ``fde_cascade``
     - window and stage sequencing, speculative issue, the accumulate and compare loop
     -
   * - weight store
     - ``fde_weight_store``
     - weight SRAMs, read in every cycle that can issue a column, written from the register port
     - 2 x 64x64
   * - suppression
     - ``fde_nms``
     - 3x3 non-maximum suppression, raster-order tie break
     - 512x64
   * - box output
     - ``fde_box_out``
     - box records, output queue, AXI4-Stream output
     -

The wrappers ``fde_sram_256x16``, ``fde_sram_512x64``, ``fde_sram_64x64``, ``fde_clock_gate``, ``fde_sync`` and
``fde_reset_sync`` hold every macro, clock gate and synchronizer cell.

Frame and levels
----------------

A frame has a programmed width ``W`` (even, 14 to 320) and height ``H`` (14 to 240), and ``N`` levels (1 to 13). Level ``L``
is the source image scaled by a fixed step ``step[L]``, an unsigned Q4.12 number equal to 4096 x 1.25^L rounded half up.

.. list-table::
   :header-rows: 1

   * - level
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - ``step``
     - 4096
     - 5120
     - 6400
     - 8000
     - 10000
     - 12500
     - 15625
     - 19531
     - 24414
     - 30518
     - 38147
     - 47684
     - 59605

The scaled size of level ``L`` is

* ``w = floor((W - 1) x 4096 / step) + 1``
* ``h = floor((H - 1) x 4096 / step) + 1``

For a 320x240 frame this gives 320x240, 256x192, 205x153, 164x123, 131x98, 105x79, 84x63, 67x51, 54x41, 43x33, 35x26, 28x21
and 22x17, and 180,570 windows in all. The level index, the box coordinates and the suppression all use the level's own scaled
coordinates.

Scaler
------

The DMA sends every level as a complete stream of ``H`` lines of ``W / 2`` beats. Beat ``k`` of a line carries pixels ``2k``
(``pix_tdata[7:0]``) and ``2k + 1`` (``pix_tdata[15:8]``). For the source image ``P`` and output pixel (x, y) of level ``L``:

* ``sx = x x step``, ``ix = sx >> 12``, ``fx = (sx >> 4) & 255``, and the right neighbour is ``jx = min(ix + 1, W - 1)``;
* ``sy = y x step``, ``iy = sy >> 12``, ``fy = (sy >> 4) & 255``, and the lower neighbour is ``jy = min(iy + 1, H - 1)``;
* ``top = (P[iy][ix] x (256 - fx) + P[iy][jx] x fx + 128) >> 8``;
* ``bottom = (P[jy][ix] x (256 - fx) + P[jy][jx] x fx + 128) >> 8``;
* ``S[y][x] = (top x (256 - fy) + bottom x fy + 128) >> 8``.

Each product uses an 8-bit fraction, and each of the three divisions rounds half up. Note that ``fy = 0`` gives ``S = top``
exactly, so such an output row needs one source line only.

The line SRAM holds one source line, two pixels a word, at word ``k`` for beat ``k``. A source line is written into it only if a
later output row uses it as ``iy`` with ``fy`` not zero. It is read only while such an output row is formed from it and the line
that follows. An output row with ``fy = 0`` is formed from its own line alone. Only on a line that is both read and written does a
beat take two cycles, because the macro does one access a cycle. Such lines occur only on levels 1 to 3. On every other line the
scaler accepts one beat a cycle, and on a line that forms no output row it discards the beat at once.

The scaler passes at most one scaled pixel a cycle to the gradient. A beat that yields two output pixels (always on level 0,
and on some beats of levels 1 to 3) therefore takes two cycles.

Gradient
--------

The feature map ``F`` of a level has the level's scaled size. With the smoothing taps ``s = [1 6 15 20 15 6 1]`` and the
derivative taps ``d = [-1 -4 -5 0 5 4 1]``, indexed by offsets -3 to +3, and with coordinates of ``S`` clamped to the level
(``S[clamp(y + j)][clamp(x + i)]``, which repeats the edge pixel):

* ``Gx = sum over i, j of s[j] x d[i] x S[y + j][x + i]``
* ``Gy = sum over i, j of d[j] x s[i] x S[y + j][x + i]``
* ``m = |Gx| + |Gy|``, at most 652,800, so 20 bits wide;
* ``F[y][x] = min(255, m)`` for a shift of 0, and ``min(255, (m + 2^(shift - 1)) >> shift)`` for a shift of 1 to 15.

The shift is the programmed ``SHIFT`` register. The filter is computed as a vertical pass (a smoothed and a differentiated sum of
each column over seven lines) followed by a horizontal pass. Both passes are exact integer arithmetic, so the order does not
change the result.

The gradient line SRAM holds the six scaled lines before the current one. A 64-bit word holds four adjacent columns of two
lines. Words ``3g``, ``3g + 1`` and ``3g + 2`` hold columns ``4g`` to ``4g + 3`` of the line slots 0 and 1, 2 and 3, and 4 and 5,
where a line's slot is its row within the level modulo 6. Byte ``2c + b`` of a word holds column ``4g + c`` of the lower
(``b = 0``) or upper slot of the pair. For every group of four columns the gradient reads the three words and then writes the four
new pixels into the slot of the line that is six lines old, which was read in the same group. That is four accesses for four
pixels, so the gradient keeps up with one scaled pixel a cycle, plus four cycles at the end of each row. Output row ``y`` is produced while line ``y + 3`` arrives. The last
three rows of a level are produced from the stored lines after the level's stream ends, with the lower edge repeated.

Feature buffer
--------------

The feature buffer keeps 16 feature rows. Row ``r`` of level ``L`` is frame row ``R = r`` plus the heights ``h`` of all earlier
levels of the frame, and it is kept in slot ``R mod 16``. The writer and the column reads both use the frame row, so slot ownership
carries across a level boundary. Feature A holds slots 0 to 7 and feature B slots 8 to 15, byte ``slot mod 8`` of word ``x``
for column ``x``. A feature is written with a byte mask. A read takes word ``x`` of both SRAMs at once, and the 16 bytes are rotated
so that lane ``l`` (0 to 13) of the column holds row ``y + l`` of the window's top row ``y``.

A row may be written only when its slot is no longer needed. The writer holds row ``R`` until every window that uses frame row
``R - 16`` has been decided and no read-ahead still needs it. Reads have priority over writes.

Windows and the cascade
-----------------------

A window is the 14x14 square of features whose top-left corner is (x, y), for ``0 <= x <= w - 14`` and ``0 <= y <= h - 14``.
A level under 14 in either direction has no windows. Windows are taken in raster order (y, then x) and finish strictly in that
order.

The cascade has ``stages`` stages (1 to 4). Stage ``s`` has 196 signed 8-bit weights ``Wt[s][c][l]`` (column ``c``, lane ``l``)
and a signed 24-bit threshold ``T[s]``. The window's running score ``acc`` is 0 when the window starts. For each stage in turn,
and for each column ``c`` from 0 to 13:

* the column sum is ``sum over l of F[y + l][x + c] x Wt[s][c][l]``, an unsigned 8-bit feature times a signed 8-bit weight;
* ``acc = sat(acc + column sum)``, where ``sat`` clamps to -2^23 and 2^23 - 1.

After column 13 the window passes the stage if ``acc >= T[s]``. A window that fails is rejected and scoring stops. A window that
passes its last stage survives, and its score is ``acc``. The running score carries across the stages of a window and is cleared
when the window is rejected or survives. A single stage reaches at most 196 x 255 x 128, which is below 2^23, so saturation is
reached only over several stages.

With ``LANES = 7`` each column is taken in two halves, lanes 0 to 6 and then 7 to 13, and ``acc`` is saturated after each half.
The default and the planned build is ``LANES = 14``, with one column a cycle. Seven lanes would save about 2,000 cells (34,149
against 36,158 logic cells after synthesis, run synth-lanes) but cannot reach 14 cycles a stage on the 64x48 level or 30 frames a
second on a QVGA pyramid, and these throughput targets rule, while the cell count is an estimate. The planned size is therefore
about 36,000 logic cells after synthesis, not counting the buffers that the floorplan step removes.

Scoring pipeline
~~~~~~~~~~~~~~~~

The controller issues one column a cycle. A column issued in cycle t is scored as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - t
     - weight address driven onto both weight SRAMs, column index registered
   * - t+1
     - weight words into capture registers, column selected from the store into a register
   * - t+2
     - 14 products
   * - t+3
     - adder tree to one column sum
   * - t+4
     - add to the running score, saturate, compare with the threshold on the stage's last column

The add, saturation and compare form the only single-cycle loop. Its decision steers the column index and weight address of the
next cycle.

The controller speculates that every window is rejected. After a stage's last column it issues stage 0 of the next window at
once, with the column store still holding the current window, so the next window's columns are selected one place further on. A
reject therefore costs no cycle. The decision in t+4 already steers the unit issued in that cycle, so a pass of a stage that is not
the last kills the three columns issued in t+1 to t+3 and issues the next stage of the same window at once, which costs three
cycles. A pass of the last stage costs nothing. At a row end the next row's first columns have
been read ahead into staging, so a row end costs no cycle when staging is full. In the worst case a stage evaluation takes 14
cycles and a pass or row end adds at most six, which is the limit that the specification sets.

Column store
~~~~~~~~~~~~

The column store holds the window's 14 columns of 112 bits. Each new column is read from the feature buffer into staging, and
moves into the store only when the decision of the window that it would displace is final. When a window is rejected or survives,
the store shifts by one column and takes the staged column. At a row end it takes the 14 read-ahead columns of the next row at
once. The 14-way select of 112-bit columns is registered.

Stalls
~~~~~~

The scorer stalls only at a window boundary, never inside the loop. It does not issue a new window while:

* the decision queue toward suppression lacks room for every window in flight and the new one;
* suppression is still flushing the previous level;
* the feature buffer has not yet written the rows that the window needs, or staging does not hold its columns.

Suppression takes a decision from its queue only when the box queue has room for two records. A decision releases at most one
box, because the two candidates that a row end resolves are neighbours and one always suppresses the other, so the second place is
margin.
So a full box queue stops suppression, suppression stops the scorer, the scorer stops the feature buffer, and the stall reaches
``pix_tready``. No box and no pixel is ever dropped.

Suppression
-----------

Only survivors take part. A survivor at (x, y) is kept if, for every other survivor (x', y') with ``|x' - x| <= 1`` and
``|y' - y| <= 1`` in the same level, its score is greater, or equal with (x, y) earlier in raster order (``y < y'``, or
``y = y'`` and ``x < x'``). Rejected windows never suppress.

The scores SRAM holds the decisions of the last two window rows, word ``x`` for window column ``x``: bits 24:0 the newer row and
bits 49:25 the older row, each a valid bit (bit 24) over a 24-bit score. Candidate (x - 1, y - 1) is resolved when window (x, y)
is decided, and the last candidate of row ``y - 1`` with it when (x, y) ends the row. After the level's last window the last window
row is resolved by a flush that reads the SRAM once more. Boxes therefore leave in raster order within a level, and levels in
order.

Box records
-----------

A kept window leaves as one 64-bit record on the box stream.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - level (0 to 12)
   * - 59:57
     - zero
   * - 56:48
     - x, the window's left column
   * - 47:41
     - zero
   * - 40:32
     - y, the window's top row
   * - 31:24
     - zero
   * - 23:0
     - score, two's complement

The output queue holds eight records.

Frame sequence
--------------

Writing ``CTRL`` with ``start`` set while the engine is idle checks the configuration. If the width is even and 14 to 320, the
height 14 to 240, the level count 1 to 13 and the stage count 1 to 4, the engine sets ``busy``, clears ``frame_done``, the box count
and the four scoring counters, and starts with level 0. Otherwise it sets ``config_error`` and stays idle.

Each level consumes exactly ``H x W / 2`` beats. The engine counts beats and lines itself. ``pix_tuser`` is expected on the first
beat of each level and ``pix_tlast`` on the last beat of each line. Any other value of either flag sets ``stream_error`` and is
otherwise ignored, so a short or long line shifts the data that follows but the frame still ends. A level with no windows ends when
its stream ends, while the gradient may still be forming its last three rows.

When the last level's stream is consumed, its last window decided, suppression flushed and the last box accepted, ``busy`` falls and
``frame_done`` is set. ``pix_tready`` is low whenever the engine is idle.

A start clears the gradient's pipeline, output queue and credit as an abort does, and the feature buffer's write position and
queue. Every other unit is idle once ``busy`` falls, so no state of a frame reaches the next one, and you can start the next frame
in any cycle after ``busy`` falls.

An upset that leaves the cascade controller's state register at its unused code 7 ends the frame. The controller returns to idle
in the next cycle and reports a fault. The register block then sets the sticky ``fault`` flag, raises the interrupt where it is
enabled, clears ``busy`` without setting ``frame_done``, and aborts every unit of the datapath for one cycle, so that the next
start runs a clean frame. A record already on offer stays until it is taken, and the rest of the frame's records are dropped.
The state register keeps its three-bit encoding through synthesis, so the unused code and its recovery exist in the netlist. A
return to idle alone would leave the frame unfinished and the port waiting, so the fault is written as a contract of its own with
its flag, its clear and the restart by software, as "Illegal enum state transitions: recovery checks under static cast, force and
X", section 6, asks of a design that reports an error rather than recovering silently.

From release 1.1 the scaler's and the gradient's phase registers give the same contract. Synthesis of release 1.0 had recoded
both as one bit a phase, the scaler's idle phase as no bit set, and their return from an unused code covered only the RTL's own
codes, which the netlist does not have. In 1.1 both registers are written in that netlist encoding, with the bit order of 1.0, so
that the layout's flip-flops keep their meaning. Each unit flags a code with more than one bit set (the gradient also one with no
bit set), sends the register back to idle in the next cycle and opens its clock gate for it, so that a fault between frames
clears too.

Release 1.1 also flags the counts whose unused values can stop the engine. The scaler's and the gradient's queue count and
credit return to 0 when either passes the queue depth, at any time, and the unit holds its output valid low meanwhile, so that
no stale entry is taken. The scaler's line, beat and level positions are checked while they count, the cascade controller's
outstanding windows and finished levels from the start until the frame is scored, and its column offset and the column
store's read-ahead count while a level runs. A
weight access that the register block waits for but that no stage of the weight store holds also counts as a fault. The flag
then clears, and the held access is performed again. The top level ORs the unit faults into the register block's fault input,
and the register block sets ``frame_done`` only at a frame end without a fault in the same cycle.

A unit's fault reaches the datapath one cycle later, as the abort, while the cascade controller's own fault stops it in the same
cycle. A window whose last unit is already in the scorer can therefore be decided in the abort cycle itself. From the third cut
of release 1.1 the controller drops that decision instead of sending it to suppression, which the abort empties in the same
cycle, so that no record of the ended frame follows the abort (DR-28).

Scoring counters
~~~~~~~~~~~~~~~~

Four counters, cleared at start and readable at any time, measure the scorer over a frame.

.. list-table::
   :header-rows: 1

   * - counter
     - counts
   * - ``SCORE_CYCLES``
     - ``clk`` cycles of each level from the issue of its first window's first column to the decision of its last window,
       both included, summed over levels
   * - ``STAGE_EVALS``
     - stage evaluations, each a pass or a fail
   * - ``STAGE_PASSES``
     - stage evaluations that passed, last stages included
   * - ``ROW_ENDS``
     - moves from the last window of a row to the first window of the next row in the same level

When nothing stalls the scorer, the counter follows the cost model exactly: 14 cycles for each stage evaluation, 3 for each pass
of a stage that is not the last, nothing for a reject, a last-stage pass or a row end, and 4 more for each level with windows,
because its last decision comes four cycles after its last issue. Over a frame, ``SCORE_CYCLES - 14 x STAGE_EVALS - 6 x
(STAGE_PASSES + ROW_ENDS)`` must not be above 4 for each level with windows when the front end keeps up.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reset
     - domain
   * - ``clk``
     - 8.474 ns
     - ``rst_n``
     - everything but the register port's ``pclk`` side
   * - ``pclk``
     - 20 ns
     - ``prst_n``
     - register port handshake, ``reg_ack``, ``reg_rdata``, ``irq``

Either clock may run slower than rated, as long as the ``clk`` period is at most the ``pclk`` period.

Each reset port is active low. ``fde_reset_sync`` passes it through two flip-flops of its own domain, for assertion and release
alike, and the result drives the reset pins of that domain. Every register of a domain is therefore cleared in the same cycle, two
edges after the port falls, and none changes between clock edges. This keeps the read data, the acknowledge and the SRAM inputs
consistent when a reset meets a transfer. The registers behind the stream ports are the exception from release 2.1: the box
output's offer flag and record and the scaler's ``pix_tready`` register clear through their D inputs on the third edge, and the
synchronizer's second stage itself holds ``box_tvalid``, ``box_tdata`` and ``pix_tready`` low from the second, so that the
stream ports follow the reset through an ordinary timed path rather than the reset tree. ``make reset-assertion``
times the assertion through every clear pin to the ports, the SRAM controls and the registers of the other domain on the final
layout. In ``shift`` mode (``test_mode`` high) the internal reset is taken straight from the port,
so that shifting cannot reset the chains.

``rst_n`` must stay low for at least four ``clk`` cycles and ``prst_n`` for at least four ``pclk`` cycles, with the clock running.
The effect of each reset is as follows.

* ``rst_n`` alone aborts the frame. Every ``clk`` register returns to its reset value (configuration, thresholds, status and
  counters are cleared). ``pix_tready`` and ``box_tvalid`` are low from the second edge on and until two edges after release, and
  a record on offer is withdrawn. The weight SRAMs are not cleared. A register access in progress is held on the ``pclk`` side and
  completed after the reset ends. A write takes effect once, after the reset, or, when the core had already answered it as the
  reset acted, before it, and the reset then clears it unless it is a weight. A read returns the value after the reset, or in
  that case the value before it.
* ``prst_n`` alone leaves the frame running. ``reg_ack`` and ``irq`` are low while the reset acts, from the second ``pclk`` edge
  after ``prst_n`` falls. An access in progress is then abandoned: it is never acknowledged, and a write may or may not have
  taken effect. An acknowledge on the first edge completes the access. ``irq`` follows the status again after the reset.
* Both together return the engine to idle with every register at its reset value.

The first access after a reset ends may start in the first ``pclk`` cycle after ``prst_n`` rises. It is acknowledged once the
``clk`` side is out of reset.

Register port handshake
~~~~~~~~~~~~~~~~~~~~~~~

The ``pclk`` side captures an access when ``reg_req`` is high and it is idle, holds the write enable, address and data in
registers without reset, and raises a request level. The ``clk`` side sees the level through a two-stage synchronizer, performs the
access once, loads the read data register and raises an acknowledge level in the same cycle. The ``pclk`` side sees that level
through a two-stage synchronizer, takes the read data, raises ``reg_ack`` for one cycle and drops the request level. The ``clk`` side
drops its level when it sees the request fall. The ``pclk`` side takes no new access until both ``reg_req`` and the synchronized
acknowledge are low. A ``clk`` reset clears the acknowledge level, so a pending request is seen and performed again after the reset.
The interrupt is a level from the ``clk`` side through a two-stage synchronizer and one more ``pclk`` register.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - scheme
   * - request level
     - ``pclk`` to ``clk``
     - two-stage synchronizer
   * - held write enable, address and write data
     - ``pclk`` to ``clk``
     - qualified by the synchronized request
   * - acknowledge level
     - ``clk`` to ``pclk``
     - two-stage synchronizer
   * - read data
     - ``clk`` to ``pclk``
     - qualified by the synchronized acknowledge
   * - interrupt level
     - ``clk`` to ``pclk``
     - two-stage synchronizer
   * - ``rst_n``, ``prst_n``
     - port to own domain
     - reset synchronizer

Each is bounded in the SDC by ``set_max_delay -ignore_clock_latency`` of 8.0 ns with ``set_false_path -hold``. The request level
carries the reset state of the ``pclk`` side, and the acknowledge level that of the ``clk`` side, so no separate reset status
crosses.

Scan and clock gating
---------------------

In ``func`` mode ``test_mode`` and ``scan_en`` are low. In ``shift`` mode ``test_mode`` is high, ``scan_en`` is timed as an input,
and both clocks run at 20 ns. Every flip-flop but the spare ones (section "Spare cells") is a scan flip-flop, on 16 chains from ``scan_in[15:0]`` on the west
edge to ``scan_out[15:0]`` on the east edge, of at most 600 flip-flops each. Chains 0 to 14 hold the ``clk`` flip-flops, about 520 each, and
chain 15 holds the ``pclk`` side of the register port. No chain mixes ``clk`` and ``pclk`` or ends on a synchronizer's first stage.
The scan ports stand in the RTL with ``scan_out`` tied low, and the flow stitches the chains.

The block has about 7,900 flip-flops, more than the eight chains of the first plan could hold. On the first routed layout (run
eco-2) the floorplan check found seven ``clk`` chains of about 1,107 flip-flops against the limit of 600, because the column store
(3,435 flip-flops with its read-ahead) and the gradient's line staging (about 1,400) exceed their estimates. The limit of 600
stands, so the chain count was raised to 16 rather than the register count cut.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``fde_clock_gate``, with the test enable on ``scan_en``. In release 1.1 sixteen gates
covered the column store, the weight capture registers, the feature staging, the configuration registers and the front end while
idle. From release 2.0 every register group of eight or more flip-flops that holds its value in most cycles sits behind a gate of
its own, whose enable is the group's own load condition (section "Power"). The gates of registers that have a reset also open while
their domain's reset is asserted, and for every clear that acts on the group (frame start, abort, fault), so that the reset clears
them on the clock edges of the reset, whatever state the gate was in. Inside a gated group the register loads on every edge that
the gate passes, so synthesis keeps no hold multiplexer. No gate enable carries the cascade's accumulate and compare decision.

Spare cells
~~~~~~~~~~~

Release 2.0 is a new base and carries spare cells for metal-only changes: groups of 15 cells (two ``sg13g2_inv_2``, a
``sg13g2_buf_4``, two each of ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_a21oi_1`` and ``sg13g2_o21ai_1``, one
``sg13g2_mux2_2``, ``sg13g2_xor2_1`` and ``sg13g2_nand3_1``, and one ``sg13g2_sdfrbpq_1``) with one ``sg13g2_tielo`` each, about 1% of
the logic cells. Each unit gets groups in proportion to its cells, spread over its area from west to east, and the cells of the top
(the scoring array among them) count as a unit. The flow places them after global placement at the median cell of each slice and
legalizes them with the rest. Their inputs are tied low and their outputs left open, and every gate is kept by ``dont_touch``. The
spare flip-flop's clock pin joins the ``clk`` tree, so it is not ``dont_touch``, and its reset is tied low, so it never leaves reset
and joins no scan chain. doc/integration.rst lists the groups by unit and place.

Power
-----

Release 2.0 must take at most 47.0 mW in sign-off's power check (typical corner, ``func``, the whole ``workload`` run of the
testbench), 20% below release 1.1's 58.71 mW. The function, the ports and the abstract stay those of 1.1. In 1.1 the clock tree
took 23.37 mW and the flip-flops 20.07 mW (run record "Power of release 1.1"). A flip-flop that is clocked and holds its value costs
about 42 fJ a cycle in that check, so the power follows the clocked flip-flops and the leaf buffers that drive them. The two front
end gates were open in 79% and 85% of the cycles, while most of their register groups load in 0% to 8% of the cycles, and 1,928
flip-flops had no gate at all.

Each change below gives its expected gain, taken from that record's figures for the group (its flip-flops and its leaf cells) and
the share of cycles in which the new gates open on the workload, measured on the RTL.

.. list-table::
   :header-rows: 1

   * - change
     - 1.1 figure (mW)
     - clocked share, 1.1 to 2.0
     - expected gain (mW)
   * - gradient: 43 gates by load condition (datapath stages on their valid bits, the six held and next words on their reads,
       the queue entries on their writes)
     - 9.66
     - 79% to about 7% (flop weighted)
     - 7.5
   * - scaler: 14 gates (control, divider and sizes, positions, input entries, line memory port and queue, output queue)
     - 6.75
     - 85% to 24%
     - 4.3
   * - suppression, box output and the counters and read data of the register block: 25 gates
     - 6.5 of 8.5
     - 100% to 0% to 8% (the cycle counter 82%)
     - 6.0
   * - scoring datapath: products and column sum, weight access and result, feature buffer and column store registers; weight
       SRAMs selected only in cycles that can issue a column
     - 3.2 and 8.01 (SRAM)
     - 100% to 0.5% to 82%; SRAM enable 85.7% to 82.2%
     - 1.5
   * - clock tree: ``sg13g2_buf_8`` leaves in place of ``sg13g2_buf_16``, no balancing loads
     - 1.2 (loads) and the leaves' internal power
     - leaf energy about halved
     - 3.0, not kept

The gains overlap a little, since a leaf buffer shared by two groups stays on while either is open, and the new gates and their
leaves take some back. Their sum without the tree, about 19 mW, leaves a margin of about 7 mW to the goal, which covers the
overlap. The smaller leaves were tried on 1.1's RTL (variant p2): the estimate after the tree fell from 58.3 mW (release 1.0's layout at the same stage) to 51.5 mW, but the
routed tree had 0.85 ns of skew against the limit of 0.6, because the ungated branch then arrived up to 0.5 ns after the column
store's. The gates leave most leaves of 2.0 idle, so the tree keeps the builder's ``sg13g2_buf_16`` and its balancing loads.

The function bound first asked for 2.0's netlist to equal 1.1's RTL register by register. Several gated registers of 2.0 hold
their last value in cycles in which 1.1 loads a value that nothing reads (the gradient's token and arithmetic stages between
rows, the products and captured weights between columns, suppression's read word), so that proof cannot hold, while the ports
stay equal (DR-32). The bound was restated before the deciding run. ``make same-function`` runs that proof, and its list of
differing registers is kept in the release record.

These were considered and left out. The reads of the columns that a stage pass kills (0.37 mW) would need the loop's decision on
the SRAM enable. The trunk from the port to the gates (5.2 mW) only a tree of another shape could reduce, within the clock tree's
bounds below. Gating the scaler's arithmetic stages on their valid bits would save about 1.5 mW more, but those
registers would no longer follow 1.1 register by register (they keep their last value between pixels), which the proof against
1.1 needs. The column store's gated branches stay spread over the core, because their gates open in only 1% and 4% of the cycles
and together take 1.3 mW.

The flow estimates the power at placement and after the clock tree on the workload's activity (``make power-estimate``) and
starts detailed routing only when that estimate is below the goal with timing nearly met.

Bounds of release 2.0, set before its deciding run, which release 2.1 keeps:

.. list-table::
   :header-rows: 1

   * - item
     - bound
   * - power on the workload (sign-off's ``power_mw``)
     - at most 47.0 mW
   * - locked limits, frame rate, scoring cycles
     - as for 1.1 (limits file), 30 frames a second or more on the full pyramid
   * - outline, ports, pin shapes, layers and order
     - equal to 1.1's final database (sign-off's ``frozen``)
   * - function
     - equal to 1.1 at every port in every cycle on every bench run and seven more seeds (``make lockstep``), and in the
       units' own lockstep runs (``make unit-lockstep``), where the scaler is also proved equal to 1.1 register by register.
       In 2.1 a start at once after a frame whose last level has no windows differs from 1.1, which gives wrong records
       there (see "Frame sequence"), and the restart bench holds that case to the same frame after reset
   * - clock tree
     - insertion at most 2.7 ns and skew within 0.6 ns at every pin, corner and mode; mean ``clk`` insertion 2.2 ns within
       0.25 ns at the slow corner
   * - spare cells
     - 0.8% to 1.5% of the logic cells, at least one group in every unit of 200 cells or more

Memories
--------

Every SRAM is a single-port IHP macro behind a wrapper. ``A_DLY`` is tied high and the BIST inputs low. Mask bits that a macro
never uses are tied. Read data leaves the macro 5.0 to 6.5 ns after the clock edge at the slow corner, so each read port is
captured by a register row at the macro's pin edge with no logic in between.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - organization
   * - ``u_scaler/u_line``
     - 256x16
     - one source line, two pixels a word, 160 words
   * - ``u_gradient/u_lines``
     - 512x64
     - six scaled lines, four columns of two lines a word, 240 words
   * - ``u_feature/u_feature_a``, ``u_feature_b``
     - 512x64
     - 16 feature row slots of up to 320 features, word = column, byte = slot
   * - ``u_weights/u_weights_a``, ``u_weights_b``
     - 64x64
     - word = stage x 14 + column, lanes 0 to 7 in A, lanes 8 to 13 in B, 56 words
   * - ``u_nms/u_scores``
     - 512x64
     - decisions of the last two window rows, word = window column

Floorplan
---------

The seven SRAMs are strips of 784.48 um (236.8 um for the scaler line) with their pins along one long edge on Metal2. They sit in
three rows with their pins toward a logic band, and only Metal5 crosses them.

.. list-table::
   :header-rows: 1

   * - row
     - macros, west to east
     - orientation
     - pins face
   * - north edge
     - scaler line, gradient lines, feature A
     - R0
     - north band
   * - middle
     - weights A, feature B (under feature A)
     - R0, MX
     - south band, north band
   * - south edge
     - weights B (under weights A), scores (under feature B)
     - MX, MX
     - south band

The north band holds the scaler and gradient in the west and the feature buffer logic between feature A and feature B in the east.
The south band holds the column store, the scoring array and the cascade controller between the two weight SRAMs, and suppression and
box output above the scores SRAM. Weights A and B sit about 80 um west of the gradient lines, which leaves a channel of about 120 um
between weights A and feature B for the 112-bit column bus, its control and the clock. The register port sits in the south-west
corner. Channels between macros are at least 40 um.

The die is a 3:2 rectangle sized so that cells and macros fill 53% of the core at the start, with a 20 um margin for the ring. The
macros take 0.73 mm2 (four 150,100 um2, two 50,489 um2 and one 28,127 um2). The die follows from the first synthesis's area, with
scan flops in, and is recorded with the flow runs.

The clock enters at the middle of the west edge, and the flow's tree builder balances one tree for all of ``clk``. Its root
buffer stands near the middle of the core, between the two macro rows. The SRAM clock pins hang on a macro tree of their own
behind a delay buffer near the port, balanced against the registers, so no SRAM gets useful skew. Every clock gate heads a branch
of its own. In release 2.0 the 108 gates leave 448 flip-flops ungated, the largest branches are the column store's read-ahead and
store branches (1,568 flip-flops each), and most of the others hold 8 to 200. The gates' clock pins hang on the macro tree with the
SRAMs, and the builder balances the branches with delay buffers at their entries. Leaves drive at
most 8 loads, because the kit's fanout limit of 8 binds the clock too, and repeaters stand 250 um apart. After routing, a chain of
``sg13g2_buf_16`` beside the port raises the mean insertion delay to the target below, which shifts every sink alike. Insertion
delay must stay at or below 2.7 ns at every flip-flop and SRAM clock pin and skew within 0.6 ns, at every corner and in both modes.

The first plan had a trunk of placed buffers along the middle row with the branches below it. It missed the 2.7 ns cap (2.64 to
2.97 ns at the slow corner at best, run cts-4), because each of the column store's two gated branches holds 1,568 flip-flops spread over
most of the core, and the builder's own tree (run cts-3, 2.06 to 2.47 ns, skew 0.41 ns) replaced it.

Port budgets count from the mean clock arrival at the port registers, which holds only if the DMA and the ISP close their trees to
the same mean. The target for all three blocks is a mean insertion delay of 2.2 ns at the slow corner, within 0.25 ns, and the
integration notes give the measured mean at each corner. A neighbour inside that window, with the same skew limit, may clock the
register facing a port anywhere from 1.35 to 2.7 ns at the slow corner and from 0.59 to 1.23 ns at the fast corner, as the
integration notes derive. The flow therefore times the pixel and box ports with extra setup of 0.55 ns on the inputs and 0.85 ns
on the outputs, and extra hold of 0.4 ns and 0.3 ns, on top of their budgets, and an own check times those ports on the final
layout against a neighbour clocked at both ends of each window.

The grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps that carry the supply pins. Each SRAM has its own
Metal5 straps over its ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pin bands. TopMetal2 is left to the SoC, and signals use Metal1 to
Metal5.

Budgets
-------

Throughput at 14 lanes for one QVGA frame of 180,570 windows over 13 levels, when 10% pass the first stage and all of those pass
every stage:

.. list-table::
   :header-rows: 1

   * - item
     - cycles
   * - first stage of every window, 180,570 x 14
     - 2,528,000
   * - later stages of survivors, 18,057 x 3 x 14
     - 758,000
   * - passes that are not the last stage, 18,057 x 3 x 3
     - 163,000
   * - row ends, 955 (no cost with staging full)
     - 0
   * - level starts and the small levels, where the stream outlasts the scoring
     - 250,000
   * - total
     - 3,699,000

That is 31.9 frames a second at 118 MHz against the 30 required. The pass cost uses this design's three cycles, not the limit of
six.

Timing at the slow corner, with 5% OCV and 0.25 ns uncertainty: a 512x64 read leaves about 1.1 ns to its capture register and a
weight read about 2.4 ns. About 500 register-driven SRAM inputs need about 0.7 ns of hold delay each, and that delay sits on the
register-fed inputs of the weight address select, never on the loop's own path. The loop has a 24-bit add, saturation, compare and
a fanout of about 30 in one cycle.
