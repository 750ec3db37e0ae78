Release 1.4
===========

Release 1.4 adds 50 clusters of 15 RVT spare cells to each shipped block of release 1.3, in the fill of
its routed database (run spare-1): the 1.06 GHz block ``wms_eco3`` from ``wms_eco2``'s layout and the
1.15 GHz grade ``wms_1150_eco2`` from ``wms_1150_eco1``'s. No start cell is moved, removed or resized and
no start wire changes. The release run rebuilt everything from a fresh, clean clone of commit 6984fa3,
with ``build/`` a link to an empty folder, and ran in the clone's root, one step after the other, on a
machine of 15 cores and 47 GB. A CI check of the same commit (``.ci/run`` on another clean clone, 272 s)
ran beside the first minutes of ``make signoff``, and the same check of commit 02b1076, which adds this
record and the documents, passed all 7 targets in 255 s.

::

    make signoff
    make handoff handoff-check
    make leakage-limit-bad clock-unchanged-release14-bad pin-order-eco3-bad pin-order-g1150-eco2-bad \
      own-verdict-bad handoff-check-bad spare-checks-bad ci-count-check     # each on its own
    signoff run signoff/wms_eco3.toml --release -j 7 --out build/signoff-runs/release-wms_eco3 &
    signoff run signoff/wms_1150_eco2.toml --release -j 7 --out build/signoff-runs/release-wms_1150_eco2

The memory in use was sampled every 20 s (``free``), and the sha256 of every final DEF, netlist, SPEF and
the shipped GDS, and of the three synthesized netlists, was taken after ``make signoff``, after the
hand-off and failing cases, and after the ``--release`` runs.

Run times and memory
--------------------

========================================================= ============ ======================
Step                                                      Wall time    Peak memory in use
========================================================= ============ ======================
``make signoff``, exit 0                                  3,912 s      34.6 GB (at 2,782 s)
  synthesis and all seven layouts, with both spare stages 1,047 s
  ``wms_eco3`` and ``wms_1150_eco2`` side by side, -j 7   2,409 s
  own scripts on both spare layouts side by side          378 s
  clock comparison, limiting paths, spare failing cases   78 s
``make handoff handoff-check`` (six blocks)               360 s
failing cases                                             158 s
``--release`` on both, side by side, -j 7 each            2,604 s      35.6 GB (at 190 s)
========================================================= ============ ======================

Within ``make signoff`` the spare stage took 95 s on the 1.06 GHz block and 88 s on the grade (four
threads, views included). The configurations of earlier releases (``make signoff-release13``, ``make
signoff-earlier``) were not run.

Lock
----

``signoff lock`` in the release clone compared 64 locked files and passed. The lock has since gained the
limits of release 1.5's two configurations, so a later run of ``make signoff`` on commit 6984fa3 fails
``lock`` on both configurations for files that the commit predates, while every other check reads as in
this record. A re-run of the tagged commit is compared with the lock as it stood at this release, the 64
files, and ``signoff lock`` on 6984fa3 beside that lock passes.

Byte-for-byte check of the released builds
------------------------------------------

The final DEF and netlist of releases 1.0 to 1.3 in the clone equal those of run release-1.3, and the
spare layouts equal those that the committed stage built in development (run spare-1, the layouts in
``build/eco3dev2`` and ``build/g1150/eco2dev2``; first 16 digits of the sha256):

=================================== ================== ================== ==================
Layout                              ``final.def``      ``final.v``        equal to
=================================== ================== ================== ==================
``build/flow`` (release 1.0)        75acd05b758aadb2   7d131e56904b9d6f   release-1.3
``build/eco1/flow`` (release 1.1)   3a58464ad7752f57   a119dc6e5a281556   release-1.3
``build/g1150/flow`` (release 1.2)  aa4f0c868f695eb6   37b2819de84bf41e   release-1.3
``build/eco2/flow`` (release 1.3)   2767b9ea975ff4a6   ec11e912ac07bb03   release-1.3
``build/g1150/eco1/flow`` (1.3)     163443a03611a7bb   10ccabed4491b39f   release-1.3
``build/eco3/flow``                 4a98165d06682524   d4efeaa02903ea11   spare-1
``build/g1150/eco2/flow``           63ffec333cf58e45   3d01782fb5a92948   spare-1
=================================== ================== ================== ==================

The three snapshots (after ``make signoff``, after the hand-off and failing cases, after the
``--release`` runs) give the same sha256 and dates for every file that ``make signoff`` wrote. The hand-off
added the GDS of release 1.3's two blocks, which ``make signoff`` does not need; a GDS carries the time
it was written, so it is not compared byte for byte.

