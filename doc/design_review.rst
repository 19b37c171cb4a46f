Design review
=============

The plan of Rorqual-AGG was reviewed before design work began. Concrete cases
were worked through it step by step, and its budgets were recomputed against
the ASAP7 kit. Findings R1 to R11 come from that review, and S1 to S4 from a
second reading of the plan. Each row gives the failing case, its severity, the
fix or the reason for none, and the test or run that covers it. A later change
to the architecture is reviewed the same way and added here.

Bench runs are runs of the top-level testbench. Items marked not yet run
belong to the first full pass or to sign-off and have no result yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A batch of one beat. Its rows reach the lane queues a few cycles after
       the tlast beat is taken, but the end-of-batch markers left as soon as
       the lane queues were empty, which they already were. Each slice drained
       an empty table and the rows were counted in the next batch. A tlast
       beat with an empty mask started nothing.
     - high
     - The tlast beat carries a batch-end token through the hash and conflict
       stages, valid with an empty mask. The markers leave when the token
       reaches the crossbar and the lane queues are empty.
     - Bench run batch_edges
   * - R2
     - Uniform keys over eight distinct values, well within the 60% load. On
       a single-port bank a slot is read in stage 2 and written in stage 5,
       so one slot takes at most 0.5 rows per cycle, and two of the keys
       often share a bank. The rate falls far short of four rows per cycle.
     - high
     - A write-back buffer per bank forwards pending entries. A row whose slot
       is pending reads no SRAM, a newer merge replaces the pending entry, and
       entries are written when the bank is idle or the buffer is full.
     - Bench run workload (batches of 1, 8 and 32 keys), bench run hot_key
       (with one key at a home in each of the 32 banks in turn),
       performance model table (specification, section Performance model)
   * - R3
     - Four-row lane queues and 4 link credits at 60% load. The credit loop
       is about six cycles and a probe holds its retry credit for at least
       four, so both limits hold the rate under four rows per cycle.
     - medium
     - 8 link credits for a credit loop of 7 cycles, round-robin pointers
       that move only past a grant, a lane-queue depth set by the performance
       model with 10% to spare, and a retry depth accepted only where the 60%
       workload keeps four rows per cycle.
     - Performance model table (specification, section Performance model),
       figure of bench run workload
   * - R4
     - Banks 0 and 2 of one slice send a row to the retry queue in the same
       cycle, and a one-bit ``evt_retry`` pulse counts one of them.
     - medium
     - Each event is a 3-bit count per cycle, added at the top. Inserts and
       merges get counters too.
     - Counter check at the end of each bench run, in particular bench runs
       registers and workload
   * - R5
     - Each clock sink sits about 1,000 um of trunk from the west pin. An RVT
       trunk takes about 490 ps at SS, and with a slice tree of 190 ps the
       insertion comes to about 680 ps against the limit of 590 ps.
     - high
     - Low-Vt clock buffers on the trunk and in the slices, a budget of 350 ps
       at the top, 190 ps in the slice and 50 ps of margin, and the sum
       checked as soon as the first trees exist.
     - Clock insertion and skew script on flat timing (``make
       clock-hierarchy``, not yet run on routed levels). The estimates so far
       miss: the top's trunk reached the slice pins at 626.5 ps on placement
       parasitics (top-cts-2 and top-cts-4), and the slice's own tree takes
       190.8 ps at SS on global routes (slice-route-6), about 817 ps in all.
       A repeated trunk on double-width M6 takes at least about 30 ps per
       100 um at SS with derate (``make trunk-bound``), and each slice pin
       lies about 1,250 um of trunk from the port, so the limit is at the
       bound of this floorplan (``runs/top_clock.rst``, Bound on the
       trunk).
   * - R6
     - A slice of 115 um square. Its 4,000 um² of synthesized cells fill about
       53% of the free area before hold buffers on the 552 SRAM inputs, scan
       hold buffers, taps, the clock tree and repair are added, so the routed
       slice overshoots the target.
     - medium
     - Size from about 5,000 um² of routed cells, about 122 um square, and
       fix the outline at RTL freeze from the first full pass. The
       specification states its definition of utilization because sign-off's
       figure counts the SRAMs.
     - Utilization script (CI). The outline grew to 129.87 um square for
       slice-route-1, which held 51.1% after the tree and hold repair. The
       routed slice-route-6 holds 4,616.3 um², 45.5%; 53% would take a
       slice of 124.02 um and a strip die of 196,414 um² (specification,
       Slice outline and Strip outline).
   * - R7
     - The top carries the current of all slices at about 1.7 W/mm². An equal
       split gives it 1.25%, less than such a mesh is expected to reach,
       while a slice fed on its M5 pins needs only about 0.2%.
     - medium
     - 0.5% in the slice and 2.0% at the top, fed at the top's M9 straps.
     - IR check of each level (not yet run)
   * - R8
     - ``rst_core_n`` falls between clock edges while a beat is offered. The
       synchronized reset falls at once, but ``s_axis_tready`` is a flop with
       a synchronous reset and stays high until the next edge, where the
       producer counts the beat as taken. ``m_axis_tvalid`` and ``reg_ack``
       behave alike.
     - medium
     - These outputs are gated by the output of their domain's reset
       synchronizer.
     - Bench runs core_reset and reg_reset
   * - R9
     - In shift, ``scan_en`` at 1 holds the test enable of each ``ICGx1``,
       OpenSTA then passes no clock through the gate, and the flow gives the
       gated flops no hold repair. A shift hop from an ungated flop into a
       gated one fails hold at FF.
     - medium
     - Timing in the flow leaves ``scan_en`` free. Sign-off's shift mode holds
       the scan flops' ``SE`` pins at 1 instead of the port, so the gates'
       test enables stay free and pass the clock.
     - Sign-off timing check in shift mode at SS and FF, scan flush
       simulation (``make scan-flush``)
   * - R10
     - The core performs a seed write and raises its acknowledge. If
       ``rst_core_n`` falls just after a ``clk_reg`` edge has sampled it,
       ``reg_ack`` follows while the reset undoes the write. One core cycle
       earlier, the request stays up and the write is kept after the reset.
       One case has two outcomes.
     - medium
     - The register domain sees the core's reset through a synchronizer and
       acknowledges nothing while it lasts. A request not yet acknowledged is
       performed once the clear is done.
     - Bench run core_reset (core resets at several phases of a register
       access)
   * - R11
     - A locked ``clk_core`` entry for ``func`` alone would match no mode of
       the ECO's configuration, which times ``eco_func``, and an entry that
       names ``eco_func`` binds nothing in the base configuration.
     - low
     - The locked ``clk_core``, ``clk_reg`` and ``reg_*`` entries name
       ``func`` (and ``shift``), and separate optional entries with the same
       figures name ``eco_func``. The stream budgets are locked for ``func``
       and ``shift``, which leaves the ECO's tighter budgets free to bind in
       ``eco_func``.
     - Sign-off sdc check of the base configuration
   * - S1
     - The forwarding buffer freed an entry at its SRAM write. A slot is
       pending with count 7, a row finds it pending and reads no SRAM, the
       idle bank writes the entry and frees it, and the row then merges with
       neither buffer data nor SRAM data. In the same way, a row that read the
       old value loses a newer merge that is written and freed before the row
       reaches merge.
     - high
     - An entry stays available for forwarding after its SRAM write until
       every row arbitrated up to and including the cycle of that write has
       passed merge. The buffer and its full condition are sized for these
       retained entries and the rows in flight.
     - Slice unit testbench (``tb/agg_slice_tb.sv``), bench run hot_key
   * - S2
     - The claim that with ``scan_en`` held at 1 no clock passes the
       ``ICGx1`` gates, so the shift paths of the gated flops go untimed at
       sign-off.
     - medium
     - The claim holds, since sign-off reads the same constraints in OpenSTA.
       The fix is R9's: the shift mode holds the scan flops' ``SE`` pins, not
       the port, and the flow leaves ``scan_en`` free so that these shift
       paths get hold repair.
     - Sign-off timing check in shift mode at SS and FF
   * - S3
     - A count that wraps to zero marks its slot empty, and the group is lost.
       It takes 2\ :sup:`29` beats of one key in all eight lanes.
     - medium
     - A merge that would wrap the count to exactly zero leaves the slot
       unchanged and spills the row.
     - RTL assertion in the merge stage, slice unit testbench where it can
       reach a count near the wrap. A test of full length is out of reach in
       simulation time.
   * - S4
     - Stream budgets counted from the clock pin against an insertion delay
       of about 540 ps. The output stream's path keeps about 30 ps of the
       cycle.
     - high
     - The constraints count the port budgets from the mean clock arrival at
       the port registers (``at_mean_arrival``). The integration notes
       require the neighbours' clocks to be balanced to that arrival.
     - Sign-off timing check, port budgets and clocks items (not yet run)
   * - H1
     - The first hash added a word to itself rotated by 16 bits, which gives
       the same sum for a key and for the key with its halves swapped. Such
       pairs always collide, and over all keys a slot got between 0.15 and
       2.6 times its share whatever the seed.
     - medium
     - Each step adds the word shifted left instead of rotated, so every step
       maps the 32-bit word one to one and only the final fold can join two
       keys. The interface description, section Hash, gives the function.
     - ``model/check_hash.py`` (every index bit against every key bit, spread
       of sequential and random keys, cost at 60% load), bench runs
       probe_limit_1 and probe_limit_16
   * - P1
     - A batch of 8 or 32 distinct keys whose slots crowd one slice. A row
       link carries, and a slice admits, one row per cycle, so a slice that
       holds more than about twice its share of the keys caps the input. With
       lane queues of 6 the performance model gives 3.09 rows per cycle at
       worst over eight seeds for 8 keys and 3.59 for 32 keys.
     - high
     - Row combining in each lane queue: a new row is added into a waiting
       row of the same key in the same queue while the combined count stays
       at 8 or below, so one granted row can carry the lanes of several beats.
       With queues of 8 the model gives at least 4.0 rows per cycle on every
       seed of every workload, and 4.08 on its most crowded sets of 32 keys.
     - Performance model table (specification, section Performance model),
       figure of bench run workload, bench run hot_key
