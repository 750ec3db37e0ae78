Thamesbank-WMS release notes
============================

Thamesbank-WMS is one flat block, ``wms``, in ASAP7 with 18 ``fakeram_256x64`` macros. Every release is a
routed block built from this repository, which rebuilds releases 1.0 to 1.6 byte for byte. The releases
share the repository's RTL, constraint bodies and flow scripts. The 1.1 change lives in
``eco/wms_eco1.patch``, release 1.3's in the swap stage, ``flow/vt_swap.tcl``, release 1.5's in
``eco/wms_eco4.patch``, release 1.6's in ``eco/wms_eco5.patch`` and release 1.7's in ``eco/wms_eco6.patch``,
each with its ECO tables beside it.
Every figure names the run in ``runs/`` that measured it.

Release 1.7: the core's view of the APB reset
---------------------------------------------

Release 1.7 mends a sixth fault at resets in both shipped blocks of release 1.6, again in the metal layers
alone (design review, row W6). In release 1.6 the core's view of the APB reset, which follows the
``presetn`` pin, cleared the core's request synchronizer, so a ``presetn`` pulse that no ``pclk`` edge
samples, or a 5.05 ns pulse that ends before ``prst`` rises, dropped the acknowledge of a transfer in
progress and let the core take the same request again and reload the read word near the edge at which the
APB side copies it. In release 1.7 the view only holds off the core's take and the rise of its
acknowledge and clears nothing: an acknowledged request is never taken again, and an unsampled pulse can
only delay an access by its own length and a few ``clk`` cycles. The power-up rule is unchanged. The
configurations keep the names ``wms_eco4`` and ``wms_1150_eco3`` and now judge the new layouts; release
1.6's are in ``signoff/release16``. The bench's ``apb_reset`` run gains sweeps of unsampled and one-edge
``presetn`` pulses over STATUS and JOBS_DONE reads and SEARCH writes, which fail on release 1.6's sources.
The specification describes the change in its sections Clocks and resets and Reset mends. The development
run is eco6-1 and the release run release-1.7.

=========================================== ============================== ==============================
Figure (run release-1.7)                    ``wms_eco4``                   ``wms_1150_eco3``
=========================================== ============================== ==============================
ECO table rows, spares used, cluster        10, 2, 7                       10, 2, 5
existing pins moved                         4                              4
new nets, existing nets changed             2, 8                           2, 8
cells added, removed, resized, moved        0, 0, 0, 0                     0, 0, 0, 0
nets rerouted                               10                             10
sign-off setup at SS (release 1.6)          +11.63 ps (+11.63)             +2.42 ps (+2.42)
sign-off hold at FF (release 1.6)           +8.92 ps (+8.92)               +10.90 ps (+10.90)
clock sinks, largest change at SS or FF     0.20 ps                        0.15 ps
idle-window leakage at SS (release 1.6)     0.2565 mW (0.2565)             0.2769 mW (0.2769)
=========================================== ============================== ==============================

Closed in release 1.7: the sixth fault at resets, with the ``apb_reset`` run's new sweeps failing before
the mend; the ECO tables and their generator with a check of every changed register's next value; the
three ECOs' tables merged for the spare check, the layout check and the hand-off list; both ECO layouts
with exact goals and release 1.6's final DEF frozen; the crossing reasons of both configurations, true of
the mended design.

