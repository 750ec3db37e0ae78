Run eco5-1: the reset mends as a metal-only ECO (release 1.6, development)
==========================================================================

Release 1.5's RTL had four faults at resets (design review, rows W1 to W4): the crossbar's latency
assertion fired after a core reset that met a search, a core reset could clear ``core_hold`` as the APB
side copied it, an APB reset could change the transfer word as the core took it, and at power-up the core
could take the APB side's unreset request. Mending the second showed a fifth of the same cause (W5): with
``core_hold`` steady alone, a core reset cleared the acknowledge while the request was up, and the core
took the read again and reloaded the word near the copying edge. These runs were made in the development
build folder, which was first rebuilt from the committed files on a new machine (releases 1.0 to 1.5 byte
for byte: ``build/eco4/flow`` 3882e518/78c26a30, ``build/g1150/eco3/flow`` 9ab6dd00/ca91e656).

Mend and bench
--------------

``eco/wms_eco5.patch`` on release 1.5's sources: the latency assertion expects a row only where the
reset was low at the four edges that carry it; the core sees the APB reset as a level (``presetn`` high
and ``prst`` low) through two flip-flops, ``apb_in_reset``, which clears the request synchronizer instead
of the core reset; the acknowledge follows the synchronized request and survives a core reset; the core
takes no request in reset; ``core_hold`` has no reset. Three assertions check that ``core_hold`` changes
only at a take, that a take never meets the APB side's acknowledge, and that the transfer word is steady
from the ``clk`` edge before a take to the edge after it. ``eco/wms_eco5_tb.patch``, written apart from
the RTL, adds the bench runs ``core_reset`` and ``apb_reset`` (twelve runs, the bench's limit).

The four-state simulator on the patched sources (all twelve runs), and sign-off's ``bench`` in its own
simulator (16 of 16 items, 266 s), passed. The runs against bad inputs:

=========================================== ====================================================================
Sources                                     Outcome
=========================================== ====================================================================
release 1.5, ``core_reset``                 BENCH FAIL: JOBS_DONE reads at offsets 16 to 26 and STATUS reads at 16
                                            to 25 ended OKAY with 00000000 (held 1 and 2); the latency assertion
                                            fired after 8 of the 16 search resets
release 1.5, ``apb_reset``, start state 5   BENCH FAIL: ``job_ready 1 at power-up while presetn is low``, the job
                                            scored 25 candidates against 33 (2 of 24 start states failed)
mended, request synchronizer on the core    ``core_reset`` BENCH FAIL (reads OKAY with 00000000, take assertion);
reset again                                 ``apb_reset``: both transfer-word assertions fired
mended                                      both runs pass; ``apb_reset`` gave BENCH PASS from start states 1 to 44
=========================================== ====================================================================

These are ``make eco5_bench_base`` and ``make eco5_handshake_bad``, both in CI. The first form of the
transfer-word assertion (one property with ``##1``) was refused by sign-off's simulator, and with
``apb_in_reset`` in its ``disable iff`` it could not fire on the second bad copy; it was split in two
and disabled by the core reset only. From a random start state the design's older assertions (shear
latency, bank latency, row spacing, buffer ownership) fire at the first two ``clk`` edges in 27 of 44
start states, before the reset synchronizer has filled, on release 1.5's sources as on the mended ones;
sign-off's RTL runs start from zeros, and the netlist runs have no assertions.

ECO tables and layouts
----------------------

``flow/eco5_table.py`` read release 1.5's layouts (about 2.5 minutes a block):

================================== =============================== ===============================
Item                               ``wms_eco4``                    ``wms_1150_eco3``
================================== =============================== ===============================
cluster, distance to the request   7, 19.2 um                      5, 9.3 um
synchronizer
``presetn``, ``prst`` complement,  net5470, _016221_, net6302      net11364, net5544, net3620
core reset nets
clock leaf                         clknet_leaf_22_clk              clknet_leaf_27_clk
connections, existing pins moved   28, 11                          27, 10
next values checked                37 registers on 3,000 random    37 registers on 3,000 random
                                   assignments of 85 leaves        assignments of 85 leaves
================================== =============================== ===============================

The first ECO stage on the 1.06 GHz block stopped at the tap budget: in shift mode ``presetn`` has a
3 ns input delay on ``pclk`` and the core period's bound into ``clk`` (``spare_7_ff0/D`` at -2,597.6 ps).
``presetn`` is held high while shifting, so its path into ``clk`` was first made false in shift mode.
Sign-off's ``constrained`` check then failed (``pclk to clk: no bound on the paths to spare_7_ff0/D``). A
bound of the 10 ns shift period failed ``sdc`` against the locked limit (``set_max_delay: 10 (at most
0.943)``). The shift constraints now state the tester's level as a case (``set_case_analysis 1`` on
``presetn``), so the path does not exist in shift mode; the functional bound of 943 ps is unchanged. Put
into the shared shift body, the case changed the release build from the spare stage on (a clean clone of
commit 4279b02 placed the spares with a largest register distance of 25.94 um, against 27.01 um), since
a constant ``presetn`` changes shift timing that the earlier stages read; that run was stopped. The case
now stands only in release 1.6's own shift files, which the ECO stage, the new configurations and the
new blocks' checks use. The spare check failed the first tables
(``tie net spare_7_lo reaches _071669_ pin C``): a core reset input of a gate in ``core_hold``'s value
term had been tied low. Inputs on the reset itself now stay, since the take already holds ``core_hold``
in reset, and the generator's check still passes.

