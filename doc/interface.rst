Thamesbank-WMS interface
========================

The engine has four data interfaces on the core clock ``clk``, one APB slave on ``pclk``, and the scan ports.
Every data interface uses valid and ready. A beat transfers on a rising ``clk`` edge at which valid and ready
are both high. A sender may drop valid, or change the beat, before the beat is taken. Each port is registered
next to its pin, and every ready output comes from a flip-flop.

Ports
-----

========== ========= ====== ==================================================================
Port       Direction Width  Function
========== ========= ====== ==================================================================
clk        in        1      Core clock, 1.06 GHz (943 ps)
rst_n      in        1      Core reset, active low, asynchronous to ``clk``
pclk       in        1      APB clock, 200 MHz, asynchronous to ``clk``
presetn    in        1      APB reset, active low, asynchronous to ``pclk``
job_valid  in        1      Job beat valid
job_data   in        64     Job beat
job_last   in        1      Last beat of a job
job_ready  out       1      Job beat accepted
fill_valid in        1      Reference fill beat valid
fill_data  in        128    Sixteen reference samples
fill_last  in        1      Last beat of a tile
fill_ready out       1      Fill beat accepted
src_valid  in        1      Source load beat valid
src_data   in        128    Sixteen source samples
src_last   in        1      Last beat of a source block
src_ready  out       1      Source beat accepted
res_valid  out       1      Result valid
res_data   out       256    Result
res_ready  in        1      Result taken
psel       in        1      APB select
penable    in        1      APB enable
pwrite     in        1      APB write
paddr      in        12     APB byte address
pwdata     in        32     APB write data
prdata     out       32     APB read data
pready     out       1      APB ready
pslverr    out       1      APB error
scan_en    in        1      Scan shift enable, also the test enable of every clock gate
test_mode  in        1      Test mode: clock gates open, reset synchronizers bypassed
scan_in    in        9      Scan chain inputs (chains 0 to 7 on ``clk``, chain 8 on ``pclk``)
scan_out   out       9      Scan chain outputs
========== ========= ====== ==================================================================

Job
---

A job is a header beat, a motion-vector beat and one beat for each sample pair, so 2 to 10 beats.
``job_last`` is high on the last beat.

Header beat:

======= ========= ===============================================================
Bits    Field     Meaning
======= ========= ===============================================================
15:0    x         Block column in the frame, luma samples, unsigned
31:16   y         Block row in the frame, luma samples, unsigned
33:32   wcode     Block width is 8 << wcode
35:34   hcode     Block height is 8 << hcode
39:36   npairs    Number of sample pairs, 0 to 8
47:40   reserved  Ignored
63:48   tag       Returned in the result
======= ========= ===============================================================

Motion-vector beat:

======= ========= ===============================================================
Bits    Field     Meaning
======= ========= ===============================================================
15:0    mvx       Horizontal motion vector, signed, 1/8 sample
31:16   mvy       Vertical motion vector, signed, 1/8 sample
63:32   reserved  Ignored
======= ========= ===============================================================

Sample-pair beat, one for each pair:

======= ========= ===============================================================
Bits    Field     Meaning
======= ========= ===============================================================
15:0    sx        Source x, signed, 1/8 sample, relative to the block's top-left corner
31:16   sy        Source y, likewise
47:32   dx        Destination x, likewise
63:48   dy        Destination y, likewise
======= ========= ===============================================================

The pair corresponds to one entry of AV1's candidate list, with the block position removed (the
candidate list entry is ``8*y + sy``, ``8*x + sx``, ``8*y + dy``, ``8*x + dx``). A pair takes part in
the fit only if AV1's motion test passes and ``sx`` and ``sy`` lie in [-2048, 2047]. The second
condition bounds the fit's sums. AV1's own neighbour samples always meet it.

All sixteen combinations of width and height from 8 to 64 are accepted.

A job is malformed when ``npairs`` exceeds 8 or when ``job_last`` is not on beat ``1 + npairs``
(counting the header as beat 0), whether it comes early, on the header itself, or late. Beats after
beat 9 up to ``job_last`` are discarded. A malformed job still consumes one tile and one source load of
the size in its header, so the fill and source streams stay aligned with the jobs. It is not searched,
and its result carries its tag and the malformed flag.

The search settings (``STEPS`` and ``INIT_STEP``) are taken from the clk-side copy of the SEARCH register
when the header beat is accepted. ``job_ready`` stays low while that copy is not confirmed after a core
reset.

Reference fill
--------------

A tile is 128 by 128 luma samples, sent as 1024 beats in raster order. Beat ``k`` holds row ``k/8``,
columns ``16*(k mod 8)`` to ``16*(k mod 8) + 15``. Sample ``i`` of the beat is ``fill_data[8i+7:8i]``.

A fill always ends after 1024 beats. ``fill_last`` is expected on beat 1023. A ``fill_last`` on any other
beat, or its absence on beat 1023, is a framing error of the tile. It sets the fill error bit of STATUS and
the ``tile_error`` flag of the result of the job that uses the tile, and changes nothing else.