Open in release 1.7: the 1.06 GHz block's leakage target, 0.2565 mW against 0.2491 mW, held by the row
``leakage_wms_eco4``. Listed weaknesses: the core's view of the APB reset still follows the ``presetn``
pin, because sign-off's crossing check refuses the first stage of the APB reset synchronizer as a source
and the second alone is not known at power-up, so a pulse that no ``pclk`` edge samples can delay an
access by its length and a few ``clk`` cycles; after a pulse that one ``pclk`` edge samples an access can
complete at the edge where the APB reset first acts, with ``pready`` high while ``prst`` is high, which the
interface document does not describe; the documents give two synchronizer stages for the resets but not
for the acknowledge, on which the bench's JOBS_DONE bound rests; the eight spare flip-flops that the ECOs
use are on no scan chain; the earlier weaknesses of release 1.6 that this release does not change (random
start states, one lane count, mixed transfer-word bits only through the assertions, earlier
configurations' crossing reasons, estimates) still stand.

Release 1.6: reset mends
------------------------

Release 1.6 mends five faults at resets in both shipped blocks of release 1.5, again in the metal layers
alone (design review, rows W1 to W5): the crossbar's latency assertion no longer fires after a core
reset that meets a search; a STATUS or JOBS_DONE read that meets a core reset returns the value before
the reset or ends with ``pslverr``, because the word read back has no reset and the core never takes an
acknowledged request twice; the core sees the APB reset through a two-stage synchronizer of its own, so
it takes the transfer word whole, old or reset, and at power-up takes nothing before the APB reset has
acted (``presetn`` must be sampled low by two rising ``pclk`` edges). The configurations keep the names
``wms_eco4`` and ``wms_1150_eco3`` and now judge the new layouts; release 1.5's are in
``signoff/release15``. The RTL change is a third patch with two new bench runs, ``core_reset`` and
``apb_reset``, which fail on release 1.5's sources. The specification describes the change in its
sections Clocks and resets and Reset mends. The development run is eco5-1 and the release run
release-1.6.

=========================================== ============================== ==============================
Figure (run release-1.6)                    ``wms_eco4``                   ``wms_1150_eco3``
=========================================== ============================== ==============================
ECO table rows, spares used, cluster        28, 6, 7                       27, 6, 5
existing pins moved                         11                             10
new nets, existing nets changed             6, 10                          6, 11
cells added, removed, resized, moved        0, 0, 0, 0                     0, 0, 0, 0
nets rerouted                               16                             17
sign-off setup at SS (release 1.5)          +11.63 ps (+11.63)             +2.42 ps (+2.43)
sign-off hold at FF (release 1.5)           +8.92 ps (+8.92)               +10.90 ps (+10.90)
idle-window leakage at SS (release 1.5)     0.2565 mW (0.2565)             0.2769 mW (0.2769)
=========================================== ============================== ==============================

Closed in release 1.6: the four faults at resets found after release 1.5 and a fifth of the same cause, with a
bench test for each that fails before the mend; the ECO tables and their generator with a check of every
changed register's next value; both ECO layouts with exact goals and release 1.5's final DEF frozen; the
crossing reasons of both configurations, true of the mended design; the documents' two false statements and
eleven gaps at the ports and registers.

Open in release 1.6: the 1.06 GHz block's leakage target, 0.2565 mW against 0.2491 mW, held by the row
``leakage_wms_eco4``. Listed weaknesses: the eight spare flip-flops that the two ECOs use are on no scan
chain, so scan does not test them; at power-up ``presetn`` must be sampled low by two rising ``pclk``
edges, a rule of the interface document, and the margin of the APB reset level rests on a ``pclk`` period
longer than two ``clk`` periods; from a random start state the design's older assertions can fire at the
first two ``clk`` edges, before the reset synchronizer has filled, which sign-off's RTL runs (from zeros)
do not show; the bench runs one lane count; a transfer word changed as the core takes it shows only
through the design's assertions, since no simulation without metastability mixes its bits; the crossing
reasons of the earlier releases' configurations still describe their own designs, which keep the faults;
macro-dependent figures are estimates.

Release 1.5: framing flags in each result
-----------------------------------------

Release 1.5 makes a functional change on both shipped blocks of release 1.4 in the metal layers alone,
with the spare cells of release 1.4: every result carries the framing flags of its own job's tile (bit
28, ``tile_error``) and source load (bit 29, ``source_error``), and the ID register reads ``574D_5302``.
No cell is added, removed, moved or resized, the fill stays, and only signal wires and vias change. The
1.06 GHz block is configuration ``wms_eco4`` (from ``wms_eco3``) and the 1.15 GHz grade ``wms_1150_eco3``
(from ``wms_1150_eco2``). The RTL change is a second patch on release 1.1's sources; a generator writes
it in spare cells over existing nets found by their function, one table per block, and the ECO stage
applies the table to the routed database, routes only the changed nets and splices their wires in. The
specification describes it in its section Metal-only ECO, the interface document gives the flags and the
ID, and the design review table gives the faults found in the plan (V1 to V3). Release 1.5 is tagged
``v1.5`` on commit b8f4a35; the release run is run release-1.5 and the development runs eco4-1 and
eco4-2. From a clean clone of that commit ``make signoff`` gave SIGNOFF PASS on both configurations (29
and 30 checks) and exited 0 in 4,141 s, and ``--release`` gave SIGNOFF PASS on both (30 checks each). A
first release run, on commit 468408b, failed ``--release`` on the grade: its ``rtl`` check left the spare
copy of ``use_half`` that selects the tile flag, and the job register it feeds, without a partner. The
patch now holds that copy as the register ``tile_select`` (run eco4-2); the ECO tables and layouts are
unchanged.

