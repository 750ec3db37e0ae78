Release 1.2, the 1.15 GHz grade: first runs
===========================================

The grade is release 1.1's RTL laid out again at 870 ps in release 1.0's outline, with the floorplan
scripts of release 1.0 unchanged (outline, macro rows, pin placement, grid). The constraints of both
grades come from one body per mode (``constraints/wms_func_body.sdc``, ``wms_shift_body.sdc``) with the
core period as its parameter. Release 1.0 and 1.1, rebuilt with the split constraints and the changed
flow scripts at commit 0333414, gave final DEF and netlist byte for byte equal to those of run release-1.1
(sha256 of ``build/eco1/flow/final.def`` 3a58464a..., ``final.v`` a119dc6e...).

Where the time goes (run g1150-first)
-------------------------------------

``make g1150-first`` times release 1.1's routed database, with its extracted parasitics, under the
grade's constraints at SS and FF in both modes. Only setup at SS fails: 380 endpoints in six units, each
worst path almost wholly LVT. Nothing fails at FF, in the shift mode, or in hold.

========== ========= ======== ================================================ ===============
Unit       Endpoints Worst    Worst path                                       Data path cells
========== ========= ======== ================================================ ===============
u_shear    132       -65.9 ps u_ctrl.sh_in_p3[3] to s1_shear_product[25]       R 2, L 19
u_ctrl     55        -51.0 ps u_ctrl.best_index[3] to sh_in_p2[17]             R 1, L 22
u_vfilt    53        -42.7 ps lane 0 taps[18] to pair[1][20]                   R 1, L 21
u_hfilt    25        -40.5 ps lane 0 taps[33] to pair[2][16]                   R 4, L 15
u_addr     79        -38.2 ps walk_y[3] to prod_xy_low[27]                     R 3, L 16
u_fit      36        -34.6 ps det_mag[6] to det_mantissa[6]                    R 1, L 27
========== ========= ======== ================================================ ===============

Sign-off's endpoint timing of release 1.1 moved to 870 ps gives about 276 endpoints and -56 ps; the
router's extraction here is somewhat more pessimistic. The same timing at 833 ps (``make
g1150-first-833``, run g1150-first-833) fails 711 endpoints, by 26 to 103 ps in seven units (the six
above and the cost unit), which set the grade at 870 ps (review R11).

``make limiting-paths`` on release 1.1's layout with the grade's constraints (run limiting-1.1-870) gave
the root clock gate enables +34.2 ps, ``fill_valid`` into the fill-word clock gates +28.1 ps and into
``mem_en`` +41.5 ps, the paths of review R13 and R14.

Synthesis
---------

Three syntheses of the patched RTL at 870 ps with RVT, LVT and SLVT (about a minute each):

=============================== ====== ====== ====== ====== ==================
Setting                         Cells  RVT    LVT    SLVT   Estimate at 870 ps
=============================== ====== ====== ====== ====== ==================
default leakage price           53,408 39,633  8,242  5,515 +3 ps
leakage price 0.3               55,001 43,194 10,992    797 +3 ps
leakage price 0.3, effort high  52,352 42,613  8,932    789 -2 ps
=============================== ====== ====== ====== ====== ==================

The second was taken: it meets the estimate with a seventh of the first's SLVT cells.

Placement
---------

Placed timing at SS with scan flip-flops, clock gates, OCV and uncertainty on ideal clocks:

============================================ ========= ======== ===========
Placement                                    WNS       TNS      SLVT cells
============================================ ========= ======== ===========
release 1.0's flow (no setup repair placed)  -78.2 ps  -539 ps  797
with setup repair on placement               +34.2 ps  0        207
============================================ ========= ======== ===========

The first run's worst path started at an x1 RVT scan flip-flop in the vertical filter whose QN drove six
loads (154 ps from clock to output) through an x1 RVT inverter (145 ps), sizes that synthesis's estimate
had left for the layout. Setup repair on the placed cells (``FLOW_PLACE_SETUP_REPAIR``) sized them up and
brought the placement within the target of 5% of the period, so no further placement attempt and no
register stage was needed. Its first turn has SLVT barred, and its second turn, with SLVT, found little
left: most SLVT cells of synthesis were swapped back to LVT while sizing.

Layouts
-------

