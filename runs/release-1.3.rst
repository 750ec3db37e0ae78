Release 1.3
===========

Release 1.3 lowers the standard-cell leakage of both shipped blocks by a change of threshold-voltage
flavour on each routed database (runs vt-first and vt-swap-1): the 1.06 GHz block ``wms_eco2`` from
release 1.1's layout and the 1.15 GHz grade ``wms_1150_eco1`` from release 1.2's. No cell is added,
removed or moved and no net is rerouted. The release run rebuilt everything from a fresh, clean clone of
commit f6cf799, with ``build/`` a link to an empty folder, and ran in the clone's root, one after the
other, with nothing else running on the machine (15 cores, 47 GB):

::

    make signoff
    make handoff handoff-check
    make leakage-limit-bad clock-unchanged-bad pin-order-eco2-bad pin-order-g1150-eco1-bad \
      own-verdict-bad handoff-check-bad ci-count-check          # each on its own
    signoff run signoff/wms_eco2.toml --release -j 7 --out build/signoff-runs/release-wms_eco2 &
    signoff run signoff/wms_1150_eco1.toml --release -j 7 --out build/signoff-runs/release-wms_1150_eco1

The memory in use was sampled every 20 s (``free``), and the sha256 of every final DEF, netlist, SPEF and
swapped GDS, and of the three synthesized netlists, was taken after ``make signoff``, after the hand-off
and failing cases, and after the ``--release`` runs.

Run times and memory
--------------------

========================================================= ============ ======================
Step                                                      Wall time    Peak memory in use
========================================================= ============ ======================
``make signoff``, exit 0                                  3,773 s      35.2 GB (of 47)
  synthesis and all five layouts, with both swap stages   864 s
  ``wms_eco2`` and ``wms_1150_eco1`` side by side, -j 7   2,470 s      (at 1,781 s)
  own scripts on both swapped layouts side by side        341 s
  clock comparison, limiting paths                        78 s
``make handoff handoff-check`` (four blocks)              237 s
failing cases                                             151 s
``--release`` on both, side by side, -j 7 each            2,487 s      41.0 GB (at 339 s)
========================================================= ============ ======================

Within ``make signoff`` the swap stage took 157 s on the 1.06 GHz block and 200 s on the grade (four
threads, views included). The first release run's ``make signoff`` peaked at 38.5 GB. The earlier
configurations (``make signoff-earlier``) were not run.

Byte-for-byte check of the released builds
------------------------------------------

The final DEF and netlist of releases 1.0, 1.1 and 1.2 in the clone equal those of run release-1.2, and
the swapped layouts equal those of run vt-swap-1 (first 16 digits of the sha256):

=================================== ================== ================== ==================
Layout                              ``final.def``      ``final.v``        equal to
=================================== ================== ================== ==================
``build/flow`` (release 1.0)        75acd05b758aadb2   7d131e56904b9d6f   release-1.2
``build/eco1/flow`` (release 1.1)   3a58464ad7752f57   a119dc6e5a281556   release-1.2
``build/g1150/flow`` (release 1.2)  aa4f0c868f695eb6   37b2819de84bf41e   release-1.2
``build/eco2/flow``                 2767b9ea975ff4a6   ec11e912ac07bb03   vt-swap-1
``build/g1150/eco1/flow``           163443a03611a7bb   10ccabed4491b39f   vt-swap-1
=================================== ================== ================== ==================

The three snapshots (after ``make signoff``, after the hand-off and failing cases, after the
``--release`` runs) are equal, dates included: neither the hand-off, the failing cases nor sign-off
wrote any of those files.

Sign-off
--------

In ``make signoff``::

    SIGNOFF PASS wms_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wms_1150_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Under ``--release``::

    SIGNOFF PASS wms_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wms_1150_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

(exit 0 each, 2,438 s and 2,487 s). Each compared its 21 recorded figures with ``runs/signoff.csv``
(record, 21 of 21).

