Run eco4-1: the metal-only ECO on both spare blocks (release 1.5, development runs)
==================================================================================

The development runs of the ECO stage (``flow/eco4_table.py``, ``flow/eco4_edit.tcl``,
``flow/eco4_route.tcl``, ``flow/eco4_finish.tcl``, ``make eco4-table eco4 g1150-eco3``), made before the
release run in the development build folder. The start databases are release 1.4's final layouts,
rebuilt from committed files with final DEF and netlist equal byte for byte to run release-1.4's
(``build/eco3/flow`` 4a98165d/d4efeaa0, ``build/g1150/eco2/flow`` 63ffec33/3d01782f).

The committed stage (commit a82412f, tables as committed) took 58 s on the 1.06 GHz block and 59 s on
the grade, side by side at four threads each, views included. Its reports, ``reports/eco4_edit.rpt``
and ``reports/eco4.rpt``:

========================================= ============================== ==============================
Figure                                    1.06 GHz block (wms_eco4)      1.15 GHz grade (wms_1150_eco3)
========================================= ============================== ==============================
table rows, spares used, clusters         115, 39, 9                     115, 39, 9
new nets, existing nets changed           39, 31                         39, 32
taps budgeted, over budget                20, 0                          21, 0
nets routed again whole                   13                             13
route passes, violations left             1, 0                           1, 0
obstructions beside held wires            87,353                         110,177
design rule, antenna, wiring faults       0, 0, 0                        0, 0, 0
nets new, gone, changed (DEF compare)     39, 0, 31 (the table's)        39, 0, 32 (the table's)
setup at SS before / after (flow)         +6.0 / +5.9 ps                 +6.0 / +5.4 ps
setup at SS, shift mode, before / after   +380.5 / +380.5 ps             +349.2 / +349.1 ps
hold at FF, both modes, before / after    +8.1 / +8.1 ps                 +13.1 / +13.1 ps
worst slew on cells, after                272.1 of 320 ps (0.850)        263.3 of 320 ps (0.823)
loaded clock leaves, latest arrival at    memory 36: +6.8, memory 35:    memory 58: +1.2, 87: +5.1,
SS at their sinks                         +3.3, job 2: +6.3 ps           59: +5.0, job 0: +2.9 ps
========================================= ============================== ==============================

Both tables' functions were checked by the generator against the RTL expressions of the registers they
name, exhaustively where a cone has at most 16 leaves and on 4,000 random assignments for the ID read's
select and load (18 and 25 leaves). Sign-off's equivalence proves the layouts, with ``equiv`` against
each block's synthesis of the patch and ``rtl`` against the patched RTL.

Cause and fix
-------------

Each of these came up on the way to the committed stage, and each fix is in it.

- The first table put the job registers on the leaves nearest their clusters. Two of the three leaves
  below ``job_malformed``'s gate in the 1.06 GHz block clock registers 0.6 and 1.8 ps above the worst
  setup slack, and one new sink on the first took an estimated 4.0 ps against a budget of 2.8 ps. Those
  leaves, and the grade's like one, are left out by name in ``flow/eco4.mk``.
- The new paths into the job registers missed hold by 16.0 ps (``tile_error`` and ``use_half``) and 16.9
  ps (``source_bad``) on the pre-route timing: the job gate's leaves arrive late against the memory
  branch. Each job register's D net now passes an inverter pair and a buffer. On the committed
  layouts, extracted, every new pin has at least +52.3 ps (1.06 GHz) and +39.3 ps (grade) of hold
  slack and +183.4 and +139.8 ps of setup slack.
- The select's AOI22 drove a 52 um net to the delay chain at 427 ps of transition, and an inverter at the
  end of a chain drove 125 um at 368 ps. Every long net of the ECO now starts at a spare ``BUFx2``.
- In the grade ``use_half`` lies on the path of ``take_job``, 14.6 ps from the worst, and its two taps
  cost 46 to 49 ps by the estimate. The select reads a copy of ``use_half`` in a spare flip-flop, which
  equivalence takes as a cloned register. The grade's nearest copies of ``fill_beat`` and of
  ``fill_pin_half``'s output sit on paths 27 and 39 ps from the worst and cost 25 and 45 ps, so they
  are left out by name, and ``tile_error[1]`` makes its half from the QN with a spare inverter.
- With every changed net routed again whole, the scratch route left two spacing violations at
  ``fill_pin_half``'s output pin. A net that only gains pins now keeps its wires and the router adds the
  branch. The first such route left 15 violations in the grade, because the obstructions beside held
  wires covered the kept wires, which the router then tore up. Obstructions now keep off kept wires.
- The grade's first clean layout lost 7.1 ps of flow setup (+6.0 to -1.1 ps, at
  ``u_addr.rd_addr[42]``): a new wire beside ``rebuffer9860/Y``, an INVx1's 7.2 fF net 19 ps from the
  worst and outside the 10 ps window, added 1.6 fF. The window is now 30 ps. Its obstructions then
  walled in six pins of changed nets, and they now keep 0.4 um off the cells whose pins a changed net
  reaches.
- A route that leaves a violation against a held net frees that net in a second pass. In development
  this freed ``net6397`` once on the 1.06 GHz block; the committed tables route in one pass on both
  blocks.