Tiles are written alternately into half A and half B, starting with A after a core reset. A fill waits,
with ``fill_ready`` low, until its half is free. Jobs take the halves in the same order, so job ``n`` uses
the ``n``-th tile after reset. A half is free again when the search of its job ends. A fill may start
before its job arrives.

The tile covers frame samples ``tx`` to ``tx + 127`` and ``ty`` to ``ty + 127``, where
``tx = x + floor(mvx/8) + w/2 - 64`` and ``ty = y + floor(mvy/8) + h/2 - 64``. A reference sample
outside the tile reads the nearest sample on the tile's edge, as AV1 clamps at the frame edge.

Source load
-----------

A source load carries the block being searched, ``w*h/16`` beats in raster order with sixteen samples a
beat (``src_data[8i+7:8i]`` is sample ``i``). For ``w = 8`` a beat holds two rows: samples 0 to 7 are
row ``2k`` and samples 8 to 15 are row ``2k + 1``. For wider blocks a beat holds sixteen samples of one row.

A source load belongs to the oldest job that has been fully received and has no source yet. It is accepted
only while such a job is held, and its beat count follows that job's size. The source is single-buffered,
so ``src_ready`` stays low from the last beat until that job's search ends. ``src_last`` is expected on
the load's final beat, beat ``w*h/16 - 1`` counting from 0. A ``src_last`` on any other beat, or its
absence on the final beat, is a framing error of the load. It sets the source error bit of STATUS and the
``source_error`` flag of that job's result, and changes nothing else.

Result
------

One result is returned for every job, in job order.

========= ============ =================================================================
Bits      Field        Meaning
========= ============ =================================================================
15:0      tag          The job's tag
23:16     scored       Candidates whose distortion was computed
24        valid        A valid model was found
25        nofit        The least-squares determinant was zero and the search started from the identity model
26        clamped      The returned model's footprint was clamped at the tile edge, 0 with no valid model
27        malformed    The job was malformed
28        tile_error   The fill that wrote the job's tile had a framing error
29        source_error The job's source load had a framing error
31:30     zero
63:32     sse          Distortion of the returned model over the whole block, ``FFFF_FFFF`` with no valid model
95:64     p0           Horizontal translation, signed, sign-extended from 24 bits
127:96    p1           Vertical translation, likewise
159:128   p2           Affine parameter 2, signed, sign-extended from 18 bits
191:160   p3           Affine parameter 3, likewise
223:192   p4           Affine parameter 4, likewise
255:224   p5           Affine parameter 5, likewise
========= ============ =================================================================

With no valid model the parameters are those of the start model. A malformed job returns its tag, the
malformed flag, ``tile_error``, ``source_error`` and ``sse = FFFF_FFFF``, with every other field zero. Its
two framing flags report the tile and the source load that it consumed (section Job). ``res_data`` is held
while ``res_valid`` is high and ``res_ready`` is low.

The two framing flags belong to the result's own job. They are taken when the job's search starts, at
which point its tile is complete and its source loaded, and they stay with the job until its result is
taken. A fill of the freed half or a new source load, started or completed while the result is held by
back-pressure, does not change them. STATUS bits 8 and 9 still record every framing error since the last
core reset, and the flags tell which jobs were affected.

Releases 1.0 to 1.4 return bits 28 and 29 as zero. Software tells the releases apart by the revision in
the low byte of ID (0x02 from release 1.5, 0x01 before).

APB registers
-------------

The register set is in the ``pclk`` domain. APB transfers follow AMBA APB with ``pready`` and ``pslverr``.
Addresses are byte addresses with bits 1:0 zero.

