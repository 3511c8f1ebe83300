drc-01: the kit's extra DRC rules on the base revision
======================================================

A release of over 10,000 cells runs the kit's main DRC rules only, and the
configurations had also left the extra rules out of ordinary runs
(``extra_rules = false``). With that line taken out of both configurations,
``signoff run signoff/commutation_engine.toml --only drc -j 6 --out
build/signoff/drc-base`` ran on the build of release-01 (commit c99a532's
layout) and gave::

    PASS  drc          3 of 3 items passed, 8608 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
                RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
          note: density was not checked

The front-end, back-end and well decks and all six parts of the kit's extra
("maximal") rule set reported 0 markers. The run took 2 hours 23 minutes,
beside other runs; its parts reached 5.3 GB each.

The same run on the extended-life revision was started twice and stopped both
times, unfinished, to keep the machine's memory for other runs. Its layout
differs from the base's by 150 added and 24 resized cells and 533 rerouted
nets (eco-01); the extra rules have not been run on it.

Since the configurations no longer carry the line, ``make signoff`` (without
the release bars) runs the extra rules on both revisions; ``make release``
does not, as the command leaves them out of a release of this size.
