Run vt-swap-1: the swap stage on both shipped blocks (release 1.3, development runs)
====================================================================================

The development runs of release 1.3's swap stage (``flow/vt_swap.tcl``, ``make eco2 g1150-eco1``), made
before the release run, in the development build folder. The start databases are release 1.1's and
release 1.2's routed layouts, rebuilt from committed files (``make -j 3 eco2-gds g1150-eco1-gds`` from
an empty build folder, 6.6 minutes), with final DEF and netlist equal byte for byte to run
release-1.2's. The swapped layouts of that rebuild equal those of the earlier development rebuilds byte
for byte:

=================================== ==========================
File                                sha256, first 16 digits
=================================== ==========================
``build/eco2/flow/final.def``       2767b9ea975ff4a6
``build/eco2/flow/final.v``         ec11e912ac07bb03
``build/g1150/eco1/flow/final.def`` 163443a03611a7bb
``build/g1150/eco1/flow/final.v``   10ccabed4491b39f
=================================== ==========================

The stage ran on four threads, 140 s for the 1.06 GHz block and 163 s for the grade, views included.

The stage's report
------------------

From ``reports/vt_swap.rpt`` of each swapped layout. Leakage here is the power engine's at SS with its
default activity; the idle window's figures are in the next section.

======================================== ============================== ==============================
Figure                                   1.06 GHz block (wms_eco2)      1.15 GHz grade (wms_1150_eco1)
======================================== ============================== ==============================
kept: clock network                      2,102 cells                    2,191 cells
kept: scan enable and test mode trees    919 cells                      933 cells
kept: root gate enable cells             3                              3
LVT / SLVT candidates                    14,272 / 0                     16,605 / 110
swaps                                    8,766 (LVT to RVT)             10,463 (10,423 LVT to RVT,
                                                                        32 SLVT to LVT, 8 SLVT to RVT)
of them in the last pass, one at a time  187 of 5,607 tried             210 of 6,482 tried
batches tried / undone whole             212 / 109                      138 / 67
leakage before / after                   0.2385 / 0.1814 mW             0.2582 / 0.1914 mW
RVT / LVT / SLVT cells after             53,349 / 7,608 / 0             54,469 / 8,286 / 70
setup at SS before / after               +7.1 / +6.0 ps                 +17.6 / +6.0 ps
setup at SS, shift mode, before / after  +380.2 / +380.6 ps             +395.9 / +349.2 ps
hold at FF before / after, both modes    +8.1 / +8.1 ps                 +13.1 / +13.1 ps
worst slew on cells, before and after    272.1 of 320 ps (0.850)        263.3 of 320 ps (0.823)
worst slew on macro inputs, before/after 204.1 of 227 ps (0.899)        197.5 of 227 ps (0.870)
max slew, capacitance, fanout misses     0, 0, 0                        0, 0, 0
======================================== ============================== ==============================

Every batch undone was undone for setup at SS in the functional mode; none for hold, slew, capacitance
or fanout. The flow's timing here is its own; sign-off's is in the section Sign-off.

Own scripts on the swapped layouts
----------------------------------

``make own-checks-eco2`` and ``make own-checks-g1150-eco1`` on the layouts above:

=========================================== ============================== ==============================
Own script                                  1.06 GHz block                 1.15 GHz grade
=========================================== ============================== ==============================
Measurement script                          45 jobs equal to the model,    45 jobs equal to the model,
                                            every target met               every target met
Layout against floorplan and scan targets   pass                           pass
Four-state reset, one-cycle form            pass (943 ps)                  pass (870 ps, bench copy)
Scan shift, 9 chains                        pass                           pass
SLVT share                                  0% (0 of 60,957)               0.11% (70 of 62,825)
Clock skew, port registers / macros         15.1 / 34.5 ps                 18.7 / 24.1 ps
``clk`` insertion delay, SS / FF            295.2-340.8 / 170.5-202.3 ps   289.4-338.6 / 166.6-200.3 ps
Idle power, standard cells                  5.29% (0.7467 of 14.1185 mW)   5.14% (0.7936 of 15.4425 mW)
Leakage, idle window, RVT / LVT / SLVT      0.1045 / 0.1510 / 0 mW         0.1062 / 0.1635 / 0.0062 mW
Leakage, idle window                        0.2555 mW, limit 0.2491: FAIL  0.2760 mW, limit 0.2818: pass
Leakage, busy window, RVT / LVT / SLVT      0.0886 / 0.1128 / 0 mW         0.0903 / 0.1197 / 0.0048 mW
Verdict                                     OPEN: only the leakage         PASS 7
                                            target failed, and
                                            ``signoff/pending`` lists it
                                            (``scripts/own_verdict.py``)
