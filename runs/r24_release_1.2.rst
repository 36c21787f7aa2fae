..
   ===========================================================================
   r24_release_1.2.rst   Release run of 1.2 from a clean checkout
   ===========================================================================

==============================================
R24: release run of 1.2 from a clean checkout
==============================================

1. What was run
===============

``make signoff`` ran in a fresh clone of commit ``a8315f7`` with an empty
build folder and 8 threads. It built release 1.0 from synthesis with its
views and ran its own checks and ``signoff run signoff/flt.toml``, and
beside them the ECO of 1.1 with its views, own checks and ``signoff run
signoff/flt_eco1.toml``, then the layout of 1.2 with its views, own checks,
the failing cases of its new checks and ``signoff run
signoff/flt_area.toml --release``. The whole target took 87 minutes and
ended with exit 0.

The verdict lines are in ``runs/r24/signoff_summary.txt``, the own checks'
result lines in ``runs/r24/own_checks.txt`` and the three views manifests
in ``runs/r24/``.

2. Result
=========

Every level ended in ``SIGNOFF PASS`` with the record compared::

    SIGNOFF PASS flt_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS flt_area: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS flt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone that has no locked files beside it.
For ``flt_area`` the ``record`` check compared 40 of 40 figures, ``frozen``
passed on 1.1's ports, pins, pin order and outline as this run built them,
all ten goals were met and the undone ageing hold was caught. Every own
check of the three releases passed, and the new checks of 1.2 failed on
their cases as they must.

The builds repeat the recorded ones. The views of 1.0 have the SHA-256 of
R09's manifest (netlist, LEF, Liberty at three corners, SDC, latency
report), and those of 1.1 the SHA-256 of R17's. The DEF of 1.2 equals
R22's byte for byte, and so its views equal R22's. The GDS and SPEF of each
release differ from the earlier manifests only in the dates that they
carry.

3. Not run
==========

Nothing of ``make signoff`` was left out. The open points of 1.2 are those
of the README (``scan_en`` timed by no sign-off mode, no timed check of the
scan order).
