..
   ===========================================================================
   r43_release_1.5.rst   make signoff of the six releases at d79b615
   ===========================================================================

=============================================
R43: make signoff of the six releases
=============================================

1. What was run
===============

``make signoff THREADS=8`` in a clean clone of commit ``d79b615``, with
``build/`` linked to an empty folder under /var/cache, and CI (R44) beside
it for its first 31 minutes.

2. Result
=========

The run ended with exit 0 after 183.8 minutes, with ``SIGNOFF PASS`` for
``flt``, ``flt_eco1``, ``flt_area``, ``flt_eco2``, ``flt_speed`` and
``flt_speed_eco``, the last four under ``--release`` with the record
compared, and every own check and failing case of the six releases passing
(``runs/r43/result_lines.txt``). The final DEFs are byte-equal to the
recorded ones: 1.0 ``1929a528e9a5f043``, 1.1 ``c233e90925129bba``, 1.2
``9b6efb42f4275833``, 1.3 ``5a58358c3650347c``, 1.4 ``d55b3fd3264c927c``
and 1.5 ``1d7ce00abe070335`` (R42). The build folder held 39 GB at the
end.

3. Not run
==========

The run took twice R39's 88 minutes, under a load average of 15 to 32 on
15 cores with CI beside it for part of the time. Its time alone was not
measured.
