Release 1.5
===========

Release 1.5 changes the function of both shipped blocks of release 1.4 in the metal layers alone (runs
eco4-1 and eco4-2 for the development): every result carries the framing flags of its own job's tile and
source load in bits 28 and 29, and the ID register reads ``574D_5302``. The 1.06 GHz block ``wms_eco4``
comes from ``wms_eco3``'s layout and the 1.15 GHz grade ``wms_1150_eco3`` from ``wms_1150_eco2``'s. No
cell is added, removed, moved or resized.

The release commit is b8f4a35. This record gives its release run, the second of release 1.5; the first,
on commit 468408b, is summarized at the end, since ``--release`` failed there on the grade. The run
rebuilt everything from a fresh, clean clone of b8f4a35, with ``build/`` a link to an empty folder, and
ran in the clone's root, one step after the other, on a machine of 15 cores and 47 GB. A CI check of the
same commit (``.ci/run`` on another clean clone with an empty HOME and an otherwise empty environment,
8 targets, 425 s) ran beside the first minutes of ``make signoff``.

::

    make signoff
    make handoff handoff-check
    make leakage-limit-bad clock-unchanged-release14-bad pin-order-eco4-bad pin-order-g1150-eco3-bad \
      own-verdict-bad handoff-check-bad spare-checks-bad eco4_bench_base eco4_select_bad \
      ci-count-check                                        # each on its own
    signoff run signoff/wms_eco4.toml --release -j 7 --out build/signoff-runs/release-wms_eco4 &
    signoff run signoff/wms_1150_eco3.toml --release -j 7 --out build/signoff-runs/release-wms_1150_eco3

The memory in use was sampled every 20 s (``free``), and the sha256 of every final DEF and netlist, of the
ECO layouts' SPEF and GDS, and of the five synthesized netlists, was taken after ``make signoff``, after
the hand-off and failing cases, and after the ``--release`` runs.

What changed from the first release run
---------------------------------------

Only the RTL patch and what follows from it: ``eco/wms_eco4.patch`` holds the tile flag's select in a
register of its own, ``tile_select``, which steps at ``tile_claim`` and clears on reset as ``use_half``
does, with a bench assertion that the two are equal (run eco4-2). The ECO tables, the ECO stage and both
ECO layouts are unchanged. Both syntheses of the patch gained the register (11,970 registers), and the
grade's moved by 2.1% in cells (``synth_cells`` 54,194 to 55,325), so the record rows of that figure were
renewed before the release commit. The failing case ``eco4_select_bad`` is new.

Lock
----

``signoff lock`` compared 66 locked files and passed. A re-run of commit b8f4a35 is compared with the
lock as it stood at this release, those 66 files; a lock that gains a file later fails ``lock`` on the
older commit.

Run times and memory
--------------------

========================================================= ============ ======================
Step                                                      Time         Peak memory in use
========================================================= ============ ======================
``make signoff`` (exit 0): every layout from synthesis,   4,141 s      37.0 GB of 47
sign-off side by side, own scripts two at a time, clock
comparison, limiting paths, table check, ECO check cases
``make handoff handoff-check`` (eight blocks)              491 s
failing cases, each on its own                            149 s
``signoff run --release`` on both, side by side           2,442 s      37.3 GB of 47
                                                          (``wms_eco4``),
                                                          2,508 s (grade)
========================================================= ============ ======================

The three snapshots (after ``make signoff``, after the hand-off and failing cases, after the
``--release`` runs) give the same sha256 and the same dates for every file taken, so no step after
``make signoff`` rewrote a build file, and ``runs/signoff.csv`` in the clone was left as committed (the
1.06 GHz block's recorded figures were unchanged).

Within ``make signoff`` the ECO stage took about a minute on each block (four threads, views included).
The configurations of earlier releases (``make signoff-release14``, ``make signoff-release13``, ``make
signoff-earlier``) were not run.

Byte-for-byte check of the released builds
------------------------------------------

The final DEF and netlist of releases 1.0 to 1.4 in the clone equal those of run release-1.4, and the ECO
layouts equal those of the first release run and of the development build (runs eco4-1 and eco4-2; first
16 digits of the sha256):

=================================== ================== ================== ==================
Layout                              ``final.def``      ``final.v``        equal to
=================================== ================== ================== ==================
``build/flow`` (release 1.0)        75acd05b758aadb2   7d131e56904b9d6f   release-1.4
``build/eco1/flow`` (release 1.1)   3a58464ad7752f57   a119dc6e5a281556   release-1.4
``build/g1150/flow`` (release 1.2)  aa4f0c868f695eb6   37b2819de84bf41e   release-1.4
``build/eco2/flow`` (release 1.3)   2767b9ea975ff4a6   ec11e912ac07bb03   release-1.4
``build/g1150/eco1/flow`` (1.3)     163443a03611a7bb   10ccabed4491b39f   release-1.4
``build/eco3/flow`` (release 1.4)   4a98165d06682524   d4efeaa02903ea11   release-1.4
``build/g1150/eco2/flow`` (1.4)     63ffec333cf58e45   3d01782fb5a92948   release-1.4
``build/eco4/flow``                 3882e518b765bcd1   78c26a304ce86604   eco4-1, first run
``build/g1150/eco3/flow``           9ab6dd006d17a3ee   ca91e656793f42c8   eco4-1, first run
=================================== ================== ================== ==================

The ECO layouts' SPEF equals the first release run's. Their GDS differs from the first run's and the
development build's only in the time fields of its library and structure headers (1,536 and 1,842 bytes
against the development build, every one in a BGNLIB or BGNSTR record, by a record-by-record compare).
The two syntheses of the patch are new (``build/eco4/synth`` ba7e3a82, ``build/g1150/eco3/synth``
09fc8878).

