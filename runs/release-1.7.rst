Release 1.7
===========

Release 1.7 mends the fault at resets of review row W6 in both shipped blocks of release 1.6, in the metal
layers alone (run eco6-1 for the development). The configurations ``wms_eco4`` and ``wms_1150_eco3`` judge
the new layouts, ``build/eco6/flow`` and ``build/g1150/eco5/flow``. No cell is added, removed, moved or
resized.

The release commit is 3071d7f for ``make signoff`` and the failing cases; the hand-off ran on commit b9e5b6e,
which adds only the ECO table as a prerequisite of each block's hand-off (see below), in the same clone. The
tag ``v1.7`` is on b9e5b6e. The run rebuilt everything from a fresh, clean clone of that commit, with
``build/`` a link to an empty folder, and ran in the clone's root, one step after the other, on a machine
of 15 cores and 47 GB. The clone stood beside the locked limits, so sign-off's ``lock`` check ran. CI
results are given at the end.

::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=none
    make handoff handoff-check
    make leakage-limit-bad pin-order-eco6-bad pin-order-g1150-eco5-bad own-verdict-bad handoff-check-bad \
      spare-checks-bad eco4_bench_base eco4_select_bad eco5_bench_base eco5_handshake_bad eco6_bench_base \
      eco6-table-bad ci-count-check                         # each on its own

The memory in use was sampled every 20 s (``free``), and the sha256 of every final DEF and netlist was
taken after ``make signoff`` and after the hand-off and failing cases.

Results
-------

``make signoff`` with the release bars exited 0 in 6,215 s at a peak of 36.3 GB of 47 (every layout from
synthesis, then sign-off side by side, then the own scripts, the clock comparison, the limiting paths, the
table check with its failing cases and the ECO check cases):

::

    SIGNOFF PASS wms_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wms_1150_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own_verdict: OPEN own-checks-eco6: standard-cell leakage in the idle window is 0.2565 mW, above 0.2491 mW; listed in signoff/pending as leakage_wms_eco4
    own_verdict: PASS own-checks-g1150-eco5: own-checks-g1150-eco5: PASS 8 checks
    clock_unchanged: PASS 11990 sinks within 1.0 ps of the start layout (largest change 0.199 ps), 0 loaded leaves with 0 new sinks within the stage's tolerance
    clock_unchanged: PASS 11990 sinks within 1.0 ps of the start layout (largest change 0.145 ps), 0 loaded leaves with 0 new sinks within the stage's tolerance
    eco6-table-check: PASS both committed tables equal the generator's output
    eco6-table-bad: the check stopped on a table without the take's move, as it must
    eco6-tables-bad: the merge stopped on the tables in the wrong order, as it must

``lock``, ``equiv``, ``rtl``, ``gatesim``, ``mutants``, ``crossings``, ``frozen``, ``goals`` and ``record``
passed on both under the release bars, so nothing is open in sign-off itself; the leakage target is the
project's own and held by the pending row. ``mutants`` caught 28 of 30 and 16 of 20 on each block; the six
survivors (9, 25, and 98, 99, 100 and 104 of the control draw) lie outside the changed logic. ``rtl`` left
639 and 635 of 37,561 compare points on random cycles.

=========================================== ============================== ==============================
Figure                                      ``wms_eco4``                   ``wms_1150_eco3``
=========================================== ============================== ==============================
setup at SS, func (release 1.6)             +11.63 ps (+11.63)             +2.42 ps (+2.42)
hold at FF (release 1.6)                    +8.92 ps (+8.92)               +10.90 ps (+10.90)
setup at SS, shift                          +393.7 ps                      +358.8 ps
static drop VDD / VSS (estimates)           1.31% / 1.92%                  1.08% / 1.99%
busy power at SS (estimate)                 94.66 mW                       100.34 mW
idle ratio, idle-window leakage             5.31%, 0.2565 mW (open)        5.16%, 0.2769 mW (met)
synthesis cells of the patched sources      53,702                         54,127
nets rerouted; cells added, removed,        10; 0, 0, 0, 0                 10; 0, 0, 0, 0
resized, moved
clock sinks, largest change                 0.199 ps, no leaf loaded       0.145 ps, no leaf loaded
register to an unused spare flip-flop       27.01 um                       27.53 um
line and branch coverage                    99.23%, 99.37%                 99.23%, 99.37%
=========================================== ============================== ==============================

