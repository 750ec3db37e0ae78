Release 1.1 ECO, first builds
=============================

Release 1.0 requires each reset to be held low for two cycles of its clock (review case R8), and the
review of the 1.1 plan added the overlapping resets (R9) and the SEARCH write that meets a one-cycle core
reset (R10). The RTL change for R8 and R9 is two lines: each root clock gate's enable also takes the
synchronized core reset, and the transfer word resets to the SEARCH register's reset values. R10 needs
no logic, because the core ends with the value that SEARCH holds after either outcome, and the interface
document states both. The change is made as a functional ECO on the routed database of release 1.0
(commit f08e441), whose RTL, constraints and flow scripts stay as they are.

Plan
----

The patched copy was synthesized with release 1.0's script and settings: 53,770 cells against 53,717,
with the same register and clock gate names. ``flow/eco1_plan.py`` simulated three netlists with equal
random values (4,096 patterns) on every register, clock gate and macro output and on every input port:
the patched netlist, release 1.0's netlist and the netlist of the routed database. The flow itself had
changed 1,434 points of release 1.0's netlist (test enables of the inferred clock gates, the scan outputs),
and the patch changed five, none of them among those:

::

    u_apb.xfer_config[2]$_DFFE_PP_/D
    u_apb.xfer_config[9]$_DFFE_PP_/D
    u_clkctl.u_icg_fit.u_cell/ENA
    u_clkctl.u_icg_mem.u_cell/ENA
    u_clkctl.u_icg_search.u_cell/ENA

Their cones, copied back to nets that the database holds with the same values, came to ten cells: an
OR3 and an inverter for each root gate (the inverters for fit and search, whose enables the database held
only inverted), and five cells for the two transfer-word bits. The first attempt (run eco1-plan-1) compared the
patched netlist with the database directly and found 1,439 points, because the scan outputs and the gates' test
enables differ there; comparing with release 1.0's netlist first separates what the flow changed.

Layout
------

Three layouts were built with ``flow/eco1.tcl`` from the plan, each in about a minute, and judged on the
slack into the changed pins (SS for setup, FF for hold, extracted) and on the limit checks.

The three layouts placed the new cells at the centre of their neighbours (first), next to their gate
with the inner cells centred (second), and next to their gate with buffers at the far drivers (third,
kept).

======================================= ================= ================= =================
Figure                                  first             second            third (kept)
======================================= ================= ================= =================
Enable setup, fit / mem / search (ps)   124.8/73.8/73.7   200.6/137.5/165.3 143.8/107.2/108.7
Enable hold at FF (ps)                  269 to 312        262 to 313        241 to 283
Slew violations                         0                 3                 0
Logic cells added (with buffers)        10                10                17
Cells removed                           15                15                15
Router and wiring faults                0                 0                 0
======================================= ================= ================= =================

In release 1.0 the same enables had 319.5, 208.7 and 278.6 ps. In the first layout each OR3 stood near
the middle of its neighbours, 64 um from its gate, and drove that wire at 222.9 ps of slew, which cost
91 ps of the gate's setup. Placing each OR3 next to its gate moved the long wires onto the borrowed
nets, and in the second layout the drivers of 1.0 that they came from, such as the ``mem_en`` inverter
``_060183_``, broke the slew limit (369 ps at ``eco1_cell_8/B``). The third layout keeps each cone at its
changed pin and puts a ``BUFx4`` next to the driver of every borrowed net more than 15 um away, seven in
all. The enables lose up to 176 ps against 1.0 but keep 107 ps; design setup stayed at +7.1 ps and hold at
FF at +10.2 ps in the flow's timing. ``make eco1_bad`` builds the second kind of layout again and shows the
stage stopping on the slew limit (run eco1-bad).

New cells take the sites of filler and decap cells next to where they are wanted, and the sites left
over get decap and filler cells, so no other cell moves. The fifteen removed cells are release 1.0's
drivers of the five pins (two NAND2, three OR2, two OA331, two inverters, five buffers and the
``test_mode`` inverter that only fed the fit gate's old enable). Detailed routing was incremental and
touched the 40 nets whose pins changed.

Testbench and own scripts
-------------------------

The patched bench passed all nine runs on the patched RTL in 14.7 s in Verilator (run eco1-bench-1). With
release 1.0's RTL its reset run failed: the overlapping resets at offset 10 ran a job with STEPS 0, the
one-cycle resets with the engine idle left JOBS_DONE at 2 and 1 and STATUS uncleared, and the write sweep
then hung. The own scripts ran on a copy of the third layout before the release run (run
own-checks-eco1-copy): all seven passed, idle power 0.8291 of 14.2496 mW (5.82%), and the one-cycle form
of the reset simulation failed on release 1.0's RTL and netlist on the STATUS read after the second reset,
as it must.

Sign-off
--------

Goals on the frozen figures were set from this estimate before the first sign-off run, with margin for
buffers and rerouted neighbours: at most 60 cells added, 50 removed, 150 nets rerouted, none resized or
moved. ``signoff run signoff/wms_eco1.toml --only frozen`` (run eco1-frozen) then read 17 cells added, 15 removed, none
resized or moved and 55 nets rerouted; the removed cells are listed under ``[frozen] except`` (sign-off does
not count filler and decap cells). A run with ``--only logic,timing,layout,decks`` passed all 22 checks it
ran (equiv, rtl, frozen, slack, drc, lvs, ir and the rest): setup +17.0 ps, hold +8.9 ps, drop 1.92%, busy
power 94.8 mW (estimates through the macros), as in release 1.0. The patched bench, coverage and mutants
passed on a scratch copy of the sources: coverage 99.22% of lines and 99.36% of branches, mutants 28 of 30
and 15 of 20 in control logic. The whole run from a clean clone is recorded in run release-1.1.