Sign-off
--------

========================================== ============================== ==============================
Figure                                     ``wms_eco4``                   ``wms_1150_eco3``
========================================== ============================== ==============================
``make signoff`` verdict                   SIGNOFF PASS, 29 checks        SIGNOFF PASS, 30 checks
                                           (records runs/signoff.csv)
``--release`` verdict                      SIGNOFF PASS, 30 checks        SIGNOFF PASS, 30 checks
frozen: cells added, removed, resized,     0, 0, 0, 0; 70                 0, 0, 0, 0; 71
moved; nets rerouted
setup at SS, worst of both modes           +11.63 ps (release 1.4:        +2.43 ps (release 1.4:
                                           +11.46)                        +2.44)
hold at FF, worst of both modes            +8.92 ps (+8.92)               +10.90 ps (+10.90)
static drop VDD / VSS (estimates)          1.31% / 1.92%                  1.08% / 1.99%
busy power (estimate)                      94.65 mW                       100.34 mW
placed cells; cells of the patch's         61,707; 53,718                 63,575; 55,325
synthesis
``rtl``: points resting on random cycles   637 of 37,555 (both runs)      636 of 37,555 (both runs)
========================================== ============================== ==============================

Setup at SS gained 0.17 ps on the 1.06 GHz block and lost 0.01 ps on the grade against release 1.4,
within the 1 ps that the release allows, and hold is unchanged to 0.01 ps on both. ``equiv`` proved
each layout against its block's synthesis of the patch and ``rtl`` against the patched RTL; no run printed a register of either side without a partner. ``wms_eco4`` passes one check fewer
than the grade in ``make signoff`` because the run that writes ``runs/signoff.csv`` counts its record
check as not applicable; the grade compared its 21 figures with the committed rows and passed.

Under ``--release`` both configurations passed every check, ``equiv`` 6 of 6, ``rtl`` 7 of 7, ``mutants``
2 of 2 and ``record`` 21 of 21 figures on each; ``lock``, ``frozen``, ``goals`` and the timing and layout
checks as in ``make signoff``. The same four checks were not applicable in every run: antenna (the kit
has no antenna rules), rebuilt, levels and faults (none listed).

Own scripts
-----------

From ``make signoff``'s own checks on both ECO layouts. Their logs equal the first release run's line for
line but for run times:

========================================= ============================== ==============================
Own script                                1.06 GHz block                 1.15 GHz grade
========================================= ============================== ==============================
measurement script                        45 jobs equal to the model,    45 jobs equal to the model,
                                          every target met (bank         every target met
                                          latency 5, loop 16, 120.38)
layout check                              pass; 94 unused spare          pass; the same counts
                                          flip-flops on their tie nets,
                                          6 used ones on the table's
                                          leaves
one-cycle reset simulation                PASS                           PASS
scan shift, 9 chains                      PASS                           PASS
SLVT share                                0.00% (0 of 61,707)            0.11% (70 of 63,575)
clock skew and insertion delay            PASS, port registers 15.1 ps   PASS, port registers 18.7 ps
                                          from the mean at most          from the mean at most
idle power ratio                          5.29% (0.7477 of 14.1275 mW)   5.14% (0.7946 of 15.4529 mW)
standard-cell leakage, idle window        0.2565 mW against 0.2491       0.2769 mW against 0.2818: met
                                          (leakage_wms_eco4, open)
spare check with the ECO table            PASS, 39 spares used, largest  PASS, 39 spares used, largest
                                          register distance 27.01 um     register distance 27.53 um
verdict                                   OPEN (leakage only)            PASS 8 checks
========================================= ============================== ==============================

::

    own_verdict: OPEN own-checks-eco4: standard-cell leakage in the idle window is 0.2565 mW, above 0.2491 mW; listed in signoff/pending as leakage_wms_eco4
    own_verdict: PASS own-checks-g1150-eco3: own-checks-g1150-eco3: PASS 8 checks
    clock_unchanged: PASS 11965 sinks within 1.0 ps of the start layout (largest change 0.651 ps), 3 loaded leaves with 6 new sinks within the stage's tolerance
    clock_unchanged: PASS 11958 sinks within 1.0 ps of the start layout (largest change 0.773 ps), 4 loaded leaves with 6 new sinks within the stage's tolerance
    eco4-table-check: PASS both committed tables equal the generator's output

