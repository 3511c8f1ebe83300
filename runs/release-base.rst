release-base: release run of the base revision
==============================================

``signoff run signoff/commutation_engine.toml --release -j 8`` on the same
clone and design as signoff-04 (commit 24768d4, route-13, with the
runs/signoff.csv that signoff-04 wrote) gave SIGNOFF PASS in 44 minutes::

    PASS  lock, design, bench (16 of 16), size, placement, structure,
          coverage, antenna, grid, macros, crossings, equiv, parasitics,
          electrical (19 of 19), slack (39 of 39), corners, exceptions,
          constrained, clocks (16 of 16), sdc, gatesim (24 of 24), mutants,
          power, routing, rtl, ir, lvs (11 of 11), drc (3 of 3), goals (3 of
          3), record (19 of 19)
    N/A   rebuilt, frozen, levels, faults
    SIGNOFF PASS commutation_engine: 30 passed

The record check found every main figure within 2% of runs/signoff.csv. At a
release of over 10,000 cells the command runs the kit's main DRC rules only,
and density was not checked.
