Thamesbank-WMS design review
============================

The plan was reviewed against the requirements before design work started, for ordinary operation, for
limits and mode changes, and for the budgets. Each finding below is a case that fails under the plan as
first written. The table gives its severity, the fix now in the design, or the reason for none, and the test
or run that covers it. Findings DR1 to DR9 came from the first reading and R1 to R5 from a second reading of
the plan. R6 came from synthesis's warnings on the controller, R7 from the controller's unit test and R8
from a probe of the testbench, all after the RTL freeze. R9 and R10 came from the review of the plan for
release 1.1, the functional ECO on the layout of release 1.0 that fixes R8. R11 to R14 came from the
review of the plan for release 1.2, the 1.15 GHz grade of release 1.1's RTL. T1 and T2 came from the
review of the plan for release 1.3, the leakage recovery of both shipped blocks by a change of
threshold-voltage flavour. U1 to U4 came from the review of the plan for release 1.4, the spare cells of
both shipped blocks, and V1 to V3 from the review of the plan for release 1.5, the metal-only functional
ECO on both spare blocks. W1 to W4 are faults at resets found in release 1.5's RTL after its release, and
W5 a fault of the same cause found while mending W2; release 1.6 fixes all five. W6 is a fault at resets
found in release 1.6's RTL after its release, which release 1.7 fixes. No target was relaxed to fix a
finding.

