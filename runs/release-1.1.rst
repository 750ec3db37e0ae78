Release 1.1
===========

Release 1.1 is release 1.0 with the ECO of run eco1-1: a reset that one clock edge samples low now
clears the whole core domain (R8), the transfer word resets to the SEARCH register's reset values (R9),
and the interface document states both outcomes of a SEARCH write that meets a core reset (R10). The
release run rebuilt everything from a fresh, clean clone of commit 53b152f, with ``build/`` a link to an
empty folder, and ran in the clone's root:

::

    make signoff                     # rc 0, 5,898 s
    make handoff handoff-check
    make handoff-check-bad pin-order-eco1-bad reset_sim_one_cycle_base eco1_bench_base
    signoff run signoff/wms_eco1.toml --release --out build/signoff-runs/release-1.1

``make signoff`` took 40 s for each synthesis, 6.5 minutes for release 1.0's flow to GDS while CI ran on
the same machine, 1.6 minutes for the ECO and its GDS (the ECO stage itself 42 s), 72 and 76 minutes for
the two sign-off runs side by side, and 13 minutes for the own scripts on the ECO layout.

Sign-off
--------

::

    SIGNOFF PASS wms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wms_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.0's run compared its figures with ``runs/signoff.csv`` (record, 21 of 21); the ECO's run wrote
its 19 figures there with ``--record`` and compared none, as its first recorded run. On ``wms_eco1`` the
frozen checks held ports, pins, pin order, outline, placement and clock tree against release 1.0's DEF,
with the fifteen removed gates under ``except``. Goals, set from the change's estimate before the first
sign-off run (run eco1-1):

=================== ======== ==========
Frozen figure       Goal     Measured
=================== ======== ==========
cells_added         60 max   17
cells_removed       50 max   15
cells_resized       0        0
cells_moved         0        0
nets_rerouted       150 max  55
=================== ======== ==========

======================================= ==================== ====================
Figure                                  wms (release 1.0)    wms_eco1 (1.1)
======================================= ==================== ====================
Cells after synthesis                   53,699               53,752
Placed standard cells                   60,955               60,957
Setup, worst of both modes, SS          +16.98 ps            +17.05 ps
Hold, worst of both modes, FF           +8.92 ps             +8.92 ps
Static drop, worse rail (estimate)      1.92%                1.92%
Busy power at SS (estimate)             94.78 mW             94.78 mW
Wire length                             475,495 um           475,847 um
Coverage, lines / branches              99.22% / 99.36%      99.22% / 99.36%
Mutants, all / control                  28 of 30 / 15 of 20  28 of 30 / 15 of 20
Cycles per sub-block, bench             120.38               120.38
DRC, LVS, router markers                clean                clean
======================================= ==================== ====================

The two layouts share every figure that the ECO could not move, and the new cells add 0.5 um2 of cell
area and 352 um of wire. Coverage, mutants and the bench figures of ``wms_eco1`` come from the patched
bench on the patched sources; its reset run is longer (345,261 cycles) but the workload run is the same.

The ECO stage
-------------

The stage rebuilt the layout of run eco1-1 exactly: the same ten cells from the patched netlist, seven
buffers, fifteen removed gates, no cell moved, and 40 nets with changed pins rerouted (the stage's own
counts, 42 added and 35 removed, include the decap and filler cells whose sites changed hands). Slack into
the changed pins, from ``build/eco1/flow/reports/eco1.rpt`` (extracted, ps):

========================================== ============== ============== ==============
Pin                                        setup SS       hold FF        before (1.0)
========================================== ============== ============== ==============
``u_clkctl.u_icg_fit.u_cell/ENA``          143.8          241.4          319.5 / 243.9
``u_clkctl.u_icg_mem.u_cell/ENA``          107.2          283.4          208.7 / 291.9
``u_clkctl.u_icg_search.u_cell/ENA``       108.7          258.0          278.6 / 265.9
``u_apb.xfer_config[2]$_DFFE_PP_/D``       4223.3         56.0           4223.1 / 56.7
``u_apb.xfer_config[9]$_DFFE_PP_/D``       4223.3         53.3           4224.0 / 63.3
========================================== ============== ============== ==============

In shift mode ``test_mode`` holds every root gate open by case analysis, so their enables are not timed
there; the transfer-word bits had 6,342 ps of setup and 53 to 56 ps of hold in shift mode. The enables are
full-cycle paths from the reset synchronizer and the branch-enable registers, launched about 300 ps late
by the clock tree, to the root gates beside the clock pin.

