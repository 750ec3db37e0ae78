Release 1.2
===========

Release 1.2 adds the 1.15 GHz grade (870 ps) of release 1.1's RTL, laid out again in release 1.0's
outline with release 1.0's pins (runs g1150-1), beside the 1.06 GHz block of release 1.1. The release
run rebuilt everything from a fresh, clean clone of commit 28b48bf, with ``build/`` a link to an empty
folder, and ran in the clone's root:

::

    make signoff
    make handoff handoff-check
    make handoff-check-bad pin-order-eco1-bad pin-order-g1150-bad reset-bench-g1150-bad \
      reset-sim-g1150-base reset_sim_one_cycle_base eco1_bench_base ci-count-check
    signoff run signoff/wms_1150.toml --release -j 10 --out build/signoff-runs/release-wms_1150

A first release run, on commit 6f07683, started the three sign-off runs of ``make signoff`` on all cores
each. Together they ran out of the machine's 47 GB, and the kernel killed all three about five minutes
in. Commit 28b48bf gives each run five cores (``SIGNOFF_JOBS``) and runs the two sets of own checks side
by side; the second release run used it.

``make signoff`` ran from 02:03 to 04:22 (8,360 s): about 40 s for each synthesis, 6 minutes for release
1.0's flow to GDS, 1.5 minutes for the ECO, 8 minutes for the grade's flow to GDS, then the three sign-off
runs side by side (``wms_eco1`` and ``wms_1150`` took about 110 minutes each on five cores), and 15
minutes for the two sets of own scripts side by side. It ended with an error status, from the stopped
``wms`` run below; every other step passed.

Byte-for-byte check of the released builds
------------------------------------------

Release 1.0's and release 1.1's final DEF and netlist in the clone equal those of run release-1.1:

=================================== ==================================================================
File                                sha256
=================================== ==================================================================
``build/flow/final.def``            75acd05b758aadb2b8339214bf9f95aece461e1a0ee11526bc4dbbfdc91ba407
``build/flow/final.v``              7d131e56904b9d6f706230685d3131399143b689e793fa24fd207d017056fe34
``build/eco1/flow/final.def``       3a58464ad7752f57c57e43f0242f3d3692a5f68977beb243172c376cd4f1d2b4
``build/eco1/flow/final.v``         a119dc6e5a281556f6b681f52484adb94d84811e28b5b0e833dcf7b4d8d4eb56
=================================== ==================================================================

The grade's final DEF and netlist equal those of layout 3 in run g1150-1 (sha256 aa4f0c86... and
37b2819d...), on which its own development checks ran.

Sign-off
--------

::

    SIGNOFF PASS wms_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wms_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``wms`` run of ``make signoff`` (release 1.0) was stopped about 30 minutes in, with 12 checks passed
and none failed, to give the other two runs the machine; its layout is byte for byte that of runs
release-1.0 and release-1.1, where ``wms`` passed. ``make signoff`` therefore ended with an error status
on its account. ``wms_1150`` wrote its 19 figures to ``runs/signoff.csv`` (``--record``) and compared
none, as its first recorded run in a clean build; ``wms_eco1`` compared its figures with its rows there
(record, within 2%).

======================================= ==================== ====================
Figure                                  wms_eco1 (1.1)       wms_1150 (1.2)
======================================= ==================== ====================
Clock period                            943 ps               870 ps
Cells after synthesis                   53,752               54,983
Placed standard cells                   60,957               62,825
Setup, worst of both modes, SS          +17.05 ps            +25.93 ps
Hold, worst of both modes, FF           +8.92 ps             +10.90 ps
Static drop VDD / VSS (estimate)        1.31% / 1.92%        1.08% / 1.99%
Busy power at SS (estimate)             94.78 mW             100.48 mW
Clock latency / skew / port skew        310 / 47 / 32 ps     308 / 48 / 28 ps
Wire length                             475,847 um           477,057 um
Coverage, lines / branches              99.22% / 99.36%      99.22% / 99.36%
Mutants, all / control                  93.3% / 75.0%        93.3% / 75.0%
Cycles per sub-block, bench             120.38               120.38
Sub-blocks per us, bench                8.81                 9.55
Utilization, routed                     53.3%                53.6%
DRC, LVS, router markers                clean                clean
======================================= ==================== ====================

The grade's worst drop is on VSS at bank 4's half A macro (12.6 mV). Its busy window is 8% shorter for
the same work, so the power is 6% higher for about 2% less energy.

Limiting paths of the review (R13, R14), on the grade's layout with the router's extraction at SS
(``make limiting-paths`` on layout 3, whose files the release run rebuilt byte for byte): root clock gate
enables +83.9 ps (``u_icg_search``), ``fill_valid`` into the fill-word clock gates +33.8 ps
(``clockgate$_50``), ``fill_valid`` into ``mem_en`` +73.7 ps. Sign-off's own worst setup on the layout is
+25.9 ps, on another path. The enable OR gates stand 2.7 to 4.6 um from the clock pin.

