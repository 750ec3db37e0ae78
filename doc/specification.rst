Thamesbank-WMS specification
============================

Thamesbank-WMS searches the parameters of AV1's local warped motion for one block at a time. The encoder
core calls it after integer motion search, on blocks where warped motion is allowed. A job gives the block
(8x8 to 64x64), its position, a starting motion vector and up to eight neighbour sample pairs. The engine
fits an affine model to the pairs, refines the four non-translational parameters by a step-halving search,
scores each candidate by the sum of squared errors (SSE) of its warped 8x8 predictions against the source
block, and returns the best valid model with its distortion.

The design is one flat level, top module ``wms``, in ASAP7 with 18 ``fakeram_256x64`` macros, at 1.06 GHz.
The ports, beat layouts, registers and ordering rules are given in the Thamesbank-WMS interface document,
and the hand-off views and their use in the Thamesbank-WMS integration notes. This document describes
release 1.1, which is release 1.0 with two changes in its resets, made as a functional ECO on the layout
of release 1.0 (section Clocks and resets).

Data flow
---------

A job enters the job input unit, which deframes it and holds it ahead of the fit unit. The fit unit solves
the least-squares model. The controller starts the job's search once its tile and its source block are
present, sends every candidate through the setup unit, and passes each valid candidate to the address
generator. For each 8x8 sub-block of the block the address generator projects the sub-block centre through
the candidate model and issues the 15 reference rows that the horizontal filter needs. The reference buffer
reads them from the active half, the crossbar gathers each 15-sample row, the horizontal filter produces
15 rows of 8 intermediate values, the vertical filter produces the 8x8 prediction, and the cost unit
accumulates its squared error against the source block. The controller compares the candidates' distortions
level by level and returns the result.

=============== ============== ===========================================================================
Unit            Module         Function
=============== ============== ===========================================================================
job input       wms_job_in     Deframes jobs, detects malformed jobs, holds one job ahead of the fit
fit             wms_fit        AV1 warp estimation with the divisor table, sequential multiplier
setup           wms_shear      Translational terms, parameter range, AV1 shear and validity, one a cycle
controller      wms_ctrl       Job sequencing, step-halving search, validity look-ahead, result word
address         wms_addr       Sub-block projection, row and bank addresses, phase bases
reference buf.  wms_refbuf     16 macros in two halves, fill path, read pipeline of equal latency
crossbar        wms_xbar       Gathers one 15-sample row from three banks, with edge clamping
h. filter       wms_hfilt      ``H_LANES`` 8-tap lanes, per-sample phase
v. filter       wms_vfilt      Row buffer of two 15x8 sets, ``V_LANES`` 8-tap lanes, rounding and clipping
cost            wms_cost       Squared error and candidate accumulator
source buffer   wms_srcbuf     2 macros, load path, read port for the cost unit
result          wms_res_out    256-bit result register and handshake
APB             wms_apb        Register set in the pclk domain, transfer to and from the core
clock control   wms_clkctl     Reset synchronizers, activity tracking, root clock gates
wrappers        wms_sram       Macro wrapper; ``wms_icg``, ``wms_sync``, ``wms_warp_coef`` and ``wms_div_lut`` wrap
                               the clock gate, the synchronizer and the two constant tables
=============== ============== ===========================================================================

Algorithm
---------

Every computation follows the AV1 Bitstream and Decoding Process Specification bit for bit. The model
(``model/wms_model.py``) is the reference for every case below.

Fit
~~~