ECO stage reports (the stage's own timing, four threads, about a minute a block):

=================================== =============================== ===============================
Figure                              ``wms_eco4``                    ``wms_1150_eco3``
=================================== =============================== ===============================
nets in the table (new, changed)    16 (6, 10)                      17 (6, 11)
setup SS, hold FF, before to after  5.9 to 5.8 ps, 8.1 to 8.1 ps    5.4 to 5.4 ps, 13.1 to 13.1 ps
largest tap change, setup / hold    -153.6 ps on net5470 (budget    -59.2 ps on net11364 (budget
                                    352.9), -63.5 ps on net6302     358.9), -95.4 ps on net3620
=================================== =============================== ===============================

Sign-off of the first layouts
-----------------------------

Full sign-off of both configurations on the first layouts (with the tie-low pin and the false path), side
by side on seven cores each, took 58 minutes at a peak of 37 GB. Each gave 28 passes; ``constrained``
failed for the false path above and ``record`` for the new exception (``exceptions`` 17 against 16,
``excepted_endpoints`` 355 against 348). ``equiv``, ``rtl``, ``gatesim``, ``mutants``, ``crossings`` (with
the new synchronizer and the reasons of the new configurations), ``frozen`` and ``goals`` (16 and 17 nets
rerouted, no cell added, removed, resized or moved) passed on both. Setup at SS was +11.63 ps and
+2.42 ps, hold at FF +8.92 ps and +10.90 ps (release 1.5: +11.63, +2.43, +8.92, +10.90); 641 of 37,561
compare points of ``rtl`` rest on random cycles. The layouts were then rebuilt with the revised tables (with the
shift bound of 10 ns; ``build/eco5/flow`` cb1f5fdb/54851a12, ``build/g1150/eco4/flow`` 0b6f6e1a/b5845880),
and sign-off's ``size``, ``slack``, ``exceptions``, ``constrained``, ``sdc`` and ``clocks`` checks were
run on both, with the case in the shift constraints, with ``--record`` to renew the figures that the mend
moved in ``runs/signoff.csv``. All six passed on both; ``exceptions`` is 17 and ``excepted_endpoints``
352 on each.

The own checks on the development ECO layouts passed on the grade (8 checks; leakage 0.2769 mW against
0.2818 mW, idle ratio 5.16%) and on the 1.06 GHz block except its leakage target (0.2565 mW against
0.2491 mW, the open row ``leakage_wms_eco4``; idle ratio 5.31%); the spare check read both ECOs' rows
(45 spares used on each block).
