..
   ===========================================================================
   r40_ci_1.4.rst   CI with the grade's steps, beside R39
   ===========================================================================

===================================
R40: CI with the grade's steps
===================================

1. What was run
===============

``.ci/run`` in a clean clone of commit ``8b85e7b`` with an empty HOME,
while ``make signoff`` of R39 ran beside it. The test command ``make ci``
now ends with ``make speed-ci``: the grade's lock, design and bench checks,
its synthesis at 770 ps with the equivalence of the netlist, and its early
sign-off on that netlist.

2. Result
=========

CI ended with exit 0 after 13.6 minutes (816 s), against a bar of 20
minutes. The grade's steps passed: lock, design and bench (649.4 M
lookups/s, 12 cycles), the equivalence of the synthesized netlist, and
the early sign-off with lock, exceptions, constrained and sdc passing and
placement not applicable on a netlist. In the working build the same steps
took 1 minute 46 seconds with synthesis already made.

3. What was not run
===================

CI builds no layout of 1.3, so the grade's frozen outline and pins are
judged by ``make signoff`` alone (R39).
