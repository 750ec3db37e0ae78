Thamesbank-WMS integration notes
================================

Thamesbank-WMS is delivered as one flat hard block, top module ``wms``, in ASAP7 with 18
``fakeram_256x64`` macros, and each encoder core holds one instance. The ports, beat layouts, registers
and ordering rules are those of the Thamesbank-WMS interface document. These notes give the views handed
over with the block, the figures measured on the final layout, and what the encoder core must supply
around it. Each figure names the run that measured it; the runs are recorded in ``runs/``.

Since release 1.5 the block is delivered as ``wms_eco4``: release 1.4's block ``wms_eco3`` with framing
flags added to each result by a change of its signal wires alone (section Release 1.5: framing flags in
each result). ``wms_eco3`` is release 1.3's block ``wms_eco2`` with 50 clusters of spare cells added in
its fill space, and nothing else (section Release 1.4: spare cells).
``wms_eco2`` is release 1.1's routed block with the flavour of 8,766 standard cells changed to lower its
leakage, and nothing else (section Release 1.3). Figures that the swap cannot change, those of pins,
outline, placement, clock tree and logic, are given below with the run of release 1.1 or earlier that
measured them; timing and power are those measured on release 1.3's blocks.

Release 1.1 is a functional ECO on the routed database of release 1.0 that
changes only the resets (section Resets). The ECO adds 17 cells, removes 15, moves none and leaves the
pins, the outline, the placement and the clock tree as they were, so the figures of release 1.0 that
depend on them hold for release 1.1 too. The run release-1.1 rebuilt both releases from a clean clone of
commit 53b152f and measured release 1.1 again. The run release-1.0 rebuilt release 1.0 from a clean clone
of its commit (f08e441, tag ``v1.0``) and gave the same figures as the earlier runs on the layout of
commit 1cf85b4 (signoff-3, own-checks-2, handoff-1), whose RTL, constraints and flow both releases keep.

Speed grades
------------

Release 1.2 adds a 1.15 GHz grade of the same block beside it. The grade is release 1.1's RTL laid out
again at 870 ps in the same outline, with the same pins in the same places and order, the same macro
rows and the same supply grid, so the two blocks are interchangeable in the encoder core's floorplan.
They differ in the figures below, each measured on its own final layout. In cycles the two are alike,
so the grade's rate is higher by the ratio of the periods.

=================================== ============================ ============================ ========================
Figure                              1.06 GHz block (release 1.1) 1.15 GHz grade (release 1.2) Runs
=================================== ============================ ============================ ========================
``clk`` period                      943 ps                       870 ps
Sub-blocks per us, bench            8.81 (120.38 cycles)         9.55 (120.38 cycles)         release-1.1, 1.2
``rst_n`` pulse sure to be sampled  1.00 ns                      0.92 ns
``presetn`` pulse                   5.05 ns                      5.05 ns
Setup SS / hold FF, extracted       +17.0 / +8.9 ps              +25.9 / +10.9 ps             release-1.1, 1.2
Busy power at SS (estimate)         94.8 mW                      100.5 mW                     release-1.1, 1.2
Worst static drop (estimate)        1.92% (VSS)                  1.99% (VSS)                  release-1.1, 1.2
Idle-power ratio, standard cells    5.82%                        5.73%                        release-1.1, g1150-1
Cells RVT / LVT / SLVT              44,580 / 16,375 / 0          44,038 / 18,677 / 110        release-1.1, g1150-1
Hold buffers                        2,132                        2,107                        release-1.1, g1150-1
=================================== ============================ ============================ ========================

The grade's clock tree has an insertion delay of 289 to 339 ps at SS and 167 to 200 ps at FF for ``clk``
(run g1150-1), close to the 1.06 GHz block's, so the encoder core balances either against the same
latency. The grade needs its own timing models and constraints, because its port delays count from the
870 ps clock.

Release 1.3: the blocks with recovered leakage
----------------------------------------------