Limiting paths (review R13, R14): root gate enables +50.8 and +9.2 ps, fill-word gates +64.3 and +7.3 ps,
memory branch enable +43.4 and +13.9 ps.

The failing cases, each on its own, failed as they must (214 s): ``leakage-limit-bad`` (on release 1.7's
own-check outputs), ``own-verdict-bad``, ``handoff-check-bad``, ``spare-checks-bad``, ``eco4_bench_base``,
``eco4_select_bad``, ``eco5_bench_base``, ``eco5_handshake_bad``, ``eco6_bench_base`` and
``eco6-table-bad``, and ``ci-count-check`` passed. ``pin-order-eco6-bad`` and ``pin-order-g1150-eco5-bad``
need the hand-off's pin orders and could not run before it.

``make handoff handoff-check`` on b9e5b6e exited 0 in 504 s (after the stopped first try, whose views of
the earlier blocks it kept): the views of twelve blocks (releases 1.1 to 1.7) were written and read back,
every spare list equals its database (release 1.7's with the three ECOs' merged rows, 750 spares each) and
every pin order equals release 1.0's. ``pin-order-eco6-bad`` and ``pin-order-g1150-eco5-bad`` then failed
as they must.

Byte-for-byte check
-------------------

The final DEF and netlist of releases 1.0 to 1.6 in the clone equal those of the development build
(``build/flow`` 75acd05b, ``build/eco4/flow`` 3882e518/78c26a30, ``build/g1150/eco3/flow``
9ab6dd00/ca91e656, ``build/eco5/flow`` cb1f5fdb/54851a12, ``build/g1150/eco4/flow`` 0b6f6e1a/b5845880), and
the new layouts equal the development build's (``build/eco6/flow`` 0d7159dd/af1270b7,
``build/g1150/eco5/flow`` 1572f3d7/749f0a16; first 8 digits of the sha256). Release 1.7's SPEF and GDS:
``build/eco6/flow`` 823743ba and b080cf7f, ``build/g1150/eco5/flow`` b2db185e and db43d643; syntheses of
the patched sources d180c161 and f1865785.

CI on the release commit (``.ci/run`` on a clean clone of 3071d7f, an empty HOME, otherwise an empty
environment) passed 10 targets in 661 s, beside the hand-off; b9e5b6e changes no rule that CI runs.

Not run in this release: the configurations of earlier releases (``make signoff-release16`` and older).

Stopped release builds
----------------------

Two earlier release builds were stopped, and this one's first hand-off. On commit 1545089 the build was stopped in its layout stage when
the development own checks failed on the first pin targets (run eco6-1). On commit f46c6cd ``make
signoff`` ran to its end: SIGNOFF PASS on both configurations (29 checks each; ``lock`` not applicable,
because that clone stood where no lock was beside it), both blocks' own checks as below, and the table
check and its failing cases passed, but the clock comparison could not read the ECO stage's leaf list,
which has a header and no row when no clock leaf is loaded (``FAIL: leaf list
build/eco6/flow/eco4_clock_leaves.csv has no rows``), so ``make signoff`` exited 1 and the build was
stopped before the hand-off. The comparison now reads such a list and requires the table to load no leaf
(commit 3071d7f, with the failing case ``empty_leaves``). Every layout of that build equals this run's.
In this run, ``make handoff`` first stopped at release 1.6's block (``No such file or directory:
build/eco5/table/wms_eco5_tables.csv``): that block's combined table had been built by its own checks,
which ``make signoff`` no longer runs. Each block's hand-off now depends on its table (commit b9e5b6e), and
the clone was brought to that commit for the hand-off.
