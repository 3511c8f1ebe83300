touched-01: rewired instances counted as touched
================================================

Up to release 1.3, the revision check (eco/check_revision.py, in ``make
eco-checks`` and ``make extended-metal-fix-checks``) counted an instance as
touched only when it was added, removed, resized or moved. An instance whose
pins were joined to another net was not counted: a metal fix's spares, which
stay where they are and only take new wiring, and the loads that a timing ECO
puts behind a new buffer. So the extended-life metal-fix revision's count
left out the metal fix (record extended-metal-fix-01).

The check now also counts every instance kept in both layouts whose pins join
another net, or lose or gain one. A net renamed with all its pins would count
its cells too, which errs on the safe side. Three new tests in
eco/test_check_revision.py cover it: a rewired spare, loads moved behind a new
buffer, and four rewired loads that take a small revision over 3% and fail
it.

Run
---

The check ran on the routed DEFs of release 1.3, as built by run release-04,
against the base's routed DEF (eea039fe...). eco/check_revision.py was run by
itself, with the arguments and the checks that the two make targets give it;
the targets' other steps were not run again::

    extended-life (routed DEF 64875994...), 16 s:
    touched: pass, 308 of 120044 instances (0.26%): 109 added, 27 resized, 3 moved, 0 removed, 172 only rewired, target under 3.0%

    extended-life metal-fix (routed DEF e8d8b222...), 19 s:
    touched: pass, 319 of 120044 instances (0.27%): 109 added, 27 resized, 3 moved, 0 removed, 183 only rewired, target under 3.0%

    metal-fix (routed DEF d5c2fd76...), touched alone:
    touched: pass, 8 of 120044 instances (0.01%): 0 added, 0 resized, 0 moved, 0 removed, 8 only rewired, target under 3.0%

The script's other checks passed with the figures of records eco-05 and
extended-metal-fix-03: hold area, moves, grid and clock wiring on both, and
spares and spare wiring on the extended-life revision.

Of the extended-life metal-fix revision's 183 rewired instances, 172 are the
timing ECO's and 11 are the metal fix's: ten spares and one register input.
The metal-fix revision's 8 are its seven spares and the register input. With
the new count the extended-life revisions touch 0.26% and 0.27% of the
instances, against 0.11% as counted before, still far under the 3% that the
specification allows.

The sign-off verdicts of release 1.3 do not depend on this check, and no
layout changed.