Release 1.3 replaces both blocks with copies whose standard cells leak less: on each routed database,
LVT and SLVT cells off the critical paths take their RVT twin (or, for SLVT, the LVT twin) of the same
size. The twins have the same outline, pins and wires, so no cell is added, removed or moved and no net
is rerouted; the ports, pins, pin order, outline, placement, clock tree, logic and the wires of M1 to M9
are those of release 1.1 and 1.2, and sign-off held them so (``[frozen]``, run release-1.3). The clock
network keeps its flavour, and its insertion delay and skews are the start's to 0.1 ps (run
release-1.3), so the Clocks section holds for the 1.06 GHz block of release 1.3 as for release 1.1. The
two release 1.3 blocks are ``wms_eco2`` (1.06 GHz) and ``wms_1150_eco1`` (1.15 GHz), and their views
replace those of release 1.1 and 1.2 one for one. What differs:

=========================================== =========================== =========================== ==============
Figure                                      1.06 GHz (1.1 -> 1.3)       1.15 GHz (1.2 -> 1.3)       Runs
=========================================== =========================== =========================== ==============
Cells RVT / LVT / SLVT, after               53,349 / 7,608 / 0          54,469 / 8,286 / 70         release-1.3
Cells RVT / LVT / SLVT, before              44,583 / 16,374 / 0         44,038 / 18,677 / 110       vt-first
Standard-cell leakage, idle window, SS      0.3378 -> 0.2555 mW         0.3758 -> 0.2760 mW         vt-first,
                                                                                                    release-1.3
Standard-cell power, idle window, SS        0.83 -> 0.75 mW             0.89 -> 0.79 mW             vt-first,
                                                                                                    release-1.3
Idle-power ratio, standard cells            5.82% -> 5.29%              5.73% -> 5.14%              release-1.1,
                                                                                                    g1150-1,
                                                                                                    release-1.3
Busy power at SS (estimate)                 94.78 -> 94.65 mW           100.48 -> 100.33 mW         release-1.1,
                                                                                                    1.2, 1.3
Setup at SS, extracted                      +17.0 -> +11.8 ps           +25.9 -> +2.4 ps            release-1.1,
                                                                                                    1.2, 1.3
Hold at FF, extracted                       +8.9 -> +8.9 ps             +10.9 -> +10.9 ps           release-1.1,
                                                                                                    1.2, 1.3
Worst static drop (estimate)                1.92% (VSS), unchanged      1.99% (VSS), unchanged      release-1.3
=========================================== =========================== =========================== ==============

Eight blocks of release 1.3 leak about 0.66 and 0.80 mW less at SS in the idle window than eight of
release 1.1 and 1.2, by the idle-power script. The setup margin is smaller, since the swap spends slack
on every path that has some: the grade's worst setup slack at SS is +2.4 ps, against +25.9 ps in
release 1.2, and the 1.06 GHz block's +11.8 ps against +17.0 ps. The port budgets, the reset pulse widths and the pin positions do not change. The timing
models of release 1.3 differ from release 1.1's and 1.2's only by the slower cells inside the block;
an encoder core that has closed its timing against the views of release 1.1 or 1.2 must time again with
those of release 1.3.

Release 1.4: spare cells
------------------------

Release 1.4 adds spare cells to both blocks of release 1.3, so that a functional fix found after
tape-out can be made by a later release in the metal layers alone. The blocks are ``wms_eco3`` (1.06 GHz,
from ``wms_eco2``) and ``wms_1150_eco2`` (1.15 GHz, from ``wms_1150_eco1``), and their views replace
those of release 1.3 one for one.

Each block gains 50 clusters of 15 RVT cells, 750 cells in all. They take sites that filler and decap
cells held, and the space left beside them is filled again. A cluster holds small gates, two scan
flip-flops and a TIELO cell. Its tie net (``spare_<c>_lo``) holds every input of the cluster low, the
flip-flops' clock pins included, and every output is left open. The 50 tie nets are routed on M2 and
M3. Apart from the fill cells at the spare sites, no cell of release 1.3 is removed, moved or resized,
and no pin, clock net or existing wire is changed. The specification gives the cluster, the names and the
spread in its section Spare cells.

For the encoder core the views change as follows. The pins, pin order, outline and port budgets are
those of release 1.3, and the LEF abstract, the timing models and the constraints have the same form.
The GDS and the netlist carry the spares and their tie nets. The timing models gain no arcs, since the
spares' outputs are open. The spares need nothing from the encoder core.

