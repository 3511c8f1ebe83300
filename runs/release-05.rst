release-05: make release of release 1.3 on a replaced machine
==============================================================

The build machine was replaced after release-04, with an empty build folder
and no earlier results. ``make release PYTHON=/usr/bin/python3`` ran in the
working checkout of commit 9435155, whose changes since the release commit
000c4f6 touch no source of the layouts (documents, records, the CI script,
the revision check and the fault tools with their tests), with
``SIGNOFF_JOBS`` at its default of 8 and CI running beside it for its first
31 minutes. It ran the same steps as release-04: the preflight, synthesis
and the flow to GDS, the project's own checks, the base's release run, the
extended-life ECO with its checks, proof and release run, and both metal-fix
revisions' ECOs, checks, proofs, scan flushes and release runs.

Verdicts
--------

``make release`` passed the preflight and every step, from 14:03 to 17:30
(12,455 s), and gave::

    SIGNOFF PASS commutation_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS commutation_engine_extended: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS commutation_engine_metal_fix: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS commutation_engine_extended_metal_fix: 31 passed; not applicable: rebuilt, levels, faults

The four equivalence proofs gave EQUIVALENT, and the four-state checks, the
floorplan check, the three scan flushes, the spacing check (three times) and
the ECO and metal-fix checks passed, as in release-04.

Same databases
--------------

Every routed DEF equals release-04's, and ``flow/gds_compare.py`` gives
each GDS file the digest of release-04's, dates left out:

.. list-table::
   :header-rows: 1

   * - revision
     - routed DEF (SHA-256)
     - GDS without dates
   * - base
     - eea039fe...
     - 981d44b4...
   * - extended-life
     - 64875994...
     - e02f4176...
   * - metal-fix
     - d5c2fd76...
     - c9719301...
   * - extended-life metal-fix
     - e8d8b222...
     - 484bde30...

So the committed files rebuild release 1.3 bit for bit on the new machine,
and release-04's figures, extra DRC runs and hand-off views stand for it.

Not run
-------

The kit's extra DRC rules, the strict antenna deck and ``make handoff`` were
not run again; they read the same GDS and DEF files as in release-04. The run
was not made in a fresh clone, and HOME was not empty.
