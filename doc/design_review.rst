Saury-MW design review
======================

Before design work the plan was reviewed against the requirements in three
independent passes. Each hunted one kind of fault (ordinary operation,
limits and errors and mode changes, budgets) by working concrete cases
through the plan. The plan was then fixed as
below, and each finding is covered by a bench run, a model or a flow run.
Bench runs are named by their ``+test`` argument. The message model and the
pipeline model are the Murphi models in ``model/messages.m`` and
``model/pipeline.m``.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Set 5 way 2 holds G. A lookup for G reads the tags in the cycle in
       which H is installed into way 2, then reads H's data and issues a
       burst from H's body with G's request tag.
     - serious
     - An install is a pipeline operation of three cycles, one at a time.
       Its read slot and write slot are back to back in stage 4 with no
       lookup issued in either, the victim is picked from the read data in
       the write slot, and the data bank is written in the next cycle, in
       which no data read falls. The entry is freed only after the data
       write once the count, including appends in that cycle, is zero.
     - ``+test=miss_replay``, the pipeline model
   * - O2
     - With a width of 128 tiles and an aligned base, every header of a
       slice falls into 16 of the 128 sets, and an 8 x 8 block re-read in
       row-major order gets no hits.
     - minor
     - The set is header index bits 9:3 XOR bits 16:10 and 30:24 in
       reversed bit order, bits 23:17 and bits 35:31, and bits 2:0 stay in
       the tag (29 bits). A straight fold cancels the row term at widths
       near 1032 tiles (1016, 1032 and 2032 put a slice's eight headers of
       an 8 x 8 block into one set), which the reversal avoids.
     - reference-model test of headers per set over widths of 8 to 2048
       tiles
   * - O3
     - The second of two back-to-back hits in one set reads the LRU bits at
       the edge where the first writes them, and writes back stale state.
     - minor
     - The whole word written to tag macro 1 in one cycle replaces the read
       data of the same set in the next cycle, for a lookup and for an
       install's read slot, so no LRU update is dropped.
     - ``+test=miss_replay`` (back-to-back hits, then a miss whose victim is
       checked against the reference model)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - With MISS_ENTRIES = 8, the walker at its cap and demand holding
       three, four back-to-back misses reach allocation in stage 5 with no
       free entry. A replay queue at 127 of 128 has the same gap.
     - serious
     - A slice takes a request only while its free entries and its free
       replay slots each exceed the lookups in flight (input register, skid
       queue, decode register, stage 5 and the two outstanding ready
       grants, walker lookups included). The walker needs one entry more.
     - ``+test=full_tracker``, ``+test=backpressure``, the pipeline model
   * - L2
     - With a toggle handshake, a core reset alone after an odd number of
       transfers repeats the last write, and a fabric reset alone invents a
       transfer from hold registers being cleared.
     - serious
     - A four-phase level handshake, idle at reset on both sides. The core
       half acts only after seeing the request low since its own reset, the
       fabric half waits for the acknowledge to read 0 after its own reset,
       and the hold registers have no reset and load only when idle.
     - ``+test=core_reset``, ``+test=fabric_reset``, ``+test=registers``
   * - L3
     - An error fill installs nothing, so its entry is never freed. Sixteen
       such errors fill the tracker and both request ports stop until a core
       reset.
     - serious
     - An error fill marks its entry failed and removes it from the match.
       Its waiting requests are dropped at the replay head, the entry is
       freed when its count reaches zero, and later lookups fetch again.
     - ``+test=fill_errors``, the message model
   * - L4
     - A header read as all ones has sixteen lengths of 31, which gives a
       496-byte burst, a burst across 4 KiB, or an offset beyond 8 bits.
     - serious
     - A header with any length above 16 is handled as a fill error.
     - ``+test=fill_errors`` (lengths of 17 and 31)
   * - L5
     - A descriptor takes three writes, each broadcast about eight cycles
       apart, so while surface 2 moves from base 0x0F_FFFF_F000 to
       0x10_0000_0000 requests are decoded with a mixed base.
     - serious
     - The write to DESC_CTRL commits the staged words, and the whole
       descriptor is broadcast in one cycle to every slice.
     - ``+test=commit_traffic``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The sign-off limits allow 28,000 cells for the top and 44,000 for the
       slice, twice the plan.
     - serious as reported
     - None for the ceilings, because synthesis settings alone move the
       count by half before the first synthesis fixes it. The first
       synthesis set MISS_ENTRIES to 8 (21,882 cells a slice) and moved the
       top's plan from 14,000 to about 26,000 cells (26,403 synthesized),
       for the reasons given in the plan.
     - trial-synthesis cell report for both levels
   * - B2
     - A 16:1 descriptor mux with a 16 x 16 multiply takes 1.1 to 1.3 ns,
       and the masked sums with ARLEN about 1.0 ns, against 1.141 ns after
       uncertainty.
     - serious
     - Each is split over two stages, so an isolated hit takes 10 cycles.
     - placed slice timing at SS, ``+test=workload`` (hit latency 10)
   * - B3
     - The AR handshake crossed the partition boundary twice in one cycle,
       and event pulses from the south row travel about 455 um to the north
       strip.
     - minor
     - Valid and ready across the boundary come from flops on both sides,
       each receiver keeps a queue for every grant still outstanding, and
       event counts are registered again in the nearest strip. The top's AR
       receiver has no input register, so the route from the slice and the
       AR arbiter share one cycle at the top.
     - flat timing across the hierarchy (not yet run)