======= ========= ======== =========================================================================
Address Register  Access   Fields
======= ========= ======== =========================================================================
0x000   ID        RO       ``574D_5302``, bits 7:0 the revision (0x02). Releases 1.0 to 1.4 read ``574D_5301``
0x004   SEARCH    RW       2:0 ``STEPS`` (reset 4), 21:8 ``INIT_STEP`` (reset 64), other bits read 0
0x008   STATUS    RO, core 0 busy (from a job's search start until its result reaches the result port), 1 half
                           A full, 2 half B full, 3 source loaded, 8 fill error, 9 source error, other bits read 0
0x00C   JOBS_DONE RO, core Results that have reached the result port since the last core reset
======= ========= ======== =========================================================================

Every access has at least one wait state, because ``pready`` comes from a flip-flop. A read of ID or SEARCH,
and an access refused when it starts, complete in the second cycle of the access phase. An access that needs
the core and meets a core reset during its transfer completes with ``pslverr`` as soon as the APB domain sees
the reset. Reads of STATUS and JOBS_DONE and writes of SEARCH need the core, marked "core" above, and take a
few more cycles for the transfer. A SEARCH write completes only after the core has taken the new value, so
every job whose header is accepted after ``pready`` uses it.

An access to an unmapped address, with bits 1:0 not zero, or a write to a read-only register completes with
``pslverr``. An access that needs the core completes with ``pslverr`` when the APB domain finds the core in
reset, or not yet confirmed in its configuration after a core reset. Such a SEARCH write changes nothing. The
outcomes of a SEARCH write that meets a core reset are given under Resets.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each passes a two-stage synchronizer in
its own domain, so a reset acts two clock cycles after the pin falls and ends two cycles after it rises. In
``test_mode`` the pins act directly.

A reset pulse that any rising ``clk`` edge samples low resets the whole core domain, and one that no edge
samples does nothing. A pulse is sure to be sampled when it lasts one period plus the setup and hold time of
the synchronizer's first flip-flop at SS (0.05 ns together), and ``presetn`` follows the same rule with
``pclk``. A shorter pulse has one of the two outcomes, depending on its phase against the clock.

=========== ======= ============ ================================
Reset       Clock   Period       Low pulse sure to be sampled
=========== ======= ============ ================================
``rst_n``   clk     0.943 ns     1.00 ns or longer
``rst_n``   clk     0.870 ns     0.92 ns or longer (1.15 GHz grade)
``presetn`` pclk    5.0 ns       5.05 ns or longer
=========== ======= ============ ================================

Release 1.0 required ``rst_n`` to be held low for at least two ``clk`` cycles and ``presetn`` for at least
two ``pclk`` cycles.

A core reset discards every job, tile, source block and result held, clears STATUS and JOBS_DONE, and
raises a configuration-needed level that the APB domain answers by transferring the whole register set.
The SEARCH register keeps its value. The framing flags of the discarded tiles and source loads are
cleared, so every result after the reset carries flags of fills and source loads that started after it.
``job_ready``, ``fill_ready`` and ``src_ready`` are low during reset and rise only when the logic behind
them runs. ``job_ready`` also waits for the configuration transfer.
A beat offered in the first cycle after reset ends is not lost: it waits for ready. All of this holds for a
core reset that a single ``clk`` edge samples, with the engine idle or busy. In release 1.0 such a reset
with the engine idle did not reach the gated flip-flops, which kept their state (JOBS_DONE kept its count).

An APB reset returns SEARCH to its reset value and transfers it to the core. An access in progress is dropped,
and ``pready`` is low during reset. An access that starts before the APB reset ends waits, with ``pready``
low, and is answered when it ends. The core keeps running, so ``job_ready`` is not held for this transfer, and
jobs whose header is accepted before it lands use the old values. STATUS, JOBS_DONE and the framing flags are
held in the core and do not change at an APB reset.

The two resets may overlap and may end in either order. When an APB reset acts between the end of a core
reset and the core's acknowledge of the configuration transfer that answers it, the core takes the
registers' reset values (``STEPS`` 4, ``INIT_STEP`` 64), and a job waiting at the port runs with what SEARCH
holds. A transfer that the core takes before the APB reset acts brings the whole old word, and a read or
SEARCH write that the core has taken is not taken again. A ``presetn`` pulse that no ``pclk`` edge samples
can delay the core's part of an access by the pulse's length and up to three ``clk`` cycles, and changes
nothing else. At power-up ``presetn`` must be sampled low by two rising ``pclk`` edges, and the core takes
no transfer before the APB reset has acted.

A STATUS or JOBS_DONE read whose transfer meets a core reset returns the value that the register held
before the reset, or completes with ``pslverr``.

A SEARCH write in progress when a core reset acts completes with OKAY or with ``pslverr``, depending on
where the reset falls against the write's transfer, because a core reset shorter than a ``pclk`` period can
pass unseen by the APB domain. With OKAY the core took the value and SEARCH holds it. With ``pslverr``
SEARCH holds the new value if the write's transfer had already started, and the old value otherwise, so
software reads SEARCH back to know which. In every case, once ``job_ready`` rises after the reset, the core
runs with exactly the value that SEARCH then holds. The core holds its configuration-needed level from its
reset until a transfer of the register set (or the held request) lands, and ``job_ready`` waits for that
level to fall.

Ordering
--------

Requests that meet on one resource are resolved as follows.

============================================ ==============================================================
Case                                         Outcome
============================================ ==============================================================
Fill of a half while a job searches it       Never happens: the fill waits for that half to be released
Fill while a search runs on the other half   Both proceed
Source load while a job is searched          Waits until that job's search ends (single buffer)
Source load with no job held                 Waits, ``src_ready`` low, until a job is received
Fill with no job held                        Accepted, the tile waits for its job
Job whose tile or source has not arrived     Waits, its search starts when both are present
Job with every candidate rejected            Waits for its tile and source, then returns no valid model
SEARCH write while a job is searched         The running and held jobs keep their settings
Result not taken                             The next search runs, and its result waits in the controller
Fill of a freed half, result held            Proceeds, and the held result keeps its own ``tile_error``
Source load, previous result held            Proceeds, and the held result keeps its own ``source_error``
============================================ ==============================================================
