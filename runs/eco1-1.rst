ECO 1 trials on the release 1.0 layout
======================================

These runs built the ECO 1 stage (doc/eco1.rst) on the routed layout of release 1.0 and decided its final form. Each started
from ``6_final.odb`` of the 1.0 build, which is the layout of run release-1.0. Trials 2 and 3 ran the stage's script by hand in
a scratch flow variant, ``eco1try``, with the same inputs that ``make eco1`` gives it. The figures of trial 3 are the ones
that signoff/fde-eco1.toml and runs/signoff.csv record.

Trial 1: the first patch
------------------------

The first patch covered only the two phase registers and their clock gates. The plan found 16 changed roots and copied 92
cells, and the stage removed 16 gates. After the first routing round setup was at -0.867 ns, because a copied ``nor2_1`` at the
top level drove the fault across the die to the register block. The second round sized it up and setup came back to +0.090 ns.

A full sign-off run on that layout passed 31 checks, ``equiv``, ``rtl``, ``frozen``, ``drc`` and ``lvs`` among them, and failed
two::

    fail fanout/func/slow_1p08V_125C: 4 pins over; worst _27062_/X 10 (at most 8), u_regs/frame_start_pulse$_DFF_PN0_/Q 10 (at most 8)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fde-eco1: run once with --record, and commit it

The patch had hung new gates on 1.0 nets that already had 8 loads. The stage now puts a buffer in front of the new loads of
such a net, with as many of the net's nearest loads as the limit needs. ``repair_design`` was tried first and stopped with
``RSZ-3006`` once the 1.0 cells were held, so that it would not resize them.

The forced-state run (runs/unused-states-1.rst) and the review of the change (doc/design_review.rst, DR-23 to DR-27) then
showed three faults of the first patch: the cascade controller was not aborted, the scaler's idle code in mid-frame still hung
the engine, and a fault in a frame's last cycle also set ``frame_done``. The patch was extended for all three.

Trial 2: a wrong cut point
--------------------------

The extended patch changed 24 roots. The plan took 131 cells, and the first routing round ended at -4.158 ns::

     8    0.084    0.442    0.644    2.988 v u_regs/height[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     ...
     3    0.039    0.527    0.466    5.952 ^ u_scaler/_7395_/Y (sg13g2_a21oi_1)
     2    0.020    0.239    0.321    6.273 v u_scaler/eco1_10/Y (sg13g2_inv_1)
     ...
     1    0.174    2.208    1.968   12.141 ^ eco1_74/Y (sg13g2_nor2_1)
                   0.081    0.000   14.281 ^ u_regs/busy_state$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                    -4.158   slack (VIOLATED)

The scaler's new fault reads only its phase, ``busy`` and the frame start, yet the path ran from the height register through the
line compare. The plan had cut the fault's cone at ``u_scaler/_7395_``, a 1.0 gate with the same value on all 4,096 random
leaves, whose function differs only when a wide compare is true, which random values never hit. The plan now also requires a
cut point to read the same leaves as the patch's net, and counts a root whose cone reads other leaves as changed. The same
path also showed the copied gates at their synthesized sizes on nets of up to 1.3 mm, so the stage now gives each new gate on a
net of over 150 um its strongest size, or a buffer where the gate has no larger size. A second round of ``repair_timing`` had
stopped with ``RSZ-0074`` (no tree from the global routes for a net whose pins had moved), so later rounds size only the new
cells, with the 1.0 cells held.

Trial 3: the stage as committed
-------------------------------

With 28 changed roots the plan copied 131 cells. The stage added 4 fanout buffers and 6 drive buffers, sized 13 new gates up,
removed 48 gates of 1.0, and met timing in the first round::

    eco1: start: setup 0.091 ns, hold 0.048 ns
    eco1: 48 cells removed
    eco1: round 1: 141 cells placed, 223 nets routed again
    eco1: after round 1: setup 0.088 ns, hold 0.049 ns

A sign-off run with ``--record`` on the checks that give the main figures passed all 18 of them, ``equiv``, ``frozen``,
``electrical`` and ``goals`` among them, and wrote the rows of ``fde-eco1`` in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0
     - trial 1
     - trial 3
   * - setup slack, slow corner, func (ns)
     - +0.091
     - +0.090
     - +0.088
   * - hold slack, fast corner (ns)
     - +0.048
     - +0.049
     - +0.049
   * - shift setup slack, slow corner (ns)
     - +1.295
     -
     - +1.028
   * - cells added, removed, resized
     -
     - 92, 16, 0
     - 141, 48, 0
   * - nets routed again
     -
     - 297
     - 444
   * - fanout over 8
     - 0
     - 4 pins
     - 0
   * - power (mW)
     - 58.66
     - 58.67
     - 58.68

Setup in ``shift`` fell from +1.295 to +1.028 ns. Its worst path now runs from ``rst_n`` through ``eco1_fanout_134``, the
buffer that took three loads of the core reset net to keep its fanout at 8, into ``u_scaler/div_count[3]``. The reset is
bounded by its 8 ns maximum delay there, so the margin is still wide.

The loop's worst end, the column store's clock gate, lost 3 ps (+0.091 to +0.088 ns). The net of ``_21647_`` on that path
carries 2 fF more, the load of a new gate of the cascade's patch that reads it. Nothing was sized to win it back in this run.
