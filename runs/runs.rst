..
   ===========================================================================
   runs.rst   Table of layout and sign-off runs
   ===========================================================================

=====================
Cunene-FLT runs
=====================

Each run that decided something has a record in this folder. The table
gives the stage each run reached and its figures. Slack is the sign-off
figure where sign-off judged the run, else the flow's own extracted timing
at SS (setup) and FF (hold). Overflow is that of global routing, and DRC
the router's violations. Area is the standard-cell area without taps and
fill. A dash marks a figure that the run did not produce.

.. list-table::
   :header-rows: 1
   :widths: 8 12 18 9 9 9 9 7 10 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - R01
     - ``eb93a5b``
     - finish, sign-off timing and layout
     - +14.6
     - 0
     - +3.2
     - --
     - 0
     - 8,616
     - 54,862
   * - R02
     - ``46d6413``
     - route (stash depth 9)
     - +40.2
     - 0
     - +1.7
     - --
     - --
     - 8,033
     - 50,725
   * - R03
     - (trial)
     - clock tree
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - R04
     - ``ab413cd``
     - ECO, full sign-off
     - +28.8
     - 0
     - +13.6
     - 0 (113 over adjusted)
     - 0 (818 M4.S.2 in the deck)
     - 7,821
     - 48,990
   * - R05
     - ``ab413cd``
     - route to M6, ECO, sign-off timing
     - +12.6
     - 0
     - +1.9
     - 0 (140 over adjusted)
     - 0
     - 7,960
     - 50,235
   * - R06
     - ``dcc9fd3``
     - full sign-off, SIGNOFF PASS
     - +12.6
     - 0
     - +1.9
     - 0 (140 over adjusted)
     - 0
     - 7,960
     - 50,235
   * - R07
     - ``b66ab20``
     - trials of the tree and margins, then full sign-off with the frozen
       RTL, SIGNOFF PASS, and a release run of it, SIGNOFF PASS
     - +30.9
     - 0
     - +5.7
     - 0 (173 over adjusted)
     - 0
     - 7,615
     - 46,431
   * - R08
     - ``690ea0e``
     - full sign-off with the refresh lanes, recorded, SIGNOFF PASS
     - +48.9
     - 0
     - +6.9
     - 0 (193 over adjusted)
     - 0
     - 8,431
     - 51,676
   * - R09
     - ``5b393f0``
     - release 1.0, full sign-off under the release bars with the record
       compared, SIGNOFF PASS
     - +48.9
     - 0
     - +6.9
     - 0 (193 over adjusted)
     - 0
     - 8,431
     - 51,676
   * - R10
     - ``cfc4e66``
     - bench only: ``test=hotbank`` on the RTL of 1.0 (FAIL, 260 hit
       entries aged out) and of 1.1 (PASS)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - R11
     - (trials)
     - ECO of 1.1 on the 1.0 database: patch size, clocking and placement
       of the new cells (``r11_eco1_trials.rst``)
     - +3.1 to -541
     - --
     - --
     - 0 to 982
     - 0 to 149
     - --
     - --
   * - R12
     - ``ca3b458``
     - release 1.1 ECO, own checks and sign-off with the record written;
       every check passed but ``faults`` (not started, two lists of open
       items in the tree); M7 aggressor check missed (-16.4 ps)
     - +9.6
     - 0
     - +6.2
     - --
     - 0
     - 8,480
     - 52,028
   * - R13
     - ``2da305c``
     - releases 1.0 and 1.1 from one clean checkout, both SIGNOFF PASS
       with the record compared; own checks of 1.1: M7 aggressors and cell
       classes failed
     - +9.6
     - 0
     - +6.2
     - --
     - 0
     - 8,480
     - 52,028
   * - R14
     - ``fe02164``
     - release 1.1 ECO trials: each bank's new registers on one leaf, with
       a wider setup repair (trial A, uncommitted) or the threshold swap
       (trial B); M7 aggressor check +26.5 and +27.2 ps; flow's extracted
       timing
     - +40.4
     - 0
     - +6.1
     - --
     - 0
     - 8,480
     - 52,029
   * - R15
     - ``fe02164``
     - release 1.1 ECO (trial B), own checks all passed, sign-off with
       the record written; failed on ``frozen`` alone (an exception that
       matched no change)
     - +45.6
     - 0
     - +6.0
     - --
     - 0
     - 8,480
     - 52,029
   * - R16
     - ``0951c28``
     - R15's build judged again with the exceptions corrected: SIGNOFF
       PASS, record compared
     - +45.6
     - 0
     - +6.0
     - --
     - 0
     - 8,480
     - 52,029
   * - R17
     - ``0951c28``
     - releases 1.0 and 1.1 from one clean checkout: both SIGNOFF PASS
       with the record compared, every own check of both passed
     - +45.6
     - 0
     - +6.0
     - --
     - 0
     - 8,480
     - 52,029
   * - R18
     - ``74af877``
     - release commit of 1.1 from one clean checkout: both SIGNOFF PASS
       with the record compared, every own check of both passed
     - +45.6
     - 0
     - +6.0
     - --
     - 0
     - 8,480
     - 52,029
   * - R19
     - ``2f3e374``
     - baseline of 1.2: the 1.1 RTL through the 1.0 flow to ``9_eco``;
       sign-off power and slack only
     - +52.2
     - --
     - +6.2
     - --
     - --
     - --
     - 53,627
   * - R20
     - ``2f3e374``
     - first trial of 1.2 (flow timing), every own check passed; power
       142.12 mW
     - +27.7
     - --
     - +8.8
     - --
     - --
     - --
     - 48,219
   * - R21a
     - ``a7339b0``
     - restitch alone on 1.0's placement (flow timing); power 142.62 mW
     - +43.5
     - --
     - +9.1
     - --
     - --
     - --
     - 50,586
   * - R21b
     - ``a7339b0``
     - 1.2's placement alone, chains by location (flow timing); power
       142.27 mW
     - +45.6
     - --
     - +7.0
     - --
     - --
     - --
     - 51,910
   * - R22
     - ``a7339b0``
     - release 1.2 recorded: SIGNOFF PASS, every own check passed
     - +39.0
     - 0
     - +7.7
     - --
     - 0
     - 8,249
     - 48,486
   * - R23
     - ``0c21d9b``
     - release 1.2 compared: SIGNOFF PASS under the release bars, record
       compared (layout of R22)
     - +39.0
     - 0
     - +7.7
     - --
     - 0
     - 8,249
     - 48,486
   * - R24
     - ``a8315f7``
     - release commit of 1.2 from one clean checkout: flt, flt_eco1 and
       flt_area (release bars) SIGNOFF PASS with the record compared, every
       own check of the three passed
     - +39.0
     - 0
     - +7.7
     - --
     - 0
     - 8,249
     - 48,486
   * - R25
     - ``8900f20`` to ``559eeca``
     - bench of 1.3 on the RTL of 1.2 (lowered-limit run: 29 late
       deletes) and of 1.3, three faults caught, models with the 1.3 rule
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - R26
     - ``c50d928``
     - form 7 of the 1.3 patch laid out (806 cells added), recorded
       sign-off stopped after equiv failed on 64 counter bits
     - +31.4
     - 0
     - --
     - --
     - 0
     - --
     - 49,218
   * - R27
     - ``c81a33a``
     - trials removing the patch's buffers before the swap: 779 cells
       added, setup missed in the flow
     - -0.5
     - --
     - +7.6
     - --
     - 0
     - --
     - 49,191
   * - R28
     - ``f94639c``
     - whole 1.3 patch with the chains cut again: functional tail fault
       seen in the paths, then +3.2 ps, then the M7 aggressor check at
       -27.6 ps (flow slack given)
     - +6.1
     - 0
     - +7.4
     - --
     - 0
     - --
     - 49,284
   * - R29
     - ``5cbfe79``
     - 1.3 layout with its own checks and recorded sign-off: SIGNOFF OPEN,
       only cells_added open (1,468 against 800)
     - +46.3
     - 0
     - +8.4
     - --
     - 0
     - 8,412
     - 49,887
   * - R30
     - ``6097c5b``
     - make signoff of the four releases from one clean checkout: flt,
       flt_eco1 and flt_area SIGNOFF PASS, flt_eco2 SIGNOFF FAIL on
       cells_added alone, every own check passed
     - +46.3
     - 0
     - +8.4
     - --
     - 0
     - 8,412
     - 49,887
   * - R31
     - ``5df257d`` to ``4e0653d``
     - trials of the 1.3 patch stage and first repair round, each to
       the final layout or a probe of one stage (no sign-off): the round
       on the extraction with the M7 couplings, proved drop gates
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - R32
     - ``bd3aab5``
     - second 1.3 layout with its own checks and recorded sign-off:
       SIGNOFF PASS, cells_added 685
     - +31.2
     - 0
     - +7.8
     - --
     - 0
     - 8,335
     - 49,104
   * - R33
     - ``36c9929``
     - make signoff of the four releases from one clean checkout, stopped
       after 71 minutes by a full disk: flt and flt_eco1 SIGNOFF PASS,
       1.2 and 1.3 not judged; CI passed beside it in 15.2 minutes
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - R34
     - ``bcdd6c8``
     - make signoff of the four releases from one clean checkout: flt,
       flt_eco1, flt_area and flt_eco2 SIGNOFF PASS with the record
       compared, every own check passed
     - +31.2
     - 0
     - +7.8
     - --
     - 0
     - 8,335
     - 49,104
   * - R35
     - ``7d80f5d``
     - baseline of 1.4: 1.3's copy through the 1.2 flow at 770 ps, sign-off
       timing, power and IR
     - +9.5
     - 0
     - +10.1
     - --
     - 0
     - 8,345
     - 49,200
   * - R36
     - (trial)
     - 1.4 layout, first round on the M7-coupled extraction, constraints
       read first; sign-off timing, M7 check -1.9 ps
     - +11.0
     - 0
     - +7.5
     - --
     - 0
     - 8,345
     - 49,211
   * - R37
     - ``7d80f5d``
     - 1.4 layout, both rounds read the parasitics first; sign-off timing,
       M7 check +4.2 ps
     - +10.0
     - 0
     - +7.9
     - --
     - 0
     - 8,345
     - 49,211
   * - R38
     - ``7d80f5d``
     - recorded sign-off of R37's layout: flt_speed SIGNOFF PASS, every own
       check passed
     - +10.0
     - 0
     - +7.9
     - --
     - 0
     - 8,345
     - 49,211
   * - R39
     - ``8b85e7b``
     - make signoff of the five releases from one clean checkout: flt,
       flt_eco1, flt_area, flt_eco2 and flt_speed SIGNOFF PASS with the
       record compared, every own check passed (1.4's figures)
     - +10.0
     - 0
     - +7.9
     - --
     - 0
     - 8,345
     - 49,211
   * - R40
     - ``8b85e7b``
     - CI with the grade's steps beside R39, exit 0 in 13.6 minutes
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - R41
     - ``ec1b01b``
     - 1.5 layout trials a to d, sign-off timing and M7 check; d is the
       layout of 1.5 (``167d21d``)
     - +33.6
     - 0
     - +6.7
     - --
     - 0
     - --
     - 49,253
   * - R42
     - ``167d21d``
     - recorded sign-off of 1.5, flt_speed_eco SIGNOFF PASS, every own
       check passed
     - +33.6
     - 0
     - +6.7
     - --
     - 0
     - 8,371
     - 49,253
   * - R43
     - ``d79b615``
     - make signoff of the six releases from one clean checkout: all
       SIGNOFF PASS with the record compared, every own check passed
       (1.5's figures)
     - +33.6
     - 0
     - +6.7
     - --
     - 0
     - 8,371
     - 49,253
   * - R44
     - ``d79b615``
     - CI with the steps of 1.5 beside R43, exit 0 in 31.2 minutes
     - --
     - --
     - --
     - --
     - --
     - --
     - --