=========================================== ============================== ==============================
Figure (run release-1.5)                    ``wms_eco4``                   ``wms_1150_eco3``
=========================================== ============================== ==============================
ECO table rows, spares used, clusters       115, 39, 9                     115, 39, 9
new nets, existing nets changed             39, 31                         39, 32
cells added, removed, resized, moved        0, 0, 0, 0                     0, 0, 0, 0
nets rerouted                               70                             71
sign-off setup at SS (release 1.4)          +11.63 ps (+11.46)             +2.43 ps (+2.44)
sign-off hold at FF (release 1.4)           +8.92 ps (+8.92)               +10.90 ps (+10.90)
idle-window leakage at SS (release 1.4)     0.2565 mW (0.2565)             0.2769 mW (0.2769)
largest register distance to an unused      27.01 um                       27.53 um
spare flip-flop
clock, loaded leaves' insertion change      +6.4, +3.0, +5.8 ps            +1.1, +4.8, +4.6, +2.6 ps
at SS
clock, largest change at other sinks        0.65 ps                        0.77 ps
=========================================== ============================== ==============================

Closed in release 1.5: the RTL patch and the patched bench with its framing cases (the bench fails on
release 1.1's sources, and its assertion on ``tile_select`` on a copy where that register never steps),
the model's flags and revision, the ECO tables and their generator, the ECO stage with every tap
budgeted before routing, the two configurations with release 1.4's final DEF
frozen, ``base_layers`` kept and exact goals, equivalence of both layouts with the patch, the own scripts
on both ECO layouts with the spare check and the layout check reading the tables, the clock comparison
with release 1.4, the hand-off of both blocks with each spare's state in the lists, and the findings of
the review of release 1.4: the own checks and the hand-off take every block from one table
(``scripts/blocks.mk``) in one make each, and release 1.4's record says which lock a re-run of its tag
is compared with.

Open in release 1.5: the 1.06 GHz block's leakage target, 0.2565 mW against 0.2491 mW, held by the row
``leakage_wms_eco4``. Listed weaknesses: the six spare flip-flops that the ECO uses (the five registers of
the framing flags and ``tile_select``) are on no scan chain, so scan does not test them; why ``rtl``
failed under ``--release`` on the first patch and not when run alone was not found; two of sign-off's
surviving mutants in changed modules (25 and 109) have no killing test; the clock
comparison allows sinks off the loaded leaves to move by up to 1 ps, since the new wires couple to
clock wires (0.65 and 0.77 ps measured); the ECO tables leave out by name the taps and clock leaves that
failed the budget in development; macro-dependent figures are estimates.

Release 1.4: spare cells
------------------------

Release 1.4 adds spare cells to both shipped blocks of release 1.3, so that a functional fix found after
tape-out can be made in the metal layers alone. Fifty clusters of 15 RVT cells take filler and decap
sites of each routed database, by an ECO that moves no cell and changes no existing wire, so the
signed-off placement, clock tree and timing of release 1.3 stand. The 1.06 GHz block is configuration
``wms_eco3`` (from ``wms_eco2``) and the 1.15 GHz grade ``wms_1150_eco2`` (from ``wms_1150_eco1``). The
specification describes the spares in its section Spare cells, and the design review table gives the
faults found in the plan (U1 to U4). From a clean clone of commit 6984fa3 with an empty build folder,
``make signoff`` gave SIGNOFF PASS on ``wms_eco3`` (29 checks) and ``wms_1150_eco2`` (30) and exited 0
in 3,912 s (run release-1.4). ``--release`` then gave SIGNOFF PASS on both, 30 checks each. Release 1.4 is tagged ``v1.4`` on commit 6984fa3.

=========================================== ============================== ==============================
Figure (run release-1.4)                    ``wms_eco3``                   ``wms_1150_eco2``
=========================================== ============================== ==============================
clusters, spare cells, tie nets             50, 750, 50                    50, 750, 50
largest register distance to a spare        27.01 um                       27.53 um
flip-flop
fill cells removed (decap, filler)          582 (529, 53)                  628 (550, 78)
cells added, removed, resized, moved        750, 0, 0, 0                   750, 0, 0, 0
nets rerouted                               50                             50
sign-off setup at SS (release 1.3)          +11.46 ps (+11.76)             +2.44 ps (+2.44)
sign-off hold at FF (release 1.3)           +8.92 ps (+8.92)               +10.90 ps (+10.90)
idle-window leakage at SS (release 1.3)     0.2565 mW (0.2555)             0.2769 mW (0.2760)
clock skew and insertion delay              equal to release 1.3's         equal to release 1.3's
=========================================== ============================== ==============================

Closed in release 1.4: the spare stage on both routed databases (run spare-1 for its development), the
two configurations with release 1.3's final DEF frozen, one ``except`` entry for the spares and exact
goals on the changes, the own scripts with the spare check on both spare layouts, the clock comparison
with release 1.3, the hand-off views of both blocks with their spare lists read back, and the findings
of the review of release 1.3: the README is short and the history is here, the leakage row has a key
without a colon, release 1.3's scripts lost their opening summaries, and each set of own checks names
its own layout.

Open in release 1.4: the 1.06 GHz block's leakage target, 0.2565 mW against 0.2491 mW, held by the row
``leakage_wms_eco3``. Listed weaknesses: the spare flip-flops are on no scan chain, so scan does not
test them; the grade's sign-off setup slack stays at +2.4 ps; macro-dependent figures are estimates.

The row of ``signoff/pending`` that holds the 1.06 GHz block's leakage target is named
``leakage_wms_eco3`` from this release on, after the block it now describes. Up to release 1.3 it was
``own:leakage:wms_eco2``, and the logs of those runs print that key. The new name follows the rule that
a miss of one of the project's own scripts is listed under a key without a colon.

Release 1.3: leakage recovery
-----------------------------

Release 1.3 lowers the standard-cell leakage of the two blocks of release 1.1 and 1.2 by giving LVT and
SLVT cells off the critical paths their RVT or LVT twin on each routed database. No cell is added,
removed or moved and no wire changes. The two shipped blocks are the 1.06 GHz block (configuration
``wms_eco2``) and the 1.15 GHz grade (870 ps, configuration ``wms_1150_eco1``). From a clean clone of
commit f6cf799 with an empty build folder, ``make signoff`` gave SIGNOFF PASS on ``wms_eco2`` (30 checks)
and ``wms_1150_eco1`` (29) and exited 0, and ``--release`` then gave SIGNOFF PASS on both, 30 checks each
(run release-1.3). Release 1.3 is tagged ``v1.3`` on commit f6cf799.

The two pictures below show the swapped layouts by flavour (``make vt-image``, on the layouts of run
vt-swap-1, which the release commit builds byte for byte), without wires: RVT cells of the start in
grey, cells swapped to RVT in green, LVT cells kept in orange. The LVT cells kept are the clock network's
buffers, spread evenly, and the cells on the paths whose slack a swap would take below the guard, in
clusters where those paths run.

.. image:: images/wms_eco2_vt.png
   :width: 800
   :alt: the 1.06 GHz block's cells coloured by flavour: 8,766 swapped to RVT, 7,608 LVT kept

.. image:: images/wms_1150_eco1_vt.png
   :width: 800
   :alt: the 1.15 GHz grade's cells coloured by flavour: 10,431 swapped to RVT, 32 SLVT to LVT, 8,286 LVT
         and 70 SLVT kept

The block's outline is a die of 260.388 x 166.320 um around a core of 256.068 x 162.000 um. The 1.06 GHz
block draws 94.65 mW in the workload's busy window at SS, most of it in the macros (an estimate, run
release-1.3), 0.13 mW less than release 1.1. The grade draws 100.33 mW, 0.15 mW less than release 1.2,
in a window 8% shorter for the same work. Sign-off's power figure is that of the busy window, so it
shows little of the saving, and the idle-power script measures the idle window (review case T2). The
1.06 GHz block's leakage target, corrected in run vt-first from 0.60 to 0.737 of the start because the
clock network keeps its 2,086 LVT cells, was not met after three attempts (run vt-swap-1), because setup
binds the LVT cells left. The grade's worst setup slack fell from +25.9 to +2.4 ps. The swap stage
spends the slack of every path down to its guard of 6 ps in the flow's own timing, and sign-off reads
the grade's worst path 3.6 ps below the flow (run vt-first had measured up to 5.2 ps).

