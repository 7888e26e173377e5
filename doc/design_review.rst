Diphda-KVC design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. Cases R1 to R9 come from
that review. Cases C1 to C6 come from a second review of the same kind, held
on the plan as changed. Cases D1 to D5 come from a review of the design as
signed off in runs part-15 and top-17, and cases P1 to P3 from a review of the
plan as changed for D1, held on the requirements and the plan only.

Tests are the testbench's runs, selected by name with ``+test=NAME``:
``workload``, ``back_to_back``, ``evict``, ``wrap``, ``sinks``, ``clear``,
``reset_traffic``, ``reset_min``, ``reset_async``, ``registers``,
``rotation`` and ``admission``. The
reference model's stimulus generator writes their cases, and the testbench
checks every beat, every register response and the port timing against the
model. The last column names the part of each run that covers the case, or
says that nothing does. The Murphi models of the ring controller, described
in the specification, section Protocol model, are listed where they check
the case.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Gather B, accepted one cycle after gather A's last read command,
       overwrites the coefficients of A's last token in the rotators, meets
       A on the single-port coefficient SRAM and meets A's sink beats on a
       stream without ready.
     - serious
     - Acceptances at least 8 cycles apart, and none before the previous
       stream would end. Two coefficient banks since C6.
     - Back-to-back gathers over every pair of window and sink shapes, and
       gathers presented 1 to 12 cycles after the last acceptance, in
       ``back_to_back``. A round of back-to-back gathers of all layers in
       ``workload``. Protocol models.
   * - R2
     - A hold decided from the first beat of an evicting append reaches the
       ingress after back-to-back beat 3 has passed, so a gather at t+6 sees
       the new window with old coefficients or misses the token, and
       one-token gathers starve the rewrite.
     - serious
     - The ingress holds every beat 3 until released. For an evicting append
       ``req_ready`` is low from the hold to the end of the bank write, the
       rewrite starts after the coefficient reads in flight, and beat 3 is
       released after it.
     - Evicting appends with gathers presented at t+0 to t+6, evicting
       appends during a run of one-token gathers, and evicting appends with
       gaps between beats, in ``evict``. Evictions through arbitrary
       coefficients in ``rotation``. Protocol models.
   * - R3
     - A bank write slipped by one frame still meets a read at the wrap of a
       length-9 window, an early credit lets the next token reload the write
       buffers, and a gather at t+6 reads the slot before its write.
     - serious
     - Each row write is issued only without a read of its bank and after the
       layer's gathers have read the slot. No gather is accepted while a
       committed write is unfinished, and beat 0 of the next token is
       released only when no write is pending.
     - Appends into the bank being read, back-to-back appends during a long
       gather, gathers of a one-token window at t+k, and appends behind a
       write held by bank reads, in ``wrap``. Gathers at t+k in ``evict``.
       The wrap-hazard guard cannot fire at the ports under the present
       timing, because the coefficient rewrite of an eviction, up
       to 80 cycles, always starts after the gathers' coefficient rows are
       loaded, and by then the gathers have read the evicted token. The
       wrap run shows no hazard for that reason, which proves nothing about
       the guard. The pipeline model, with its rewrite shortened to three
       cycles, checks the ordering that the guard keeps, and the write
       scheduler's unit test drives the guard directly: an evicting write
       waits while the hazard is raised, before any row and between rows.
   * - R4
     - A sink append to one layer meets a gather of another layer that reads
       its sinks from the single-port sink store in every cycle, and one of
       them loses data.
     - serious
     - The ingress holds beat 0 of every token. A sink append is released
       only when no accepted gather has sink reads left, and no gather is
       accepted until the sink is written.
     - Sink appends during a gather that streams eight sinks, sink appends
       during back-to-back gathers, and gathers at t+k after sink appends,
       in ``sinks``. Protocol models.
   * - R5
     - Phase accumulators and coefficients survive a reset in SRAM, so keys
       are rotated with stale coefficients and the first eviction adds to a
       stale accumulator.
     - serious
     - A layer clear sets the accumulators to 0 and the coefficients to
       (1.0, +0) and applies the staged settings. After a core reset every
       layer is disabled until cleared.
     - A core reset followed by a gather and by unrotated keys after the
       next clear, and the first eviction after a clear, in ``clear``.
       Evicting traffic after each core reset in ``reset_traffic``.
   * - R6
     - During a core reset the AXI slave still accepts reads of core
       registers and of the table.
     - serious
     - The AXI slave accepts no address and no write data while either
       domain is in reset.
     - Register accesses during a core reset in ``reset_traffic``. A core
       reset in each cycle of a write, and both resets in each cycle of a
       read, in ``reset_min``.
   * - R7
     - Each partition side edge needs more pins than the central band has M4
       and M6 tracks.
     - serious
     - Append and stream pins on M6 over the bank rows, with straps on a pitch
       that leaves their tracks free. Broadcast and notify in the band.
     - The partition floorplan check, the bus plan check and the partition's
       global routing, which stops the flow on overflow. No bench run.
   * - R8
     - The last coefficient row of the first token lands one cycle before
       use, so a capture stage would rotate dimensions 112 to 127 of the first
       token with stale coefficients.
     - minor
     - Coefficient rows load straight from the broadcast pins into the
       coefficient bank.
     - ``workload`` and ``rotation``, which check every window key bit for
       bit, token 0 included, after evictions have moved the
       coefficients.
   * - R9
     - With one sine value in a table row a rewrite needs over 130 cycles
       against 80.
     - minor
     - Each table row holds the sine and cosine of two angles, one read for
       each pair.
     - Every run with evicting appends, ``evict`` above all. The testbench
       fails an evicting append whose beat 3 waits more than 96 cycles.
   * - C1
     - A clear lets new appends overwrite slots that a running gather has not
       read.
     - serious
     - A clear waits for every accepted gather to finish its bank and sink
       reads.
     - ``clear``: a clear while a gather streams, and an append of the layer
       presented while the clear waits for a gather (its beat 0 waits from
       the fourth cycle of that wait until the clear has run, and the token
       lands in the cleared window).
   * - C2
     - A clear in the middle of an append turns a window token into a sink
       with three quarters missing.
     - serious
     - New first beats of the layer are held, started tokens commit under the
       old settings, and then the clear runs.
     - A clear in the middle of an evicting append, and a clear of another
       layer during an append, in ``clear``.
   * - C3
     - Asynchronous assertion of one reset can corrupt the running domain and
       the SRAMs.
     - serious
     - Assertion and release synchronized in each domain, synchronous resets
       only, SRAM enables from registers.
     - Each reset alone and both in mid-traffic in ``reset_traffic``.
       Minimum-length resets, and resets in each cycle of an AXI transfer, in
       ``reset_min``. The testbench changes the reset pins only at clock
       edges, so the asynchronous side of the synchronizers is not covered.
   * - C4
     - A core reset in the middle of a token misaligns every later append.
     - serious
     - ``app_first`` port. After a reset the ingress discards beats until one
       with ``app_first`` set.
     - A core reset during an append, and appends right after it, in
       ``reset_traffic``. Stray beats without ``app_first``, and beats 1 to 3
       with ``app_first`` set, in ``clear``.
   * - C5
     - The ring controller is not told that a sink append waits.
     - serious
     - The notify bus reports a waiting beat 0 with its layer. The ring
       controller closes ``req_ready``, waits for the accepted sink phases
       and releases that token only.
     - ``sinks``. Protocol models.
   * - C6
     - A single coefficient register in each partition forces a gap between
       back-to-back gathers.
     - minor
     - Two coefficient banks in each partition. The admission rule that kept
       a gather waiting for the previous one's last read command is removed.
     - ``back_to_back``. The testbench fails a gather that had nothing else
       in its way and is not accepted at a_prev + max(8, beats_prev), and it
       measures the gaps between back-to-back streams.
   * - D1
     - In the workload run of the sign-off of top-17 a gather presented while
       the previous one streamed started 79 cycles after its last beat. An
       evicting append held ``req_ready`` low for gathers of every layer from
       its ``last_wait`` through the 68-cycle rewrite and its bank write, so
       in steady decoding every append of one layer stalled the stream of
       another.
     - serious
     - An append holds only gathers of its own layer. The rewrite runs beside
       gathers of other layers, whose coefficient reads win the SRAM port; a
       finished row waits in a one-row buffer for a free cycle, and
       acceptances are at least 10 cycles apart while a rewrite waits or runs.
       ``req_ready`` stays a register (P2). The interface specification,
       section Gather request, lists every wait of a gather and its bound.
     - The workload run fails an unexplained gap or a wait past its bound and
       reports ``gather_gap_cycles`` and the worst wait by cause. It failed
       on the RTL of commit 260106b (33 gaps, worst 78 cycles). Gathers of a
       layer in flight while it evicts in ``wrap``. Protocol models.
   * - D2
     - The top placed 34,761 cells from 18,324 synthesized, 16,100 of them
       repair buffers, most of the hold buffers on the 512 append inputs,
       because the ingress registers capture against a minimum input delay
       of 0 at the mean clock arrival with 5% derate on about 500 ps of
       latency.
     - moderate
     - The run record of the top's repair buffers lists them for each level
       by cause and net class, with the clock-structure change for the port
       registers. The specification, section Cell counts, gives each level's
       synthesized, clock-tree, repair and physical cells from a named run.
     - ``make repair-buffers`` on the routed layouts of both levels.
   * - D3
     - The bench and the four-state check changed ``rst_n`` and
       ``reg_rst_n`` only at clock edges, so the synchronizers' asynchronous
       side and a release close to an edge were never exercised.
     - moderate
     - None needed in the design. The bench drives the pins between edges.
     - ``reset_async``: 1,116 resets, each alone and both together, at 0.05
       to 0.95 of a period after an edge, at the minimum length and longer,
       in mid-traffic and in each cycle of AXI writes and reads, in four
       states and from random start states. It passes, and fails on copies
       with a late ``req_ready``, a one-stage synchronizer or an AXI slave
       that leaves idle in a core reset.
   * - D4
     - A committed timing excerpt named its logs by absolute paths of the
       build machine.
     - minor
     - Committed excerpts, documents and script messages give paths
       relative to the repository.
     - A search of every committed file for the build machine's paths.
   * - D5
     - The routed picture of the partition showed its M6 straps and little
       else.
     - minor
     - The pictures show the macros, each unit's cells in its own colour and
       the bus rows and stations, with the straps hidden.
     - The pictures in runs/ and at the head of the README.
   * - P1
     - The protocol models still gave the rewrite the coefficient SRAM's
       port for its whole length, with a 3-cycle rewrite, so the port
       sharing, the row buffer and the 10-cycle spacing were never exercised
       and the stated results belonged to the old rules.
     - serious
     - Both models follow the new rules. The pipeline model runs the rewrite
       at its real cadence, with the row buffer, the spacing and reads that
       win, and checks that no row is lost, that the port is never read and
       written at once and that no gather reads a mix of old and new rows.
     - ``make model``, with selftests that remove the spacing, the buffer
       and the evicting layer's hold. Its counterexample (a rewrite that ends
       8 cycles after its last row) is a case in ``evict``.
   * - P2
     - A ``req_ready`` that selects the hold by ``req_layer`` in the same
       cycle makes a path from an input pin to an output pin within one
       cycle, 170 ps after the 400 ps on each side and the uncertainty.
     - serious
     - ``req_ready`` stays a register. While a layer is held, it rises only
       for a request presented in the cycle before, whose layer then cannot
       change. A request first presented in the cycle of its gapless
       acceptance waits one cycle, a wait that the interface specification
       names. The first global route with the combinational ready missed
       setup on that path by 43 ps.
     - Top timing at sign-off. The workload run classifies the one-cycle
       wait.
   * - P3
     - The plan said that a rewrite ends at most 2 cycles after its last row
       and lasts at most 70 cycles. A gather of another layer accepted just
       before the last row is finished delays its write by 8 cycles, so the
       rewrite lasts up to 76 cycles.
     - minor
     - The plan and the bounds of the gather's own-layer wait are corrected
       (68 to 76 cycles, within the 80-cycle bound).
     - Pipeline model (checks the 8-cycle bound). A case in ``evict``.