=========================================== ============================== ==============================

Against the start layouts (run vt-first): the idle window's leakage fell from 0.3378 to 0.2555 mW on the
1.06 GHz block (0.756 of the start) and from 0.3758 to 0.2760 mW on the grade (0.734), and the idle
power from 0.8291 to 0.7467 mW and from 0.8938 to 0.7936 mW.

``make clock-unchanged`` ran the clock skew check on both start layouts and found each verdict line,
insertion delays at SS and FF to 0.1 ps included, equal to its swapped layout's. ``make
limiting-paths-release13`` (review R13, R14; the router's extraction at SS, functional mode):

======================================== ============================== ==============================
Path                                     1.06 GHz block                 1.15 GHz grade
======================================== ============================== ==============================
root clock gate enables (3 pins)         +52.8 ps (``u_icg_mem``)       +9.3 ps (``u_icg_search``)
``fill_valid`` to fill-word clock gates  +64.3 ps                       +7.7 ps
``fill_valid`` to ``mem_en``             +43.4 ps                       +14.2 ps
======================================== ============================== ==============================

On the grade these paths had +83.9, +33.8 and +73.7 ps before the swap (run release-1.2). The enable
cells themselves keep their flavour, but the cells ahead of them are candidates like any other, and the
stage took their slack down to its guard. They still meet setup, and sign-off times them.

Three attempts at the 1.06 GHz block's target
---------------------------------------------

The block's leakage target (0.2491 mW, corrected in run vt-first) was not met. Setup binds it: every
batch undone was undone for setup, and the 5,506 LVT candidates left lie on paths that an RVT twin would
take below the guard.

1. Batches of up to 1,000 swaps in six passes, with the cells of a batch on a broken path undone and the
   batch halved where that did not mend it (commit 40de46c): 8,579 swaps, the count the current stage
   reaches before its last pass.
2. A last pass that tries the candidates left one at a time, since a batch undoes every cell of its own
   on a broken path though one of them may have been enough (commit 187797f): 187 more swaps, 8,766 in
   all, 0.2555 mW (0.756 of the start). This is the layout of the release.
3. No setup guard on this block alone: its flow timing read 7.5 to 15.3 ps less setup slack than
   sign-off's at the worst endpoints of the start, and 5.8 ps less on the swapped layout (+6.0 against
   +11.755 ps). ``make eco2 VT_SETUP_GUARD=0`` in a scratch clone with a copy of the build folder:
   8,958 swaps (192 more), default-activity leakage 0.1795 mW, flow setup at SS -0.0 ps. ``make
   idle-power-again`` with the release layout's workload activity (the cells keep their names) gave
   0.2534 mW (0.750 of the start), RVT 0.1048 and LVT 0.1485 mW. Not adopted: it gives up the guard for
   0.0021 mW and still misses the target by 0.0043 mW.

The target stays in ``signoff/pending`` (then ``own:leakage:wms_eco2``, ``leakage_wms_eco3`` from release 1.4) with the best figure, 0.2555 mW.

Sign-off
--------

``signoff run signoff/wms_eco2.toml --record -j 7`` on the swapped 1.06 GHz layout (the same files as
above, in the development build before this rebuild):

::

    SIGNOFF PASS wms_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are the ``wms_eco2`` rows of ``runs/signoff.csv`` (commit d8f0d82): setup +11.755 ps at SS,
hold +8.922 ps at FF, busy power 94.645 mW at SS (an estimate, through the macros' typical-only view),
wire length 475,847 um, 53,752 cells after synthesis, 120.38 cycles per sub-block. Against release 1.1
(run release-1.1): setup 5.3 ps less, hold the same, busy power 0.13 mW less.

A recorded development run of ``wms_1150_eco1`` (``-j 10``) was stopped after about 11 minutes, with 16
checks passed (lock, placement, size, grid, structure, design, parasitics, electrical, slack, corners,
frozen, lvs, crossings, macros, equiv, coverage) and none failed, to give the release run the machine;
it wrote no figures. The grade's figures are
those of the release run.

Not done or not run
-------------------

- The first attempt's idle-window leakage was not measured on its own; only its swap count is known,
  from the current stage's report.
- The third attempt's layout was not signed off; its timing is the flow's.
