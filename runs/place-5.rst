Column store fence (not kept)
=============================

The coloured placement of run eco-2 (doc/placed.png of that run) shows the column store spread over most of the
middle of the core, from the channel between weights A and feature B to the east edge, and each of its two gated
clock branches with it. place-5 tried to gather it beside the scoring array and under feature B with an exclusive
fence, judged at placement against the placement of the same commit without it.

The fence was a region from (600, 250) to (1700, 700) um holding all 6,813 cells of ``u_columns`` (about 295,000 um2
with scan flip-flops, so the fence was filled to about 60%), made by a ``PRE_GLOBAL_PLACE_SKIP_IO_TCL`` script in a
scratch variant, with the floorplan database of commit ``95ed263`` (release run signoff-3) and 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - without fence
     - with fence
   * - global placement HPWL (final iteration, dbu)
     - 1,948,714,921
     - 2,768,769,325 (+42%)
   * - global placement routing overflow (``GPL-0041``)
     - 122.1
     - 398.4
   * - overflowed tiles (``GPL-0042``)
     - 7,851 (13.6%)
     - 8,724 (15.1%)
   * - detailed placement
     - HPWL 1,964,643 um after legalization
     - stopped with ``DPL-0033``: column store registers (``u_columns.store[...]``) could not be legalized

The column store reads feature B through the north band and the channel and feeds the scoring array in the south
band, and its 14-column read-ahead and store each connect to every lane, so its connections span the middle of the
die. Holding it in one block lengthened the wires to both sides by about 40% and raised the router's overflow three
times over, before any clock tree. The fence was not kept, and the stock placement stays. The gated branches'
insertion delay and the channel's congestion were not measured, because the placement did not legalize.
