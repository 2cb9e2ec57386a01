Scoring loop slack on sign-off's parasitics
===========================================

The add, saturation and compare of the running score form the only single-cycle loop of the scorer, and its decision
steers the column index (``u_cascade.column_index``) and the weight address (``A_ADDR`` of both weight SRAMs) of the
next cycle. ``make loop-slack`` reports the worst path from the column sums and the running score to each of those ends
at the slow corner in ``func`` mode. It used to read the flow's own SPEF, which leaves out sign-off's extraction rules and
its capacitance scaling. It now reads sign-off's slow-corner SPEF of the same layout (``LOOP_SPEF``, by default
``build/signoff-full/parasitics/slow_1p08V_125C.spef``).

``make signoff`` runs it after sign-off, on the same layout and SPEF. The figures of the final layout come first below,
then the trial on run eco-2 that proved the method.

Final layout (signoff-3)
------------------------

The ``loop-slack`` step of ``make signoff`` in run signoff-3 read ``build/signoff-full/parasitics/slow_1p08V_125C.spef`` of
that run (26 s)::

    fde loop: worst slack to the column index 0.814 ns (slow corner, func mode), u_cascade.acc[0]$_DFFE_PN0P_/Q to u_cascade.column_index[3]$_DFF_PN0_/D
    fde loop: worst slack to the weight address 2.085 ns (slow corner, func mode), u_cascade.acc[0]$_DFFE_PN0P_/Q to u_weights.u_weights_b/u_macro/A_ADDR[3]

The path to the column index now starts at the running score rather than at a column sum. Its largest stages, from
``6_loop_slack.rpt``::

     4    0.022    0.163    0.412    2.812 ^ u_cascade.acc[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     3    0.018    0.319    0.324    5.039 ^ _21419_/Y (sg13g2_o21ai_1)
     3    0.077    0.210    0.333    7.101 v place17247/X (sg13g2_buf_2)
     3    0.132    0.854    0.709    8.426 ^ _26625_/Y (sg13g2_nor2_2)
     3    0.016    0.265    0.366    8.792 v _26626_/Y (sg13g2_nor2_1)
                                     0.814   slack (MET)

``_26625_``, an ``sg13g2_nor2_2`` that drives 132 fF with 0.85 ns of slew, is the weakest stage, as a single-drive gate
over a long wire was on eco-2. Neither path holds a hold buffer, since the loop's nets into the weight addresses are held
from the tree stage on.

.. list-table::
   :header-rows: 1

   * - end, slow corner, sign-off's SPEF
     - eco-2 (ns)
     - signoff-3 (ns)
   * - column index
     - 1.601
     - 0.814
   * - weight address
     - 2.196
     - 2.085

Trial on eco-2
--------------

The trial ran on run eco-2 (``build/flow/results/ihp-sg13g2/fde/base/6_final.odb`` of that time) with the parasitics of
the sign-off run signoff-2.

Method
~~~~~~

``flow/loop_slack.tcl`` loads the layout and the flow's libraries as before. Sign-off's extraction drops the escape
from the slash in the names that the tree builder makes under a kept module and writes ``|`` as the divider, so the
script renames those instances and nets in memory and reads the SPEF onto the slow corner with the timer's divider set
to the file's. It reads the SPEF again after the constraints, as sign-off does, because the mean arrival in the
constraints leaves reduced net models that a later load does not reach. It stops when the SPEF is missing or older than
the layout, when a loaded net has no parasitics, and when no path reaches either end.

Result
~~~~~~

``make loop-slack NUM_CORES=4`` took 30 s::

    fde loop: worst slack to the column index 1.601 ns (slow corner, func mode), u_mac.column_sum[1]$_DFF_P_/Q to u_cascade.column_index[2]$_DFF_PN0_/D
    fde loop: worst slack to the weight address 2.196 ns (slow corner, func mode), u_mac.column_sum[1]$_DFF_P_/Q to u_weights.u_weights_b/u_macro/A_ADDR[2]

Both figures equal the slack that sign-off reports at the same endpoints (1.600587 and 2.196061 ns in its slow-corner
table), which confirms that the names and the parasitics are read as sign-off reads them.

.. list-table::
   :header-rows: 1

   * - end, slow corner
     - flow's SPEF (ns)
     - sign-off's SPEF (ns)
   * - column index
     - 1.761
     - 1.601
   * - weight address
     - 2.367
     - 2.196

The path to the column index, from ``6_loop_slack.rpt``::

     3    0.025    0.175    0.428    2.589 ^ u_mac.column_sum[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     1    0.006    0.065    0.106    2.695 v _22065_/Y (sg13g2_inv_1)
     ...
     4    0.128    0.636    0.500    7.640 v _22392_/Y (sg13g2_nand2_2)
     3    0.021    0.187    0.249    7.889 ^ _22394_/Y (sg13g2_nand2_2)
     ...
     1    0.004    0.074    0.072    8.390 v _22424_/Y (sg13g2_nor2_1)
                   0.074    0.000    8.391 v u_cascade.column_index[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                   0.039    0.002   10.452 ^ u_cascade.column_index[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                           -0.250   10.202   clock uncertainty
                            0.143   10.345   clock reconvergence pessimism
                           -0.354    9.991   library setup time
                                     1.601   slack (MET)

The path to the weight address shares the adder and compare, then fans out through placement buffers to the address
select::

     4    0.145    0.068    0.173    6.557 v place16992/X (sg13g2_buf_16)
     ...
     7    0.033    0.215    0.341    7.856 ^ place16984/X (sg13g2_buf_1)
     4    0.127    0.215    0.306    8.393 ^ place16971/X (sg13g2_buf_4)
                   0.296    0.032    8.425 ^ u_weights.u_weights_b/u_macro/A_ADDR[2] (RM_IHPSG13_1P_64x64_c2_bm_bist)
                   0.036    0.001   10.379 ^ u_weights.u_weights_b/u_macro/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
                                     2.196   slack (MET)

The largest single stage on the first path is ``_22392_``, an ``sg13g2_nand2_2`` that drives 128 fF with 0.64 ns of
slew (0.58 ns of slew and 0.46 ns of delay with the flow's SPEF), and it accounts for a quarter of the loss against the flow's
figure.

Failing inputs
~~~~~~~~~~~~~~

Both bad inputs stopped the target with a non-zero exit::

    $ make loop-slack NUM_CORES=4 LOOP_SPEF=build/ports/none.spef
    Error: loop_slack.tcl, 15 fde loop: no parasitics /work/main/build/ports/none.spef; run signoff on this layout first

    $ make loop-slack NUM_CORES=4 LOOP_SPEF=build/ports/route-3_slow.spef
    fde loop: no parasitics on the net of fde_antenna_845/A
    Error: loop_slack.tcl, 76 fde loop: 29 loaded nets have no parasitics

The second is route-3's SPEF, copied so that it is newer than the layout, which lacks the nets that the ECO made or
rerouted. The stop on a missing path was not exercised, because no input at hand removes the loop's ends.

Not checked
~~~~~~~~~~~

Only the slow corner is read with sign-off's parasitics. The fast corner of the session has none, and no figure is
taken from it. The flow's SRAM views are used, while sign-off reads its own copies of the 512x64 and 64x64 views,
which agree here to the picosecond at both ends.
