Release 1.6
===========

Release 1.6 mends the faults at resets of review rows W1 to W5 in both shipped blocks of release 1.5, in
the metal layers alone (run eco5-1 for the development). The configurations ``wms_eco4`` and
``wms_1150_eco3`` judge the new layouts, ``build/eco5/flow`` and ``build/g1150/eco4/flow``. No cell is
added, removed, moved or resized.

The release commit is 47713cf. The run rebuilt everything from a fresh, clean clone of that commit, with
``build/`` a link to an empty folder, and ran in the clone's root, one step after the other, on a machine
of 15 cores and 47 GB. Sign-off ran once, with the release bars, inside ``make signoff``, which replaces
the separate ``--release`` runs of earlier releases. CI results are given at the end.

::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=none
    make handoff handoff-check
    make leakage-limit-bad pin-order-eco5-bad pin-order-g1150-eco4-bad own-verdict-bad handoff-check-bad \
      spare-checks-bad eco4_bench_base eco4_select_bad eco5_bench_base eco5_handshake_bad ci-count-check
                                                            # each on its own

The memory in use was sampled every 20 s (``free``), and the sha256 of every final DEF and netlist, of the
ECO layouts' SPEF and GDS, and of both syntheses of the patched sources, was taken after ``make signoff``
and after the hand-off and failing cases.

Results
-------

``make signoff`` with the release bars exited 0 in 5,834 s at a peak of 36.8 GB of 47 (every layout from
synthesis, about 27 minutes; sign-off side by side, about 60 minutes; then the own scripts, the clock
comparison, the limiting paths, the table check and the ECO check cases):

::

    SIGNOFF PASS wms_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wms_1150_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own_verdict: OPEN own-checks-eco5: standard-cell leakage in the idle window is 0.2565 mW, above 0.2491 mW; listed in signoff/pending as leakage_wms_eco4
    own_verdict: PASS own-checks-g1150-eco4: own-checks-g1150-eco4: PASS 8 checks
    clock_unchanged: PASS 11978 sinks within 1.0 ps of the start layout (largest change 0.473 ps), 1 loaded leaves with 2 new sinks within the stage's tolerance
    clock_unchanged: PASS 11978 sinks within 1.0 ps of the start layout (largest change 0.200 ps), 1 loaded leaves with 2 new sinks within the stage's tolerance
    eco5-table-check: PASS both committed tables equal the generator's output

``equiv``, ``rtl``, ``gatesim``, ``mutants``, ``crossings``, ``frozen``, ``goals`` and ``record`` passed
on both under the release bars, so nothing is open in sign-off itself; the leakage target is the
project's own and held by the pending row.

=========================================== ============================== ==============================
Figure                                      ``wms_eco4``                   ``wms_1150_eco3``
=========================================== ============================== ==============================
setup at SS, func (release 1.5)             +11.63 ps (+11.63)             +2.42 ps (+2.43)
hold at FF (release 1.5)                    +8.92 ps (+8.92)               +10.90 ps (+10.90)
setup at SS, shift                          +393.8 ps                      +359.0 ps
static drop VDD / VSS (estimates)           1.31% / 1.92%                  1.08% / 1.99%
busy power at SS (estimate)                 94.66 mW                       100.34 mW
idle ratio, idle-window leakage             5.31%, 0.2565 mW (open)        5.16%, 0.2769 mW (met)
synthesis cells of the patched sources      53,616                         54,391
nets rerouted; cells added, removed,        16; 0, 0, 0, 0                 17; 0, 0, 0, 0
resized, moved
loaded clock leaf, insertion change at SS   clknet_leaf_22_clk, +1.1 ps    clknet_leaf_27_clk, +2.3 ps
largest change at other sinks               0.47 ps                        0.20 ps
register to an unused spare flip-flop       27.01 um                       27.53 um
=========================================== ============================== ==============================

Limiting paths (review R13, R14) as release 1.5's: root gate enables +50.1 and +9.2 ps, fill-word gates
+64.3 and +7.3 ps, memory branch enable +43.4 and +13.9 ps.

``make handoff handoff-check`` exited 0 in 788 s: the views of ten blocks (releases 1.1 to 1.6) were
written and read back, every spare list equals its database (release 1.6's with both ECOs' rows, 750 spares
each) and every pin order equals release 1.0's. The failing cases, each on its own, failed as they must
(176 s): ``leakage-limit-bad`` (on release 1.6's own-check outputs), ``pin-order-eco5-bad``,
``pin-order-g1150-eco4-bad``, ``own-verdict-bad``, ``handoff-check-bad``, ``spare-checks-bad``,
``eco4_bench_base``, ``eco4_select_bad``, ``eco5_bench_base``, ``eco5_handshake_bad``, and
``ci-count-check`` passed. The two snapshots, after ``make signoff`` and after the hand-off and failing
cases, give the same sha256 and dates for every file taken; ``runs/signoff.csv`` in the clone was left as
committed. Release 1.6's SPEF and GDS: ``build/eco5/flow`` 4f886f3e and f9cfc4ee, ``build/g1150/eco4/flow``
80e1a2ca and 53d315eb; syntheses of the patched sources c9082e81 and 0b54b87d.

CI on the release commit (``.ci/run`` on a clean clone of 47713cf, empty HOME, otherwise empty
environment) passed 9 targets in 585 s, beside the hand-off.

Not run in this release: the configurations of earlier releases (``make signoff-release15`` and older).

Byte-for-byte check
-------------------

The final DEF and netlist of releases 1.0 to 1.5 in the clone equal those of the development build and
of release 1.5's record (``build/flow`` 75acd05b, ``build/eco4/flow`` 3882e518/78c26a30,
``build/g1150/eco3/flow`` 9ab6dd00/ca91e656), and the new layouts equal the development build's
(``build/eco5/flow`` cb1f5fdb/54851a12, ``build/g1150/eco4/flow`` 0b6f6e1a/b5845880; first 16 digits of
the sha256).

Stopped release builds
----------------------

Two earlier release builds were stopped. On commit 4279b02 the shared shift constraints held ``presetn``
high, which changed the spare stage's placement (largest register distance 25.94 um against 27.01 um), so
releases 1.4 and 1.5 would not have rebuilt; the case moved into release 1.6's own shift files (commit
03f12ca). On commit 03f12ca the ECO stage stopped on the new ``presetn`` tap, whose hold slack was
infinite in both modes; an untimed pin now counts as no slack (commit 47713cf), and both ECO layouts
rebuild as in development.
