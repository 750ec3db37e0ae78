Run eco6-1: the core's view of the APB reset as a metal-only ECO (release 1.7, development)
===========================================================================================

Release 1.6 cleared the core's request synchronizer with ``apb_in_reset``, the core's copy of a level
that follows the ``presetn`` pin (``presetn`` high and ``prst`` low). A ``presetn`` pulse that no ``pclk``
edge samples raised the level, and a 5.05 ns pulse that one edge samples lowered it again between the end
of the pulse and the rise of ``prst``. Each rise cleared the synchronizer, and since the acknowledge
follows the synchronized request, dropped the acknowledge while the APB side still held its request; each
fall let the core take the same request again and reload ``core_hold`` near the ``pclk`` edge that copies
it (review row W6, ``take_after_release`` fired). These runs were made in the development build folder,
first rebuilt from the committed files on a new machine (release 1.6's layouts byte for byte:
``build/eco5/flow`` cb1f5fdb/54851a12, ``build/g1150/eco4/flow`` 0b6f6e1a/b5845880, first 16 digits of
the sha256 of the final DEF and netlist).

Mend
----

``eco/wms_eco6.patch`` on release 1.6's sources: the request synchronizer has no reset, and the take and
the acknowledge's set term include ``!apb_in_reset``, so the level holds transfers off and clears
nothing. A first form also took the level from both stages of the APB reset synchronizer instead of the
pin, so that an unsampled pulse would leave it unchanged. Its layouts routed cleanly (a spare ``BUFx2``
beside the synchronizer drove the 55 um to the level's AND2), but sign-off's ``crossings`` check failed
on both blocks::

    fail reset/rst_n: presetn to u_clkctl.u_prst_sync.stage1: stage 1 of 2 (u_clkctl.u_prst_sync.stage1)
    must feed one flip-flop of its own clock and nothing else, and feeds spare_7_ff0, u_clkctl.u_prst_sync.stage2

The first stage of a reset synchronizer may be metastable, so it feeds its second stage alone. Taking the
second stage alone (``prst``) would leave the core without a view of the APB reset at power-up until two
``pclk`` edges had sampled ``presetn``, which the power-up case of the ``apb_reset`` run does not wait
for. The level therefore stays as in release 1.6. An unsampled pulse now only holds off a take for its
length and up to three ``clk`` cycles, and a take between the end of a one-edge pulse and the rise of
``prst`` is an ordinary take of a steady word, which the APB reset then drops with the access. From two
``clk`` cycles after ``prst`` rises, one ``pclk`` period before it first acts, the level holds without a
break until two ``clk`` cycles after ``prst`` ends (specification, section Clocks and resets).

Bench
-----

``eco/wms_eco6_tb.patch``, written apart from the RTL, extends the ``apb_reset`` run (the bench has its
twelve runs): 1.4 ns ``presetn`` pulses placed between two rising ``pclk`` edges and 5.05 ns pulses that
exactly one edge samples, each at least 0.1 ns from every edge, in 0.5 ns steps from 5 to 35 ns after the
setup phase of STATUS reads, JOBS_DONE reads and SEARCH writes while job 0 searches (43 unsampled and 55
one-edge pulses per access type, 294 accesses); after each, a read of the other core register and of
SEARCH; and ten JOBS_DONE reads with a result of job 1 reaching the port 18.0 to 22.7 ns into the read,
which must not count it if it arrives after the core must have taken the read. The bench counts the
``pclk`` edges that sample each pulse and drops an access as the APB side does at the edge where a
sampled pulse acts. The run grows to about 217,400 cycles (watchdog 250,500).

=============================================== ===========================================================
Sources                                         Outcome (four-state simulator, ``apb_reset``)
=============================================== ===========================================================
release 1.6, 0.943 ns                           BENCH FAIL: 7 JOBS_DONE reads counted a later result (for
                                                example ``read of 00c from 164761.300 ns, 5.05 ns presetn
                                                pulse at 17.60 ns: JOBS_DONE read gave 8 pslverr 0,
                                                expected 7 to 7``); ``take_after_release`` fired 38 times
release 1.6, 0.870 ns                           BENCH FAIL: 9 wrong reads, the assertion fired 39 times
first form (level from both stages)             BENCH PASS at both periods, start states 1 to 16 too
mended (committed patch)                        BENCH PASS at 0.943 and 0.870 ns; from start states 1 to 8
                                                at 0.943 ns BENCH PASS, no assertion of the APB block
=============================================== ===========================================================

``make eco6_bench_base`` is the first row, in CI. From a random start state the older assertions of the
core units fire at the first two ``clk`` edges in 5 of the 8 start states, as run eco5-1 lists for
release 1.5's and 1.6's sources. Sign-off's ``bench`` passed (16 of 16 items, 429 s on a loaded machine;
``bench_subblock_cycles`` 120.38). Noted by the bench's author and not changed, since the issue asks for no
other work: after a one-edge pulse an access can complete at the ``pclk`` edge where the APB reset first
acts, so ``pready`` is high in the cycle in which ``prst`` is already high, which the interface
document's "``pready`` is low during reset" does not describe; the documents state two synchronizer
stages for the resets but not for the acknowledge, on which the bench's JOBS_DONE bound rests.