Budgets that hold
-----------------

The reviews also recomputed these budgets and found that they hold, with the
margins noted. The slice outline was then about 125 x 114 um at 54% and the
top about 540 x 270 um. The slice outline is now fixed at 126.144 x
116.640 um, and the top's is 538.380 x 269.190 um on the frozen RTL. The slice pins fit easily on
the free M5 tracks (169 north and 239 south with the final port list,
against about 1,620 free tracks an edge at the fixed outline). Hold fixing
on the slice's macro inputs needs a few thousand small buffers, about
200 um2. The top's IR drop is estimated at
1.3 to 2.0% against its 2.0% share, which is thin, so the bumps are
modelled as pad areas on the straps. The derivations are in the Saury-MW
plan.

Changes made with the RTL
-------------------------

The RTL changed the plan in these places. Each row gives the case that
forced the change.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The top's valid follows the slice's ready with no register, and the
       decoder can stall at any time. With an input register and a
       two-entry skid queue the slice must drop ready while grants are
       still outstanding and cannot take one request a cycle.
     - minor
     - A three-entry skid queue, with ready computed from the occupancy
       and the two outstanding grants. The boundary rule now counts the
       transfers in flight for each kind of receiver.
     - ``+test=workload`` (2.000 requests per cycle), ``+test=backpressure``
   * - R2
     - Hits and replays share the burst generator with no rule, and under
       an unbroken hit stream a waiting replay never leaves.
     - serious
     - A stage-6 hit wins, and a replay that loses holds back the next
       demand lookup for one cycle.
     - ``+test=miss_replay`` (four replays under a stream of hits, each
       within 16 + 4k cycles of the fill)
   * - R3
     - With an input register on the top's side of the AR boundary the hit
       path takes 11 cycles, the whole bound, and leaves no stage for a
       wire.
     - minor
     - The slice's AR wires go straight into the merge's receive queue and
       arbiter, so a hit takes 10 cycles and a fill 7.
     - ``+test=workload`` (hit 10, fill 7), flat timing across the
       hierarchy
   * - R4
     - The top synthesizes to 26,403 cells against a plan of 14,000.
     - minor
     - The plan is set to about 26,000, from the boundary registers, the
       crossbar queues and the sixteen descriptors with their staging
       words (about 8,300 flops).
     - trial-synthesis cell report

Second review
-------------

A second reading of the plan against the requirements gave four more cases.
Each now has a directed test. Three were already handled by the design, and
the fourth found a fault that is fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A header fetch reads the old header, software rewrites the header
       and invalidates, and the old fill arrives after the sweep. Installed
       as valid, it serves every later request for that tile.
     - serious
     - Already handled. Every entry in use at the invalidate is stale: it
       serves only the requests already waiting on it, leaves the match and
       never installs. Lookups wait for the sweep.
     - ``+test=commit_traffic`` (old fills held over the invalidate, demand
       and walker fetches, eight arrival times), the message model
   * - S2
     - Two free entries, two requests accepted, and then a walker lookup
       issued behind them takes an entry that the second request relies on.
     - serious
     - Already handled. The walker issues only while the free entries
       exceed every lookup in flight, accepted requests included, by one.
       The miss tracker asserts that no allocation finds it full.
     - ``+test=full_tracker`` (walker and demand misses racing for the last
       entries, 16 rounds), ``+test=backpressure``, the pipeline model
   * - S3
     - With ready registered at the sender, a burst is read twice or lost
       at the AXI ports, and a third transfer overruns a two-entry skid
       queue at the slice boundary.
     - serious
     - Already handled. ``m*_arready`` and the slice's ``ar_ready`` drive
       the enable of the sender's output register directly, and the
       request skid queue has three entries (R1). Every queue asserts that
       it is never pushed when full.
     - ``+test=backpressure`` (``m*_arready`` patterns 0101, 0011, long
       stretches, low in the cycle after each handshake)
   * - S4
     - A core reset shorter than an ``hclk`` cycle during an AHB write. The
       bus did not hang, but a write that was answered with ERROR was
       performed after the reset, because ``core_live`` rose again before
       the request reached the core.
     - serious
     - Fixed. ``core_live`` rises only after the request has read 0 for 12
       ``clk`` cycles, which outlasts both synchronizers, and the interface
       states the response to a reset of any length.
     - ``+test=core_reset`` (pulses of 0.5 to 2 ns at four phases)