A later release that puts spares to use will change only the wires and vias of the signal layers, and
every cell will keep its master and its place. That block will be shipped with a new set of views, which
replaces the earlier set as a whole.

Release 1.5: framing flags in each result
-----------------------------------------

Release 1.5 changes the function of both blocks of release 1.4 in the metal layers alone, using their
spare cells. The blocks are ``wms_eco4`` (1.06 GHz, from ``wms_eco3``) and ``wms_1150_eco3`` (1.15 GHz,
from ``wms_1150_eco2``), and their views replace those of release 1.4 as a whole. The specification
describes the change in its section Metal-only ECO.

For software
~~~~~~~~~~~~

Each result now says whether its own job's input was framed correctly:

======= ================ ==============================================================================
Bit     Field            Set when
======= ================ ==============================================================================
28      ``tile_error``   The fill that wrote the job's tile had ``fill_last`` on a beat other than 1023,
                         or not on beat 1023
29      ``source_error`` The job's source load had ``src_last`` on a beat other than its final beat, or
                         not on the final beat
======= ================ ==============================================================================

The block still takes exactly 1024 beats for a tile and the job's own beat count for a source load, and
it searches the job as usual. A flagged result is therefore computed from a tile or source block that the
sender did not frame as intended. Its model and distortion should not be used, and the job can be sent
again with a fresh tile and source load. Software no longer needs to distrust every result once a STATUS
error bit is set, because a result without flags is not affected by the errors of other jobs. STATUS bits 8
(fill) and 9 (source) keep their meaning and stay set until a core reset. A malformed job returns both
flags as well, since it consumes a tile and a source load.

The flags always belong to the result's own job, whatever fills or source loads take place while the
result is held by back-pressure. A sender that has gained or lost a beat stays out of step with the
block's count, and the flags go on appearing on later results until a core reset and a new start of both
streams bring them back into step. A core reset clears the flags of the tiles and source loads that it
discards, and an APB reset does not change them.

The ID register reads ``574D_5302``, and its low byte is the revision, 0x02 from release 1.5 and 0x01 in
releases 1.0 to 1.4, which return bits 28 and 29 as zero. Software that serves every release reads ID
and uses the flags only from revision 0x02 on.

What differs from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No cell is added, removed, moved or resized, and the fill cells stay. Only wires and vias of the signal
layers, M2 to M7, change. The pins, pin order, outline and port budgets are those of release 1.4, and
the LEF abstract, the timing models and the constraints have the same form. The GDS, the netlist, the
parasitics and the timing models are new. An encoder core that has closed its timing against release
1.4's views must time again with those of release 1.5.

The spares used are on no scan chain. The six new registers (the five of the framing flags and
``tile_select``, a second copy of the claim pointer ``use_half``) are therefore not tested by scan, and
the chains are those of release 1.4. The six flip-flops join existing leaf nets of the clock tree, and no
clock cell is added. Those leaves change in skew and insertion delay by up to a few picoseconds, and the
coupling of the new wires moves the clock arrival at other sinks by less than 1 ps.

The spares used on each block, 39 in 9 clusters (the ECO tables give every pin):

======================================= ============================================ ========== ==========
Use                                     Cells                                        1.06 GHz   1.15 GHz
                                                                                     cluster    cluster
======================================= ============================================ ========== ==========
``tile_error[0]``                       flip-flop, AOI22, OAI21, NAND2, AND2         21         21
``tile_error[1]``                       flip-flop, AOI22, OAI21, NAND2, inverter     24         34
``tile_select`` and the flag select     flip-flop, XOR2, AND2, inverter, AOI22,      18         33
                                        BUFx2
``source_bad``                          flip-flop, AOI22, NAND2 x2, XOR2, inverter,  32         23
                                        BUFx2
``job_tile_error``                      flip-flop, inverter, BUFx2 (result bit 28)   41         31
hold delay of ``job_tile_error``        inverter pair, BUFx2                         20         44
``job_source_error``                    flip-flop, inverter, BUFx2 (result bit 29)   47         36
hold delay of ``job_source_error``      inverter pair, BUFx2                         15         37
ID value                                AND2, inverter, NOR2, OR2                    9          3
======================================= ============================================ ========== ==========