Two points were not faults but are watched. The top's cell estimate had
little margin once the frequency words, port buffers and hold buffers were
counted. The placement run with the RTL of commit 6d33b79 has 23,929 top
cells against the estimate of 16,000, as the specification, section Cell
counts, gives. Two rotators a partition would bring the gather latency to the
bound with no margin.

The ``registers`` run covers the register map, and the ``clear`` run covers
empty gathers and disabled layers, which no case above needed.

The protocol models found six further cases in the rules as first written,
which the specification, section Protocol model, lists with the decisions
that close them. Each is a bench case: sink releases against a gather's sink
reads and the next token after a sink in ``sinks``, clears during an empty
gather's coefficient reads in ``clear``, table accesses during coefficient
reads in ``registers``, and sink appends under back-to-back gathers and
gathers requested around a held sink or evicting beat in ``admission``. The
``admission`` run failed once on the RTL, because ``req_ready`` fell two
cycles after the ring controller first saw the held beat; the RTL was changed
and the run passes.


Review of the two-rotator derivative
------------------------------------

The plan's section Two-rotator derivative was reviewed once, against the
requirements, the plan and the released block's specification, by one
reviewer who looked for failures in normal operation, at limits and mode
changes, and against the budgets. The pipeline at N = 2, the stations, the
stream rule, the coefficient banks, the wrap hazard over a 512-token window,
bank writes and visibility, the empty gather and the floorplan were worked
through and found sound. Three cases came out of it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D-N1
     - The plan counted the derivative top's port delays from one named
       register clock pin near the mean. Sign-off counts the budgets from
       the mean at every corner, so every input path would gain the pin's
       offset from the mean (5.7 ps at SS with release 1.2's pin), and at FF
       the offset is not chosen at all.
     - serious
     - The top keeps the mean-arrival reference in its own constraints. The
       derivative's flat timing counts the top's port delays from the mean
       clock arrival at the top's own registers at each corner, a fixed
       figure, instead of the mean over every register of the flat netlist,
       which moved the reference later (R21). The top's routed repair then
       keeps only 4 ps of setup in hand, as the partition does, where the
       released top keeps 30 ps for the flat view.
     - Flat timing of the derivative in ``make n2-checks``; sign-off
       ``timing`` of ``kvc_top_n2``.
   * - D-N2
     - With one RTL, release 1.5 rebuilt from the new sources would start
       its ECO from another placement, and its spares would not be the ones
       named.
     - none as stated
     - Release 1.5's base is rebuilt from release 1.4's commit and its ECO
       is the patch netlist in its script, so neither reads the new RTL. The
       new RTL at N = 4 is the reference of the ECO'd top's equivalence, RTL
       and bench checks only, and it is proven equal to release 1.5's RTL.
     - ``make rtl-equiv`` (both levels against commit 7922933), with
       ``make rtl-equiv-bad`` finding release 1.4's difference; ``make
       release`` at the new commit reproducing release 1.5's sign-off.
   * - D-N3
     - At N = 2 coefficient row k holds pairs of the accumulator rows k,
       8+k, 16+k and 24+k. A rewrite in ascending order finishes its first
       coefficient row only in cycle 53 and the rest every second cycle, so
       a gather of another layer accepted in cycle 52 blocks the coefficient
       port and the one-row buffer overflows.
     - minor
     - At N = 2 the rewrite takes the accumulator rows in the order k, 8+k,
       16+k, 24+k, and finishes each coefficient row before the next.
     - Every rewrite timed within 80 cycles in the bench at both grades, with
       gathers of other layers accepted during one in ``evict``; the phase
       engine's unit test at N = 2 checks the row order; the pipeline model
       at the N = 2 cadence; the planted ascending order
       (``n2_ascending_rewrite.patch``), which the bench catches.
