handoff-01: hand-off views from sign-off's parasitics
=====================================================

``make handoff`` on commit 87d249d, in the clone and build of release-01, took
6 minutes and built both revisions' views (base 29 files, extended-life 31,
manifests verified, the OpenSTA checks of every corner passed). The SPEF of
each corner is now the file that sign-off extracted from the same layout; the
recipe first checks that the revision's DEF has the SHA-256 that sign-off's
report lists for it. The views' own timing reports now agree with sign-off:

.. list-table::
   :header-rows: 1

   * - func mode
     - hand-off reports
     - release-01
   * - base: setup slow, hold fast
     - +0.758 ns, +0.060 ns
     - +0.760 ns, +0.060 ns
   * - base: setup typical and fast
     - +2.637 ns, +3.287 ns
     - +2.636 ns, +3.286 ns
   * - extended-life: setup slow, hold fast
     - +0.762 ns, +0.033 ns
     - +0.764 ns, +0.033 ns
   * - extended-life: setup typical and fast
     - +2.672 ns, +3.315 ns
     - +2.671 ns, +3.314 ns

The first hand-off (after eco-01) extracted its own parasitics with the
platform's nominal rules scaled per corner, and read a setup slack of +0.663
ns at the slow corner for the base, against sign-off's +0.760 ns. Sign-off
extracts with the kit's rules and its own via resistances, so the views now
take its files instead of a second extraction. The remaining 1 to 2 ps were not
traced.

In each SPEF, 26 drivers have no parasitics, all of them without loads.
