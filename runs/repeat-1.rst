Repeat of the flow and trial sign-off before the release
========================================================

The committed views can equal the rebuilt ones only if the flow gives the same layout each time it runs from nothing. Run
repeat-1 checked that before the release commit was made. ``make final`` ran in a fresh clone of main at commit ``28efb4e``,
with its build folder linked to an empty ``/var/cache/fde-det/build``, on the flow's 8 threads (19:31 to 20:08, 37 minutes).
Its results were compared with those of signoff-3, whose flow inputs are the same.

.. list-table::
   :header-rows: 1

   * - file
     - against signoff-3
   * - ``1_2_yosys.v``
     - equal, apart from the checkout's path in the source attributes
   * - ``6_final.v``, ``6_final.def``, ``6_final.sdc``
     - equal
   * - ``6_final.gds``
     - equal by KLayout's layout comparison; the bytes differ in the header's write time
   * - ``6_final.spef``
     - equal apart from its ``*DATE`` line
   * - stage logs
     - equal figures; only run times and database digests differ

The flow therefore repeats exactly at 8 threads, and the views of signoff-3's layout were committed as those of the release.
Run release-1.0 confirmed it (runs/release-1.0.rst).

Trial sign-off
--------------

With the views committed and the planted faults not yet committed, ``signoff run signoff/fde.toml -j 8 --out
build/signoff-trial`` ran on a copy of signoff-3's build folder (20:41 to 21:22). It gave ``SIGNOFF PASS fde: 32 passed`` with
``rebuilt`` 6 of 6 and ``faults`` 11 of 11. The three release faults were tried apart, in a configuration without their release
mark, and all three were caught (35 minutes), because sign-off refuses ``--only faults --release``.

Not checked: the repeat was made at one thread count only. A different ``NUM_CORES`` may give another layout.
