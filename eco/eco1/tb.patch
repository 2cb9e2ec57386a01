diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -327,3 +327,20 @@
   that the mutant loaded at the end of c + 2. ``flushing`` can change at the end of c + 3 at the earliest, with the third
   drain step after the row's last column. Drain steps repeat the edge column in the horizontal window and never use their
   taps.
+* ``u_scaler.row_fraction`` loaded in every front-end cycle except the line phase, instead of in the line phase only. The row
+  position changes only at the end of the height division and at the end of a line's last beat, and a line phase always lies
+  between such a change and the next beat cycle. The mutant therefore enters a line's first beat cycle with the weight from
+  before the change and loads the line's own weight at the end of that cycle. From the second beat cycle on, both designs hold
+  that weight, which stays unchanged until the line ends. ``row_fraction`` reaches only the pixels of a blended line, because a
+  direct line takes a row fraction of zero, and no blended pixel is formed in a line's first beat cycle. Every beat of a blended
+  line up to ``word_last`` needs a word of the stored line, beat 0 included. The read-ahead starts only when the line phase sets
+  ``read_active``, and ``read_count`` is zero then, because the previous line popped every word that it read and a frame start
+  or abort clears the queue. The first word therefore reaches the queue four cycles later, and the earliest blended pixel comes
+  in the line's fifth beat cycle. A copy of the design with the mutant passed every run of this bench, the ``fault`` run
+  included, and the QVGA frame of ``make frame-rate`` with every record equal to the model. A probe in a second copy, run
+  through the twelve runs of this bench, found the two values different in 974 beat cycles, each the first of its line and 336
+  of them in blended lines, and never in a cycle that formed a blended pixel.
+* ``u_cascade.counting`` with its idle term inverted, so that the controller checks its outstanding and finished-level counts
+  only while idle. No run of this bench forces a count, so every count stays in its range and no run can tell the two designs
+  apart. The forced-state run of the counts catches the mutant: ``make unused-state-mutant`` builds a copy of the patched RTL
+  with it, and the eight mid-frame cases of the outstanding and finished-level counts then end in a hang, with no fault flagged.