Own scripts
-----------

Both sets of own scripts passed in the release run (``make own-checks-eco1`` and ``make own-checks-g1150``,
side by side in ``make signoff``, 7 checks each):

=========================================== ======================== ========================
Own script                                  1.06 GHz (ECO layout)    1.15 GHz grade
=========================================== ======================== ========================
Bank latency, every bank of both halves     5                        5
Candidate loop, every size                  16 cycles                16 cycles
Jobs equal to the model                     45 of 45                 45 of 45
Layout against floorplan and scan targets   pass                     pass
Four-state reset, one-cycle form            pass, at 943 ps          pass, at 870 ps (bench
                                                                     copy)
Scan shift, 9 chains                        pass                     pass
SLVT share                                  0% (0 of 60,957)         0.18% (110 of 62,825)
Port registers from their clock's mean      15.1 ps                  18.7 ps
Macro clock pins from channel registers     34.5 ps                  24.1 ps
``clk`` insertion delay, SS                 295 to 341 ps            289 to 339 ps
Idle power, standard cells                  5.82% (0.83 of 14.25 mW) 5.73% (0.89 of 15.60 mW)
=========================================== ======================== ========================

The measurement script counts cycles on a bench clock of its own, so its figures hold at either period.
The grade's one-cycle reset runs on a copy of the locked reset bench with its clock line set to 0.870 ns,
on the patched RTL, the grade's synthesized netlist and its routed netlist.

Vt counts and hold buffers
--------------------------

The grade's final layout holds 44,038 RVT, 18,677 LVT and 110 SLVT standard cells (0.18% SLVT, against a
cap of 28%); release 1.0 holds 44,580 RVT and 16,375 LVT. It has 2,107 hold buffers against release 1.0's
2,132: ports 521 (433), macro inputs 322 (432), scan hops 777 (974), other register paths 487 (293). The
grade's layout uses more LVT cells, whose shorter minimum delays fall under the hold margin more often
on register paths, and its scan chains were stitched on another placement; this cause is inferred from
the counts and was not isolated by a run of its own.

Hand-off
--------

``make handoff handoff-check`` passed in 279 s. It wrote 13 views of release 1.1 into
``build/eco1/handoff`` and 13 of the grade into ``build/g1150/handoff`` (GDS, LEF, Liberty at SS and FF,
each written with that corner alone loaded, netlist, SPEF of three corners, SDC by mode and corner, pin
order), and read both sets back. Grade's read-back: the abstract's 692 signal pins on M4 to M7 and 2
supply pins on M9 match the ports; the netlist holds all 62,843 instances of the final database other
than taps and fill, 110 of them SLVT; every port group timed from the Liberty views is within 1.3 ps of
flat, extracted timing at both corners, except the resets, whose bound the views cannot carry (+281.9
ps, a listed miss as in release 1.1). Both pin orders equal release 1.0's, 777 rows each:

::

    pin_order: PASS 777 pins of build/eco1/handoff/wms.pin_order.csv in the order and place of build/handoff/wms.pin_order.csv
    pin_order: PASS 777 pins of build/g1150/handoff/wms.pin_order.csv in the order and place of build/handoff/wms.pin_order.csv

The grade's worst port slack in functional mode is the fill port's, +27.7 ps at SS.

Failing cases
-------------

The failing cases ran after the hand-off, in 159 s, and each failed as it must: the hand-off check on a LEF
without ``job_valid`` and on models with swapped corners (for release 1.1 and for the grade), both pin
order checks on a copy with ``job_valid`` and ``job_ready`` swapped (2 rows), the 870 ps reset bench copy
without its period line and with it twice, the one-cycle reset simulation at 870 ps and at 943 ps on
release 1.0's RTL and netlist, and release 1.1's bench on release 1.0's RTL. ``make ci-count-check``
passed (5 targets, 6 with one added, 4 with one removed).

Release bars
------------

``signoff run signoff/wms_1150.toml --release -j 10`` ran in the same clone once ``make signoff``'s
grade run had ended, beside the own scripts, the hand-off and the failing cases::

    SIGNOFF PASS wms_1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(exit 0, 3324 s). ``--release`` on ``wms_eco1`` and ``wms`` was not run: the
machine's memory holds two full runs at once, and the session's time left room for one after ``make
signoff``. Both builds are byte for byte those of run release-1.1, where ``wms_eco1`` passed
``--release`` (30 checks), and ``wms`` passed ``--release`` in run release-1.0 on the same layout.

Not done or not run
-------------------

- ``--release`` on ``wms`` and ``wms_eco1`` at release 1.2 (see Release bars).
- The ``wms`` run of ``make signoff`` was stopped, so ``make signoff`` ended with an error status.
- The hold-buffer cause above is inferred, not isolated.