Sign-off
--------

========================================== ============================== ==============================
Figure                                     ``wms_eco3``                   ``wms_1150_eco2``
========================================== ============================== ==============================
``make signoff`` verdict                   SIGNOFF PASS, 29 checks        SIGNOFF PASS, 30 checks
                                           (records runs/signoff.csv)
``--release`` verdict                      SIGNOFF PASS, 30 checks        SIGNOFF PASS, 30 checks
frozen: cells added, removed, resized,     750, 0, 0, 0; 50               750, 0, 0, 0; 50
moved; nets rerouted
setup at SS, worst of both modes           +11.46 ps (release 1.3:        +2.44 ps (release 1.3:
                                           +11.76)                        +2.44)
hold at FF, worst of both modes            +8.92 ps (+8.92)               +10.90 ps (+10.90)
static drop VDD / VSS (estimates)          1.31% / 1.92%                  1.08% / 1.99%
busy power (estimate)                      94.65 mW                       100.33 mW
placed cells, utilization                  61,707, 53.5%                  63,575, 53.8%
========================================== ============================== ==============================

Setup at SS on the 1.06 GHz block lost 0.30 ps against release 1.3, within the 1 ps that the release
allows. The grade's setup and both blocks' hold are unchanged to 0.01 ps. ``wms_eco3`` passes one check
fewer than the grade because the run that writes ``runs/signoff.csv`` counts its record check as not
applicable.

Own scripts
-----------

From ``make signoff``'s own checks on both spare layouts:

========================================= ============================== ==============================
Own script                                1.06 GHz block                 1.15 GHz grade
========================================= ============================== ==============================
measurement script                        45 jobs equal to the model,    45 jobs equal to the model,
                                          every target met (bank         every target met
                                          latency 5, loop 16, 120.38)
layout check                              pass, 100 spare flip-flops on  pass, 100 spare flip-flops on
                                          their tie nets                 their tie nets
one-cycle reset simulation                PASS                           PASS
scan shift, 9 chains                      PASS                           PASS
SLVT share                                0.00% (0 of 61,707)            0.11% (70 of 63,575)
clock skew and insertion delay            PASS, equal to release 1.3's   PASS, equal to release 1.3's
                                          (``clock_unchanged: PASS``)    (``clock_unchanged: PASS``)
idle power ratio                          5.30% (0.7477 of 14.1195 mW)   5.14% (0.7945 of 15.4436 mW)
standard-cell leakage, idle window        0.2565 mW against 0.2491       0.2769 mW against 0.2818: met
                                          (leakage_wms_eco3, open)
spare check                               PASS, 50 clusters, largest     PASS, 50 clusters, largest
                                          register distance 27.01 um     register distance 27.53 um
verdict                                   OPEN (leakage only)            PASS 8 checks
========================================= ============================== ==============================

::

    own_verdict: OPEN own-checks-eco3: standard-cell leakage in the idle window is 0.2565 mW, above 0.2491 mW; listed in signoff/pending as leakage_wms_eco3
    own_verdict: PASS own-checks-g1150-eco2: own-checks-g1150-eco2: PASS 8 checks

The limiting paths of review rows R13 and R14 on the spare layouts: root clock gate enables +52.8 ps,
fill_valid to the fill-word clock gates +64.3 ps and to the memory branch enable +43.4 ps on the 1.06
GHz block; +9.3, +7.7 and +14.2 ps on the grade, as in release 1.3.

Hand-off and failing cases
--------------------------

``make handoff handoff-check`` wrote and read back the views of six blocks (releases 1.1 to 1.4); every
read-back was within 5.0 ps of flat timing at both corners with the resets its listed miss, every pin
order equalled release 1.0's (777 pins), and both spare lists equalled their databases (750 spares
each). Every failing case failed as it must (exit 0 of each target): the leakage target on the layout
before the swap, the clock comparison with one insertion delay changed, both spare blocks' pin orders
with two ports traded, the own verdict's four bad cases, the hand-off check's bad views, the spare check
on a missing spare and an untied input, the layout check on a spare flip-flop clocked from the tree, and
the CI count.

Not done or not met
-------------------

- The 1.06 GHz block's leakage target is not met (0.2565 mW against 0.2491 mW, ``leakage_wms_eco3`` in
  ``signoff/pending``).
- The spare flip-flops are on no scan chain, so scan does not test them.
- The figures that depend on the macros rest on their typical-only view and are estimates.
- The configurations of earlier releases were not run in this release.
