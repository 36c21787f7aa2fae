..
   ===========================================================================
   r44_ci_1.5.rst   CI with the steps of release 1.5, beside R43
   ===========================================================================

=========================================
R44: CI with the steps of release 1.5
=========================================

1. What was run
===============

``.ci/run`` in a clean clone of commit ``d79b615`` with an empty HOME,
while ``make signoff`` of R43 ran beside it. The test command ``make ci``
now ends with ``make speed-eco-ci``: the lock, design and bench checks of
1.5, the runs of the mended faults on the RTL of 1.4 (which must fail),
its synthesis at 770 ps with the equivalence of the netlist, and its early
sign-off on that netlist.

2. Result
=========

CI ended with exit 0 after 31.2 minutes (1,873 s), over the aim of 20
minutes. The load average was 30 to 32 on 15 cores near its end, with
R43's runs beside it. The steps of 1.5 passed: lock, design and bench,
``ageingwrite``, ``ageingoff`` and ``heldhit`` failing on the RTL of 1.4
each with its own message, the equivalence of the synthesized netlist, and
the early sign-off. In the working build ``make speed-eco-ci`` took 4.7
minutes with synthesis already made.

3. What was not run
===================

CI was not run on an otherwise idle machine, so its time alone is not
known for this commit. CI builds no layout of 1.4, so 1.5's frozen
outline and pins are judged by ``make signoff`` alone (R43).