ECO tables and layouts
----------------------

``flow/eco6_table.py`` reads release 1.6's layouts and table, uses two more cells of release 1.6's
cluster, and moves four existing pins:

================================== =============================== ===============================
Item                               ``wms_eco4``                    ``wms_1150_eco3``
================================== =============================== ===============================
cluster                            7                               5
OR2 (the take's request input)     synchronized request's          the same
                                   complement or ``apb_in_reset``
NAND2 (the acknowledge's reset     ``rst_n`` (net3662) and         ``rst_n`` (net3636) and
input)                             ``apb_in_reset``'s complement   ``apb_in_reset``'s complement
connections, existing pins moved   10, 4                           10, 4
next values checked                54 registers on 3,000 random    54 registers on 3,000 random
                                   assignments of 119 leaves       assignments of 119 leaves
================================== =============================== ===============================

Each request synchronizer stage's input that release 1.6 put on ``apb_in_reset`` joins the other input of
its two-input gate (an AND2 and a NOR2), which passes the stage's value. A first table put them on the
logic one and on the cluster's tie net; the layouts routed, but the own checks refused them: the spare
check and the layout check could not read the two ECOs' rows together (``line 151 repeats _059804_ pin
B``), and the spare check forbids an existing gate on a tie net. ``flow/eco6_tables.py`` now merges the
three tables, each pin once from its start net to its net now; ``make eco6-tables-bad`` shows it stopping
on the tables in the wrong order.

A first table put the take's core reset input on an OR2 of the reset and ``apb_in_reset``. On the grade
the ECO stage stopped at the tap budget (``tap net3620 ... -43.9 over budget``; the new pins at -23.2 ps
on placement estimates), since the core reset arrives late at the take and the OR2 lengthened that path.
The OR2 now joins ``apb_in_reset`` to the synchronized request, which arrives from a flip-flop, and the
acknowledge's input takes a NAND2 of ``rst_n`` and ``apb_in_reset``'s complement. ``make eco6-table-bad``
runs the generator with the take's move left out; its check stops (``the next value of
u_apb.core_hold[13]$_DFFE_PP_ differs from the mended RTL``).

ECO stage reports (the stage's own timing, four threads, about a minute a block):

=================================== =============================== ===============================
Figure                              ``wms_eco4``                    ``wms_1150_eco3``
=================================== =============================== ===============================
nets in the table (new, changed)    10 (2, 8)                       10 (2, 8)
setup SS, hold FF, before to after  4.8 to 5.0 ps, 8.1 to 8.1 ps    5.4 to 5.4 ps, 13.1 to 13.1 ps
route                               M2 to M7, 0 design rule, 0      M2 to M7, 0 design rule, 0
                                    antenna, 0 wiring faults        antenna, 0 wiring faults
=================================== =============================== ===============================

Sign-off in development
-----------------------

Sign-off in its own folders (four cores each, the two blocks side by side):

- On the layouts of the committed patch with the first pin targets: ``design``, ``size``, ``structure``,
  ``frozen``, ``equiv``, ``crossings``, ``electrical``, ``slack``, ``clocks``, ``constrained``,
  ``exceptions``, ``sdc`` and ``rtl`` passed on both (``rtl`` 1,068 s and 956 s; 639 of 37,561 compare
  points on random cycles). Setup at SS +11.626 ps, hold at FF +8.922 ps on the 1.06 GHz block, as in
  release 1.6.
- On the final layouts: ``design``, ``size``, ``structure``, ``placement``, ``frozen``, ``equiv``,
  ``crossings`` and ``slack`` passed on both; ``goals`` passed its eight layout goals (no cell added,
  removed, resized or moved, 10 nets rerouted, die area) and could not judge ``bench_subblock_cycles``,
  since the bench was not in that run.
- ``bench`` on the committed patch: 16 of 16 items (429 s).
- The own checks on the final 1.06 GHz layout: every check passed but its leakage target (0.2565 mW
  against 0.2491 mW, the open row ``leakage_wms_eco4``; idle ratio 5.31%); the spare check read the merged
  rows (``47 used``, largest register distance 27.01 um). The grade's own checks were left to the release
  run.

Sign-off's ``size``, ``slack``, ``exceptions``, ``constrained``, ``sdc`` and ``clocks`` checks were then run
on both final layouts with ``--record``; all six passed on both, and of the recorded figures only the
synthesis cell counts moved (53,702 and 54,127 against 53,616 and 54,391; setup +11.626 and +2.417 ps,
hold +8.922 and +10.903 ps, 17 exceptions with 352 excepted endpoints each, as in release 1.6).

A first release build, on commit 1545089, was stopped in its layout stage when the own checks above
failed on the first pin targets.