``wms_1150_eco1`` wrote its 19 figures to ``runs/signoff.csv`` (``--record``), as its first recorded
run; ``wms_eco2`` compared its figures with its rows there, written by the development run of run
vt-swap-1 (record, within 2%, passed). Both ``--release`` runs compared with those rows. The grade's
rows are those of the first release run too, figure for figure. The frozen checks held ports, pins, pin
order, outline, placement, clock tree, logic and the wires and vias of M1 to M9 against each start's
final DEF, with the goals:

=================== ======== ========================== ==========================
Frozen figure       Goal     ``wms_eco2``               ``wms_1150_eco1``
=================== ======== ========================== ==========================
cells_added         0 max    0                          0
cells_removed       0 max    0                          0
cells_moved         0 max    0                          0
nets_rerouted       0 max    0                          0
cells_resized       none     8,766                      10,463
=================== ======== ========================== ==========================

======================================= ======================== ========================
Figure                                  ``wms_eco2`` (1.06 GHz)  ``wms_1150_eco1``
======================================= ======================== ========================
Clock period                            943 ps                   870 ps
Cells after synthesis                   53,752                   54,983
Placed standard cells                   60,957                   62,825
Setup, worst of both modes, SS          +11.76 ps (1.1: +17.05)  +2.44 ps (1.2: +25.93)
Setup, shift mode, SS                   +395.3 ps                +359.7 ps
Hold, worst of both modes, FF           +8.92 ps (1.1: +8.92)    +10.90 ps (1.2: +10.90)
Static drop VDD / VSS (estimate)        1.31% / 1.92%            1.08% / 1.99%
Busy power at SS (estimate)             94.65 mW (1.1: 94.78)    100.33 mW (1.2: 100.48)
  of it leakage (estimate)              2.52 mW                  2.54 mW
Clock latency / skew / port skew        310 / 47 / 32 ps         308 / 48 / 28 ps
Clock slew                              28.9 ps                  29.6 ps
Wire length                             475,847 um               477,057 um
Coverage, lines / branches              99.22% / 99.36%          99.22% / 99.36%
Mutants, all / control                  93.3% / 75.0%            93.3% / 75.0%
Cycles per sub-block, bench             120.38                   120.38
Utilization, routed                     53.3%                    53.6%
DRC, LVS, router markers                clean                    clean
======================================= ======================== ========================

Sign-off's leakage includes the macros' typical-only view and is an estimate. The worst drop is where
releases 1.1 and 1.2 have it: VSS at a clock buffer at (107.8, 40.5) um on the 1.06 GHz block, and VSS at
bank 4's half A macro on the grade. The grade's worst setup slack fell by 23.5 ps: the stage spends the
slack of every path down to its guard of 6 ps in the flow's own timing, and sign-off reads the grade's
worst path 3.6 ps below the flow's +6.0 ps (run vt-first had measured the flow up to 5.2 ps above
sign-off at the start's worst endpoints).

Own scripts
-----------

``make own-checks-eco2`` and ``make own-checks-g1150-eco1``, side by side in ``make signoff``, judged by
``scripts/own_verdict.py``::

    own_verdict: OPEN own-checks-eco2: standard-cell leakage in the idle window is 0.2555 mW, above 0.2491 mW; listed in signoff/pending as own:leakage:wms_eco2
    own_verdict: PASS own-checks-g1150-eco1: own-checks-g1150: PASS 7 checks

The key that the first line prints, ``own:leakage:wms_eco2``, was renamed ``leakage_wms_eco3`` in
release 1.4.

=========================================== ============================ ============================
Own script                                  1.06 GHz block               1.15 GHz grade
=========================================== ============================ ============================
Bank latency, every bank of both halves     5                            5
Candidate loop, every size                  16 cycles                    16 cycles
Cycles per sub-block, 8x8 to 64x64          125.45 / 121.36 / 120.34 /   the same
                                            120.09