The flip-flops are ``SDFHx1_ASAP7_75t_R`` with their scan inputs tied low. The memory-side ones clock
from leaf nets of the memory branch, the job registers from a leaf net below ``job_malformed``'s clock
gate. Each flip-flop comes from a different cluster, so every register keeps an unused spare flip-flop
within 30 um. The D pins of ``res_data[28]``, ``res_data[29]``, ``prdata[0]`` and ``prdata[1]`` move to
new nets, and the two tie cells that held ``res_data[28]`` and ``[29]`` low are left driving nothing. The
list of spares in the hand-off views gives every spare's state and the nets of its used pins.

Hand-off views
--------------

``make handoff`` writes the views of release 1.5's blocks into ``build/eco4/handoff/`` (1.06 GHz) and
``build/g1150/eco3/handoff/`` (1.15 GHz) from the ECO databases, those of release 1.4's blocks into
``build/eco3/handoff/`` and ``build/g1150/eco2/handoff/`` from the spare databases, those of release
1.3's blocks into ``build/eco2/handoff/`` and ``build/g1150/eco1/handoff/`` from the swapped databases,
and those of release 1.1 and of release 1.2's grade into ``build/eco1/handoff/`` and
``build/g1150/handoff/``. ``make handoff-check`` reads all eight sets back and checks that each pin order
equals that of release 1.0, which ``make handoff-1.0`` writes into ``build/handoff/``. The sets have the
same files, and each file belongs to its own block only; the GDS of a block from release 1.3 on holds the
cells of every flavour it uses. The sets of releases 1.4 and 1.5 also hold the list of spares, which the
check compares with the final database; release 1.5's lists also give each spare's state and the nets of
its used pins. None of the sets is committed.

=========================== ================================================================================
File                        Content
=========================== ================================================================================
``wms.gds``                 The merged GDS of the routed block, with standard cells and macro instances
``wms.lef``                 Abstract: outline, every signal pin on its layer, the supply pins on the M9 straps,
                            and obstructions over M1 to M8 across the whole block
``wms.SS.lib``              Timing model at SS (0.63 V, 100 C), written with only that corner loaded
``wms.FF.lib``              Timing model at FF (0.77 V, 25 C), written with only that corner loaded
``wms.v``                   Flat Verilog netlist of the routed block, with scan flip-flops and macro instances
``wms.SS.spef``, TT, FF     Parasitics of the SS, TT and FF extraction corners
``wms.func.SS.sdc`` etc.    Standalone constraints for each mode (``func``, ``shift``) and corner (SS, FF)
``wms.pin_order.csv``       Every port with its direction, edge, layer and centre, in order along each edge
``wms.spares.csv``          Releases 1.4 and 1.5 only: every spare cell with its master, place and tie net
=========================== ================================================================================

The list of spares has one row for each spare cell, the tie cells included:

====================== =========================================================================
Column                 Content
====================== =========================================================================
``instance``           Instance name, ``spare_<c>_<cell>`` with ``<c>`` the cluster's number
``master``             Cell master, an RVT cell (``_ASAP7_75t_R``)
``x_um``, ``y_um``     Lower-left corner of the placed cell from the block's origin, in um
``orient``             Orientation, ``R0`` or ``MX`` (DEF ``N`` or ``FS``)
``tie_net``            The cluster's tie net, ``spare_<c>_lo``
``state``              Release 1.5 only: ``used`` or ``unused``
``used_pins``          Release 1.5 only: each used pin with the net it joins (``A=net``), separated by spaces
====================== =========================================================================

The kit has one set of RC rules for every corner, so the three SPEF files hold the same parasitics. The
SDC files state every port budget as a number. Each delay is the budget of the table under Port timing
plus the clock arrival at the register that the budget counts from, measured on the final layout at that
corner: the late arrival for input maxima and output minima, the early one for the others. One file for
each corner is needed because the mean ``clk`` arrival is about 310 ps at SS and about 180 ps at FF.

The timing models are written from the functional constraints without a driving cell, so their arcs
carry the block's own clock insertion delay and nothing of a driver outside it. Their setup and hold
arcs include the block's 5% derate, and their clock-to-output arcs do not, so the encoder core derates the
model instance as it derates its own cells. Two limits of the models:

- The resets have a maximum delay from the pin in functional mode, which a Liberty check arc cannot
  carry, and the model shows them up to 282 ps more optimistic than flat timing. In shift mode the model
  lacks the path from ``test_mode`` through the reset bypass. Flat timing with the netlist and SPEF
  covers both.
- Exceptions that end at internal registers (the clock-domain crossings) are left out of the model.

In the read-back of the final layout the block timed from its models matched the flat, extracted timing
of every other port group within 1.2 ps at both corners (runs handoff-1, release-1.0 and release-1.1).

The kit has no layout for ``fakeram_256x64``, so the macro cells in the GDS hold no shapes and the kit's
LEF stands for them. The macro has a typical-only Liberty view, which the constraints derate by 10%.
Every timing and power figure through a macro is therefore an estimate.

Clocks
------

========= ================= ============= ==========================================================================
Clock     Functional        Shift         Notes
========= ================= ============= ==========================================================================
``clk``   1.06 GHz (943 ps) 100 MHz       Core clock of the four data interfaces; 1.15 GHz (870 ps) for the grade
``pclk``  200 MHz           100 MHz       APB clock, asynchronous to ``clk``
========= ================= ============= ==========================================================================

The two clocks are asynchronous in both modes, and no phase relation between them is assumed. The block is
timed with 30 ps of setup and 8 ps of hold uncertainty on each clock. Both clock pins are on the south
edge, next to the root clock gates, and each clock's tree starts at its pin. The encoder core delivers each
clock to its pin with its own tree's arrival, and balances its registers that talk to the block against
the block's insertion delay below.

========================================== ================= ================= ===========
Clock figure, final layout                 SS                FF                Run
========================================== ================= ================= ===========
``clk`` insertion delay, pin to registers  295 to 341 ps     171 to 202 ps     release-1.1
``pclk`` insertion delay                   131 to 134 ps     74 to 77 ps       release-1.1
Port registers from their clock's mean     15.1 ps at most                     release-1.1
Macro clock pins from their channel        34.5 ps at most                     release-1.1
registers
========================================== ================= ================= ===========

Each macro is clocked one tree buffer ahead of its channel registers, which meets the macro's 50 ps of
hold on its inputs with fewer delay cells.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active low and may be asserted
and released at any time, because each passes a two-stage synchronizer in its own domain. A reset acts two
clock cycles after the pin falls and ends two cycles after it rises. A pulse that an edge of the domain's
clock samples low resets the whole domain, and one that no edge samples does nothing. For release 1.1 the
encoder core must hold ``rst_n`` low for at least 1.00 ns (0.92 ns for the 1.15 GHz grade) and ``presetn``
for at least 5.05 ns, one
functional period of the domain's clock plus the setup and hold time of the synchronizer's first flip-flop
at SS, so that the pulse is sure to be sampled. Release 1.0 needed each reset held low for at least two
cycles of its clock (1.9 ns for ``rst_n``, 10 ns for ``presetn``), because with the engine idle a core
reset of one cycle ended before its gated flip-flops saw a clock edge. Every flip-flop has a synchronous
reset, so the clock of a domain must run while its reset is low.

A domain may be reset alone, with the outcome given in the Thamesbank-WMS interface document, section
Resets. After a core reset ``job_ready`` stays low until the APB domain has transferred the configuration,
so ``pclk`` must run and the APB domain must be out of reset before the first job is taken. At power-up
``presetn`` must be low across two rising ``pclk`` edges. The resets may then rise in either order, since
the core takes no transfer from the APB domain while that domain's reset level, which it synchronizes
itself, shows the reset. That level only holds transfers off and clears nothing, so a ``presetn`` pulse
that no ``pclk`` edge samples can delay an access by the pulse's length and a few ``clk`` cycles but
changes nothing in either domain. In ``test_mode`` both reset pins act directly on the flip-flops.

APB
---

Transfers follow AMBA APB with ``pready`` and ``pslverr``, and every access has at least one wait state.
Reads of STATUS and JOBS_DONE and writes of SEARCH need the core and take a few more cycles. An access
that needs the core while the core is in reset, or before the core has confirmed its configuration after
a reset, completes with ``pslverr``. The register map and the rules for each case are in the interface
document, section APB registers.