The loaded leaves' insertion delay at SS rose by 6.39, 3.04 and 5.77 ps on the 1.06 GHz block and by
1.07, 4.80, 4.58 and 2.62 ps on the grade, each within the stage's tolerance. The limiting paths of
review rows R13 and R14: root clock gate enables +51.7 ps, fill_valid to the fill-word clock gates
+64.3 ps and to the memory branch enable +43.4 ps on the 1.06 GHz block (release 1.4: +52.8, +64.3,
+43.4); +9.2, +7.3 and +13.9 ps on the grade (+9.3, +7.7, +14.2). The ECO check cases passed the good
table and failed each bad case on its line (a used spare pin on the wrong net, a used flip-flop on
another leaf, an unused spare driving a net, both flip-flops of a cluster used, a leaf change over the
stage's tolerance, a hand-off list from the wrong table, an unreadable table).

Hand-off and failing cases
--------------------------

``make handoff handoff-check`` (exit 0, 491 s) wrote and read back the views of eight blocks (releases 1.1
to 1.5); every read-back was within 5.0 ps of flat timing at both corners with the resets its listed
miss, every pin order equalled release 1.0's (777 pins), and the spare lists of both spare blocks and
both ECO blocks equalled their databases (750 spares each, 39 of them used in each ECO block's list).

The failing cases, each on its own (149 s): both ECO blocks' pin orders with two ports traded, the own
verdict's bad cases, the hand-off check's bad views, release 1.4's spare check and layout check cases,
the patched bench on release 1.1's sources (``eco4_bench_base``), the patched bench on a stuck
``tile_select`` (``eco4_select_bad``: the assertion fired and the run failed), the leakage target on the
layout before the swap (``leakage-limit-bad``, 0.3378 mW against 0.2491 mW, on the shipped block's
workload) and the CI count each failed as they must (exit 0 of each target).
``clock-unchanged-release14-bad`` could not run (exit 2): it reads the outputs of release 1.4's own
checks, which ``make signoff`` no longer makes (``make signoff-release14`` does). The clock comparison of
release 1.5 failed its own bad cases inside ``make signoff`` (a used flip-flop on another leaf, a leaf
change over the stage's tolerance).

First release run (commit 468408b)
----------------------------------

The first release run of release 1.5 ran the same steps on a clean clone of 468408b, whose patch
selected the tile flag with ``use_half`` itself. ``make signoff`` exited 0 in 4,921 s at 36.9 GB with
SIGNOFF PASS on ``wms_eco4`` (29) and ``wms_1150_eco3`` (30); ``make handoff handoff-check`` passed in
596 s; ``leakage-limit-bad`` and ``clock-unchanged-release14-bad`` could not run there (the first was
then run on the shipped block's workload and failed as it must, which became its default). ``--release``
gave SIGNOFF PASS on ``wms_eco4`` (30 checks, 3,443 s) and SIGNOFF FAIL on the grade (3,273 s; peak
38.2 GB), whose ``rtl`` check, which had passed 7 of 7 in ``make signoff`` on the same layout, passed 5 of
6::

    FAIL  rtl          5 of 6 items passed, 3062 s
            fail registers: 1 of 11969 registers' next states differ from the RTL: u_res_out.res_data[28]
            note: 1 registers of the RTL have no partner: res_word[28]
            note: 2 registers of the final netlist have no partner: spare_31_ff0, spare_33_ff0

``spare_33_ff0`` is the grade's copy of ``use_half`` and ``spare_31_ff0`` its ``job_tile_error``, which
the RTL names ``res_word[28]``. The copy had no register of its own in the RTL. ``rtl`` alone with
``--only`` did not fail on that patch at two draws (run eco4-2), so the failure was not reproduced
outside ``--release``; the fix gives the copy an RTL register of the same next-state function.

Not done or not met
-------------------

- The 1.06 GHz block's leakage target is not met (0.2565 mW against 0.2491 mW, ``leakage_wms_eco4`` in
  ``signoff/pending``).
- The six spare flip-flops that the ECO uses (the five registers of the framing flags and ``tile_select``)
  are on no scan chain, so scan does not test them.
- The clock comparison allows 1 ps at sinks off the loaded leaves, not none (0.651 and 0.773 ps measured).
- Sign-off's mutant check leaves the same seven survivors as run eco4-1, none in the new logic. Of the
  four in changed modules, 97 and 99 fail the measurement script's idle check (``make idle_enables_bad``,
  and on the patched sources ``make idle-enables-bad-eco4``, added after the release commit), which the
  mutant check does not run; 109 and 25 have no killing test (run eco4-2).
- Why ``rtl`` under ``--release`` failed on the first patch and not with ``--only`` was not found.
- ``clock-unchanged-release14-bad`` did not run in the release clone (above).
- The figures that depend on the macros rest on their typical-only view and are estimates.
- The configurations of earlier releases were not run in this release.
