Run spare-1: the spare stage on both shipped blocks (release 1.4, development runs)
===================================================================================

The development runs of the spare stage (``flow/spare_place.tcl``, ``flow/spare_route.tcl``,
``flow/spare_finish.tcl``, ``make eco3 g1150-eco2``), made before the release run in the development
build folder. The start databases are release 1.3's layouts, rebuilt from committed files after the
comment-only change of commit 52a383c, with final DEF and netlist equal byte for byte to run
release-1.3's (``build/eco2/flow`` 2767b9ea/ec11e912, ``build/g1150/eco1/flow`` 163443a0/10ccabed).

The stage as committed (ff4d1b8) took 112 s on the 1.06 GHz block and 104 s on the grade, side by side at
four threads each, views included. Its report, ``reports/spare_place.rpt``:

========================================= ============================== ==============================
Figure                                    1.06 GHz block (wms_eco3)      1.15 GHz grade (wms_1150_eco2)
========================================= ============================== ==============================
clusters (controller, setup, APB squares  50 (29 + 21)                   50 (31 + 19)
+ cover)
largest register distance, planned        24.98 um                       24.98 um
largest register distance, as placed      27.01 um                       27.53 um
points moved to fit a whole cluster       24, at most 6.0 um             24, at most 6.0 um
clusters spread beyond 4 rows and 4 um    5                              2
farthest cell from its point (x + y)      15.3 um                        14.8 um
nets within 10 ps of the worst setup      10,717                         11,767
clock network nets held in the route      2,104                          2,193
fill cells removed                        582 (529 decap, 53 filler)     628 (550 decap, 78 filler)
tie net wires                             M2 1,747, M3 776 shapes;       M2 1,759, M3 768 shapes;
                                          VIA12 1,415, VIA23 1,131       VIA12 1,420, VIA23 1,126
design rule, antenna, wiring faults       0, 0, 0                        0, 0, 0
nets new, gone, changed (DEF compare)     50 (tie nets), 0, 0            50 (tie nets), 0, 0
setup at SS before / after (flow)         +6.0 / +5.9 ps                 +6.0 / +6.0 ps
setup at SS, shift mode, before / after   +380.6 / +380.5 ps             +349.2 / +349.2 ps
hold at FF, both modes, before / after    +8.1 / +8.1 ps                 +13.1 / +13.1 ps
worst slew on cells, before and after     272.1 of 320 ps (0.850)        263.3 of 320 ps (0.823)
worst slew on macro inputs, before/after  204.1 of 227 ps (0.899)        197.5 of 227 ps (0.870)
========================================= ============================== ==============================

The scratch route ends with three spacing conflicts against the steering obstructions, where a tie wire
passes closer than 0.1 um to a held net's wire. Those are not rule violations: once the obstructions are
removed, the router's check finds none in the scratch design, and none in the final database.

Cause and fix
-------------

Each of these came up on the way to the committed stage, and each fix is in it.

- The first scratch route stopped with DRT-0073: no access point for ``spare_8_aoi22/B1``, whose pin lay
  under another net's M1 and M2 wires, which the router may not move. Spares now take no site under a
  wire of another net on M1 or M2.
- The next route left eight violations (corner spacing and end-of-line keep-out on M2) between
  ``SDFHx1``'s own M2 shapes and held wires beside them. Spare flip-flops now keep 0.1 um from such
  wires.
- The first clean layout lost 1.6 ps of the flow's setup (+6.0 to +4.4 ps at
  ``u_shear.s5_y_nondiag[22]``): a tie wire beside net ``remap7484/Y`` added 0.1 fF. Obstructions 0.1 um
  wide beside the M2 and M3 wires of the nets within 10 ps of the worst setup slack steer the tie wires
  away in the scratch route. The worst endpoint then read +5.9 ps.
- The clock comparison failed on that layout: the 1.06 GHz block's clk insertion delay at FF started at
  170.6 ps, not release 1.3's 170.5. The clock network's nets got the same obstructions (commit
  ff4d1b8), and both blocks' ``clock_skew`` verdicts then equalled release 1.3's, line for line.
- Clusters first spread up to 21 um from their points where the neighbourhood was full. A point now
  moves by up to 6 um to where the whole cluster fits within four rows and 4 um, and the plan covers the
  registers at 25 um, not 27, so that the move keeps them within 30 um.

Sign-off
--------

Full ``signoff run`` on the layouts before the clock fix (commit 51bd0fe), side by side at ``-j 6``,
``wms_1150_eco2`` with ``--record``:

================================ ============================== ==============================
Figure                           wms_eco3                       wms_1150_eco2
================================ ============================== ==============================
verdict                          FAIL: record only (no rows for SIGNOFF PASS, 29 checks
                                 wms_eco3 in runs/signoff.csv)
frozen                           PASS 20 of 20                  PASS 20 of 20
cells added, removed, resized,   750, 0, 0, 0, 50               750, 0, 0, 0, 50
moved; nets rerouted
setup at SS, worst of both modes +11.43 ps (1.3: +11.76)        +2.44 ps (1.3: +2.44)
hold at FF, worst of both modes  +8.92 ps (1.3: +8.92)          +10.90 ps (1.3: +10.90)
busy power                       94.65 mW (estimate)            100.33 mW (estimate)
time, peak resident memory       2,809 s, 11.7 GB               2,878 s, 12.0 GB
================================ ============================== ==============================

The record check fails a configuration with no rows in ``runs/signoff.csv``. ``make signoff`` now
records ``wms_eco3`` and compares the grade with the rows of this run (commit 6984fa3). The layouts that
the release commit builds differ from these in the tie wires only, so their sign-off is in run
release-1.4.

Own scripts
-----------

``make own-checks-eco3`` and ``make own-checks-g1150-eco2`` on the layouts before the clock fix:

========================================= ============================== ==============================
Own script                                1.06 GHz block                 1.15 GHz grade
========================================= ============================== ==============================
measurement script                        45 jobs equal to the model,    45 jobs equal to the model,
                                          every target met               every target met
layout check                              pass, 100 spare flip-flops on  pass
                                          their tie nets
one-cycle reset simulation                PASS                           PASS
scan shift, 9 chains                      PASS                           PASS
SLVT share                                0.00% (0 of 61,707)            0.11% (70 of 63,575)
clock skew and insertion delay            PASS; clk FF 170.6 ps, see     PASS, equal to release 1.3's
                                          above
idle power ratio                          5.30% (0.7477 of 14.1196 mW)   5.14% (0.7946 of 15.4438 mW)
standard-cell leakage, idle window        0.2565 mW against 0.2491:      0.2769 mW against 0.2818: met
                                          open (leakage_wms_eco3)
spare check                               PASS, largest 27.01 um         PASS, largest 27.53 um
verdict                                   OPEN (leakage only)            PASS 8 checks
========================================= ============================== ==============================

The spares add 1.0 uW to the 1.06 GHz block's idle-window leakage (0.2555 mW in release 1.3) and 0.9 uW
to the grade's (0.2760 mW), against the plan's 1.1 uW.

On the committed stage's layouts (``build/eco3dev2``, ``build/g1150/eco2dev2``), the clock comparison,
the hand-off views of both blocks with their pin orders against release 1.0's (777 pins each) and their
spare lists read back from the databases, and the pin-order failing cases passed. The failing cases of
the spare check (a missing spare, an untied spare input), of the layout check (a spare flip-flop clocked
from a leaf net of the tree), of the clock comparison and of the leakage target each failed on the line
they must.

Not run here: the full sign-off, the own scripts and the limiting paths on the committed stage's
layouts, which run release-1.4 covers.