Port timing
-----------

Every data port is registered next to its pin, and every ready output comes from a flip-flop. The block
was closed to the budgets below. Delays count from the mean clock arrival at the block's registers, and
every minimum delay is 0. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and every output carries 4 fF.

============================================== ======= ========= ============ ============
Ports                                          Clock   Edge      Input delay  Output delay
============================================== ======= ========= ============ ============
Reference fill (``fill_*``)                    clk     west      515 ps       515 ps
Source load (``src_*``)                        clk     west      375 ps       375 ps
Job (``job_*``)                                clk     north     425 ps       425 ps
Result (``res_*``)                             clk     east      470 ps       470 ps
APB (``p*`` except ``pclk`` and ``presetn``)   pclk    south     2.0 ns       2.0 ns
Resets and test ports, functional mode         both    south     283 ps       283 ps
Every port, shift mode                         both    as above  3 ns         3 ns
============================================== ======= ========= ============ ============

The ready of each data interface, and ``res_ready`` on the result interface, has the same budget as the
interface's data. In the rows marked "both", ``presetn``, the APB ports, ``scan_in[8]`` and ``scan_out[8]``
are timed on ``pclk`` and every other port on ``clk``. ``rst_n`` and ``presetn`` also have a maximum delay
of 943 ps from the pin and no hold check, because only synchronizers take them in functional mode.
The encoder core must meet the same budgets from its side, counted from the same clock edge at its
registers.

Pins
----

============================================================== ======= ======== ============================
Ports                                                          Pins    Layers   Edge
============================================================== ======= ======== ============================
``fill_*``, ``src_*``                                          262     M4, M6   west, between the macro rows
``job_*``                                                      67      M5, M7   north, east region
``res_*``                                                      258     M4, M6   east
APB, ``clk``, ``pclk``, ``rst_n``, ``presetn``, scan ports     105     M5, M7   south, east region
============================================================== ======= ======== ============================

The east region is the part of the block east of the macro rows. The pins of each group are spread by the
layout flow within their span and are kept 2 um from the corners. Their final positions are in the pin
order view.

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 0.63 V at the slow corner. The mesh on M8 and M9 covers the
whole block, and its M9 straps (2 um wide, each rail every 6 um) are the block's supply pins. M8 and M9
carry no signals of the block, which routes signals on M2 to M7 only.

The static drop was computed for a feed of 16 um square pads on M9, each rail's pads 50 um apart, the VDD
array starting at (25, 25) um from the die's corner and the VSS array at (50, 50) um, so the two arrays
interleave half a pitch apart. Each pad feeds the straps of its rail under it. The macro power in that
analysis is the specification's 1.5 mW for each macro added to the internal power of the macro's
typical-only Liberty view (about 3 mW), so the grid is sized for about three times the specification's
assumption. The figures are estimates.

=================== ============== ========== ============= ==========================================
Rail                Worst drop     Limit      Run           Where
=================== ============== ========== ============= ==========================================
VDD                 1.31%, 8.2 mV  3%         release-1.1   a clock buffer at (70.7, 152.0) um
VSS                 1.92%, 12.1 mV 3%         release-1.1   a clock buffer at (107.8, 40.5) um
=================== ============== ========== ============= ==========================================

The drop is worst along the south edge, under the eight bank macros, whose nearest VSS pads stand 40 um
away. If the chip's bump array lands with fewer pads over the block, or with the VSS row further from
the south edge, the drop there grows roughly with the distance from the macros to the nearest pad; a
pad row over the south macro row lowers it. The limit counts from the block's M9 supply pins, so the drop
of the encoder core's grid above them adds to it.

Idle behaviour and power
------------------------

Both clocks must keep running, also while the engine is idle. With no job, fill, source load or result held,
every branch of the core clock gates itself off at its root gate, and only the ungated part stays clocked: the
reset synchronizers, the branch enables, the valid, data and ready flip-flops at the input pins, and the core
side of the APB transfer. The APB domain has no root gate. The block has no idle or power-down request. A beat
offered to an idle block wakes the branches behind its port and is taken at the third rising ``clk`` edge that
samples its valid high. The block has not been simulated with a stopped clock.