Jobs equal to the model                     45 of 45                     45 of 45
Layout against floorplan and scan targets   pass                         pass
Four-state reset, one-cycle form            pass, at 943 ps              pass, at 870 ps (bench copy)
Scan shift, 9 chains                        pass                         pass
SLVT share                                  0% (0 of 60,957)             0.11% (70 of 62,825)
Cells RVT / LVT / SLVT                      53,349 / 7,608 / 0           54,469 / 8,286 / 70
Port registers from their clock's mean      15.1 ps                      18.7 ps
Macro clock pins from channel registers     34.5 ps                      24.1 ps
``clk`` insertion delay, SS / FF            295.2-340.8 / 170.5-202.3 ps 289.4-338.6 / 166.6-200.3 ps
Idle power, standard cells                  5.29% (0.7467 of 14.1185 mW) 5.14% (0.7936 of 15.4425 mW)
=========================================== ============================ ============================

The 1.06 GHz block's set is OPEN, not failed: only the idle-power script's leakage bound failed there,
and ``signoff/pending`` lists it; its idle ratio, like every other own check, passed.

Leakage and power before and after
----------------------------------

Standard-cell leakage at SS from the idle-power script, by flavour, on the same workload. Before: the
start layouts (run vt-first); after: this run.

============================================ ======================== ========================
Figure, mW                                   1.06 GHz block           1.15 GHz grade
============================================ ======================== ========================
Idle window, before: RVT / LVT / SLVT        0.0904 / 0.2473 / 0      0.0894 / 0.2779 / 0.0085
Idle window, before: total                   0.3378                   0.3758
Idle window, after: RVT / LVT / SLVT         0.1045 / 0.1510 / 0      0.1062 / 0.1635 / 0.0062
Idle window, after: total                    0.2555 (0.756)           0.2760 (0.734)
Target                                       0.2491 (0.737): not met  0.2818 (0.75): met
Busy window, before: total                   0.2671                   0.2942
Busy window, after: RVT / LVT / SLVT         0.0886 / 0.1128 / 0      0.0903 / 0.1197 / 0.0048
Busy window, after: total                    0.2014                   0.2148
Standard-cell power, idle, before / after    0.8291 / 0.7467          0.8938 / 0.7936
Standard-cell power, busy, before / after    14.2496 / 14.1185        15.5972 / 15.4425
============================================ ======================== ========================

The 1.06 GHz block's target stays in ``signoff/pending`` after three attempts (run vt-swap-1): setup
binds the 5,506 LVT candidates left, and the clock network's 2,086 LVT cells keep their flavour.

Clock, limiting paths and slew
------------------------------

``make clock-unchanged`` found each swapped layout's clock skew verdict, insertion delays at SS and FF
to 0.1 ps included, equal to its start's::

    clock_unchanged: PASS build/eco2/checks/skew/clock_skew.log equals build/eco1/checks/skew/clock_skew.log
    clock_unchanged: PASS build/g1150/eco1/checks/skew/clock_skew.log equals build/g1150/checks/skew/clock_skew.log

``make limiting-paths-release13`` (review R13, R14; the router's extraction at SS, functional mode):

======================================== ============================== ==============================
Path                                     1.06 GHz block                 1.15 GHz grade (1.2)
======================================== ============================== ==============================
root clock gate enables (3 pins)         +52.8 ps (``u_icg_mem``)       +9.3 ps (+83.9)
``fill_valid`` to fill-word clock gates  +64.3 ps                       +7.7 ps (+33.8)
``fill_valid`` to ``mem_en``             +43.4 ps                       +14.2 ps (+73.7)
======================================== ============================== ==============================

Worst slew against its limit, in the swap stage's report (the flow's timing at SS), the same before and
after: 272.1 of 320 ps (0.850) on cells and 204.1 of 227 ps (0.899) on macro inputs on the 1.06 GHz
block, 263.3 (0.823) and 197.5 (0.870) on the grade. Sign-off's electrical checks passed on both (13 of
13 items each).

