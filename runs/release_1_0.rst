Release 1.0
===========

Release 1.0 is commit a6a832d. Its design, constraints and flow are those
of commit 6adb454, which passed the closing sign-off, and the commits
between them changed only tests, records and documents. The release was
made from a clean clone of a6a832d with an empty build folder and an empty
HOME, in one script: ``make signoff``, then ``make handoff``, then
``signoff run signoff/kumara.toml --release``. The whole script took 58
minutes.

::

   make signoff                           SIGNOFF PASS kumara: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make handoff                           exit 0, 1 minute 35 seconds, every view check passed
   signoff run signoff/kumara.toml --release   SIGNOFF PASS kumara: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` also ran every project script, and all passed with the
closing run's figures. ``record`` passed in both sign-off runs, with every
figure equal to ``runs/signoff.csv``: setup slack +0.069 ns, hold slack
+0.063 ns, 30,043 cells after synthesis, 676,314 um2 of cells, 28.92 mW, so
the layout rebuilds exactly from the repository at the pinned thread count.

The release run leaves out the kit's extra DRC rules, as it does for every
design of over 10,000 cells::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells

Those rules ran with no marker in the closing run of the same layout (run
record Closing sign-off from a clean checkout). The main rules and density
passed in the release run (1,350 s).

``make handoff-docs`` was then run on the release build, and the flat timing
and clock report documents came out with the same figures as from the
closing run. Only the commit that they name changed.

Not checked in the release: the points listed under Not checked in the
integration notes, among them the timing models' output link, which must
be timed flat.