Two layouts were routed. After the tree, the worst path in both was ``fill_valid`` into a fill-word clock
gate of the reference buffer (-107.8 and -122.3 ps before repair, an ``ICGx8DC`` with 101 ps of setup
behind a slew buffer); repair after the tree resized it and met setup. In the first layout the root
clock gates' OR3 enable gates stood 118 to 172 um away, beside the enable flip-flops, behind slew buffers.
The second layout moves them into the rows above the gates before the tree (``FLOW_ROOT_ENABLES_BESIDE``,
review R13), 2.7 to 4.6 um from the clk pin.

===================================== ================ ================
Figure (router's extraction)          Layout 1         Layout 2
===================================== ================ ================
Setup after the tree, before repair   -107.8 ps        -122.3 ps
Setup / hold after tree repair        +17.9 / +10.0 ps +18.7 / +10.0 ps
Global route: setup, overflow         +13.8 ps, 0      +23.2 ps, 0
Final setup SS / hold FF              +14.8 / +11.2 ps +25.7 / +11.2 ps
Root gate enables (worst)             +170.8 ps        +180.6 ps
fill_valid to fill-word gates         +51.0 ps         +57.7 ps
fill_valid to ``mem_en``              +76.0 ps         +71.2 ps
Hold buffers                          2,336            2,253
Cells R / L / SL                      43,085 / 19,086  43,145 / 19,012
                                      / 126            / 132
Detailed route markers                0                0
===================================== ================ ================

Global routing used 11.9% of the tracks, M4 most at 19.1%; its tightest spot, at (139, 161) um on the
north edge, reached 117% of what detailed routing can fill over 0.5% of the die, and detailed routing left
no marker. Hold buffers by the path they serve (``scripts/hold_classes.tcl``), release 1.0 against layout
2: ports 433 and 565, macro inputs 432 and 310, scan hops 974 and 920, other paths 293 and 458. The
grade has 121 more in all: 132 more on port paths and 165 more between registers, 122 fewer at macro
inputs and 54 fewer on scan hops. Its layout has more LVT cells (30.5% against 26.8% in release 1.0),
whose shorter minimum delays fall under the hold margin more often; that cause is inferred from the
counts and was not isolated by a run of its own.

A sign-off run on layout 1 was stopped after 11 minutes, when layout 2 replaced it; lock, placement,
size, design, structure, grid, crossings, macros, bench, coverage and lvs had passed.

Layout 2's own checks all passed, but its pin order differed from release 1.0's in 673 rows: placed by
connectivity, the bus bits of the grade's netlist took other slots on the same edges (west slot 1 held
``fill_data[78]`` in place of ``fill_data[70]``). A sign-off run on layout 2 failed ``electrical`` on
one net: the tree builder had sized the clock gate ``clockgate$_206`` up to ``ICGx8DC`` on a test enable
net that the clock tree stage keeps from repairs, driven by an ``INVxp33``, which gave 547 ps of slew at
SS against 320. Every other check of that run passed (27 in all, among them setup +34.8 ps and hold +12.3 ps,
power 100.3 mW and a worst drop of 1.99%).

Layout 3 takes every signal pin from release 1.0's ``5_pins.def`` (``FLOW_PIN_DEF``), and the clock tree
stage repairs the scan enable and test mode trees once more after the tree
(``FLOW_SCAN_TREES_AFTER_TREE``). Its PINS section equals release 1.0's final DEF line for line.

======================================= =================
Figure (router's extraction)            Layout 3
======================================= =================
Placed setup, ideal clocks              +1.0 ps
Setup after the tree, before repair     -185.3 ps (``fill_valid`` into ``clockgate$_50``)
Setup / hold after tree repair          +15.2 / +10.0 ps
Global route: setup, overflow           +13.3 ps, 0
Final setup SS / hold FF                +17.6 / +13.1 ps
Root gate enables (worst)               +83.9 ps
fill_valid to fill-word gates           +33.8 ps
fill_valid to ``mem_en``                +73.7 ps
Hold buffers                            2,107
Cells R / L / SL                        44,038 / 18,677 / 110
Detailed route markers                  0
======================================= =================

The own checks on layout 3 passed (``make own-checks-g1150``, 7 checks in 15 minutes: bank latency 5,
loop 16 cycles, idle 5.73% of 15.60 mW, SLVT 0.18%, port registers within 18.7 ps of their clock's mean,
macro clock pins within 24.1 ps of their channel registers). Sign-off's ``--only slack,electrical`` on
layout 3 passed both: setup +25.9 ps at SS and hold +10.9 ps,
extracted, and no slew, capacitance or fanout fault. Hold buffers by class: ports 521, macro inputs 322,
scan hops 777, other paths 487, 25 fewer than release 1.0 in all. Layout 3 is the grade, built from
commit af9ceb9.