The fit is the warp estimation process of the AV1 specification (section "Warp estimation process"), with
the divisor lookup of section "Resolve divisor process". The block centre is ``midX = x + w/2 - 1`` and
``midY = y + h/2 - 1``. Pair coordinates are taken relative to the centre and to the centre displaced by
the motion vector, as AV1 does. A pair whose displacement differs from the motion vector by 256 or more
(1/8 sample, AV1's ``LS_MV_MAX``) in either direction is not used. A pair whose beat field ``sx`` or ``sy``
(relative to the block's top-left corner) lies outside [-2048, 2047] is not used either. This project limit keeps every sum of the fit within
25 bits and the products within 66 bits.

When the determinant is zero, which includes a job with no usable pair, AV1 marks the model invalid. The
search then starts from the identity model (parameters 2 and 5 equal to 65536, parameters 3 and 4 zero)
with the translation derived from the motion vector, and the result carries the ``nofit`` flag. A job's
start never depends on an earlier job.

Setup and validity
~~~~~~~~~~~~~~~~~~

For every candidate the setup unit derives the translational terms from the motion vector as the warp
estimation process does:

.. code-block:: none

   p0 = Clip3(-2^23, 2^23 - 1, mvx * 2^13 - (midX * (p2 - 2^16) + midY * p3))
   p1 = Clip3(-2^23, 2^23 - 1, mvy * 2^13 - (midX * p4 + midY * (p5 - 2^16)))

A candidate is rejected if parameter 3 or 4 lies outside [-8191, 8191] or parameter 2 or 5 outside
[57345, 73727], the range that the warp estimation process clamps to. The setup unit then runs the setup
shear process of the AV1 specification (section "Setup shear process") and rejects the candidate when
``4|alpha| + 7|beta|`` or ``4|gamma| + 4|delta|`` reaches 65536.

Prediction and cost
~~~~~~~~~~~~~~~~~~~

Each 8x8 sub-block is predicted by the block warp process of the AV1 specification (section "Block warp
process"): a horizontal pass of 15 rows of 8 outputs with ``InterRound0 = 3``, then a vertical pass of 64
outputs with ``InterRound1 = 11``, for 8-bit samples and no compound prediction. The final sample is
clipped to [0, 255]. Each output uses its own filter phase from the 193 x 8 ``Warped_Filters`` table of
the AV1 specification. Reference positions outside the tile are clamped to its edge, and the result flags a
returned model whose footprint was clamped.

The distortion of a candidate is the SSE of its prediction against the source block, summed over every
sub-block.

Search
~~~~~~

The start model, fitted or identity, is candidate 0 and the first centre. Its distortion is that of the
start model, or none when the start model is rejected. For each of ``STEPS`` levels the step is
``INIT_STEP >> level``, and the eight candidates are the centre with parameter 2, 3, 4 and 5 in turn moved
by minus and then plus the step. Candidate ``c`` of level ``l`` has the number ``1 + 8l + c``. After a
level, the valid candidate of lowest distortion replaces the centre if its distortion is strictly lower
than the centre's. Ties keep the centre, then the earlier candidate. A rejected candidate is skipped and
costs no filter cycles. The result is the centre after the last level.

A job therefore scores at most ``1 + 8 * STEPS`` candidates. With ``STEPS`` at most 7 the candidate number
fits in 8 bits.

Memories
--------

=========== ========================================= ================================================
Macros      Content                                   Organisation
=========== ========================================= ================================================
16          Reference tile, halves A and B            Sample (x, y) in bank ``(x/8) mod 8``, word
            of 8 banks                                ``2y + x/64``, byte ``x mod 8``
2           Source block, up to 64x64                 Word column ``x/8`` of row ``y`` in macro
                                                      ``(x/8 + y) mod 2``, word ``4y + x/16``
=========== ========================================= ================================================

A 15-sample row spans at most three consecutive word columns, which lie in three different banks, so a row
is read in one cycle with a separate address for each bank. A fill beat writes two banks of the filling
half at one address. The source mapping makes every source beat write both macros once, for every block
width, because the two rows of an 8-wide beat differ in parity. Each macro is single-port, and a half is
never read and written at once.

Pipeline and fixed latencies
----------------------------

The bank read takes five cycles from the address register in the address generator to the horizontal
filter's input register: the bank-side address register in the bank's channel, the macro read, the
bank-side read register, and the crossbar register in front of the filter. Every bank has the same
latency. The crossbar checks the latency with an assertion.

The horizontal pass of one sub-block needs 15 rows of 8 outputs, the vertical pass 64 outputs. With
``H_LANES`` horizontal and ``V_LANES`` vertical lanes a row is issued every ``8 / H_LANES`` cycles and a
sub-block every ``max(120 / H_LANES, 64 / V_LANES)`` cycles:

======= ======= ================ ==================
H_LANES V_LANES Row issue        Sub-block period
======= ======= ================ ==================
1       1       every 8 cycles   120 cycles
2       1       every 4 cycles   64 cycles
4       2       every 2 cycles   32 cycles
======= ======= ================ ==================

The vertical pass of a sub-block starts as soon as its first eight horizontal rows are in the row buffer,
and overlaps the horizontal pass of the next sub-block, which writes the other set of the row buffer.

The candidate loop runs from a level's last distortion through the controller's decision to the first bank
address of the next level's first candidate, and must take 20 cycles or fewer for any pattern of rejected
candidates. While a level runs, the controller has the setup unit check every candidate that the level's
decision can select, so the decision never waits for a rejected candidate.

The shipped configuration (``H_LANES`` = 1) takes 16 cycles for every boundary in the controller's unit
test. With four horizontal and two vertical lanes a level takes 32 cycles, and the loop can exceed the
limit. In an 8x8 job whose level 1 has only its last candidate valid, and whose levels 2 to 5 are wholly
rejected around both the centre and that candidate, the lookahead needs 80 setup checks (five levels for
each of the two centres that the decision can pick). They fill every cycle from the previous decision to
that candidate's distortion, so the decision waits 5 cycles for the last results and the first bank
address of level 6 comes 21 cycles after the distortion. The unit test shows it on 3 of 235,600 level
boundaries over 240 seeds, and on none at one lane. The 4-lane configuration therefore does not meet
the candidate loop limit as designed.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. Every flip-flop has a synchronous reset or none, because ASAP7's
scan flip-flops have no asynchronous reset. ``rst_n`` and ``presetn`` each pass a two-stage synchronizer
(``wms_sync``) in their own domain, and ``test_mode`` selects the pin instead.

The configuration registers are in the ``pclk`` domain and reach the core by a four-phase request and
acknowledge handshake with held data. The core takes a request only outside its own reset, and its
acknowledge follows the synchronized request, so a core reset neither ends a transfer nor lets the core take
an acknowledged request a second time. The word that a STATUS or JOBS_DONE read carries back
(``core_hold``) has no reset and changes only when the core takes a read, so it stays as loaded from the
acknowledge until the APB side has copied it. The core holds a configuration-needed level from its reset
until a configuration transfer lands. The APB side synchronizes that level and answers it with a transfer of the
whole register set, so a core reset of any length is always followed by a transfer. After an APB reset the
APB side transfers its reset values on its own. A SEARCH write completes only when the core has taken it,
and the outcome of one that meets a core reset is given in the interface document, section Resets.

An APB reset sets the held transfer word to the registers' reset values (``STEPS`` 4, ``INIT_STEP`` 64)
at the first ``pclk`` edge at which ``prst`` acts. The core sees the APB domain's reset as a level,
``presetn`` high and ``prst`` low (``apb_running``), taken through two flip-flops on ``clk``
(``apb_in_reset``). While ``apb_in_reset`` is high the core takes no request and raises no acknowledge. It
clears nothing, so a request that the core has acknowledged stays acknowledged until the APB side drops
it. The level falls as ``presetn`` falls, two ``pclk`` edges before ``prst`` first acts, falls again as
``prst`` rises if the pulse has already ended, one ``pclk`` edge before ``prst`` first acts, and rises with
the edge at which ``prst`` ends. From two ``clk`` cycles after ``prst`` rises until two ``clk`` cycles after
it ends, ``apb_in_reset`` is high without a break. A request raised before an APB reset is therefore either
taken whole before the reset changes the word, or not taken until the reset has cleared it, and the APB
side's own transfer then brings the reset values. A job that waits at the port runs with the old word or
with the reset word, never with a mixture. The margin rests on a ``pclk`` period longer than two ``clk``
periods and the synchronizer's resolution time, which 5 ns against 0.943 ns meets by about 2.2 ns.

A ``presetn`` pulse that no ``pclk`` edge samples resets nothing, but ``apb_in_reset`` follows the pin, so
the pulse can hold off the core's take of a request for its own length and up to three ``clk`` cycles. The
access then completes that much later and is otherwise unchanged. A pulse that one edge samples can end
before ``prst`` rises. Between its end and that rise the APB domain still runs and the word is steady, so
a take there is an ordinary one, and the APB reset then drops the access as it drops any access in
progress. When a reset of one acting edge ends, the request that it cleared and the level that returns
reach the core through synchronizers of equal length, so a request synchronizer that resolves a cycle late
can let the core take a request that the APB side no longer holds. The word is then the reset values,
steady since the reset acted, and brings the same settings as the register set.

At power-up the same level holds off the take while ``presetn`` is low, so the core takes no request that
the APB domain held before its reset acted, provided that ``presetn`` is sampled low by two rising ``pclk``
edges.

The core clock has three branches below root clock gates (``wms_icg`` on ``ICGx1_ASAP7_75t_R``) that stand
next to the clock pin:

========== =====================================================================
Branch     Units
========== =====================================================================
fit        job input, fit, setup
search     controller, address generator, crossbar, filters, cost, result
memory     reference buffer and source buffer with their macros and load paths
========== =====================================================================

The branch enables are flip-flops of the ungated part, which also holds the reset synchronizers, the APB
transfer's core side, and the valid, data and ready flip-flops at the input pins. An enable is on while its
units report work or a port's valid is high, and it follows the synchronized core reset ``rst`` one cycle
late. Each root gate's enable is its branch enable, ``rst`` and ``test_mode`` combined by OR, so
``test_mode`` forces every gate open. A port raises ready only when every branch behind it has been running
for a cycle, so a beat that wakes the engine from idle is taken at the third rising ``clk`` edge that samples its valid
high. Once the
last result has been taken, with every valid low and no job, tile or source load partly sent, every branch
enable is low by the fourth rising edge of ``clk``, and no macro is enabled.

Fine-grained clock gates are inferred by synthesis below the root gates, except on the registers that drive
macro inputs. The test enable of every clock gate is ``scan_en``, so that every chain shifts whatever its
functional enables hold.

A reset pulse that any rising edge of its domain's clock samples low resets the whole domain, and one that
no edge samples does nothing. A pulse is sure to be sampled when it lasts one period of that clock plus the
setup and hold time of the synchronizer's first flip-flop at SS. The resulting widths are given in the
interface document, section Resets. Release 1.0 required each reset to be held low for at least two cycles
of its clock.

The rule holds for the gated flip-flops because ``rst`` enters the root gates' enables directly. A core
reset pulse that one ``clk`` edge samples low keeps ``rst`` high for exactly one cycle. The branch enables
take ``rst`` at the edge that ends that cycle, so on their own they open the gates only from the next edge,
when the reset is over. In release 1.0 the gates took only the branch enables, and with the engine idle a
one-cycle core reset ended before the gated flip-flops saw an edge, so they kept their state. A root gate's
latch is open while ``clk`` is low, so with ``rst`` in its enable the gate passes the edge that ends the
reset, and every flip-flop of the branch samples its synchronous reset at that edge. The inferred gates
below need no change, because the enable of each one includes the synchronous reset of the flip-flops that
it clocks, and that reset is high at the same edge. The registers that drive macro inputs have no inferred
gate and take the root gate's edge directly.

This is the smallest change that reaches every gated flip-flop. It adds one term to each of the three
enables and no flip-flop, and it leaves the reset latency, the branch enables and the scan chains as they
were. Stretching the synchronized reset to two cycles would add a flip-flop to the ungated part, and an
enable taken from the synchronizer's first stage would carry a level that can still be metastable. The
change is made as a functional ECO on the routed database of release 1.0, together with the reset value
of the transfer word above, and the RTL of release 1.0 stays as it is.

The new path runs from the second flip-flop of the core reset synchronizer through the ``test_mode``
selection to the enable pin of each root gate. It is launched at a rising edge of ``clk`` and must reach
the gate's latch before the next rising edge, a full-cycle path like that of the branch enables. Outside
reset ``rst`` is low, so the gates' enables, and with them the branches' activity and the idle power, are
those of release 1.0.

Scan
----

Scan is inserted after the floorplan: every flip-flop is swapped to an ``SDFH`` scan flip-flop, and after a
first global placement the flip-flops are stitched by location into nine chains. Chains 0 to 7 hold the
``clk`` flip-flops and chain 8 the ``pclk`` flip-flops. No chain crosses a clock domain or ends on a
synchronizer's first stage. In the ``shift`` mode both clocks run at 100 MHz from the tester.

Floorplan
---------

The block is a rectangle of about 1.6:1 at 52% starting utilization, counted as standard cells and macros
over the core. The macros' pins are on one vertical edge (M4), so every macro stands upright with its pins
facing the logic. Bank ``b`` of half A and bank ``b`` of half B form a face-to-face pair with a 10 um channel
between them that holds the bank's address, write and read registers. Four pairs stand along the north
core edge and four along the south edge, from the west edge eastwards. The band between the rows carries
the datapath from west to east: the source pair and the fill and source input registers at the west edge,
then the address generator and crossbar, the filter lanes and the cost unit. The east region holds the
controller, setup and fit next to the job pins, the result register at the east edge, and the APB registers
and clock root at the south.

======================================== ===========================================
Pins                                     Edge
======================================== ===========================================
fill, source                             west, in the band between the macro rows
job                                      north, east region
result                                   east
APB, clocks, resets, scan                south, east region
======================================== ===========================================

Signals use M2 to M7. M1 and M2 carry the rails, M5 and M6 the straps, M7 only short straps and vias, and
M8 and M9 the supply mesh. The macros are joined by M5 straps across their M4 supply pins.

Sizes and margins
-----------------

The figures in this section are planning estimates until a run replaces them; each replaced figure names
its run in ``runs/``.

Stage budget. At SS with 5% derate, 943 ps less 30 ps of uncertainty, about 65 ps of data and clock
derate, and 136 ps for an RVT scan flip-flop (clock to QN 101 ps at 3 fF, setup 35 ps) leave about 710 ps
for logic and wire in a stage. LVT flip-flops raise that to about 745 ps. Each filter lane's multiply and
add tree is split over three stages.

Ports. A fill input arrives 515 ps after the clock and leaves about 320 ps inside the block, a result output
about 300 ps, so both are registered at the pin.

Macros. A macro's clock-to-output is 218 ps in its typical-only view, derated by 10%, and is captured by a
register in its channel. Macro inputs need 50 ps of hold at every corner.

Area. About 46,000 cells at 0.18 um2 give 8,300 um2 of standard cells, the macros 18 x 702.2 = 12,640 um2,
so 52% utilization gives a core of about 40,200 um2, about 254 x 159 um at 1.6:1. The outline is fixed at
RTL freeze from the synthesized area with scan flip-flops.

Power. At the workload, about 30 mW of cells and 18 x 1.5 mW of macros draw about 90 mA from 0.63 V, and
3% of the supply is 19 mV of static drop. The idle limit is 15% of the workload's standard-cell power, so
the ungated tree above the root gates and the ungated part must stay small.

Speed grades
------------

Release 1.2 adds a 1.15 GHz grade (``clk`` at 870 ps) beside the 1.06 GHz block. The grade is release 1.1's
RTL laid out again in the same outline, with the same pins in the same order, macro rows and supply grid.
Only the core period and what follows from it differ: the clock of the functional mode and the bounds of
one core period on the resets and the crossings. Every other target holds unchanged, ``pclk`` and the
shift mode among them. In cycles the grade behaves exactly as the 1.06 GHz block, so its rate in
sub-blocks per microsecond is higher by the ratio of the periods.

A ``rst_n`` pulse is sure to be sampled by the grade when it lasts 870 ps plus the 49.3 ps of setup and hold
of the synchronizer's first flip-flop (``SDFHx1_ASAP7_75t_R``) at SS, so 0.92 ns. The ``presetn`` rule of
5.05 ns is unchanged.

At 870 ps a stage has about 73 ps less for logic and wire than at 943 ps. Timed with the grade's
constraints, release 1.1's routed layout fails setup in six units, worst in the setup unit's shear products
and then in the controller, the vertical and horizontal filters, the address generator and the fit, each
with a data path almost wholly of LVT cells. Those paths are what the grade's synthesis and threshold
voltage plan must recover.

Threshold voltages. The grade may use RVT, LVT and SLVT cells. An SLVT cell leaks about 6 times as much as
its LVT twin and 40 times as much as its RVT twin at SS (``INVx1``: 38.8, 6.2 and 0.96 nW), so SLVT goes
only where the other two cannot meet the clock, in this order:

#. Synthesis maps with all three flavours, RVT first, and counts every SLVT cell as 30% larger than it is,
   so that SLVT is taken only on paths that RVT and LVT at any size leave failing.
#. In layout, no step may take an SLVT cell but the second turn of each setup repair. Its first turn uses
   sizing, buffering and LVT; the second turn is allowed SLVT and works only on the endpoints that the first
   left failing. Hold repair, buffering for slew and load, and the clock tree (LVT buffers) never take SLVT.
   Filler and decap cells need not take the flavour of the cells beside them: the kit's only implant
   rule is that LVT, SLVT and SRAM implants may not overlap (VT.AUX.2 of its DRC deck), and RVT cells
   carry no implant layer. (Release 1.2 said that they must, because the implant layers must continue
   along a row; that was wrong. Its layout is unchanged and passed the kit's DRC as built.)
#. SLVT stays at or below 28% of the standard cells, counted on the final layout by the project's SLVT
   script, which also reports the count of each flavour.

At the cap, about 15,000 SLVT cells would add roughly 1 mW of leakage at SS, which would take the idle
power from about 6% to about 11% of the workload's standard-cell power, within the limit of 15%. The plan
expects far fewer. The grade's record gives the count of each flavour and the idle ratio measured on its
layout.

Leakage recovery
----------------

Release 1.3 lowers the standard-cell leakage of both shipped blocks, the 1.06 GHz block of release 1.1 and
the 1.15 GHz grade of release 1.2, by a change of threshold-voltage flavour on each routed database. The
encoder leaves the engine idle for most of a frame, and the chip's power budget counts eight copies. The
RVT, LVT and SLVT views of a cell differ only in the implant layer, so a cell that takes its twin of the
same size keeps its place, pins and wires: no cell is added, removed or moved and no net is rerouted.
Only timing, the GDS merge and the views change. Releases 1.0 to 1.2 stay as they are.

The swap stage (``flow/vt_swap.tcl``, ``make eco2 g1150-eco1``) times the start database with its
extracted parasitics at SS (setup) and FF (hold) in the functional and the shift mode, and works in
batches:

* Candidates are the standard cells outside the clock network. Kept at their flavour are the clock
  gates and the clock network's buffers and inverters, the scan enable and test mode trees (held constant
  by case analysis in both modes, so they show no slack and would rank first), the cells that drive the
  root clock gates' enables (review R13), dont_touch cells, and the synchronizers' flip-flops, whose
  flavour sets how fast they resolve. Registers are candidates; their clock pins stay on the tree.
* Candidates go in order of leakage saved per ps of slack lost, SLVT cells first, each to its slowest
  twin (SLVT to RVT before SLVT to LVT). The loss is estimated as a share of the cell's delay (30% for
  LVT to RVT). A pass takes cells whose worst setup slack exceeds the guard by a multiple of their
  loss: 8, 4, 2, 1, 0.5 and 0.25 times in six passes.
* After each batch of up to 1,000 swaps the timer must still show setup at or above the guard of 6 ps
  at SS in both modes, hold at or above 5 ps at FF in both modes (or the start's worst, where lower),
  no max slew, capacitance or fanout violation, and no slew above 0.9 of its limit (320 ps on cells,
  227 ps on macro inputs): an RVT driver's edges are about 22% slower than its LVT twin's. What breaks a
  floor is mended by undoing the batch's cells on the broken paths and nets, which wait for the next
  pass; where that does not mend it, the batch is undone and tried in halves. A last pass tries the
  candidates left one at a time.
* The guards come from the first run: the flow's setup slack lay 7.5 to 15.3 ps below sign-off's at the
  1.06 GHz block's worst endpoints and up to 5.2 ps above it on the grade; its hold slack lay up to
  5.0 ps above sign-off's on both. Where the flow reads less slack than sign-off, its own timing is the
  safer of the two; where it reads more, the guard must cover the difference. The setup guard of 6 ps
  covers the grade's 5.2 ps and the hold guard of 5 ps the 5.0 ps of both blocks.
* The stage reports the swaps by flavour, the leakage before and after by flavour and by class, the
  worst setup, hold and slew against its limit before and after, and every batch undone with its
  reason. It writes the database, DEF, netlist and SPEF, and the GDS is merged with the views of every
  flavour that the layout uses. At four threads it repeats exactly.

Targets. Standard-cell leakage at SS in the idle window, as the idle-power script reports it by flavour
on the same workload activity: at most 0.75 of the start on the grade (about 0.282 mW). For the 1.06
GHz block the target of 0.60 of the start cannot be met within the exclusions: the clock network's
2,086 LVT cells keep their flavour and carry 23% of its standard-cell leakage in the idle window, so with
every candidate in RVT the block would still leak about 0.58 of the start, and 0.60 would need 95% of the
candidates' leakage moved to RVT. Its target is corrected to the same share of the reachable saving that
0.60 asked of the saving down to all-RVT: at most 0.737 of the start (0.2491 mW). Every
other target of the requirements holds unchanged on both swapped layouts.

Outcome (run vt-swap-1, development build; the release run's figures are in its record). The grade
swaps 10,463 cells (10,423 LVT to RVT, 32 SLVT to LVT, 8 SLVT to RVT) and leaks 0.2760 mW in the idle
window, 0.734 of the start, within its target. The 1.06 GHz block swaps 8,766 LVT cells to RVT and leaks
0.2555 mW, 0.756 of the start, above its target of 0.2491 mW, which stays open in ``signoff/pending``.
Setup binds it: the 5,506 LVT candidates left lie on paths that an RVT twin would take below the guard.
Of three attempts, the batches alone swapped 8,579 cells, the last pass one at a time 187 more, and a
setup guard of 0 ps on this block alone (its flow timing reads at least 7.5 ps below sign-off's at the
worst endpoints) 192 more again for 0.2534 mW (0.750); the third was not adopted, since it gives up the
guard for 0.0021 mW and still misses the target. In the flow's timing both blocks keep setup at 6.0 ps
or more at SS and their hold at FF, and the worst slew is the same before and after: 0.850 of its limit
on cells and 0.899 on macro inputs on the 1.06 GHz block, 0.823 and 0.870 on the grade.

Spare cells
-----------

Release 1.4 adds spare cells to both shipped blocks of release 1.3, so that a functional fix found after
tape-out can be made in the metal layers alone. The 1.06 GHz block becomes configuration ``wms_eco3``
(from ``wms_eco2``) and the 1.15 GHz grade ``wms_1150_eco2`` (from ``wms_1150_eco1``). The spares are
added by an ECO on each routed database that takes only filler and decap sites, moves no cell and changes
no existing wire, so the signed-off placement, clock tree and timing of release 1.3 stand. Releases 1.0
to 1.3 stay as they are.

The spares are placed in clusters. A cluster holds 15 RVT cells at small drives, about 6.05 um of row,
and ``<c>`` in its names is the cluster's number, counted from 0:

========================= ===== =========================================== ==================================
Master                    Cells Instances                                   Inputs tied low
========================= ===== =========================================== ==================================
``INVx1_ASAP7_75t_R``     2     ``spare_<c>_inv0``, ``spare_<c>_inv1``      2
``BUFx2_ASAP7_75t_R``     1     ``spare_<c>_buf``                           1
``NAND2xp33_ASAP7_75t_R`` 2     ``spare_<c>_nand0``, ``spare_<c>_nand1``    4
``NOR2xp33_ASAP7_75t_R``  2     ``spare_<c>_nor0``, ``spare_<c>_nor1``      4
``AND2x2_ASAP7_75t_R``    1     ``spare_<c>_and``                           2
``OR2x2_ASAP7_75t_R``     1     ``spare_<c>_or``                            2
``XOR2xp5_ASAP7_75t_R``   1     ``spare_<c>_xor``                           2
``AOI22xp33_ASAP7_75t_R`` 1     ``spare_<c>_aoi22``                         4
``OAI21xp33_ASAP7_75t_R`` 1     ``spare_<c>_oai21``                         3
``SDFHx1_ASAP7_75t_R``    2     ``spare_<c>_ff0``, ``spare_<c>_ff1``        8 (``CLK``, ``D``, ``SE``, ``SI``)
``TIELOx1_ASAP7_75t_R``   1     ``spare_<c>_tie`` (drives ``spare_<c>_lo``) none
Cluster                   15                                                32
========================= ===== =========================================== ==================================

Every input of a cluster, the flip-flops' clock pins included, is on the cluster's tie net
``spare_<c>_lo``, and every output is left open. The spares are dont_touch, and none is on a scan chain
or a clock net.

The spares are RVT because a metal-only change cannot change a cell's flavour. The implant is a base
layer, so the flavour is fixed when the spares are placed. RVT leaks least, and the leakage of the spares
counts in all eight copies of the engine.

The spare flip-flops' clock pins are tied low because the spares enter a routed block. A flip-flop joined
now to a leaf net of the clock tree would reroute that net and change its skew and insertion delay. With
its clock, data, scan-in and scan-enable pins low, a spare flip-flop never switches and draws no clock
power.

Spread. Every register must lie within 30 um of a spare flip-flop, measured in a straight line between
the cell centres. The register regions of the controller (``u_ctrl``), the setup unit (``u_shear``) and
the APB registers (``u_apb``), where fixes are likeliest, have a cluster every 20 um. This gives about 50
clusters on each block.

The spare stage chooses the points before it places anything. Each 20 um square of the core that holds
four or more registers of those three units gets a point at their centroid. The registers still farther
than 25 um from every point are then covered greedily from a 2.5 um grid of candidate points outside the
macros. Planning at 25 um leaves 5 um for the cells' offset from the point.

Placement. A cluster's cells take filler and decap sites within a few rows of the cluster's point. The
fill cells at those sites are removed first and every start instance is locked, so that legalization uses
free sites only. The sites left beside the spares are filled again. New tie wires couple to their
neighbours, and the grade's setup slack at sign-off is small (+2.4 ps in release 1.3), so no cluster is
placed in a site beside a net on a path within 10 ps of the block's worst setup slack. The stage takes
those nets from the slack at their pins in its own timing, in both modes, and keeps every spare 0.3 um
from their wires on M1 to M3 and from their cells. A spare also takes no site under another net's wire on
M1 or M2, since the router cannot move that wire to reach the spare's pins, and a spare flip-flop, which
has M2 shapes of its own, keeps 0.1 um from such wires. The cells are placed largest first, each in the
free site nearest the point within four rows and 4 um. Where a whole cluster does not fit there, the
point moves by up to 6 um, and where it still does not fit, the reach doubles and then triples.

Tie nets. The tie nets are routed on M2 and M3 with the wires of every other net held, because the router
otherwise moves neighbouring wires and clock trunks in an ECO. In a separate routing session the wires of
every other net are made special wires, which the router leaves in place, and the tie nets are routed.
Obstructions 0.1 um wide on M2 and M3 beside the wires of the nets near the worst setup slack keep the
tie wires away from them during that route, and are removed before the route is checked.
Only the tie nets' wiring is then taken back into the database. The database keeps the signal layers M2
to M7, which the layout check requires (review U1). A new GDS is merged with the cell views of every
flavour that the layout uses.

Use in a metal-only ECO. A later ECO may change only the wires and vias of the signal layers. Every
instance keeps its master and its place, which sign-off's frozen item ``base_layers`` holds. A spare gate
joins the logic when the ECO takes the inputs it needs off the tie net and wires them and its output to
the nets of the fix. A spare flip-flop joins in the same way, and its clock pin is moved from the tie net
to the nearest leaf net of the gated clock that the fix's logic runs on. The ECO must then time it for
hold and skew, because the new sink loads that leaf net and moves the clock arrival at its other sinks. A
spare flip-flop is on no scan chain, so it is not tested by scan and its state cannot be observed by
shift.

Budgets. A cluster has exactly 15 cells, so the goal ``cells_added`` of both configurations is exactly 15
times the cluster count, and ``nets_rerouted`` is exactly the number of tie nets, one a cluster.
``cells_moved``, ``cells_removed`` and ``cells_resized`` stay 0. The frozen items keep ports, pins, pin
order, outline, placement, clock tree and logic, with one ``except`` entry, ``spare_*``, because the
spare flip-flops show as added registers in the logic and added sinks in the clock tree. The spare gates
and tie cells show in no frozen item and are held by the ``cells_added`` goal and the spare check. A
cluster leaks about 22 nW at SS with its inputs low, about 1.1 uW for 50 clusters. That keeps the grade
within its leakage target and adds to the 1.06 GHz block's open leakage miss, whose pending row carries
the new figure. Every other target must hold unchanged on both spare layouts, with setup at SS and hold at FF
within 1 ps of release 1.3's sign-off figures or better.

Checks. The spare check fails a layout unless every cluster is complete, every spare input is on its tie
net and every output is open, no spare is on a chain or clock net, and every register lies within 30 um
of a spare flip-flop. The layout check passes a flip-flop on no chain only when it is named ``spare_*``
and its clock pin is on its cluster's tie net.

The measured outcome is recorded in the run record of the spare stage (run spare-1) and in the release
record (run release-1.4).

Metal-only ECO
--------------

Release 1.5 uses the spares of release 1.4 for a functional change made in the metal layers alone, as
after tape-out. The 1.06 GHz block becomes configuration ``wms_eco4`` (from ``wms_eco3``) and the 1.15 GHz
grade ``wms_1150_eco3`` (from ``wms_1150_eco2``). No cell is added, removed, moved or resized and the fill
stays. The base layers of release 1.4 therefore stand, and only the wires and vias of the signal layers
change.
Releases 1.0 to 1.4 stay buildable byte for byte.

Up to release 1.4 a framing error on the fill or source port only sets a STATUS bit, which stays set until
a core reset, and no result shows which job's tile or source was damaged. Software therefore has to
distrust every later result. Each result now carries the framing flags of its own job's tile and source
load, ``tile_error`` (bit 28) and ``source_error`` (bit 29), and the ID register reads ``574D_5302``, whose
low byte is the revision. What the ports show is given in the interface document, sections Result and APB
registers.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 14 10 52

   * - Register
     - Unit
     - Clock
     - Loads
   * - ``tile_error[h]``, h = 0, 1
     - reference buffer
     - ``clk_mem``
     - Set by a fill beat of half h whose ``fill_last`` disagrees with beat 1023. Cleared by the release
       of half h (``tile_release`` with the release pointer on h) and by core reset.
   * - ``source_bad``
     - source buffer
     - ``clk_mem``
     - Set by a source beat whose ``src_last`` disagrees with the load's final beat. Cleared by
       ``src_release`` and by core reset.
   * - ``tile_select``
     - reference buffer
     - ``clk_mem``
     - A second copy of the claim pointer ``use_half``: steps at every ``tile_claim``, cleared by core
       reset, so it equals ``use_half`` (``tile_half``) in every cycle, which a bench assertion checks. It
       selects the flag that the controller takes.
   * - ``job_tile_error``, ``job_source_error``
     - controller
     - ``clk_search``
     - At ``take_job``, with ``job_malformed``, from ``tile_error[tile_select]`` (the flag of the half
       claimed, ``tile_half``) and ``source_bad``. No reset.
   * - ``res_data[28]``, ``res_data[29]``
     - result port
     - ``clk_search``
     - Existing flip-flops, loaded at each push from ``res_word[28]`` and ``res_word[29]``, which are the
       two job registers. Up to release 1.4 their D pins are tied low.

A set and a release of the same half cannot meet, because a half takes fill beats only after its
release. ``source_bad`` clears at ``src_release`` rather than on the first beat of the next load. No
source beat can arrive between a release and the next load. The value at ``take_job`` is the same, and
the clear uses an existing net where a first-beat clear would need an 8-bit compare.

The flags are taken at ``take_job`` because the controller releases a job's tile and source at the end of
its search, before the result is pushed (``tile_release`` and ``src_release`` in ``ST_DROP`` or at
``search_end``), and the push waits in ``ST_PUSH`` while ``res_full`` is high. Under back-pressure a fill
of the freed half, or a new source load, can start and end before the result leaves, so a flag read at
the push could belong to the next job. ``take_job`` needs ``tile_avail`` (the half full) and
``src_loaded``, so both framing outcomes are final when they are taken, and the flags stay job constants
like the tag and the malformed flag. A malformed job takes them in the same way, since it consumes a
tile and a source load.

A core reset clears ``tile_error`` and ``source_bad``. The job registers have no reset, like the other
job constants, and load at the next ``take_job``. A result after the reset therefore carries the flags of
fills and source loads made after it. An APB reset reaches none of these registers.

Patch and ECO table
~~~~~~~~~~~~~~~~~~~

The RTL change is a second patch on release 1.1's sources, ``eco/wms_eco4.patch``, which make applies to
a copy. The frozen sources and scripts stay as they are. The patch also changes ``ID_VALUE`` in the APB
block. Its synthesis is the reference netlist for equivalence (``files.synth``) and is not laid out. In
that synthesis the two job registers sit behind the same inferred clock gate as ``job_malformed``, and the
three buffer flags behind the memory root gate alone, as ``fill_error`` and ``src_error`` do.

No tool computes a functional patch of a routed layout, so the ECO is written as a table for each block,
``eco/wms_eco4_table.csv`` and ``eco/wms_1150_eco3_table.csv``, with one row a connection:

=============== ==========================================================================================
Column          Content
=============== ==========================================================================================
``instance``    A spare (``spare_<c>_<cell>``), or an existing flip-flop whose D pin moves
``pin``         The pin
``from_net``    The net that the pin leaves, the cluster's tie net for a spare input, empty for an open output
``to_net``      The net that the pin joins, an existing net of the layout or a new one (``eco4_*``)
``reason``      The register or term of the patch that the connection builds
=============== ==========================================================================================

``flow/eco4_table.py`` writes both tables from the start layouts, and ``make eco4-table-check`` shows that
the committed tables are its output. The generator holds the patch's next-state functions written in
the spare cell types, one group of gates to a cluster:

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Group
     - Function in spare cells
     - Cells
   * - ``tile_error0``
     - ``tile_error[0]``: AOI22 of its own QN with the half-0 set term, and the clear term twice; the
       clear is an OAI21 of ``tile_release``'s QN, ``release_half`` and the reset's complement; the set
       is a NAND2 of the mismatched beat (an AND2 of ``fill_beat`` and the existing mismatch net) and
       ``fill_pin_half``'s QN
     - SDFHx1, AOI22, OAI21, NAND2, AND2
   * - ``tile_error1``
     - ``tile_error[1]`` in the same form, with ``release_half``'s QN and ``fill_pin_half`` made by an
       inverter from its QN
     - SDFHx1, AOI22, OAI21, NAND2, INVx1
   * - ``tile_select``
     - the register ``tile_select`` (XOR2 of its QN with ``tile_claim``'s QN, AND2 with the reset's
       complement), an inverter, the AOI22 that selects ``tile_error[tile_select]``, and a BUFx2 for the
       long net to the job register
     - SDFHx1, XOR2, AND2, INVx1, AOI22, BUFx2
   * - ``source_bad``
     - AOI22 of its own QN with the set term (NAND2 of ``src_beat`` and an XOR2 of the QN of
       ``src_word_last`` and ``src_word_final``) and the clear term (NAND2 of the reset's complement and
       ``src_release``'s QN); an inverter and a BUFx2 drive ``source_bad`` to the job register
     - SDFHx1, AOI22, NAND2 x2, XOR2, INVx1, BUFx2
   * - ``job_tile_error``, ``job_source_error``
     - the job register, an inverter from its QN and a BUFx2 that drives the result-flag net (review V3)
     - SDFHx1, INVx1, BUFx2 each
   * - two hold groups
     - a BUFx2 and an inverter pair in front of each job register's D pin
     - BUFx2, INVx1 x2 each
   * - ``id_revision``
     - AND2 of prdata's load enable and the ID read's select; bit 0's next value through an inverter and
       a NOR2 with it, bit 1's through an OR2 with it
     - AND2, INVx1, NOR2, OR2

Every existing net that a gate reads is found by its function. The generator traces the cone of each
candidate net back to flip-flops and ports and keeps it only when it equals the RTL expression of the
signal on every assignment of the named registers (on 4,000 random assignments for the two APB terms,
whose cones reach 18 and 25 leaves); of the candidates it takes the one nearest the cluster. A few nets
that passed the function but failed the tap budget or the route are named in ``flow/eco4.mk``, with the
reason, and left out. Four existing flip-flops have their D pins moved: ``res_data[28]`` and
``res_data[29]``, whose tie cells are left driving nothing, and ``prdata[0]`` and ``prdata[1]``. Sign-off's
equivalence proves the result, with ``equiv`` against the patch's synthesis and ``rtl`` against the
patched RTL.

``use_half`` lies on the path of ``take_job``, which binds at 14.6 ps from the grade's worst slack, and a
tap of its register cost 46 ps there by the pre-route estimate. The select therefore reads a register of
its own, ``tile_select``, in a spare flip-flop on a memory leaf, which toggles on ``tile_claim`` and clears
on reset as ``use_half`` does. The patch holds it as a register of the RTL, so that sign-off's ``rtl``
and ``equiv`` checks pair the spare flip-flop with a register of the same next-state function. In release
1.5's first release run the patch selected with ``use_half`` itself and held no register for the copy;
``rtl`` under ``--release`` then left the spare copy and ``job_tile_error`` without a partner on the
grade (runs/release-1.5.rst). The job registers' gated leaves are late against the memory branch, and the
short paths from the tile flags, ``tile_select`` and ``source_bad`` into them missed hold by 16 ps before
the buffer and inverter pair went in.

The spares are chosen by cluster, nearest first to each group's registers in the order above, and a
cluster gives one group its cells, so at most one flip-flop is taken from a cluster and every register
keeps an unused spare flip-flop within 30 um. Each block uses 39 spares in 9 clusters, with 115
connections. The two job registers take the clusters nearest the buffer of their clock leaf rather than
those nearest ``job_malformed``'s register, because a clock pin wired from a distant leaf buffer missed
sign-off's 60 ps limit on clock transition. In the 1.06 GHz block that buffer stands near (193, 138) um
and the ``res_data[28]`` and ``[29]`` flip-flops near (69, 157) um, so each result-flag net runs about
140 um. A spare INVx1 would drive such a net beyond the limit of 320 ps, and a ``BUFx2`` drives it within
it.

Clock leaves
~~~~~~~~~~~~

A used spare flip-flop's clock pin leaves its tie net and joins a leaf net of the gated clock whose
enable covers every cycle in which the register loads. No clock cell is added.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Registers
     - Leaf net
     - Why the gate is open when they load
   * - ``job_tile_error``, ``job_source_error``
     - A leaf net below the inferred gate of ``job_malformed``'s register group
     - Its gate opens at ``take_job``, the only cycle in which they load, and ``job_malformed`` loads
       in the same cycle.
   * - ``tile_error[1:0]``, ``source_bad``, ``tile_select``
     - A leaf net of the memory branch with no gate below the root gate, the one nearest the cluster
     - The memory root gate opens on every fill or source beat, on the release of a tile or source, on
       ``tile_claim`` and on reset. ``fill_error`` and ``src_error`` already load on the beats,
       ``half_state`` on the releases and ``use_half`` on the claims, from the same root gate.

The generator checks that only buffers lie between the gate and each leaf. A leaf whose sinks lie within
2 ps of the block's worst setup slack is left out by name: two of the three leaves below
``job_malformed``'s gate in the 1.06 GHz block and one of the two in the grade. Each new sink loads its
leaf net and moves the clock arrival at the leaf's other sinks; the stage reports the change at each
loaded leaf, with a tolerance that the clock comparison with release 1.4 holds it to.

Tap budget
~~~~~~~~~~

A tap loads an existing net with its branch wire and the new pin, and slows every path through the net.
After release 1.3's swap 10,717 nets of the 1.06 GHz block and 11,767 of the grade lie within 10 ps of
the worst setup slack, so no fixed slack window serves (review V1). Each tapped net is budgeted on its
own:

.. code-block:: none

   delay added at its loads  <=  slack_net - (slack_worst - 1 ps)

``slack_net`` is the routed setup slack at the net's loads before the edit and ``slack_worst`` the
block's, so a tapped path may fall at most to 1 ps below the block's worst, the bound of the timing
target. The added delay is timed, not estimated by hand: the stage times the design with every unchanged
net on its routed parasitics and the changed nets on placement estimates, once before the edit and once
after it, and takes the change in slack at the net's old loads. The estimator's own error is then the
same on both sides. A net of the table's that must be routed again whole (one that loses a pin) is
estimated whole in both timings, so its new length enters the budget. The stage stops if any tap is over
its budget, and reports every tap with its loads, routed slack, budget and estimated change of setup and
hold slack.

Routing
~~~~~~~

The changed nets are routed in a scratch design from the edited DEF, as in the spare stage: every other
net's wires become special wires, which the router keeps, and only the changed nets are routed, on M2 to
M7. A net that only gains pins keeps its wires, and the router adds the branches to its new pins. A net
that loses a pin (the tie nets of the used clusters, the nets that a moved D pin leaves) is routed again
whole. Obstructions 0.1 um wide lie beside the wires of nets within 30 ps of the worst setup slack and of
the clock network, within 5 um of a changed net's pins, except where they would cover a changed net's
kept wires or the cells whose pins it reaches. The window is wider than the spare stage's 10 ps because
in the grade a new wire beside a 7 fF net of an INVx1 outside that window added 1.6 fF of coupling and
took 19 ps off a path 19 ps from the worst.

The new wires still cross and pass clock wires, and their coupling moves the clock arrival at sinks of
about 300 leaves that gain no sink, by at most 0.65 ps (1.06 GHz) and 0.77 ps (grade) at SS. A wider
gap of 0.25 um beside the clock wires brought the first down to 0.25 ps but left the grade's route with
violations at the spares' pins, so it was not kept. The clock comparison with release 1.4 therefore
allows every sink off the loaded leaves to move by up to 1 ps, the change that the release allows on
setup and hold, and the sinks of the loaded leaves within the tolerance that the stage gives for each. Where the router leaves a violation against a held net, a
second pass frees that net too, which then keeps its wires where the router allows and counts among
the changed nets. Only the routed nets' wires are spliced into the database, which keeps M2 to M7, and
no fill cell is removed or added. Hold on the new paths is mended with spare buffers and inverter pairs
only.

The ECO stage repeats exactly at a pinned thread count. Its report gives the table applied, the nets
changed, each new pin with its setup and hold slack, the clock leaves loaded with their change of
arrival, and the worst setup, hold and slew against limit before and after. It writes the database, DEF,
netlist, SPEF, GDS and the list of loaded leaves with their tolerances.

Scan
~~~~

The six new registers (``tile_error[1:0]``, ``tile_select``, ``source_bad`` and the two job registers)
are used spare flip-flops, which are on no scan chain. Scan therefore does not test them, and their
state cannot be shifted out. This is a weakness of the release, listed in the integration notes' known
limits. The layout check passes a flip-flop on no chain only when it is a spare
whose clock pin is on its tie net, or a used spare that the ECO table names and whose clock pin is on the
table's leaf net.

Budgets and checks
~~~~~~~~~~~~~~~~~~

The configurations ``wms_eco4`` and ``wms_1150_eco3`` hold the goals ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` at 0, and ``nets_rerouted`` at exactly the ECO's count of changed
nets. Their frozen items keep ports, pins, pin order, outline, placement, ``base_layers`` (the same cells
in the same places, fill included), layers M8 and M9 with their vias, and the clock tree with one
``except`` entry, ``spare_*``, because the used spare flip-flops show as added sinks. Logic is not frozen.

Every target holds on both ECO layouts, with setup at SS and hold at FF within 1 ps of release 1.4's
sign-off figures or better (setup +11.46 ps and +2.44 ps, hold +8.92 ps and +10.90 ps, for the 1.06 GHz
block and the grade). Leakage changes only by the states of the used spares, whose inputs are no longer
all low. The grade's leakage target holds, and the 1.06 GHz block's open leakage row moves to a key of
the new block with its new figure. The idle ratio, static drop, bank latency, candidate loop and
bench cycles are those of release 1.4. Clock skew and insertion delay are release 1.4's except at the
loaded leaves, whose change the stage reports.

The spare check reads the ECO table (review V2). Every used spare's pins must be on the nets that the
table gives, every unused spare stays tied with its outputs open, and the 30 um rule counts only unused
spare flip-flops. The clock comparison with release 1.4 allows the change at the loaded leaves within the
tolerance that the stage reports for each, new sinks only where the table puts them, and up to 1 ps at
every other sink (section Routing above). The hand-off list of spares gives each spare's state and the
net of each used pin.

The patched testbench compares both flags with the reference model in every run. It adds framing errors
on beat 0, on a middle beat and on beat 1023 of a fill, and an absent ``fill_last``, a clean refill of
the same half after an error, errors on alternate halves, refills of the freed half with and without an
error and a new source load while a result is held by back-pressure, a source framing error followed by
a clean load, errors in a malformed job's tile and source, a core reset after an error, an APB reset in
mid-traffic, and a read of ID. The patched testbench must fail on release 1.4's sources.

The measured outcome goes into the record of the ECO stage's development run (run eco4-1) and the
release record (run release-1.5).

Reset mends
-----------

Releases 1.6 and 1.7 mend the faults at resets of review rows W1 to W6 in both shipped blocks by two more
metal-only ECOs, each on the previous release's routed layouts, with the same stage, rules and budgets as
release 1.5's (section Metal-only ECO). The configurations keep the names ``wms_eco4`` and
``wms_1150_eco3``, whose locked limits they include, and now judge release 1.7's layouts, built into
``build/eco6`` and ``build/g1150/eco5``. The configurations of releases 1.5 and 1.6 are kept in
``signoff/release15`` and ``signoff/release16``.

The RTL changes are two more patches, ``eco/wms_eco5.patch`` on release 1.5's sources and
``eco/wms_eco6.patch`` on release 1.6's, and the bench's changes come with ``eco/wms_eco5_tb.patch`` and
``eco/wms_eco6_tb.patch``. The crossbar's latency assertion changes with no effect on logic. In the APB
block neither reset clears the request synchronizer, the acknowledge follows the synchronized request, the
core takes no request and raises no acknowledge in its own reset or while ``apb_in_reset`` is high, and
``core_hold`` has no reset. The clock control block gives the level ``apb_running`` (section Clocks and
resets).

``flow/eco5_table.py`` and ``flow/eco6_table.py`` write the tables of the two ECOs
(``eco/wms_eco5_table.csv`` and ``eco/wms_1150_eco4_table.csv``, then ``eco/wms_eco6_table.csv`` and
``eco/wms_1150_eco5_table.csv``) from the previous release's layouts, in the form of section Metal-only
ECO, with new nets named ``eco5_*`` and ``eco6_*``. Release 1.6 uses the nearest cluster that release 1.5
left unused, and release 1.7 two more cells of that cluster:

=========== ======= ========================================================================================
Cell        Release Function
=========== ======= ========================================================================================
AND2        1.6     ``apb_running``, from a net of ``presetn`` and one of ``prst``'s complement
SDFHx1 x2   1.6     ``apb_running_sync`` and ``apb_in_reset``, the second taking the first's QN, both on the
                    ``clk`` leaf nearest the cluster
INVx1       1.6     ``apb_in_reset`` from the second flip-flop's QN
INVx1       1.6     a logic one, from its input on the cluster's tie net
AOI22       1.6     ``xfer_ack``'s next value, the synchronized request held low only while the core reset or
                    ``apb_in_reset`` finds the acknowledge low
OR2         1.7     the synchronized request's complement or ``apb_in_reset``, for the take
NAND2       1.7     the core reset or ``apb_in_reset``, from ``rst_n`` and ``apb_in_reset``'s complement, for the
                    AOI22
=========== ======= ========================================================================================

Existing pins move as well. ``xfer_ack``'s D pin goes to the AOI22, and each input on the reset's complement
of a gate that only ``core_hold``'s next values read goes to the logic one, so that ``core_hold`` holds in
reset through the take, which already includes the reset. The take's input on the synchronized request goes
to the OR2, and the AOI22's input on the core reset to the NAND2. The input of each request synchronizer
stage that release 1.6 put on ``apb_in_reset`` joins the other input of its two-input gate, which passes the
stage's value and puts no gate on a tie net. Each generator finds every net by its function and checks the
next values of the changed registers against its patch on 3,000 random assignments of their cones' leaves
(37 registers for release 1.6, and 54 for release 1.7: the request synchronizer, the acknowledge,
``apb_running_sync`` and the 50 registers that the take loads). ``make eco5-table-check`` and ``make
eco6-table-check`` show that the committed tables are their output, and ``make eco6-table-bad`` shows
release 1.7's check stopping on a table without the take's move. The spare check, the layout check and the
hand-off list read the three ECOs' rows merged, each pin once from its start net to its net now
(``flow/eco6_tables.py``; ``make eco6-tables-bad`` shows the merge stopping on the tables in the wrong
order).

In shift mode the tester holds ``presetn`` high, which the shift constraints of releases 1.6 and 1.7
(``constraints/wms_eco5_shift.sdc`` and its grade's copy) state as a case, so the path from ``presetn`` into
``clk`` is not timed there; the functional constraints bound it by its 943 ps maximum delay. The shared
shift constraints stay as they were, because the earlier stages' choices read shift timing that a constant
``presetn`` changes. Every other target of section Metal-only ECO holds, against the previous release's
figures, and ``nets_rerouted`` is the ECO's count of changed nets. The spare check and the hand-off list
read every ECO's rows. The two flip-flops of release 1.6 are on no scan chain.

The measured outcome goes into the records of the development runs (runs eco5-1 and eco6-1) and the
release records (runs release-1.6 and release-1.7).

Verification
------------

The top-level testbench drives and reads the ports only, so the same runs apply to the RTL and to the
synthesized and routed netlists. Every result is compared bit for bit with the reference model, and the
port rules of the Thamesbank-WMS interface document are checked in every cycle: ready and result
outputs from flip-flops, results held under back-pressure, readies low in reset, the two-cycle wake-up
from idle, and the APB wait states and errors.

=========== ==========================================================================================
Run         Stimulus
=========== ==========================================================================================
random_a    Random jobs with back-pressure on every port, filter phases at both ends of the coefficient
            table, a saturating fit, and start models whose delta unit is decided by bit 12 of the
            setup unit's low partial product
random_b    Random jobs of the other block shapes, and distortions above 2^26
malformed   Malformed jobs, and framing errors on the fill and source ports
ordering    Fills and source loads ahead of and behind their jobs, and results held back
rejected    Rejected candidates and levels, jobs with no valid model, and a sweep of the divisor table
reset       Resets of each domain alone, in mid-traffic and with an access in the first cycle after
            each, a core reset of one cycle in test mode with the engine idle, two-cycle resets of
            each domain, the core one with the engine idle and a tile held, and one-cycle resets of
            each domain: the core one with the engine idle after jobs have run (JOBS_DONE and STATUS
            cleared, the next job completes), in mid-traffic and while only a tile fill runs.
            Overlapping core and APB resets, and a SEARCH write in transfer at a one-cycle core
            reset over a sweep of the reset's phase
apb         Register accesses and errors, and SEARCH writes against running and held jobs
workload    Back-to-back 64x64 jobs, for the sub-block period and the activity for power
edges       Outcomes of single levels at the ends of the controller's look-ahead table
framing     Framing errors of fills and source loads, and the flags that each result carries
core_reset  One-cycle core resets over a sweep of phases across a search with ``STEPS`` 1 (the next
            job's result and the crossbar's latency assertion), and across JOBS_DONE and STATUS reads,
            each of which must end OKAY with the value before the reset or with ``pslverr``
apb_reset   From power-up, ``rst_n`` released after five ``clk`` edges and ``presetn`` at 40 ns with a
            job offered at once, which must run with ``STEPS`` 4 and ``INIT_STEP`` 64; then APB resets
            over a sweep of phases across the core's take of the transfer that answers a core reset,
            each job running with the whole old word or the whole reset word; then ``presetn`` pulses
            that no ``pclk`` edge samples (1.4 ns) and that exactly one samples (5.05 ns), in 0.5 ns
            steps from 5 to 35 ns into STATUS reads, JOBS_DONE reads and SEARCH writes while a job
            searches (294 accesses), each access and the reads after it giving the values held, and
            SEARCH its written or reset value; and ten JOBS_DONE reads with a result arriving during
            the read
=========== ==========================================================================================

Level outcomes
~~~~~~~~~~~~~~

The edges run sends each of its jobs once for every ``STEPS`` from 0 up to its own. The search with
``STEPS`` n is the first n levels of a longer one, so two consecutive results give one level: the
scored count rises by the number of the level's valid candidates, and the model moves by the level's
step on one parameter or stays. The run fails unless the results show a level won by candidate 7 (the
last candidate entry of the look-ahead table), a level on which the centre (entry 8) is kept, and a level
with every candidate rejected after a scored start model. The rejected level is level 0 with
``INIT_STEP`` 16383, where every candidate leaves the parameter range.

Changes that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutation testing leaves some changes that no run can catch. The following are equivalent at the ports.

- Sub-block fields of the cost unit taken on ``pred_last`` without ``pred_valid``. ``pred_last`` and
  the set that selects ``pred_row`` change only with a valid prediction, and a set's fields are
  rewritten only by row 0 of the sub-block after next, which arrives after the next pass has begun.
  While ``pred_last`` stays high without a valid prediction, ``pred_row`` still holds the fields of the
  last prediction, and the register takes the same value again.
- Order of the steps of a horizontal filter row. A row takes ``8 / H_LANES`` steps, each step writes its
  own output columns, and the row is flagged with the last step in any order. Rows arrive at least
  ``8 / H_LANES`` cycles apart, the row issue interval of the address generator, so every step of a row
  ends before the next row starts.
- Busy flag of the source buffer without the macro enables. A source beat is accepted only while a job
  is held, and that job stays in the job input unit, the fit unit or the controller until its search
  ends after the last source read. Each of these reports busy in every cycle, so the memory branch is
  on whenever a source macro is enabled.

A change that only keeps a branch clock running longer, such as an inverted wake input, a busy flag
stuck high, or a reference bank read in every cycle, changes no port in any run, and shows only in the
idle power. The testbench reads only the ports, so such changes are caught by the measurement script
instead, which checks in each of its runs that every branch enable is low by the fourth rising edge of
``clk`` after the engine goes idle and that no macro is enabled (section Clocks and resets). It fails on
each of the three survivors of this kind (``make idle_enables_bad``). The mutation check does not run the
measurement script, so it still counts them as survivors.