Release 1.1's layout holds 2,132 hold buffers against the 1,400 of the plan (run hold-1, counted again in
release-1.0), and the grade's 2,107 (run g1150-1). The swap adds none and moves none. Release 1.3
changes no RTL, constraint or pin, and the limiting paths of the review (``make limiting-paths``, R13
and R14) measured on both swapped layouts in the release run are given in its record.

Closed in release 1.3 (run release-1.3 unless named): the first run on both start layouts, which
corrected the 1.06 GHz block's leakage target (run vt-first); the idle-power script's leakage by flavour
and its bound; the swap stage (``make eco2 g1150-eco1``, review T1), repeatable at four threads, with its
report; the configurations ``wms_eco2`` and ``wms_1150_eco1`` with the start's final DEF frozen and goals
of no cell added, removed or moved and no net rerouted; the own scripts on both swapped layouts, the
clock comparison with the start layouts (``make clock-unchanged``) and the limiting paths (``make
limiting-paths-release13``); the specification's section on leakage recovery and its corrected filler
statement; review rows T1 and T2; the hand-off views of both swapped blocks and their read-back; ``make
signoff`` on a machine of 15 cores and 47 GB; the findings of release 1.2's review.

Release 1.3 also closes what release 1.2 left open, for the shipped blocks: ``make signoff`` now runs the
two shipped configurations and completes (run release-1.3), and ``--release`` passed on both. ``wms``,
``wms_eco1`` and ``wms_1150`` run from ``make signoff-earlier``, which the release run of 1.3 did not run.
Their layouts are byte for byte those of runs release-1.1 and release-1.2, where they passed.

