Stricter antenna check on eco-2
===============================

The kit's antenna deck treats a net that reaches any diffusion (a driver's drain or a diode) as protected at every
layer, and then applies the limits with a diode (Ant.e 20,000, Ant.f 500). A gate that an SRAM pin or a long wire
joins to its driver only on a higher metal therefore passes. ``make antenna-strict`` runs a copy of that deck
which judges every net against the limits without a diode (Ant.b 200 for metal, Ant.d 20 for vias) and counts a
layer only where the net, built up to that layer, holds no diffusion over 0.16 um2. The copy is made at run time in
``build/review/antenna``. The target then reads the cells and nets of the matching database and gives each violation
its pin, net, class and cumulative ratio. Ratios up to 1.1 times the limit (220 for metal) are listed and pass,
higher ones fail, and so does any item that can't be placed on a pin.

Run
---

``make antenna-strict`` on eco-2 (``6_final.gds`` and ``6_final.odb`` of the variant ``base``)::

    antenna strict: deck took 648 s
    antenna strict: 31 rules, 0 items in .../antenna.lyrdb
    antenna strict: PASS, 0 nets listed up to 110% of their limit

The whole target took 10 min 56 s and 2.5 GB. The deck runs in KLayout's deep mode on one core, whatever thread
count it is given. None of the 31 rules has an item, so no net of any class exceeds its limit.

The deck reports only violations, so the ratios that eco-2 does reach were read from a second run of the same copy
with the limits lowered to 40 (metal) and 4 (via). It gave 20,180 items on 1,400 nets and gates, all on the metal
rules and all placed on a pin, so every via ratio stays under 4.

.. list-table::
   :header-rows: 1

   * - class
     - nets over 40
     - over 150
     - worst ratio
     - worst net and pin
   * - SRAM inputs (gates inside a macro)
     - 136 gates
     - 0
     - 122.0
     - inside ``u_gradient/u_lines``
   * - nets across an SRAM edge
     - 8
     - 0
     - 88.2
     - ``u_weights.word_b[0]`` at ``u_weights.captured_b[0]`` D
   * - clock
     - 31
     - 0
     - 127.1
     - ``clknet_4_3__leaf_u_columns.staging_clk`` at ``u_columns.staging[84]`` CLK
   * - other signal
     - 1,225
     - 57
     - 196.6
     - ``net17556`` at ``u_columns.column[100]`` D (up to Metal4)

Gates inside a macro are classed by position only. The same deck on each SRAM alone finds 98 of the 136 gates,
the worst (122.0) among them at the same ratio, so that one belongs to the macro's own wiring. The worst gate that
only the top's wiring raises is 103.4, beside the pins of ``u_feature/u_feature_b``.

What it means for the flow
--------------------------

No diode or jumper is needed on eco-2. The nets at the SRAMs are already protected: ``flow/route.tcl``, run before
global routing, puts an ``sg13g2_antennanp`` beside every driven SRAM input and beside every gate that an SRAM
output drives (1,121 diodes in eco-2), and the router's own repair added 77 more. Nets across a macro edge reach
88 at most.

The margin is thin on ordinary signal nets instead. 18 nets lie between 180 and 196.6, on long Metal2 to Metal4
runs in the column store and behind the port buffers (``reg_wdata[12]``, ``reg_req``, ``output7949``), which the
router's check passes. If the final layout puts such a net above 220, it needs a diode beside the gate or a jump
to a higher metal near it. Running the router's antenna repair with a ratio margin leaves room for that.

Checks of the check
-------------------

The target failed on a missing GDS, on a top cell that the GDS doesn't hold (KLayout stopped), and on a GDS that
doesn't match the database (24 items not placed on a pin). The report reader failed on a truncated and on an
empty report. A test layout of two library cells with long Metal2 straps on their inputs failed at 376.7 and
624.3, and one at 211.7 was listed and passed.

Not checked
-----------

Gates inside the SRAMs are told apart from the macros' own nets only by the run on each macro alone, which the
target doesn't do. The final layout has not been checked yet.
