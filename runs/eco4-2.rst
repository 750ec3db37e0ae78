Run eco4-2: an RTL register for the tile flag's select (release 1.5, second release candidate)
===========================================================================================

Release 1.5's first release run (runs/release-1.5.rst, commit 468408b) passed ``make signoff`` on both
ECO layouts, but ``signoff run --release`` on the grade failed ``rtl``: ``u_res_out.res_data[28]``'s next
state differed, with the spare copy of ``use_half`` (``spare_33_ff0``) and ``job_tile_error``
(``spare_31_ff0``) left without a partner in the RTL. The patch then selected the tile flag with
``use_half`` itself, and the copy in the layout had no register of its own in the RTL. These runs were
made in the development build folder on the layouts of that release run, which the ECO stage rebuilds
byte for byte (``build/eco4/flow`` 3882e518/78c26a30, ``build/g1150/eco3/flow`` 9ab6dd00/ca91e656).

Change
------

``eco/wms_eco4.patch`` gains the register ``tile_select`` in the reference buffer. It steps at every
``tile_claim`` and clears on core reset, as ``use_half`` does, and the tile flag is selected with it:
``tile_error_sel = tile_error[tile_select]``. An assertion beside the reference buffer's ownership checks
says that ``tile_select`` equals ``use_half`` in every cycle out of reset. The layout is unchanged: the
ECO table already builds the copy from its own QN, ``tile_claim``'s QN and the reset's complement, which
is ``tile_select``'s next-state function. The ECO stage does not read the patch, so the tables and both
ECO layouts stay as they were.

Runs
----

``signoff run --release`` cannot be limited to one check, so the ``rtl`` check was run alone
(``--only rtl``, three cores each, four runs side by side) on the grade's ECO layout with the old and
the new patch, at two draws of sampled points:

============================== ============== ================= =======================================
Patch                          ``--seed``     ``rtl``           Points resting on random cycles
============================== ============== ================= =======================================
release 1.5's first (468408b)  1              PASS 7 of 7       790 of 37,740
release 1.5's first (468408b)  2              PASS 7 of 7       791 of 37,740
with ``tile_select``           1              PASS 7 of 7       630 of 37,555
with ``tile_select``           2              PASS 7 of 7       638 of 37,555
============================== ============== ================= =======================================

The failure of the release run was not reproduced with ``--only``: the old patch passed at both draws,
as it passed in that release's ``make signoff``. The release run's ``rtl`` folder shows a second, smaller
proof (a 16 kB AIG, at a conflict limit of 100 against 3,000 in every passing run), which these runs
did not reach. The cause of that difference inside the check was not found. With ``tile_select`` in the
RTL the spare flip-flop has a partner of the same next-state function, and the compare points resting on
random cycles fell from about 790 to about 635.

Synthesis of the new patch (``build/eco4/synth``, ``build/g1150/eco3/synth``, eight threads, 32 s for
both): 11,970 registers in each (11,969 before), ``u_refbuf.tile_select`` kept beside ``use_half``
behind the memory root gate. The grade's synthesis moved by 2.1% (sign-off's ``synth_cells`` 54,194 to
55,325) and the 1.06 GHz block's by 0.16% (53,806 to 53,718), so ``signoff run --only size --record``
renewed that one figure of each block in ``runs/signoff.csv``; the grade's record check compares with
it.

Sign-off on the unchanged layouts with the new patch and syntheses, ``--only``, side by side:

=============== ================================================== ======================================
Check           ``wms_eco4`` (six cores)                           ``wms_1150_eco3`` (four cores)
=============== ================================================== ======================================
``equiv``       PASS 6 of 6 (168 s)                                PASS 6 of 6 (50 s)
``rtl``         PASS 7 of 7; 637 of 37,555 points on random cycles PASS 7 of 7; 636 of 37,555
``bench``       PASS 14 of 14; ``bench_subblock_cycles`` 120.38    PASS 14 of 14; 120.38
``mutants``     PASS 2 of 2; the same seven survivors as release   not run
                1.5's first run (one line moved in the reference
                buffer), none in the new logic
=============== ================================================== ======================================

Failing case: ``make eco4_select_bad`` runs the framing run of the patched bench on a copy of the
patched sources whose ``tile_select`` never steps. It failed as it must, with the assertion's message
(``the flag select differs from the claim pointer``) and ``BENCH FAIL``. It runs in CI
(``ci-release15``) and in the release's failing cases.

Not run here: full sign-off of either block with the new patch, and ``--release``; both belong to the
second release run.

After the release commit: the survivors in the changed modules
--------------------------------------------------------------

Runs eco4-1 and the release record listed four of sign-off's surviving mutants in modules that the patch
changes as having no killing test. Two of them were already caught outside the bench: release 1.0's
``make idle_enables_bad`` makes copies of the sources with bank 7's half-0 read select stuck at 1
(survivor 97), the memory wake from the source buffer inverted (survivor 98, in ``wms_clkctl``, which the
patch does not change) and ``addr_busy`` stuck at 1 in ``search_busy`` (survivor 99), and the measurement
script's idle check fails every run on each. Sign-off's mutant check runs only the bench, which reads the
ports, so it still counts them. ``make idle-enables-bad-eco4`` now runs the same three copies from the
patched sources (commit after b8f4a35, in ``ci-release15``): the idle check failed all 8 runs on each
(80 s).

The other two stay without a killing test:

- Survivor 109, ``|ce_q`` stuck at 0 in the source buffer's busy flag. The specification (section
  Changes that no port shows) gives the reason it is equivalent at the ports: a source macro is enabled
  only while a job is held, and the job input unit, the fit unit or the controller then reports busy, so
  the memory branch stays on. That is an argument, not a proof. The measurement script passed this copy.
- Survivor 25, bit 0 stuck at 1 in one stage of the level table read that sets ``u_ctrl.walk_step``. The
  mutant's text does not say which of the nine stages; copies with the stuck bit after stage 6, 7 or 8
  failed the measurement script on the candidate loop (25 cycles against the limit of 20; their results
  still equalled the model's), and copies after stages 0 to 5 passed it. Which stage sign-off drew was not found, and no test was written.
