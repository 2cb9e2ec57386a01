Stricter antenna check on the final layout
==========================================

The ``antenna-strict`` step of ``make signoff`` in run signoff-3 ran the kit's stricter antenna deck, as antenna-1 describes
it, on the final ``6_final.gds``::

    antenna strict: deck took 486 s
    antenna strict: 54591 cells, 53248 nets from .../build/review/antenna/cells.dump
    antenna strict: 31 rules, 0 items in .../build/review/antenna/antenna.lyrdb
    antenna strict: PASS, 0 nets listed up to 110% of their limit

The whole step took 8 min 11 s. No rule of the deck has an item, so no net of any class reaches its limit (200 for metal, 20 for
vias), and none needs a diode or a jumper beyond what the flow places.

Ratios by net class
-------------------

The deck reports only violations. As for eco-2, the ratios that the layout reaches were read from a second run of the same copy
of the deck on the same GDS with the limits lowered to 40 (metal) and 4 (via), made by hand in ``build/review/antenna-probe``
(``-rd drc_json_default`` with a copy of the kit's rule values in which only those two limits changed), and judged by
``scripts/antenna_strict.py``. The deck took about 9 minutes and gave items on the metal rules only, so every via ratio stays under 4.

.. list-table::
   :header-rows: 1

   * - class
     - nets over 40
     - over 150
     - over 180
     - worst ratio
     - worst net and pin
   * - SRAM inputs (gates inside a macro)
     - 132
     - 0
     - 0
     - 122.0
     - inside ``u_gradient/u_lines``, the macro's own wiring (as on eco-2)
   * - nets across an SRAM edge
     - 8
     - 0
     - 0
     - 79.4
     - ``net19781`` at ``u_columns.column[67]`` SCD
   * - clock
     - 23
     - 4
     - 1
     - 184.4
     - ``clknet_leaf_2_clk`` at the gradient's clock gate
   * - other signal
     - 1,009
     - 55
     - 20
     - 198.2
     - ``_08066_`` at ``_25813_/B``, up to Metal4

The nets at the SRAMs are protected by the diodes that ``flow/route.tcl`` places before global routing, and the router's repair
covers the rest. The worst ordinary signal nets lie just under the limit (198.2 against 200), as on eco-2 (196.6), on long
Metal3 and Metal4 runs in the column store and the register port. They pass the deck, but a later layout can put one of them
over 200, where the rule of this check lists it up to 220 and fails it above. The router's antenna repair with a ratio margin
would leave room.
