Run vt-first: what a flavour swap has to work with (release 1.3, first run)
===========================================================================

Release 1.3's first run, made before the swap stage was written: the two start databases timed and
measured as they stand. The start databases are release 1.1's routed layout (the 1.06 GHz block) and
release 1.2's (the 1.15 GHz grade), rebuilt from committed files in the development build folder, with
final DEF and netlist equal byte for byte to run release-1.2's (sha256 3a58464a... and a119dc6e... for
release 1.1, aa4f0c86... and 37b2819d... for the grade).

Commands: ``make vt-survey VT_SIGNOFF_OUT=<release-1.2 run's sign-off folder>`` (``flow/vt_survey.tcl``
on each start database, four threads), and ``make idle-power-again`` on each start layout with the
workload activity that its own checks had written (the idle-power script, extended in this release to
report leakage by flavour; the activity is that of the clean ``make signoff`` of ffa3184's start
layouts, which are the same files). Sign-off's timing is that of run release-1.2 on the same layouts:
its per-endpoint tables for func and shift at SS and FF.

The survey's leakage by class comes from the power engine at SS, once with its default activity and
once with the idle window's activity of the workload. The first version of the survey counted
registers as kept cells and did not find the clock network's buffers; the figures below are from the
survey as committed, which finds the clock network by following the clock nets from ``clk`` and
``pclk`` and counts registers as candidates.

Cells and leakage
-----------------

================================================ ======================== ========================
Figure                                           1.06 GHz (release 1.1)   1.15 GHz (release 1.2)
================================================ ======================== ========================
logic cells RVT / LVT / SLVT                     44,583 / 16,374 / 0      44,038 / 18,677 / 110
standard-cell leakage, idle window (script)      0.3378 mW                0.3758 mW
  of it RVT / LVT / SLVT                         0.0904 / 0.2473 / 0      0.0894 / 0.2779 / 0.0085
standard-cell leakage, busy window (script)      0.2671 mW                0.2942 mW
  of it RVT / LVT / SLVT                         0.0774 / 0.1899 / 0      0.0769 / 0.2109 / 0.0065
standard-cell power idle / busy (script)         0.8291 / 14.2496 mW      0.8938 / 15.5972 mW
LVT candidates, idle activity                    14,272 cells, 0.1688 mW  16,605 cells, 0.2010 mW
SLVT candidates, idle activity                   none                     110 cells, 0.0085 mW
LVT clock network (kept), idle activity          2,086 cells, 0.0782 mW   2,045 cells, 0.0765 mW
LVT scan enable and test mode trees (kept)       15 cells, 0.0003 mW      26 cells, 0.0003 mW
LVT synchronizer flip-flops (kept)               1                        1
root gate enable cells (kept, all RVT)           3                        3
================================================ ======================== ========================

The script's LVT rows above count the LVT filler and decap cells too (they have no leakage in the
libraries); from this release its table gives taps, filler and decap cells a row of their own.

Slack through the candidates
----------------------------

Worst setup slack through each candidate (its pins but the clock pin, all four scenes; SS binds in
both modes), in the flow's own timing:

============ ======= ===== ====== ====== ====== ======= ==============
Block, vt    cells   <= 0  > 10   > 25   > 50   > 100   unconstrained
============ ======= ===== ====== ====== ====== ======= ==============
1.06 GHz L   14,272  0     14,216 13,913 11,075 4,345   33
1.15 GHz L   16,605  0     16,572 16,429 13,707 4,480   33
1.15 GHz SL  110     0     110    102    44     11      0
============ ======= ===== ====== ====== ====== ======= ==============

The flow's worst setup slack at SS is +7.1 ps on the 1.06 GHz block and +17.6 ps on the grade (shift
mode +380.2 and +395.9 ps); its worst hold at FF is +8.1 and +13.1 ps.

Slew against its limit
----------------------

============ ===================================================== ============================================================
Block        cells (320 ps)                                        macro inputs (227 ps)
============ ===================================================== ============================================================
1.06 GHz     272.1 ps (0.850) at ``hold8556/Y``                    204.1 ps (0.899) at ``u_refbuf.g_bank[1].g_half[0]`` ``wd_in[51]``
1.15 GHz     263.3 ps (0.823) at ``hold16042/Y``                   197.5 ps (0.870) at ``u_refbuf.g_bank[7].g_half[0]`` ``wd_in[49]``
============ ===================================================== ============================================================

Both worst pins are hold buffers. The macro input of the 1.06 GHz block is already at 0.899 of its
limit, so the stage's rule that no slew may rise above 0.9 of its limit leaves its driver almost no room.

The flow's timing against sign-off's
------------------------------------

Flow slack less sign-off slack, at the worst 20 endpoints of each (setup at SS, hold at FF, both modes):

============ ====================== ====================== ====================
Block        setup SS func          setup SS shift         hold FF, both modes
============ ====================== ====================== ====================
1.06 GHz     -15.3 to -7.5 ps (22)  -14.8 to -13.1 ps (20) -4.3 to +4.8 ps (28)
1.15 GHz     -20.2 to +5.2 ps (26)  -9.2 to -8.2 ps (20)   -2.5 to +5.0 ps (32)
============ ====================== ====================== ====================

The flow is the more pessimistic in setup at every worst endpoint of the 1.06 GHz block, and up to
5.2 ps the more optimistic at one of the grade's; in hold it is up to 5.0 ps the more optimistic. The
stage's guards are therefore 6 ps of setup and 5 ps of hold in the flow's timing, for both blocks.

Targets
-------

* The grade: 0.75 of the start, 0.2818 mW, is confirmed. With every candidate in RVT its idle leakage
  would be about 0.53 of the start (its clock network keeps 0.0765 mW of LVT).
* The 1.06 GHz block: 0.60 of the start cannot be met within the exclusions. The target assumed that
  all-RVT would leak about 0.12 mW, 0.355 of the start; but the clock network's 2,086 LVT cells keep their
  flavour and leak 0.0782 mW in the idle window, 23% of the whole. With every candidate in RVT (an RVT
  twin leaks about 0.155 of its LVT twin, ``INVx1``: 0.96 against 6.2 nW), the block would leak about
  0.3377 - 0.845 x 0.1688 = 0.195 mW, 0.577 of the start, and 0.60 would need 95% of the candidates'
  leakage moved to RVT, which the 4,345 candidates with over 100 ps of slack do not offer. The target is
  corrected to the same share of the reachable saving that 0.60 asked of the saving down to all-RVT:
  (1 - 0.60) / (1 - 0.355) = 0.620 of (1 - 0.577), so at most 0.737 of the start, 0.2491 mW (rounded
  down).

These targets were fixed from this run before the first full sign-off run of a swapped layout. One
sign-off run with ``--only lock,frozen`` on each swapped layout came before (both passed, run vt-swap-1).