Open in release 1.3: the 1.06 GHz block's leakage target. Its idle-window leakage is 0.2555 mW against
0.2491 mW (0.756 of the start against 0.737) after three attempts (run vt-swap-1). The row
``own:leakage:wms_eco2`` in ``signoff/pending`` held it (``leakage_wms_eco3`` from release 1.4), and ``make signoff`` reports that block's own checks
as OPEN (``scripts/own_verdict.py``). Every other own check passes there. The grade's target is met.

Listed limits of release 1.3: the setup guard of 6 ps rests on the difference between the flow's timing
and sign-off's measured at the start layouts' worst endpoints, and on the swapped grade sign-off reads
the worst setup slack 3.6 ps below the flow's (+2.4 against +6.0 ps), inside the guard but with 2.4 ps
left (runs vt-first, release-1.3). The swap took the grade's root gate enables and ``fill_valid`` paths
of review R13 and R14 from +83.9, +33.8 and +73.7 ps down to +9.3, +7.7 and +14.2 ps, which still meet
setup.

Release 1.2: the 1.15 GHz grade
-------------------------------

Release 1.2 is release 1.1's RTL laid out again at 870 ps in the same outline with release 1.0's pins.
It is tagged ``v1.2`` on commit 28b48bf (run release-1.2).

The grade's final layout is pictured below (``flow/unit_image.py``, the ``unit_image`` recipe run on
``build/g1150/flow/final.def`` with the SLVT LEF added), from the layout of commit af9ceb9 that release
1.2's commit builds. Its macros and pins stand where release 1.0 has them, and its units take about the
same regions. The swap of release 1.3 moves no cell, so this picture and that of release 1.0 hold for the
placement of release 1.3's blocks too.

.. image:: images/wms_1150_units.png
   :width: 800
   :alt: the 1.15 GHz grade's placed cells coloured by unit, with the macros as in release 1.0

Closed in release 1.2, at commit 28b48bf: the constraints of both grades from one body per mode with the
period as parameter, with release 1.0 and 1.1 rebuilt byte for byte; the grade's locked limits and
configuration; the first run on release 1.1's layout (380 failing endpoints at 870 ps in six units) and
the 833 ps case (R11); the threshold-voltage plan in the specification; synthesis with SLVT priced by
leakage; setup repair on the placement; release 1.0's pins; the root gate enables beside their gates
(R13); the own scripts on the grade's layout; its hand-off views and read-back; ``make signoff`` with the
three configurations; ``ci-g1150``; the review findings on the measurement script's work folder, the
counted ci line and the record's folder names.

Open in release 1.2: ``--release`` ran on ``wms_1150`` only, and its ``make signoff``, with three
sign-off runs, did not complete (run release-1.2). Release 1.3 closes both for the shipped blocks.

Listed limits of release 1.2: the locked reset bench sets its period in a line of its own, so the
grade's own check runs a copy with that line changed; the measurement bench runs at 943 ps, which
changes no cycle count; the cause given for the grade's hold buffer classes is inferred from the counts.

Release 1.1: one-cycle core reset
---------------------------------