========================================================= ================= ===========
Power, SS, workload of the testbench                      Value             Run
========================================================= ================= ===========
Whole block, busy window, macros included (estimate)      94.65 mW          release-1.3
Standard cells, busy window                               14.12 mW          release-1.3
Standard cells, idle window                               0.75 mW           release-1.3
Standard-cell leakage at SS, idle window                  0.2555 mW         release-1.3
Idle-power ratio, standard cells                          5.29%             release-1.3
Macros' Liberty view, busy window (estimate)              53.63 mW          release-1.3
Macros' Liberty view, idle window (estimate)              2.32 mW           release-1.3
Idle-power ratio, cells and macros' Liberty (estimate)    4.53%             release-1.3
========================================================= ================= ===========

The whole-block figure is the sign-off power of the busy window, which adds the specification's 1.5 mW
for each macro (27 mW in all) to the macros' Liberty power. The idle-power script reports the macros'
Liberty power alone in each window; the ratio with the macros, 4.53% (3.07 of 67.74 mW), therefore
leaves the 1.5 mW a macro out, since the specification gives no split of it between the windows. Both
macro figures rest on the typical-only view and are estimates. The limit of 15% applies to the standard
cells.

Test mode and scan
------------------

============== ========= ======= =================================================================
Port           Direction Width   Function
============== ========= ======= =================================================================
``scan_en``    in        1       Shift enable of every scan flip-flop and test enable of every clock gate
``test_mode``  in        1       Opens every root clock gate and bypasses the reset synchronizers
``scan_in``    in        9       Chain inputs
``scan_out``   out       9       Chain outputs
============== ========= ======= =================================================================

Every flip-flop of the logic is a scan flip-flop on one of nine chains. Chains 0 to 7 hold the ``clk``
flip-flops (1,482 in chain 0 and 1,483 in each of the others) and chain 8 the 101 ``pclk`` flip-flops. No
chain crosses a clock domain, and each stage inverts the shifted data, so a chain's output is the inverse
of its input after an odd number of stages. The 100 spare flip-flops of release 1.4 are on no chain, so
scan does not test them. Six of them hold the registers of the framing flags and
``tile_select`` (release 1.5), and two the core's synchronizer of the APB domain's reset level (release
1.6), which scan therefore does not test either. In shift, both clocks run at 100 MHz from
the tester with ``scan_en`` and ``test_mode`` high. In functional operation both must be held low. ``presetn`` must be held
high while shifting, because ``test_mode`` lets it reset the APB domain directly. The constraints cover
these two modes only.

Figures handed over
-------------------

============================================= ====================================================== ============
Figure                                        Value                                                  Run
============================================= ====================================================== ============
Bank latency, address issue to the filter's   5 cycles for every bank of both halves, without        release-1.3
input register                                contention
Candidate loop, last distortion to the next   16 cycles at most, for every block size and with       release-1.3
level's first bank address                    rejected candidates
Cycles per 8x8 sub-block, back-to-back jobs   125.45 (8x8), 121.36 (16x16), 120.34 (32x32),          release-1.3
with STEPS 4 and INIT_STEP 64, counted over   120.09 (64x64)
the cycles in which a search runs
Idle-power ratio, standard cells              5.29%                                                  release-1.3
============================================= ====================================================== ============

The bank latency, the candidate loop and the cycles per sub-block are measured in RTL simulation by the
measurement script, and the idle-power ratio on the routed netlist with the testbench's workload. The
limits are 5 cycles, 20 cycles and 15%.

Known limits
------------

- With four horizontal and two vertical lanes (not the shipped configuration), the candidate loop can
  take 21 cycles against the limit of 20. The case is given in the specification, section Pipeline and fixed
  latencies, and the controller's unit test keeps it as a listed miss (``make ctrl_unit_4lane``).
- The macro views are typical only, so timing through the macros, power and drop are estimates.
- The timing models do not carry the reset bounds or the ``test_mode`` path to the reset bypass.
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and extracted no
  devices.
- In release 1.5 the six new registers (the framing flags and ``tile_select``) are spare flip-flops on
  no scan chain, so scan does not test them or the logic that loads them.
