antenna-01: the strict antenna deck on both revisions
=====================================================

The kit's KLayout antenna deck lets a gate's net pass whenever a diode of over
0.16 um2 joins it, and a cell's output drain counts as such a diode even where
only a higher metal joins it to the gate, so the lower metals' charge is not
judged. ``make antenna-strict`` (flow/antenna_strict.py) writes a copy of the
kit's deck without that credit and runs it on each revision's GDS, on one
thread each.

On commit 87d249d, with the layouts of route-13 and eco-01 (whose DEFs equal
those that release-01 rebuilt and signed off; the GDS files, compared record by
record, differ only in the dates of their library and structure records), both runs found 0 markers on the deck's 31 rules (Ant.a
to Ant.i, every metal and via layer), in 48 and 49 minutes, at up to 6 GB
each. A first version of the target passed relative paths, which the deck
reads from the layout's folder: both runs ended unable to save their reports,
KLayout still exited with 0, and the count then failed on the missing report,
as it must.

The script's tests (``make antenna-test``, in CI) build two one-transistor
layouts: a gate under a 100 um Metal1 plate gives a marker on each of the
seven metal layers' ratios (Ant.b) and fails, and the same gate under a 1 um
plate passes. They also feed the count a report with markers, one with a
marker of an unknown rule, and unreadable reports, each of which fails, and
the deck edit a copy of the deck with an edit missing or twice, which fails.