Release 1.1 is a functional ECO on the routed database of release 1.0 that lets a reset which one clock
edge samples low clear the whole core domain. It changes the design only through
``eco/wms_eco1.patch``, which ``make`` applies to a copy of ``rtl/`` and ``tb/`` under
``build/eco1/src``. Release 1.1 is tagged ``v1.1`` on commit 53b152f (run release-1.1).

The ECO adds 17 cells to release 1.0's layout and moves none. The close view below (``make
eco1_image``) shows the three root clock gates (cyan) on the south edge next to the clock pin, the new
OR gates and inverters of their enables (green) and one of the seven new buffers (yellow).

.. image:: images/eco1_gates.png
   :width: 640
   :alt: the south edge next to the clk pin, with the three root clock gates, the ECO's gates beside them,
         and a reference macro on the left

Closed in release 1.1 (run release-1.1 unless named): the reset rule in time (a pulse that any edge of
its clock samples low resets the whole domain; 1.00 ns on ``rst_n`` and 5.05 ns on ``presetn`` are sure
to be sampled), review cases R8 to R10 in the specification, interface, integration notes and review
table; the patch, whose bench passes on the patched sources and whose reset run fails on release 1.0's
(``make eco1_bench_base``); the ECO stage ``make eco1`` on the 1.0 database with its change report and
slack into each changed pin, and its failing case (``make eco1_bad``, run eco1-1); sign-off of
``signoff/wms_eco1.toml`` with its frozen checks and goals; the own scripts on the ECO layout, with the
reset simulation in a one-cycle form that fails on release 1.0 (``make reset_sim_one_cycle_base``); the
hand-off of the 1.1 block, whose pin order equals release 1.0's (``make handoff handoff-check``).

Closed in release 1.1's follow-ups: the commits after 53b152f up to release 1.2 add a failing case of
the ECO stage, a failing case of the ECO's equivalence job (``make eqcheck-eco1-base``), the run records
and the layout picture. The ECO's routed netlist was proved equal to the patched RTL (``make
eqcheck-eco1``).

Listed limits of release 1.1: a SEARCH write that meets a core reset may end with OKAY or ``pslverr``, as
the interface document states, and software reads SEARCH back to know its value (R10); the ECO's planner
finds changed points by random simulation, and only the equivalence checks prove the result.

Release 1.0
-----------

Release 1.0 is the block at 1.06 GHz (943 ps), tagged ``v1.0`` on commit f08e441 (run release-1.0). The
RTL was frozen at commit 801dcbe, and the outline in ``flow/floorplan.tcl`` is fixed from that netlist.
One change followed, for a review finding: the controller's table reads are kept in range (commit
176791e), and the equivalence proof now takes the reference's x as free values.

The picture below shows release 1.0's final layout (commit 1cf85b4, whose RTL, constraints and flow
releases 1.0 and 1.1 keep unchanged), without wires: macros outlined and labelled (A and B for the two
halves of each bank, S for the source), cells coloured by unit. Only registers carry their unit's name
after synthesis, so the other cells take the unit of their neighbours, and cells near a unit's edge may
show the wrong colour. The routed layout is in ``doc/images/wms_routed.png``.

.. image:: images/wms_units.png
   :width: 800
   :alt: placed cells coloured by unit, the 16 reference macros in face-to-face pairs along the north and
         south edges and the two source macros on the west edge

Closed in release 1.0: the specification, interface and review documents; the reference model; the RTL
at ``H_LANES = 1``; the self-checking testbench; coverage and mutants; the controller's unit test at the
shipped timing; the flow to GDS with scan, clock tree, routing, the ECO stage and the merged GDS; every
sign-off check, in ``make signoff`` and under ``--release`` (run release-1.0, on commit f08e441); the
project's own scripts (bank latency, candidate loop and the enables once idle, idle-power ratio, SLVT
share, the final layout against the floorplan and scan targets, the scan shift simulation through every
chain, the four-state reset simulation, and the clock skew and insertion delay at the port registers and
macros); the hand-off views and their read-back; release 1.0, tagged ``v1.0``.

Listed misses and limits of release 1.0: the controller's unit test at 4-lane timing (``make
ctrl_unit_4lane``) takes 21 cycles on one loop boundary, so the 4-lane configuration does not meet the
candidate loop limit (review case R7); each reset must be held low for two cycles of its clock (R8),
which only release 1.1 lifts; the timing models do not carry the reset bounds (run
handoff-1); three mutants that show only in idle power survive the testbench, which reads only the ports,
and are caught by the measurement script's idle check instead.