A test is named as covering a finding only where it exists. Where the covering test or run has not been
built or run, the row says "not run yet".

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 30 22

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - DR1
     - Job A has its source, but its fill is late, so its search has not started and ``src_ready`` is still
       high. The source of job B is then taken into the same buffer, and search A scores against a mixed
       block and returns a wrong model with no flag.
     - high
     - A source load is accepted only for the oldest held job without a source, and ``src_ready`` stays low
       from ``src_last`` until that job's search ends.
     - Bench run ``ordering`` (a late fill with an eager second source load).
   * - DR2
     - An 8-wide source beat holds rows ``2k`` and ``2k+1`` of word column 0. With the macro chosen by
       ``(x/8) mod 2`` both rows go to macro 0, which takes one word a cycle, so one row is lost.
     - high
     - Word column ``x/8`` of row ``y`` is stored in macro ``(x/8 + y) mod 2`` at word ``4y + x/16``, so
       every beat writes each macro once for every block width.
     - Bench run ``ordering`` (8x8, 8x16 and 8x32 source loads) and the random runs.
   * - DR3
     - Synthesis infers a clock gate on a register that loads once a job, such as the result register. Its
       test enable is tied low and its functional enable comes from flip-flops that are shifting, so the
       gated flip-flops hold while their chain shifts.
     - high
     - ``scan_en`` drives the test enable of every clock gate, the root gates and the inferred gates alike.
     - The layout check of the placed and the routed design (``make check_layout``,
       ``make check_layout_final``), which fails on a clock gate whose test enable is not driven from
       ``scan_en``, and the scan shift simulation through every chain (``make scan_shift``), which fails
       when one inferred gate's test enable is tied low (``make scan_shift_bad``).
   * - DR4
     - At FF a channel register reaches a macro pin 53 ps after its clock, against 50 ps of hold and 8 ps of
       uncertainty. With the macros on a branch of their own, derate on the unshared tree adds about 20 ps,
       so each of the 1,332 macro input pins is about 25 ps short before skew.
     - high
     - Each macro clock pin is joined to the leaf net of its own channel registers after the tree is built.
       The cell estimate holds 1,400 hold buffers.
     - Hold at FF in the whole sign-off run (run ``signoff-1``), and the hold buffer count in the record of
       the first pass to GDS (run ``route-1``: 5,628 hold buffers against the 1,400 planned, most of them
       on input ports and scan hops rather than macro pins).
   * - DR5
     - With candidates issued in pairs and a decision after each pair, an 8x8 block pays about 60 to 90
       cycles of drain and loop a pair, so a sub-block takes about 95 to 109 cycles against 64.
     - high
     - The eight candidates of a level are issued about one centre with one decision a level, and the
       vertical pass of a sub-block starts after its first eight horizontal rows. The 64-cycle rate applies
       to back-to-back 64x64 jobs, and every block size is measured and stated.
     - The workload run's ``subblock_cycles`` figure, and the cycles per sub-block for each block size from
       the measurement script.
   * - DR6
     - After a decision the next candidate is rejected by the setup unit at cycle 10, and the one after it
       reaches its first bank address at cycle 25, against the limit of 20.
     - medium
     - While a level runs, the setup unit checks every candidate that the level's decision can select, so
       the loop never waits for a rejected candidate.
     - Bench run ``rejected``, and the candidate loop latency from the measurement script.
   * - DR7
     - The engine is idle with no job held. A fill wakes its own branch, but the macros are on a branch
       that stays off, so all 1,024 writes are lost.
     - medium
     - The macros, their channel registers and the load paths share the memory branch, which runs during
       every search, fill and source load. A port raises ready only when every branch behind it has run for
       a cycle.
     - Bench run ``ordering`` (a fill and a source load from idle with no job held).
   * - DR8
     - SEARCH is written once, then ``rst_n`` alone is pulsed. The core copy returns to its reset value while
       the APB register keeps the written one, and nothing sends it again. A read of core status during a
       core reset never completes.
     - medium
     - The whole register set is transferred whenever either domain leaves reset, and after a core reset
       ``job_ready`` stays low until it lands. An access that needs the core completes with ``pslverr`` while
       the core is in reset.
     - Bench runs ``reset`` and ``apb``.
   * - DR9
     - An RVT scan flip-flop costs 136 ps, and paths between root-gated branches share little of the tree,
       so about 710 ps of the cycle is left for logic and wire, not 800 ps. A stage filled to 800 ps misses
       by about 90 ps.
     - medium
     - Stage counts are derived from 710 ps, with LVT flip-flops (about 745 ps) where a stage needs them.
     - Placed timing at SS in the layout flow's run record.
   * - R1
     - Every candidate of a job is rejected, so its search takes no filter cycles. If the search could end
       before the job's tile or source had arrived, that tile and source would be left to the next job.
     - high
     - Every job consumes exactly one tile and one source load, and its search starts only when both have
       arrived, even when every candidate is rejected. The result then shows no valid model (bit 24 low).
     - Bench run ``rejected``.
   * - R2
     - A core reset shorter than a ``pclk`` period is never seen by the APB side, which then sends no
       configuration, so ``job_ready`` stays low for ever.
     - medium
     - The core holds a configuration-needed level from reset until a transfer lands. The APB side
       synchronizes the level and answers it with a transfer, and an access that waits for the core ends
       with ``pslverr``.
     - Bench run ``reset`` (a four-cycle ``rst_n`` pulse between two ``pclk`` edges).
   * - R3
     - A job accepted just after a SEARCH write has completed can still run with the old setting.
     - medium
     - A SEARCH write completes only after the core has taken the value, and a job takes the settings when
       its header beat is accepted.
     - Bench run ``apb``.
   * - R4
     - Joining macro clock pins to channel register leaf nets can put a macro behind an inferred clock gate
       of a register that loads once in several cycles. The macro is then clocked late by the gate, and
       only in the cycles in which that register loads.
     - high
     - Registers that drive macro inputs are kept off inferred clock gates, and a macro clock pin is joined
       only to a leaf net with no gate below the memory root gate. The clock tree script checks this.
     - The check in the clock tree step, which fails the stage when a macro's clock pin would join a leaf
       net behind an inferred gate (seen to fail with bank 0's read-data registers behind one), and the
       820 macro-input registers that synthesis lists as kept off inferred gates.
   * - R5
     - A job with no sample pairs, or any job whose determinant is zero, has no fitted model to start
       from, and the plan could be read three ways with three different results.
     - medium
     - The search starts from the identity model with the translation from the motion vector, and the
       result sets the ``nofit`` flag (bit 25).
     - Bench run ``rejected`` (a zero-pair job after a job with a different model), and the reference
       model's hand-checked "no pairs" cases.
   * - R6
     - The controller's lookahead table has nine entries (eight candidates and the centre), addressed by
       four-bit indexes. A read above entry 8 gives x in simulation and any value in the netlist, so the
       RTL and the netlist can disagree and an equivalence proof must accept any value there.
     - medium
     - Every table read returns zero above entry 8, so no read is undefined. The equivalence proof takes
       every x of the reference as a free value. The reference still holds six multiplexer defaults as x
       where the branches of a ``case`` or ``if`` chain cover every select value (four in the fit unit's
       phase logic, two in the configuration handshake); the proof passes with them, so none is reached.
     - Bench run ``edges`` (levels that end on candidate 7 and on the centre), and the equivalence proof
       of the placed netlist in CI with x as free values.
   * - R7
     - With four horizontal and two vertical lanes, an 8x8 job has only the last candidate of level 1
       valid and levels 2 to 5 wholly rejected around both centres that the decision can pick. The 80
       setup checks of the lookahead fill every cycle up to that candidate's distortion, and level 6's
       first bank address comes 21 cycles after it, against the limit of 20.
     - medium
     - None in the design: the shipped configuration has one lane each way and takes 16 cycles on every
       boundary. The 4-lane configuration is stated not to meet the limit.
     - The controller's unit test at 4-lane timing (``make ctrl_unit_4lane``, job 229 of seed 101), kept
       as a listed miss of that configuration, and at the shipped timing (``make ctrl_unit``, at most 16
       cycles on 867 boundaries).
   * - R8
     - The engine is idle and ``rst_n`` is low for a single ``clk`` edge. The synchronized reset lasts one
       cycle and the branch enables turn on at that same edge, so the gated flip-flops see no edge while
       the reset is high. JOBS_DONE keeps its count and the next job hangs.
     - medium
     - Release 1.1: each root clock gate's enable also takes the synchronized core reset, so the edge that
       ends a one-cycle reset reaches every gated flip-flop. Release 1.0 required each reset to be held low
       for at least two cycles of its clock.
     - Bench run ``reset`` with one-cycle resets of each domain. The same bench on the RTL of release 1.0
       fails and is kept as ``make eco1_bench_base``.
   * - R9
     - ``rst_n`` is held low until the APB side starts its configuration transfer. ``presetn`` falls while
       ``rst_n`` is still low, and the APB reset acts between the end of the core reset and the core's
       acknowledge. It clears the transfer word to zero while the core's synchronizer still holds the
       request, so the core takes ``STEPS`` 0 and ``INIT_STEP`` 0, which SEARCH never held, and a job
       waiting at the port runs with them.
     - medium
     - Release 1.1: the transfer word resets to the registers' reset values, so after overlapping resets
       the core takes those values and a waiting job runs with what SEARCH holds.
     - Bench run ``reset`` (overlapping resets).
   * - R10
     - A SEARCH write is in transfer when a one-cycle core reset arrives. The core's configuration-needed
       level is then high for about three ``clk`` cycles, less than a ``pclk`` period, so depending on the
       phase the write completes with OKAY, where the interface document stated ``pslverr``. At the
       two-cycle minimum of release 1.0 this already happens in about one phase of four.
     - low
     - None in the logic. The interface document, section Resets, states both outcomes and what SEARCH
       holds after each, and in both the core runs with the value that SEARCH holds once ``job_ready``
       rises.
     - Bench run ``reset``, sweeping the reset's phase against the write's transfer.
   * - R11
     - A grade of the same RTL at 833 ps (1.2 GHz). Release 1.1's routed layout, timed at that period,
       fails setup at 711 endpoints in seven units (setup unit -102.9 ps, controller -88.0, vertical
       filter -79.7, horizontal filter -77.5, address generator -75.2, fit -71.6, cost -26.1), well
       beyond what synthesis, sizing and threshold voltages recover without new register stages.
     - medium
     - The grade is set at 870 ps, where the same timing fails 380 endpoints in six units by at most
       65.9 ps.
     - Runs g1150-first (870 ps, ``make g1150-first``) and g1150-first-833 (``make g1150-first-833``).
   * - R12
     - At 870 ps the catch-all port budget of 0.283 ns is a larger share of the period than at 943 ps
       (32.5% against 30%), so ports without a budget of their own (scan, ``test_mode``, the resets)
       leave less inside the block.
     - low
     - None: the budget stays at 0.283 ns as the grade's limits fix it. Those ports are registered at
       the pin or reach only synchronizers and scan flip-flops.
     - Sign-off's timing of the grade (run release-1.2).
   * - R13
     - The root clock gates' enables carry release 1.1's reset term (R8). They are full-cycle paths
       launched about 300 ps late by the clock tree into gates beside the clock pin, with about +34 to
       +41 ps at 870 ps in release 1.1's layout. A miss there leaves a one-cycle core reset with the
       engine idle unable to clear the gated flip-flops, and no zero-delay simulation shows it.
     - medium
     - The grade's clock tree stage moves each gate's enable OR gate and any buffer behind it into the
       rows above the gate before the tree is built and holds them there, so the enable nets stay a few
       um long. Placement had left the OR gates 118 to 172 um away, beside the enable flip-flops.
     - ``make limiting-paths`` on the grade's layout, and its slack in the grade's record (run
       release-1.2).
   * - R14
     - The fill port's valid, with its 515 ps input delay, reaches the fill-word clock gate enables of
       the reference buffer (+27.8 ps at 870 ps in release 1.1's layout) and the memory branch enable
       (+45.5 ps). The memory branch enable cannot take a cycle more, because the locked bench checks the
       two-cycle wake-up.
     - medium
     - None in the RTL. The grade's layout is timed on these paths like any other and must meet them.
     - ``make limiting-paths`` on the grade's layout, and its slack in the grade's record (run
       release-1.2).
   * - T1
     - Swaps accepted on setup and hold alone break slew limits. An RVT ``BUFx4`` at SS gives 172.3 ps at
       46 fF against 140.8 ps for its LVT twin, about 22% slower. The scan enable and test mode trees are
       held constant by case analysis in both modes, so they show no slack and would rank first: an LVT
       leaf at about 269 ps becomes about 329 ps against the 320 ps limit. A hold buffer into a macro
       input at 190 ps becomes about 232 ps against the macro's 227 ps. With no cell added, no buffer can
       mend either.
     - high
     - The swap stage keeps a batch only while slew, capacitance and fanout violations stay at zero and
       no slew rises above 0.9 of its limit; the scan enable and test mode trees, the clock network and
       the root gate enables keep their flavour.
     - Sign-off's electrical check on both swapped layouts, and the stage's report of the worst slew
       against its limit before and after (runs vt-swap-1 and release-1.3).
   * - T2
     - The release has no target for its purpose, and sign-off cannot see the saving. Sign-off's only
       power figure is busy power (94.78 and 100.48 mW), and the whole idle standard-cell power is 0.83
       and 0.89 mW, so even a large leakage saving moves ``power_mw`` by about 0.3%, within the record
       check's 2%. A stage that undid every swap would still pass.
     - medium
     - A target in mW on standard-cell leakage at SS in the idle window, measured by the idle-power
       script by flavour before and after, and held by that script (its ``--leakage-max-mw``): 0.75 of
       the start on the grade, and on the 1.06 GHz block the corrected share described in the
       specification's section on leakage recovery. The target stays in ``signoff/pending`` until met.
     - The idle-power script on both swapped layouts in their own checks, its failing case on the start
       layout (``make leakage-limit-bad``), and its figures in the release record (runs vt-first,
       vt-swap-1 and release-1.3).
   * - U1
     - The layout check fails every flip-flop that no scan chain reaches. With about 50 clusters of two
       flip-flops, about 100 spare flip-flops fail it on each block, and the own verdict allows an open
       result only when the leakage target is the sole failure, so ``make signoff`` exits 1. The same
       check fails unless the database's signal layers are M2 to M7, which a stage that routes the tie
       nets on M1 to M3 and saves that setting breaks.
     - high
     - The layout check passes a flip-flop on no chain only when it is named ``spare_*`` and its clock
       pin is on its cluster's tie net, and it keeps failing every other. The tie nets are routed on M2
       and M3, and the database keeps the signal layers M2 to M7.
     - The layout check on both spare layouts, and its failing case with an untied spare flip-flop (runs
       spare-1 and release-1.4).
   * - U2
     - Sign-off's frozen check fails an ``except`` pattern that matches no change. Only the spare
       flip-flops show as changes (an added register in the logic, an added sink in the clock tree). The
       spare gates and tie cells show in no frozen item, because a tie cell has no inputs and the
       placement item compares start cells only, so ``except`` entries for them fail the check.
     - medium
     - One ``except`` entry, ``spare_*``, with its reason, in ``[frozen]`` of ``wms_eco3`` and
       ``wms_1150_eco2``. The spare gates and tie cells are held by the exact ``cells_added`` goal and
       the spare check.
     - The frozen check of ``wms_eco3`` and ``wms_1150_eco2``, and the spare check (runs spare-1 and
       release-1.4).
   * - U3
     - The cluster was counted as 16 cells where its list holds 15 (two INV, one BUF, two NAND2, two
       NOR2, AND2, OR2, XOR2, AOI22, OAI21, two ``SDFHx1`` and TIELO, 6.05 um of row at the smallest
       drives). At 50 clusters ``cells_added`` reads 750, not 800, so an exact goal fails.
     - low
     - The cluster has 15 cells, and the goal ``cells_added`` is exactly 15 times the cluster count.
     - The frozen figure ``cells_added`` of both configurations and the spare check's count of cells
       (runs spare-1 and release-1.4).
   * - U4
     - A cluster leaks about 22 nW at SS with its inputs low, not a few nW: ``SDFHx1`` 4.0 nW, OR2 2.5,
       BUF 2.2, AND2 2.1, XOR2 about 2, AOI22 1.2, OAI21 0.95, INV 0.71, NAND2 0.59 and NOR2 0.45. At 50
       clusters that is about 1.1 uW, and the 1.06 GHz block's open leakage miss grows from 6.4 to about
       7.5 uW.
     - low
     - The specification's budget states 22 nW a cluster. The grade's leakage target still holds (an
       estimated 0.2771 against 0.2818 mW), and the 1.06 GHz block's pending row, ``leakage_wms_eco3``,
       carries the new figure.
     - The idle-power script on both spare layouts (runs spare-1 and release-1.4).
   * - V1
     - Taps inside a fixed 10 ps window, made through a spare buffer. After release 1.3's swap 10,717
       nets of the 1.06 GHz block and 11,767 of the grade lie within 10 ps of the worst setup slack, and
       the clusters keep away from them, so a tap needs a branch of several microns. A 10 um branch
       (1.73 fF) and a pin of 0.3 to 0.5 fF add about 2.2 fF, about 14 ps behind an RVT INVx1 at SS, so a
       path with +13 ps of slack, tapped directly, ends near -1 ps. A spare buffer at the tap loads the
       net with the same branch, and a net rerouted whole can grow longer. The grade's setup (+2.44 ps)
       cannot then stay within 1 ps of release 1.4's.
     - high
     - Each tapped net is budgeted by the delay its new branch and pin add at its loads, against its
       routed slack less the block's worst slack less 1 ps. The ECO stage times the added delay rather
       than estimating it by hand: it times the design with the changed nets on placement estimates and
       every other net routed, before and after the edit, and stops on a tap over its budget. A tapped
       net keeps its wires where the router allows, and a net routed again whole is estimated whole on
       both sides, so its new length enters the budget. Taps over budget in development (the job leaves
       near the worst slack, ``use_half``, two nets of the grade) were replaced, ``use_half`` by a copy in
       a spare flip-flop, which the patch holds as the register ``tile_select`` so that ``rtl`` and
       ``equiv`` pair it with a register of the RTL.
     - The ECO stage's report of every tap with its budget (run eco4-1), and sign-off setup on both ECO
       layouts: +11.64 ps and +2.48 ps before the job registers moved to their leaf's buffer (run
       eco4-1), and the release run (release-1.5).
   * - V2
     - The spare check fails every spare input that is not on its tie net and every spare output on a
       net, and the list of spares is written only when the check passes. The hand-off check compares
       that list with the database. Every used spare fails the check, and no list is written.
     - medium
     - The spare check reads the ECO table. It checks every used spare's pins against the nets that the
       table gives and every unused spare as before, and counts only unused spare flip-flops for the
       30 um rule. The list of spares gives each spare's state and the net of each used pin.
     - The spare check on both ECO layouts, its failing case with a used spare pin on a net other than
       the table's, and the hand-off check (runs eco4-1 and release-1.5).
   * - V3
     - In the routed placement the ``res_data[28]`` and ``[29]`` flip-flops stand near (69, 157) um and
       ``job_malformed``'s clock leaf near (129, 90) um, so each result-flag net runs at least 128 um,
       about 22 fF. A spare INVx1 drives it with about 330 ps of transition against the limit of 320 ps.
       Counted against the cluster's cells, with flip-flops that have only a QN output, the change needs
       about 28 gates (9 for the tile flags, about 12 for a source flag cleared on the first beat, one
       AOI22, one inverter, two drivers and about 3 for the ID), not the twenty or so of the plan, whose
       places were also wrong.
     - medium
     - Two spare ``BUFx2`` drive the result-flag nets, one from each of two clusters, and three more
       drive the other long nets (the tile select and ``source_bad`` to the job registers). The source
       flag clears at ``src_release``, an existing net, which gives the same value at ``take_job``
       without an 8-bit compare. The layout needs 39 spares in 9 clusters on each block, with
       ``tile_select`` (a copy of ``use_half``) and two hold chains that the plan did not count
       (specification, section Metal-only ECO); the places come from the layout.
     - The ECO table and the stage's report of the spares used by cluster, and sign-off's electrical
       check on both ECO layouts (runs eco4-1 and release-1.5).
   * - W1
     - A one-cycle core reset within three cycles after a row issue, then a second job: the crossbar's
       ``bank_latency`` assertion fires at the first edges of the search branch clock after the second job
       arrives, because ``$past`` keeps the samples taken before the reset while the reset cleared the
       issue stages. A power-up reset of fewer than five edges does the same. Every result is right.
     - medium
     - The assertion expects a row only where the reset was low at each of the four edges that carry it.
       The other assertions that look back (shear latency, source return, row spacing) are implications
       from a valid that the reset clears, so history from before a reset cannot make them fail.
     - Bench run ``core_reset`` (sweep of the reset's phase over a search), which fails on release 1.5's
       RTL (``make eco5_bench_base``).
   * - W2
     - A core reset whose first edge meets the ``pclk`` edge at which the APB side copies ``core_hold``
       into ``prdata`` clears the word as it is copied, while ``pslverr`` is still low, so a STATUS or
       JOBS_DONE read ends OKAY with a word that neither the core nor the register held.
     - high
     - ``core_hold`` has no reset and loads only when the core takes a read, so it holds from the
       acknowledge until the APB side has copied it. An assertion checks that it changes only at a take.
     - Bench run ``core_reset`` (sweep of a one-cycle core reset over JOBS_DONE and STATUS reads), which
       fails on release 1.5's RTL (``make eco5_bench_base``).
   * - W3
     - An APB reset whose first acting ``pclk`` edge meets the ``clk`` edge at which the core takes the
       transfer word sets the word to the reset values at that instant, so each bit settles either way and
       a job waiting at the port runs with ``STEPS`` and ``INIT_STEP`` that SEARCH never held.
     - high
     - The core takes the APB domain's reset level (``presetn`` high and ``prst`` low) through two
       flip-flops, ``apb_in_reset``, and takes no request while it is high, from before the word can
       change until the APB reset has ended (specification, section Clocks and resets). Two assertions
       check that the word is steady from the ``clk`` edge before a take to the edge after it.
     - Bench run ``apb_reset`` (sweep of the APB reset's phase across the take); the assertions fire on a
       copy whose request synchronizer follows the core reset again (``make eco5_handshake_bad``).
   * - W4
     - At power-up the core's request synchronizer, reset only by the core reset, can pass the APB side's
       unreset request once the core reset ends, and the core takes a configuration from the flip-flops'
       power-up state (about one start state in eleven) while ``presetn`` is still low.
     - high
     - The level of W3 holds off the take while ``presetn`` is low. The documents state that ``presetn``
       must be sampled low by two rising ``pclk`` edges at power-up, and not an order of the resets.
     - Bench run ``apb_reset`` from power-up; from start state 5 it fails on release 1.5's RTL
       (``make eco5_bench_base``).
   * - W5
     - With ``core_hold`` steady alone, a core reset a few cycles before the APB side copies the word
       clears the core's acknowledge while the request is still up, and the core takes the read a second
       time and loads the word again at about the copying edge.
     - high
     - Neither reset clears the request synchronizer or the acknowledge, and the core takes no request
       and raises no acknowledge while in its own reset or while ``apb_in_reset`` is high, so an
       acknowledged request is never taken twice.
     - Bench run ``core_reset``, which fails, and an assertion that fires, on a copy whose request
       synchronizer follows the core reset (``make eco5_handshake_bad``).
   * - W6
     - The level of W3, which cleared the request synchronizer, follows the ``presetn`` pin: it rises for
       a ``presetn`` pulse that no ``pclk`` edge samples, and falls between the end of a pulse that one
       edge samples and the edge at which ``prst`` rises. Each rise dropped the acknowledge while the
       APB side still held its request, and each fall let the core take it again and reload ``core_hold``
       near the ``pclk`` edge that copies it (W2's hazard), also in an access that no reset touched.
     - high
     - The level holds off the take and the acknowledge's rise and clears nothing (W5), so an unsampled
       pulse can only delay a take, and a take between the end of a short pulse and the rise of ``prst``
       is an ordinary one of a steady word. From two ``clk`` cycles after ``prst`` rises, one ``pclk``
       period before it first acts, the level holds without a break until two ``clk`` cycles after it
       ends.
     - Bench run ``apb_reset`` (unsampled and one-edge ``presetn`` pulses swept across STATUS and
       JOBS_DONE reads and SEARCH writes), which fails on release 1.6's RTL (``make eco6_bench_base``).