Own scripts on the ECO layout
-----------------------------

``make own-checks-eco1`` passed all seven:

- measure: 45 jobs equal to the model; bank latency 5 cycles for every bank of both halves; candidate loop
  16 cycles at most for every size; cycles per sub-block 125.45 (8x8), 121.36 (16x16), 120.34 (32x32),
  120.09 (64x64); the enables low from the fourth edge once idle.
- idle power: 0.8291 mW idle against 14.2496 mW busy, 5.82%, as in release 1.0; the macros' Liberty
  power is 53.63 mW busy and 2.32 mW idle (estimates).
- reset simulation, one-cycle form: control outputs known from clk edge 4 and pclk edge 3 with each reset
  pin low for one edge of its clock, and STATUS cleared by a one-cycle ``rst_n`` with the engine idle, on
  the patched RTL, the patched netlist and the ECO's routed netlist.
- scan shift: nine chains of 1,482 to 1,483 flip-flops and 101 on ``pclk``, flushed and shifted with 64
  pattern bits a chain.
- SLVT share 0% of 60,957 standard cells; the layout check passed; clock skew at the port registers up to
  15.1 ps from their clock's mean and macro clock pins up to 34.5 ps from their channel registers, with
  ``clk`` insertion 295.2 to 340.8 ps at SS and 170.5 to 202.3 ps at FF, as in release 1.0.

Equivalence
-----------

Beside sign-off's equiv and rtl checks, the project's own equivalence job compared the ECO's routed
netlist with the patched RTL (``make eqcheck-eco1``, on the ECO built in the development checkout at commit f0e23e1,
whose DEF and netlist are byte for byte those of the release run): ``Verdict: EQUIVALENT (exit 0)``, with
scan_en held at 0 and x of the reference as free values. The same job on release 1.0's routed netlist gave
``Verdict: NOT-EQUIVALENT (exit 1)``, first at a macro's clock pin (``make eqcheck-eco1-base``, commit
11aec13).

Hand-off
--------

``make handoff handoff-check`` wrote the 13 views of the 1.1 block into ``build/eco1/handoff`` from the ECO's
database and read them back in 119 s:

::

    abstract: 692 signal pins on M4, M5, M6, M7 (allowed M1, M2, M3, M4, M5, M6, M7) and 2 supply pins on M9
    match the ports, blockages on M1, M2, M3, M4, M5, M6, M7, M8 cover the block (260.388 by 166.320 um)
    readback: PASS, 12 group rows within 5.0 ps of flat timing at both corners, listed misses: reset
    pin_order: PASS 777 pins of build/eco1/handoff/wms.pin_order.csv in the order and place of
    build/handoff/wms.pin_order.csv

The timing models stayed within 1.2 ps of flat, extracted timing for every port group at both corners, as
in release 1.0, and the resets are again the listed miss (+282.1 ps at SS, against +281.8 ps in release
1.0). The pin order was compared with release 1.0's, written from release 1.0's database in the same
clone, and ``diff`` found no row that differs.

The failing cases then behaved as they must (40 s): the read-back failed on the abstract with a pin
dropped and on models with swapped corners; the pin order failed on a copy with ``job_valid`` and
``job_ready`` swapped (2 rows); the one-cycle reset simulation failed on release 1.0's RTL and netlist
(STATUS 0x00000002 after the one-cycle ``rst_n``, expected 0); and release 1.1's bench failed its reset
run on release 1.0's sources (5 errors, then the watchdog).

Release bars
------------

``signoff run signoff/wms_eco1.toml --release`` then ran in the same clone, with nothing in
``signoff/pending`` and the figures that the first run had recorded, in 2,950 s:

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wms_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Commit 53b152f is tagged ``v1.1``.

CI
--

CI ran on a clean clone of commit 53b152f with an empty HOME: ``ci: 14 passed, 0 failed`` in 501 s,
including sign-off's lock, design and bench on ``wms_eco1`` and the patched bench failing on release 1.0
(run ci-53b152f). On commit 74d9ea3, which adds the ECO stage's failing case and the records, CI gave
``ci: 14 passed, 0 failed`` in 649 s (run ci-74d9ea3), and on commit 1681a1a, which adds the equivalence job's
failing case and the release record, in 395 s (run ci-1681a1a).