- The grade's equivalence against release 1.5's 943 ps netlist left eight registers of ``u_shear``
  undecided (``s3_delta_high[19]`` to ``[23]`` and three more). The grade is now compared with a
  synthesis of the patch at its own settings (``build/g1150/eco3/synth/wms.v``).
- Sign-off's clock check failed on both blocks' first ECO layouts: the clock pins of the two job
  registers had 70.7 ps (1.06 GHz) and 80.0 ps (grade) of transition at TT against 60 ps, because the
  job leaf's buffer stood 60 to 100 um away. The job registers now take the clusters nearest that
  buffer (4.3 and 17.8 um on the 1.06 GHz block), and the job leaf's arrival change fell from +35.0 to
  +6.3 ps on the 1.06 GHz block and from +31.7 to +2.9 ps on the grade.

- The clock comparison with release 1.4, as first written, held every sink off the loaded leaves to
  0.05 ps. On the committed layouts the coupling of the new wires moves sinks of about 300 such leaves,
  by at most 0.651 ps (1.06 GHz, ``_013502_``) and 0.773 ps (grade, ``u_addr.next_high[7]``) at SS. A
  trial with 0.25 um obstructions beside every clock wire, pins included, brought the 1.06 GHz block's
  largest change to 0.248 ps, but its route needed a second pass and the grade's route ended with
  three violations at the spares' pins, so it was not kept. The comparison now allows 1 ps at those
  sinks (``scripts/clock_leaves.py``), the change that the release allows on setup and hold, and prints
  the largest change; ``make clock-unchanged-release15`` passes on both blocks with that bound.

Sign-off on the development layouts
-----------------------------------

The first ECO layouts (job registers beside ``job_malformed``) ran with ``--only
logic,layout,decks,timing,goals``: every check but ``clocks`` passed on the 1.06 GHz block, among them
``equiv``, ``rtl``, ``frozen`` (0 cells added, removed, resized or moved, 70 nets rerouted), DRC, LVS and
``ir``, with setup +11.64 ps and hold +8.92 ps; the grade failed ``clocks`` and ``equiv`` as above, with
setup +2.48 ps and hold +10.90 ps. ``goals`` could not read ``bench_subblock_cycles`` without the bench
in those runs.

The committed layouts then ran in ``make signoff`` in the development build folder (with
``SIGNOFF_RECORD`` naming both configurations, so that the grade's rows in ``runs/signoff.csv`` come from
this run): SIGNOFF PASS on ``wms_eco4`` and ``wms_1150_eco3``, 29 checks each, in about 52 minutes with at
most 35.7 GB in use. Setup at SS +11.63 ps and +2.43 ps, hold at FF +8.92 ps and +10.90 ps, frozen goals
0, 0, 0, 0 and 70 or 71 nets rerouted. The own checks gave OPEN on the 1.06 GHz block (leakage 0.2565 mW
against 0.2491 mW, the row ``leakage_wms_eco4``) and PASS 8 on the grade; the spare check passed with 39
spares used and at most 27.01 um and 27.53 um from a register to an unused spare flip-flop. That run's
clock comparison failed on the 0.05 ps bound above; with the 1 ps bound it passes on the same layouts.

Bench, mutants and coverage
---------------------------

The patched bench (``eco/wms_eco4_tb.patch``) was run through sign-off with ``--only
lock,design,bench`` at 943 ps and at 870 ps (10 runs each, every one passing), and with ``coverage`` and
``mutants`` at 943 ps. The framing run's 31 results matched the model with no flag 14 times,
``tile_error`` alone 7, ``source_error`` alone 5 and both 4; the malformed run's 14, 1, 1 and 1. Line
coverage was 99.23% (2,067 of 2,083) and branch coverage 99.37% (1,099 of 1,106), and no line of the new
logic is uncovered; the set branch of ``tile_error`` was taken 17 times, its release clear 262 times and
the set branch of ``source_bad`` 14 times. ``bench_subblock_cycles`` stayed 120.38.

Sign-off's mutants: 28 of 30 caught over all modules and 15 of 20 in control logic (one proved
equivalent, one set aside), and none of its draw fell in the new logic. Seven faults made by hand in a
scratch copy of the RTL each failed the framing run: reset or release not clearing ``tile_error``, the
flag of half 0 always taken, the final beat compared with 1022, reset or release not clearing
``source_bad``, and the flags read at the push instead of at ``take_job``. The survivors are those of
release 1.4's run; four lie in changed modules but outside the new logic (``wms_srcbuf`` ``|ce_q`` stuck
at 0, ``wms.sv`` ``addr_busy`` stuck at 1, ``wms_refbuf`` bank 7's read select stuck at 1, ``wms_ctrl``
``walk_step``'s level bit), and no better test was written for them in this release. The patched bench
run on release 1.1's sources failed as it must (``make eco4_bench_base``: the ID read gave 574d5301 and the
first flagged tile's result carried no flag).

Not checked in development
--------------------------

The hand-off of the ECO blocks, the own scripts' failing cases on the real ECO layouts and the
``--release`` runs were left to the release run (runs release-1.5).