Hand-off
--------

``make handoff handoff-check`` passed in 237 s. It wrote 13 views each of the two swapped blocks into
``build/eco2/handoff`` and ``build/g1150/eco1/handoff`` (GDS, LEF, Liberty at SS and FF, each written
with that corner alone loaded, netlist, SPEF of three corners, SDC by mode and corner, pin order), and
the views of release 1.1 and of release 1.2's grade into their own folders, and read all four sets
back: each abstract's 692 signal pins on M4 to M7 and 2 supply pins on M9 match the ports; each netlist
holds all instances of its final database other than taps, fillers and decaps (60,975 and 62,843),
under the same names and masters; each hand-off GDS equals its flow's merged GDS; every port group timed
from the Liberty views is within 5.0 ps of flat, extracted timing at both corners, except the resets,
whose bound the views cannot carry (a listed miss since release 1.1). All four pin orders equal release
1.0's, 777 rows each::

    pin_order: PASS 777 pins of build/eco2/handoff/wms.pin_order.csv in the order and place of build/handoff/wms.pin_order.csv
    pin_order: PASS 777 pins of build/g1150/eco1/handoff/wms.pin_order.csv in the order and place of build/handoff/wms.pin_order.csv

Failing cases
-------------

Each failed as it must, in 151 s: the leakage bound on the start layout with the swapped block's
activity (``make leakage-limit-bad``), the clock comparison on a verdict with one insertion delay
changed, both new pin-order checks on a copy with ``job_valid`` and ``job_ready`` swapped,
``scripts/own_verdict.py`` on its five cases (one OPEN, four FAIL), and the hand-off check on a LEF
without ``job_valid`` and on models with swapped corners (release 1.1 and the grade). ``make
ci-count-check`` passed (6 targets, 7 with one added, 5 with one removed).

Not done or not run
-------------------

- ``make signoff-earlier`` (``wms``, ``wms_eco1``, ``wms_1150``): not run; their layouts are byte for
  byte those of runs release-1.1 and release-1.2, where they passed.
- The 1.06 GHz block's leakage target is not met (``own:leakage:wms_eco2`` in ``signoff/pending`` then, ``leakage_wms_eco3`` from release 1.4).
- The hand-off's failing cases of the swapped blocks reuse those of release 1.1 and the grade (same
  scripts); no case of their own was run for the two new hand-off folders beyond the pin order.

A first release run, on commit fdb7ee6
--------------------------------------

The first release run used a clean clone of commit fdb7ee6 in the same way. Its ``make signoff`` exited 0
after 3,759 s, with a peak of 38.5 GB in use (about 19 minutes in, with both sign-off runs at work):
``wms_eco2`` SIGNOFF PASS (30 checks), ``wms_1150_eco1`` SIGNOFF PASS (29), the own scripts OPEN on the
1.06 GHz block (its leakage target alone) and PASS on the grade, the clock comparison and the limiting
paths as below, and every final DEF and netlist byte for byte as below. The ``--release`` runs then
started beside ``make handoff handoff-check``, and the hand-off rebuilt what it should only have read:
the inner make of release 1.1's hand-off took release 1.3's new plain ``handoff`` target, and with its
own folder names re-synthesized release 1.0's netlist from the patched RTL, ran the swap stage again into
``build/eco2/flow`` and laid the grade out again, while the two sign-off runs were reading those folders.
The swapped 1.06 GHz layout it wrote was byte for byte the same, but a sign-off run that reads files
being rewritten proves nothing, so both ``--release`` runs were stopped after 849 s (15 and 13 checks
passed, none failed) and the hand-off after the grade's layout. Commit f6cf799 keeps release 1.3's build
rules and targets out of every inner make; in the development build ``make handoff handoff-check`` then
left every layout, netlist and GDS as it was (sha256 and dates compared before and after) and passed.
The release was run again from a clean clone of f6cf799, as above.
