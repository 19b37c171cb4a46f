Rorqual-AGG specification
=========================

Rorqual-AGG is the hash group-by aggregation unit of one core of the analytics
processor. It takes rows of keys and values on a 512-bit AXI4-Stream, keeps a
count and a sum for each distinct key in a hash table of 8,192 slots, and
streams the groups out on a 256-bit AXI4-Stream when a batch ends. A row that
finds no slot within the probe limit leaves at once as a spilled row, and the
consumer adds it to its group. What can be seen at the ports and registers is
given in the interface description.

The unit is built in ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C) with
OpenROAD-flow-scripts. It is a top level that holds eight copies of one
hardened partition, the slice. The top level hashes the rows, merges equal
keys within a beat, and carries each row across a crossbar to the slice that
owns its slot. Each slice keeps 1,024 slots in four SRAMs and returns its
groups and spilled rows to a gather unit, which drives the output stream.

Data flow
---------

A beat of eight lanes enters through an input register stage. Eight hash units
turn each key into a slice number and a home slot, and a conflict matrix beside
them merges lanes with equal keys into one row. The crossbar queues the rows by
lane and sends each to its slice over a credited link. The slice probes its
table, starting at the home slot, and either adds the row to a group, inserts a
new group, or spills the row. When the batch ends, each slice reads out its
table and sends the groups over a credited link to the gather unit, which
packs two records per beat onto the output stream.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top module and level
     - ``rorqual_agg``
   * - Partition module and level
     - ``agg_slice``, placed as ``u_slice_0`` to ``u_slice_7`` from west to
       east
   * - Clocks
     - ``clk_core``, ``clk_reg``
   * - Resets
     - ``rst_core_n``, ``rst_reg_n``
   * - Timing modes
     - ``func`` and ``shift`` for the base revision. The ECO revision times
       ``eco_func`` in place of ``func``.
   * - Port prefixes
     - ``s_axis_`` input stream, ``m_axis_`` output stream, ``reg_`` register
       port, ``scan_`` test
   * - SRAM
     - ``fakeram_256x128`` of the ASAP7 platform, behind the wrapper
       ``agg_sram``
   * - Clock gate
     - ``ICGx1_ASAP7_75t_R``, behind the wrapper ``agg_clock_gate``
   * - Synchronizers
     - ``agg_sync`` for levels and held words, ``agg_reset_sync`` for resets
   * - Common sizes
     - package ``agg_pkg``
   * - Retry-queue depth
     - ``RETRY_DEPTH``, entries per slice
   * - Throughput figure
     - ``FIGURE rows_per_kcycle N``, printed by the workload run of the
       testbench
   * - Sign-off configurations
     - ``signoff/agg_slice.toml``, ``signoff/rorqual_agg.toml``,
       ``signoff/rorqual_agg_eco.toml``

Top level pipeline
------------------

Input register stage
~~~~~~~~~~~~~~~~~~~~

The input stage is a skid buffer, so ``s_axis_tready`` comes from a flop.
After the beat with ``s_axis_tlast`` is taken, ``s_axis_tready`` stays low
until the batch's output is complete.

Hash units and conflict matrix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There is one hash unit per lane. It maps the key and the seed in effect to a
13-bit index over two pipeline stages, and each index bit depends on all key
bits. The function and the split of the index into slice and home slot are
given in the interface description, section Hash.

The conflict matrix runs in parallel with the hash. It compares the keys of
all pairs of lanes with set mask bits. For each set of equal keys, the lowest
lane leads and carries a row whose count is the number of lanes in the set (1
to 8, 4 bits) and whose sum is the sum of their values (35 bits, signed). The
other lanes of the set are dropped. The leader and the count of each lane are
registered in the first stage, together with the key comparisons, so the lane
queue's lookup in the second stage starts from flops.

Batch end
~~~~~~~~~

The tlast beat carries a batch-end token through the hash and conflict stages.
The token is valid even when the beat's mask is empty. When the token reaches
the crossbar and the lane queues are empty, the crossbar sends an end-of-batch
marker (``row_last``) on each slice link behind the last row of the batch.
Without the token, a batch of one beat would close before its rows reached the
lane queues.

Crossbar and allocator
~~~~~~~~~~~~~~~~~~~~~~

The crossbar has eight inputs, one per lane, and eight outputs, one per slice.
Each input has a lane queue, and any row in a queue may request its slice.
The allocator is separable and input-first, as described in the OpenSoC Fabric
paper, section 3, router and allocators:

1. Each input picks one of the slices that its rows request with a
   round-robin arbiter, and requests it with its oldest row for that slice.
2. Each output picks one of the inputs that request it with a round-robin
   arbiter.

A request counts only where the slice link has a credit, and an arbiter's
pointer moves only past a granted request. Rows of one lane can therefore leave
out of order, which the output allows because record order is free. The grants
are registered, and in the next cycle each lane queue reads its granted row
into a read register beside the queue. In the cycle after that, the crossbar
selects each slice's row from the eight read registers into the link register,
which drives the link to the slice's input register. The link register is the
only register between the read registers and the slice, so it can be placed
anywhere along the link and the wire is split over two cycles. A granted entry
is freed once it has been read, and until then it requests no slice and takes
no row. The lane-queue depth (``LANE_QUEUE_DEPTH`` in ``agg_pkg``) is set with
the performance model so that the 60% workload holds four rows per cycle with
10% to spare (section Performance model).

A row link carries one row per cycle, and a batch of few keys can crowd one
slice, so the lane queues combine rows. A row that enters a lane queue is
compared with the rows waiting in that queue. If one has the same key and the
two counts add up to 8 or less, the new row is added into it (count and sum)
and takes no entry. The comparison is made one stage ahead of the write, and
the matched entry is held back from the allocator for that cycle, so a row is
never added into an entry that is leaving. The row ahead in the same queue,
which is written in that cycle, is compared too, so rows of one key that
follow each other combine. Counters then count a combined row
once (interface description, section Combining rows).

Credits
~~~~~~~

A row link spends a credit for each row and each marker. The credit comes
back once the row has left the slice's input buffer, and the loop takes about
seven cycles:

1. Grant in the allocator.
2. Read of the granted row into the lane's read register.
3. Selection into the link register.
4. Link into the slice's input register.
5. Bank arbitration, which takes the row from the input buffer.
6. Credit register in the slice.
7. Link back into the top's credit counter, which counts the credit in the
   cycle in which it arrives.

A link that carries a row in each cycle needs one credit for each cycle of the
loop. Each row link has 8 credits (``LINK_CREDITS``), which covers the seven
cycles with one to spare for cycles in which the head of the input buffer
waits for its bank or a retry-queue credit. The slice's input buffer has one
entry for each credit. The gather links work the same way with fewer credits
(``GATHER_CREDITS``), because the output stream takes at most two records per
cycle for all eight slices together.

Gather and output register stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gather unit takes records from the eight gather links, picks up to two per
cycle in round-robin order, and packs them into a beat. Each link writes into a
queue of three entries, and each record then moves into an offer register of
its slice, from which it is picked. The queue and the offer register hold the
four records that the link's credits allow. The queue shifts towards its first
entry, which alone feeds the offer register, so a record crosses the strip on
a plain wire. A record is issued to the offer register only once the offer is
empty, and it arrives there in the next cycle. A slice therefore offers at most
one record every three cycles, and the eight slices together still fill two
records per cycle. A done marker takes the same path and is dropped when it
reaches the offer register. The issue also sets a ready flag for a record, or
a done flag for a marker, in the cycle in which the offer register loads. The
pick starts from these flags, which sit beside the pick logic, and not from
the offer register, which sits out towards its slice. The credit of each record or marker goes back to
the slice two cycles after it leaves the offer register.

The pick is registered as one-hot selects in the pick register at the head of
the output stage, and the two records are read from the offer registers in the
next cycle. An offer register is loaded no earlier than two cycles after its
record was picked, so the record is still there for that read. The output
stage then holds up to three beats, in the output register and two queue
entries behind it. The gather counts the beat in the pick register as taken
space, so the stage takes one beat per cycle while the stream takes them. A
record therefore reaches the output stream two cycles after it is picked.

The output register drives ``m_axis_tdata``, ``m_axis_tkeep``,
``m_axis_tuser`` and ``m_axis_tlast`` straight from its flops, and
``m_axis_tvalid`` comes from a flop. Each bit of ``m_axis_tkeep`` has a flop
of its own. The output register loads through a clock gate whose enable
follows ``m_axis_tready``, so ``m_axis_tready`` reaches only that gate and the
few control flops of the stage. When all eight done markers of a batch have
arrived, the gather sets ``m_axis_tlast`` on the beat that carries the last
records, or on a beat with no record when none are left.

Slice
-----

SRAM map and entry
~~~~~~~~~~~~~~~~~~

A slice holds 1,024 slots in four single-port SRAMs of 256 words of 128 bits.
Slot s lies in bank s mod 4 at address s div 4, so consecutive slots lie in
consecutive banks and each probe step moves to the next bank. An entry has the
layout of an output record (interface description, section Output stream), and
a count of zero marks an empty slot.

Bank pipeline
~~~~~~~~~~~~~

Each bank has its own pipeline, and a slot is only read and written by the
pipeline of its bank. The stages, counted from the slice port, are as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 1
     - Input register and input buffer
   * - 2
     - Bank arbitration and SRAM read. A write from a full write-back buffer
       wins over a retry, which wins over a new row.
   * - 3
     - SRAM output register
   * - 4
     - Merge (slot match against the write-back buffer, priority pick, bypass
       mux, key compare, count and sum addition)
   * - 5
     - Write into the bank's write-back buffer, or a push into the retry queue
       or the spill buffer

The merge stage and the write-back register form a loop of one cycle. On a
key match the merged entry is written back. On an empty slot the row is
inserted. On another key the row goes to the retry queue with its slot plus
one. A row that has probed ``PROBE_LIMIT`` slots without a match or an empty
slot is spilled. Without contention a row takes 5 cycles from the slice port
to write-back or retry, against the limit of 8 cycles.

Forwarding and write-back buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A single-port bank would read a slot in cycle 2 and write it in cycle 5, so a
hot slot would take only 0.5 rows per cycle and a batch of a few distinct keys
could not reach four rows per cycle. Each bank therefore has a small write-back
buffer that also serves as its forwarding buffer. It holds each merged entry of
the bank that the SRAM does not have yet.

- A row whose slot is pending in the buffer at arbitration reads no SRAM.
- A newer merge to a slot that has an entry in the buffer replaces that entry.
- A pending entry is written to the SRAM when the bank has no read to serve,
  or when the buffer is full.
- The merge stage compares the row's slot with the entry written back in the
  previous cycle and with all buffer entries, picks the newest match, and uses
  the SRAM data only when nothing matches.

A row whose slot is pending also launches when the buffer counts as full, and
reserves no entry, so a hot slot takes one row per cycle in every bank: one
key in every lane at one beat per cycle keeps the input at eight rows per
cycle (at least 7,800 rows per 1,000 cycles over a batch of 600 beats)
whatever the bank of its home slot.

An entry stays available for forwarding after its SRAM write until every row
arbitrated up to and including the cycle of that write has passed merge. Such a
row either skipped its SRAM read because the slot was pending or read the value
from before the write, so it needs the entry at merge. A newer merge to a
retained entry makes it pending again.

The buffer counts as full when its free entries, with retained entries counted
as taken, are no more than the bank's rows in flight (arbitrated and not yet
written back). A bank reads or writes at most once per cycle, so its retained
entries and its rows in flight together number at most three, the cycles from
arbitration to merge. The buffer therefore holds three entries beyond the four
planned for pending writes, seven in all.

Retry queue
~~~~~~~~~~~

The retry queue holds ``RETRY_DEPTH`` rows for the whole slice. A new row is
admitted from the input buffer only when it can take a retry-queue credit, and
it holds that credit until it is written back or spilled. The queue therefore
never overflows and no bank pipeline stalls. A retry goes to the bank of its
next slot.

Each probe holds a credit for at least four cycles. ``RETRY_DEPTH`` is planned
at 8, and a depth from 4 to 16 is accepted after trial synthesis only where the
60% workload keeps four rows per cycle in the performance model.

Spill buffer
~~~~~~~~~~~~

Spilled rows wait in the spill buffer for the gather link. A row that must
spill while the spill buffer is full stays in the retry queue, keeps its
credit, and spills later without probing again. A slice reports a spilled row
to the counters when it sends it.

Count wrap
~~~~~~~~~~

A count of zero marks an empty slot, so a merge that would wrap the count to
exactly zero leaves the slot unchanged and spills the row. A merge that wraps
the count to any other value is written as usual.

Drain and done marker
~~~~~~~~~~~~~~~~~~~~~

A slice starts to drain when the end-of-batch marker reaches the head of its
input buffer and none of its rows is still in a bank pipeline or the retry
queue. It first writes back its pending entries, then reads all 1,024 slots,
sends each slot with a non-zero count as a group record, and writes the slot
back as empty. It sends the done marker on its gather link once its groups and
its spilled rows of the batch have left.

A slice that has taken no row since its last drain holds an empty table, so it
skips the write-back and the read and sends its done marker at once. A batch
without rows therefore offers its ``m_axis_tlast`` beat within 64 ``clk_core``
cycles of its tlast beat.

Clear after reset
~~~~~~~~~~~~~~~~~

After a core reset each slice writes an empty entry to all 256 addresses of
its four banks, with the banks in parallel. It gives its row credits only after
the clear, so the top level knows that the table is clear when all slices have
given all their credits. Until then the input stream accepts nothing.

Event counts
~~~~~~~~~~~~

A slice reports its inserts, merges and retries to the top as counts per cycle
(``evt_insert``, ``evt_merge``, ``evt_retry``) because all four banks can
finish a row in the same cycle. Spills are counted as they are sent, one at a
time. The top adds the counts of neighbouring slices first, carries each pair
sum to the middle of the strip in a cycle of its own, and then adds the four
pair sums. There is a register after each step and another in front of the
counters. A bank's outcome passes seven registers on its way to its counter,
so a counter follows its events by at most seven cycles.

Registers and the register port crossing
----------------------------------------

The registers live in the ``clk_core`` domain, and the register port runs on
``clk_reg``. Their map and access rules are given in the interface description,
section Registers. A request crosses by a four-phase handshake through two-flop
synchronizers (``agg_sync``):

1. The register domain captures ``reg_we``, ``reg_addr`` and ``reg_wdata`` in
   held registers and raises its request level.
2. The core sees the request level, performs the access, captures the read data
   in a held register and raises its acknowledge level.
3. The register domain sees the acknowledge level, pulses ``reg_ack`` with the
   held read data on ``reg_rdata``, and drops its request level.
4. The core sees the request drop and lowers its acknowledge. The handshake is
   idle again when the register domain sees that.

The held words change only while their qualifying level is low, and they cross
without synchronizers. The crossing constraints bound each of these paths to
one ``clk_core`` period, which is shorter than the two receiving cycles that
the qualifying level takes to pass its synchronizer.

The seed and probe limit in effect are loaded into the hash units and the
slices (``cfg_probe_limit``) while no batch is open, so a key keeps one slot
throughout a batch.

Resets
------

Both resets are asserted asynchronously and released through an
``agg_reset_sync`` in the domain of their clock. The scan flop has no
asynchronous reset, so all flops outside the reset synchronizers have a
synchronous reset or none. A flop-driven handshake output would then stay high
until the first clock edge of a reset, and the neighbour would count a transfer
that the unit drops. ``s_axis_tready`` and ``m_axis_tvalid`` are therefore
gated by a core reset synchronizer with one stage more, whose output drives
nothing else, and ``reg_ack`` by the register domain's synchronizer, so that
those outputs fall as soon as the reset input falls. What a reset of each
domain does at the ports is given in the interface description, section Resets.

Core reset alone
~~~~~~~~~~~~~~~~

The synchronized core reset resets the top's core logic and is registered
again in each slice. The lane queues, the gather unit and the output register
stage are emptied, so any batch in progress and its output are dropped. The
counters are cleared and the seed and probe limit return to their reset
values. After the release each slice clears its table and then gives its
credits.

The register domain sees the core's reset through another ``agg_reset_sync``,
clocked by ``clk_reg``, whose output falls as soon as ``rst_core_n`` falls.
While it is low, ``reg_ack`` is gated low and the register side of the
handshake holds its request level. The register side counts an acknowledge
only at a clock edge at which that synchronizer shows the core out of reset,
which is the same condition that gates ``reg_ack``, so a pulse that the reset
cut short leaves the request pending. The core side of the handshake is reset
to idle and performs no access until the clear is done. It therefore takes the
held request afresh after the clear and then acknowledges it. This keeps a
single outcome whatever the phase of the core reset against the handshake.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

The synchronized register reset gates ``reg_ack`` low and returns the register
side of the handshake to idle, which drops its request level. A request that
the core had already seen is completed in the core, and the core then lowers
its acknowledge when it sees the request drop. The register side ignores that
acknowledge and takes a new request only after it has seen the acknowledge
level low. The core domain is not touched.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Mode
     - ``clk_core``
     - ``clk_reg``
     - Use
   * - ``func``
     - 1.0 ns
     - 10 ns, asynchronous
     - Functional timing of the base revision
   * - ``shift``
     - 10 ns
     - 10 ns
     - Scan shift, both clocks driven by the tester
   * - ``eco_func``
     - 1.0 ns
     - 10 ns, asynchronous
     - Functional timing of the ECO revision, with the ECO's stream budgets

Both clocks carry 30 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5%, and the SRAMs by 10% because their Liberty view is typical
only. Setup is met at SS, and hold at SS and FF. A path between the clocks
carries a maximum delay of one ``clk_core`` period and no hold check, for the
reason given in section Registers and the register port crossing.

Sign-off's ``func`` mode holds ``scan_en`` at 0 by case analysis. Its
``shift`` mode holds the ``SE`` pins of the scan flops at 1 and leaves the
``scan_en`` port and the clock gates' test enables free, because OpenSTA passes
no clock through an ``ICGx1`` whose test enable is held at 1. Every flop behind
a clock gate is then clocked in ``shift`` and its shift paths are timed, setup
and hold, at SS and FF. Timing in the flow leaves ``scan_en`` free, so hold
repair covers the shift paths too.

Scan
----

The unit has 20 scan chains, numbered as the interface description, section
Scan, gives. Each slice has 2 chains, the top's ``clk_core`` logic has 3 and
its ``clk_reg`` logic has 1. No chain crosses between clocks, and no chain ends
on a synchronizer's first stage. The reset synchronizers are left out of the
chains because their flops have an asynchronous reset.

The scan flop is the platform's ``SDFHx1``. It has only an inverted output, so
each flop in a chain inverts the data, and you must allow for the chain's
length when you check a flush pattern at ``scan_out``. Clock gates are
``ICGx1`` cells behind ``agg_clock_gate``, with the test enable tied to
``scan_en`` so that the gated flops are clocked during shift.

Floorplan
---------

The outline is a strip of about 7:1 between the operand unit to the north and
the result writer to the south. The slices sit in one row from ``u_slice_0``
in the west to ``u_slice_7`` in the east, with channels of at most 10 um
between them. The top logic sits at mid-length between ``u_slice_3`` and
``u_slice_4``, and a band of top-level rows runs along the north and the south
edge.

The input stream's pins lie along the north edge above the top logic. The
register port, clocks, resets and scan pins lie on the west edge. The output
stream's pins lie on the west third of the south edge in the base revision and
at the east end of the south edge in the ECO revision. The output register
stage sits at mid-length near the south edge, so that both pin sites are about
equally far from it, and the south band keeps free rows east of the centre for
the ECO's buffers. The pin edges and budgets of each port are listed in the
integration notes, section Pins and budgets.

Slice outline
~~~~~~~~~~~~~

The slice is sized from the first estimate of its cells:

1. After synthesis, about 4,000 um² of cells, made of about 5,900 scan flops
   of 0.36 um² (about 2,100 um²) and 18,000 other cells.
2. Routed, about a quarter more, or 5,000 um². Each of the 552 SRAM inputs
   needs about five hold buffers, scan adds hold buffers, and taps, the clock
   tree and repair come on top.
3. The four SRAMs of 16.72 by 84 um take 5,618 um².
4. At 53% of the area that the SRAMs leave free, 5,000 um² of cells need
   9,430 um².
5. The outline is then 15,050 um², a square of about 122 um.

The placed slice held 4,312 um² of standard cells (slice-place-3), so the
outline grew to 129.87 um square (a core of 125.55 um), which leaves room
for 5,380 um² of cells at 53%. After the clock tree and hold repair of
slice-route-1 the slice held 51.1%.

The first routed slice (slice-route-6, ``runs/slice_route.rst``) gives the
outline that 53% calls for:

1. Routed, the slice holds 4,616.3 um² of standard cells: 2,215.1 um² of
   flops, 1,904.2 um² of logic, 275.8 um² of buffers, 155.2 um² of clock
   gates and 65.8 um² of taps, fill excluded.
2. At 53%, that area needs 4,616.3 / 0.53 = 8,710 um² of core beside the
   SRAMs.
3. With the SRAMs' 5,617.9 um², the core is 14,328 um², a square of
   119.70 um.
4. The die adds the 2.16 um margin on each side that the present outline
   has, for a slice of 124.02 um square (15,381 um²).

The present outline of 129.87 um holds 45.5%. It stays until the routed
slice's sign-off misses in the north band are understood, since a smaller
slice packs that band further (``signoff/pending``).

Utilization here is the standard-cell area, taps and clock cells included and
fill excluded, over the core area less the SRAMs. Sign-off's own figure counts
the SRAMs as used area and reads about 71% for the same estimate.

In the slice the four SRAMs stand upright along the south edge in two facing
pairs, because each has all its pins on one long edge (M4). Bank 0 is mirrored
with its pins east and faces bank 1, whose pins face west, across a logic
column. Banks 2 and 3 repeat the pair. The two pairs take about 67 um of the
width, which leaves each column about 27 um, and the 84 um height of the SRAMs
leaves a strip of about 38 um across the north. Each column holds the two bank
pipelines of its pair. The input buffer, arbiters, retry queue, spill buffer
and drain logic lie across the north strip. All slice ports are on the north
edge with ``clk_core`` at its middle, so each copy has the same pin order
wherever it is placed.

Strip outline
~~~~~~~~~~~~~

1. Eight slices of 122 um make 976 um.
2. Six channels of at most 10 um add 60 um.
3. The column of top logic between ``u_slice_3`` and ``u_slice_4`` adds about
   70 um, for a length of about 1,110 um.
4. The slice height of 122 um and the two bands of top-level rows, 28 um
   together, give a height of about 150 um, a ratio of about 7.4:1.

The farthest slice port then lies about 480 um from the hash and conflict
logic.

The outline is fixed at RTL freeze from the routed area of the first full pass.
The figures above are estimates, which that pass replaces. With slices of
124.02 um (Slice outline above), channels of 10 um on the 0.432 um grid, a
centre of 140 um and bands of 24 and 14 um, ``flow/scripts/top_outline.tcl``
gives a die of 1,194.5 by 164.4 um, 196,414 um². The present die, with
slices of 129.87 um, is 1,239.7 by 170.1 um, 210,869 um². Cell counts and
placement figures come from the runs and are recorded in ``runs/``.

Routing layers
~~~~~~~~~~~~~~

The slice routes on M1 to M5, and its power grid ends at M5. The top routes on
M1 to M7 and crosses the slices on M6 and M7, so the crossbar and gather links
run east and west on M6 and drop to the slice pins. Their repeaters and any
link registers sit in the north band and the channels. M8 and M9 carry power
only.

Clock tree and power
--------------------

Clock tree
~~~~~~~~~~

``clk_core`` enters on the west edge and runs on a trunk of M6 and M7 with
double width and spacing to the middle of the strip. From there a balanced
binary tree reaches the eight slice clock pins, with its buffers in the north
band. Each side has a repeated branch to a half node and two pair nodes, and
each pair node drives the clock pins of two neighbouring slices, so every
slice pin lies the same distance from the root.

The top's own registers are spread along the strip, because the link
registers sit near their slices. Each register is clocked by a local tree
from the node nearest to it (the root or one of the four pair nodes), built by
the tree builder. After the tree is built, the root of each local tree is
lengthened by a chain of buffers until the mean arrival at its registers
equals the slice pins' arrival plus the slices' own mean insertion. A local
tree that is already later than that keeps its single buffer.

A slice's tree has three regions: the west column, the east column and the
north band. A root buffer below the slice's clock pin drives one buffer for
each region, the column buffers standing at their columns' mouths, and the
tree builder grows a tree for each region from there. Each clock gate is
split into copies of up to 16 flops within 30 um that drive their flops
directly, and the ungated flops hang on leaf buffers of the same depth, so
every register is the same number of stages from the pin. No clock net may
join the two columns below the SRAM tops, where no horizontal layer is free.
The SRAM clock pins hang on the register tree one stage above a leaf, so that
an SRAM is clocked slightly ahead of the registers around it.

The insertion budget at SS is derived as follows:

1. Each sink sits about 1,000 um of trunk from the clock pin, and the trunk
   has a repeater every 175 um.
2. That trunk takes about 490 ps in RVT, 390 ps in LVT and 340 ps in SLVT
   (estimates with derate).
3. The budget is 350 ps for the top's tree, 190 ps for a slice's tree and
   50 ps of margin, 590 ps in all, which is the limit on insertion delay.
4. Only an SLVT trunk fits the top's 350 ps, so the trunk uses SLVT clock
   buffers and the slice trees use low-Vt clock buffers. Clock buffers are a
   small share of the cells and are expected to stay well inside the SLVT
   limit.

Skew across the hierarchy must be at most 100 ps. Skew and insertion from the
port are measured by the project's script on flat timing. The sum is checked
as soon as the first trees are built, because the ECO cannot touch the tree.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The top's grid is a mesh on M8 and M9, and straps on M6 and M7 drop to the
slices' M5 grid pins and to the rows of the channels and bands. The static
drop limit of 2.5% per rail is shared between the levels, since their drops
add. It is split by where the current flows:

1. A slice fed on its M5 pins drops about 0.2% (estimate).
2. The top carries the current of all slices and of the 32 SRAMs, 128 mW at
   4 mW each, about 1.7 W/mm² over the strip (estimate). A mesh at that density
   is expected to drop about 1.3% at best, more than an equal share of 1.25%.
3. The slice therefore gets 0.5%, over twice its estimate, and the top gets
   2.0%.

The slice's configuration adds to each SRAM what its Liberty view leaves short
of the 4 mW at the workload's activity. The top is fed at its M9 straps, which
are its supply pins.

Timing plan
-----------

The hardest paths must meet timing at the slow corner from the first
synthesis:

- the slice's merge loop,
- the SRAM's clock-to-output of 218 ps plus its 10% derate into the SRAM output
  register (an estimate, from the typical-only view),
- the allocator's grant into the crossbar mux,
- the links of about 480 um, which have a full cycle between registers,
- ``m_axis_tready``, which must reach only one clock gate and a few registers
  through little logic, because the output budget leaves little of the cycle.

Merge loop
~~~~~~~~~~

The merge loop runs from the write-back register through slot match, priority
pick, bypass mux, key compare and the count and sum addition back to the
write-back register. Its budget at SS, estimated from the RVT Liberty tables,
is as follows:

1. From the 1,000 ps period, 30 ps of uncertainty leaves 970 ps.
2. The ``SDFHx1`` clock-to-output, about 120 ps at 40 ps of clock slew and
   6 fF, leaves 850 ps.
3. Its setup, about 35 ps of which about 20 ps is the scan mux, leaves
   815 ps.
4. The 5% derate on that path, about 40 ps, leaves about 770 ps.

The logic is estimated at about 550 ps, which leaves about 220 ps for wires
and placement.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Each slice input except ``clk_core``, ``scan_en`` and ``scan_in`` goes
straight to a register, and each slice output comes straight from one. Inside
the slice, a port path needs about 300 ps for the clock-to-output or the setup,
the wire to the pin and the uncertainty. The top's link of about 480 um, with
its register, gets the rest of the cycle. The slice's ports therefore have
budgets of 650 ps each way against ``clk_core``, which leaves the slice 350 ps.

Stream budgets and clock arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the port registers (the
constraints use ``at_mean_arrival``), not from the clock pin. Counted from the
pin, an insertion delay of about 540 ps and the base revision's output budget
would leave about 30 ps of the cycle for the clock-to-output and the path to
the pin. Counted from the mean arrival, the insertion delay drops out of the
budget, and the neighbouring blocks must instead balance their clocks to that
arrival, as the integration notes require. The same holds
at the slice ports, where the top's link registers are balanced to the slices'
latency.

ECO revision
------------

After base sign-off the output stream's pins move to the east end of the south
edge, and the top-level stream budgets tighten to the ECO's figures in the
integration notes, section Pins and budgets. Both revisions are delivered. The
ECO is timed in ``eco_func`` and signed off in ``signoff/rorqual_agg_eco.toml``
with the same limits and a ``[frozen]`` table.

The ECO is a script on the routed top-level database:

- The slices stay as built.
- The clock-tree cells and all flops stay as placed and sized.
- Other cells can be added, resized or moved, up to 10% of the top's other
  instances.

The frozen RTL and scripts stay as they are, so that ``make`` rebuilds the base
database. Any RTL or test change for the ECO is a patch in ``eco/`` that is
applied to a copy. The ECO is proved equivalent to the frozen RTL.

Performance model
-----------------

The depths of the lane queues, the row-link credits and the retry queue were
set with a cycle-level model of the path from the input stream to the
write-back of each row, ``model/agg_perf.py``. Every rate in this section comes
from that model and not from the RTL. The testbench's workload run measures
the RTL itself.

Model
~~~~~

A beat is offered in every cycle with all eight lanes set. The front end takes
it when every lane queue has room for one more row, counting the rows still in
the hash and conflict stages, so a queue entry is held from the cycle in which
its beat is taken until its row is granted. A row can be granted 3 cycles after
its beat is taken. A lane whose key was merged into a lower lane frees its
entry at that point.

Every row in a lane queue may request its slice. The separable input-first
allocator picks one slice for each lane and then one lane for each slice, both
with round-robin pointers that move only past a granted request, and a lane
requests only slices that hold a link credit. A granted row reaches bank
arbitration 4 cycles after its grant at the earliest. Its credit can be spent
again 3 cycles after the row leaves the slice's input buffer, which makes a
credit loop of 7 cycles.

The input buffer of a slice is a FIFO. Its head is admitted when its bank takes
it and a retry credit is free, so a slice admits at most one new row per
cycle. Each bank arbitrates in stage 2 and resolves the row in stage 5. A full
write-back buffer takes the bank's port first, a retry comes next and a new
row last. A row whose slot is pending in the write-back buffer (4 entries for
pending writes, none retained) reads no SRAM, and the oldest pending entry that no row in the bank is using is
written whenever the port is otherwise free. A row keeps its retry credit from
admission until it is written back or spilled, so each probe holds a credit
for at least 4 cycles. A row that finds another key is retried one cycle later
at the next slot, in the next bank. Rows are resolved against the table in the
order in which they leave stage 5, as the forwarding in the merge stage
ensures in the RTL.

With ``--combine`` the model also combines rows in the lane queues, as
described in section Row combining. Without it, every row from the conflict
stage takes its own queue entry.

Workloads
~~~~~~~~~

Each workload is one batch of full beats. Its keys are random 32-bit words,
every key occurs equally often, and the rows are shuffled. The hash seed is the
reset value and the probe limit is 8.

.. list-table::
   :header-rows: 1

   * - Workload
     - Distinct keys
     - Rows
   * - 1 key
     - 1
     - 8,000
   * - 8 keys
     - 8
     - 8,000
   * - 16 keys
     - 16
     - 8,000
   * - 32 keys
     - 32
     - 8,000
   * - 60% load
     - 4,916
     - 29,496
   * - 8 keys, uneven
     - 8
     - 8,000
   * - 32 keys, uneven
     - 32
     - 8,000

The 60% workload sends 4,916 distinct keys, 60% of the 8,192 slots, and its
last rows see the table at that load. The rate is the number of rows (lanes
with a set mask bit) divided by the cycles from the first beat taken to the
tlast beat taken. Each workload is run with eight seeds.

The uneven workloads stand for the unlucky key sets. Out of 200 random sets of
their size, ranked by the number of keys on the busiest slice and then on the
next, seed n uses the n-th most uneven. With 8 keys the busiest slice of the
eight sets holds 5, 5, 4, 4, 4, 4, 4 and 4 keys, and with 32 keys it holds 11,
11, 11, 10, 10, 10, 10 and 10 keys.

Results
~~~~~~~

Each cell gives the mean and the lowest rate over the eight seeds, in rows per
cycle. This table is without row combining. The first line holds the chosen
sizes, the next six move one size each, and the last holds the first estimate.

.. list-table::
   :header-rows: 1

   * - Lane queue
     - Link credits
     - Retry depth
     - 1 key
     - 8 keys
     - 16 keys
     - 32 keys
     - 60% load
     - 8 keys, uneven
     - 32 keys, uneven
   * - 6
     - 8
     - 6
     - 8.00 / 8.00
     - 4.71 / 3.09
     - 4.57 / 3.92
     - 4.61 / 3.59
     - 4.70 / 4.62
     - 2.90 / 2.44
     - 3.41 / 3.17
   * - 5
     - 8
     - 6
     - 8.00 / 8.00
     - 4.68 / 3.08
     - 4.51 / 3.90
     - 4.51 / 3.55
     - 4.56 / 4.48
     - 2.90 / 2.43
     - 3.40 / 3.18
   * - 8
     - 8
     - 6
     - 8.00 / 8.00
     - 4.75 / 3.09
     - 4.66 / 3.96
     - 4.73 / 3.58
     - 4.91 / 4.82
     - 2.91 / 2.44
     - 3.42 / 3.18
   * - 6
     - 4
     - 6
     - 5.35 / 5.35
     - 3.37 / 2.06
     - 3.28 / 2.65
     - 3.40 / 2.42
     - 3.96 / 3.92
     - 1.94 / 1.63
     - 2.31 / 2.17
   * - 6
     - 6
     - 6
     - 8.00 / 8.00
     - 4.71 / 3.09
     - 4.57 / 3.92
     - 4.59 / 3.57
     - 4.59 / 4.50
     - 2.90 / 2.44
     - 3.40 / 3.18
   * - 6
     - 8
     - 5
     - 8.00 / 8.00
     - 4.71 / 3.09
     - 4.57 / 3.92
     - 4.61 / 3.59
     - 4.43 / 4.32
     - 2.90 / 2.44
     - 3.41 / 3.15
   * - 6
     - 8
     - 8
     - 8.00 / 8.00
     - 4.71 / 3.09
     - 4.57 / 3.92
     - 4.61 / 3.59
     - 4.85 / 4.81
     - 2.90 / 2.44
     - 3.41 / 3.19
   * - 4
     - 8
     - 8
     - 8.00 / 8.00
     - 4.60 / 3.08
     - 4.37 / 3.82
     - 4.31 / 3.53
     - 4.37 / 4.34
     - 2.90 / 2.43
     - 3.38 / 3.17

Sizes
~~~~~

The unit must sustain 4 rows per cycle, and the model must show 10% to spare
at 60% load, that is 4.4 rows per cycle on every seed.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Reason
   * - ``LANE_QUEUE_DEPTH``
     - 8
     - Without combining, depth 4 gives 4.34 at worst at 60% load and cannot
       reach 4.4, and depth 6 gives 4.55 even with one more front-end cycle.
       With row combining (section Row combining), depth 8 is the smallest
       that keeps at least 4.0 rows per cycle on every workload and seed.
   * - ``LINK_CREDITS``
     - 8
     - Four credits cover 4 of the 6 cycles of the credit loop, so a link
       carries at most 0.67 rows per cycle and the 60% rate falls to 3.92.
       Six credits give 4.50 at worst. Eight give 4.62 and still 4.60 with a
       credit loop of 7 cycles.
   * - ``RETRY_DEPTH``
     - 16
     - Depth 6 is the smallest that keeps 4.4 at 60% load on every seed, and
       depth 5 gives 4.32 at worst. Every depth from 6 to 16 holds the rate,
       so the depth is set to 16, the accepted depth that brings the slice
       nearest its planned 24,000 cells.

The retry depth matters only at 60% load, where a row takes about 1.7 probes.
It depends on the 4 cycles for which a probe holds its credit. If the slice
pipeline gains a stage, depth 6 falls to 4.22 at worst and you need depth 8,
which gives 4.70.

These sizes hold the 60% workload, but not the batches with few distinct keys,
which fall to 3.09 at worst with 8 keys and 3.59 with 32 keys.

Few distinct keys
~~~~~~~~~~~~~~~~~

A link carries one row per cycle and a slice admits one new row per cycle.
Without combining, equal keys are merged only within a beat, and with eight
keys each key appears in about two beats of three. A slice that holds three
of the eight keys therefore limits the input to about 4.06 rows per cycle, and
one that holds four keys to 3.06. With 32 keys, few rows are merged within a
beat, and a slice that holds 9 of the keys limits the input to about 3.9 rows
per cycle, 10 keys to 3.6 and 11 keys to 3.2.

Uneven sets are common. Half of all random sets of 8 keys put three or more on
one slice, and 9% put four or more. Of the sets of 32 keys, 11% put 9 or more
on one slice and 3.6% put 10 or more. The queue depth, the credits and the
retry depth cannot help, because the limit is the width of the row link and the
admission rate of the slice.

Row combining
~~~~~~~~~~~~~

Row combining lets one granted row carry the lanes of several beats, which
raises the rate that a slice link can carry. It is not part of the sizes above.
When a row from the conflict stage enters lane queue i, it is compared with the
rows waiting in lane queue i only. If one of them has the same key, and so the
same slice and home slot, and the sum of the two counts is at most the
combining cap, the new row is added into that entry (counts and sums added) and
takes no entry of its own. Its reserved entry is then freed, in the same cycle
as the entry of a lane merged within its beat. Otherwise the row takes a new
entry. The comparison is made in the cycle before the row can be granted,
against the queue registers and the row ahead, which is written in that cycle,
so a match that is granted in that same cycle is not used and the row takes a
new entry. A queue grants the oldest of its rows for the slice that it picks,
so the rows of a crowded slice combine up to the cap before they leave.

The combining cap sets the range of ``row_count``. A cap of 8 keeps it within
1 to 8, and keeps ``row_sum`` exact in 35 bits, because eight values of
-2\ :sup:`31` sum to exactly -2\ :sup:`34`. A cap of 15 still fits
``row_count[3:0]``, but the sum of fifteen values can reach
-15 x 2\ :sup:`31`, below -2\ :sup:`34`, so ``row_sum`` would need 36 bits.
Note that a combined row holds rows of several beats and would be counted once
in ``INSERTS``, ``MERGES``, ``RETRIES`` and ``SPILLS``, as a row merged within
a beat is, so those counters would then depend on the timing of the batch.

The following table gives the rates with 8 link credits and a retry depth of
6, for three queue depths, without combining and with two caps.

.. list-table::
   :header-rows: 1

   * - Lane queue
     - Combining cap
     - 1 key
     - 8 keys
     - 16 keys
     - 32 keys
     - 60% load
     - 8 keys, uneven
     - 32 keys, uneven
   * - 6
     - none
     - 8.00 / 8.00
     - 4.71 / 3.09
     - 4.57 / 3.92
     - 4.61 / 3.59
     - 4.70 / 4.62
     - 2.90 / 2.44
     - 3.41 / 3.17
   * - 6
     - 8
     - 8.00 / 8.00
     - 6.21 / 4.91
     - 5.31 / 4.77
     - 5.00 / 4.07
     - 4.71 / 4.63
     - 4.58 / 3.94
     - 3.89 / 3.62
   * - 6
     - 15
     - 8.00 / 8.00
     - 6.24 / 5.08
     - 5.31 / 4.77
     - 5.00 / 4.07
     - 4.71 / 4.63
     - 4.71 / 4.18
     - 3.89 / 3.62
   * - 8
     - none
     - 8.00 / 8.00
     - 4.75 / 3.09
     - 4.66 / 3.96
     - 4.73 / 3.58
     - 4.91 / 4.82
     - 2.91 / 2.44
     - 3.42 / 3.18
   * - 8
     - 8
     - 8.00 / 8.00
     - 7.40 / 6.21
     - 6.16 / 5.45
     - 5.49 / 4.57
     - 4.91 / 4.80
     - 5.99 / 5.24
     - 4.32 / 4.08
   * - 8
     - 15
     - 8.00 / 8.00
     - 7.50 / 6.75
     - 6.17 / 5.45
     - 5.49 / 4.57
     - 4.91 / 4.80
     - 6.44 / 6.03
     - 4.32 / 4.09
   * - 10
     - none
     - 8.00 / 8.00
     - 4.75 / 3.09
     - 4.69 / 3.98
     - 4.81 / 3.59
     - 5.03 / 4.92
     - 2.91 / 2.44
     - 3.44 / 3.20
   * - 10
     - 8
     - 8.00 / 8.00
     - 7.92 / 7.49
     - 7.04 / 6.35
     - 6.07 / 5.12
     - 5.04 / 4.91
     - 7.08 / 6.02
     - 4.90 / 4.69
   * - 10
     - 15
     - 8.00 / 8.00
     - 7.99 / 7.98
     - 7.08 / 6.37
     - 6.07 / 5.12
     - 5.04 / 4.91
     - 7.90 / 7.71
     - 4.90 / 4.66

A lane queue of 8 with a cap of 8 is the smallest setting in the table with at
least 4 rows per cycle on every seed of every workload and 4.4 at 60% load. Its
lowest rate is 4.08, on the uneven 32-key workload, and 4.80 at 60% load. A cap
of 15 adds nothing over a cap of 8 except with 8 keys, which already have room
to spare. A lane queue of 6 combines too few rows. It falls to 3.62 on the
uneven 32-key workload with either cap, and to 3.94 on the uneven 8-key
workload with a cap of 8. Combining leaves the 60% workload as it is, since two
rows of one key rarely wait in one lane queue at that load.

Combining adds a row only to a row of its own key in its own lane, so it works
once a lane queue can hold a waiting row for most keys of the busiest slice.
At one beat per cycle, 3 entries of every queue are held by rows still in the
hash and conflict stages. A queue of 8 therefore has 5 entries for the 10 or
11 keys of a crowded slice, and on the uneven 32-key workload a granted row
carries only 1.11 rows of the conflict stage on average. A queue of 10 raises
this to 1.16 and the lowest rate to 4.69.

The next table gives the rates against the number of keys on the busiest
slice, over eight key sets for each line, and the share of 20,000 random sets
that have at least that many. It was made with a lane queue of 8 and 10.

.. list-table::
   :header-rows: 1

   * - Keys
     - On the busiest slice
     - Random sets at or above
     - Queue 8, none
     - Queue 8, cap 8
     - Queue 10, none
     - Queue 10, cap 8
   * - 8
     - 3
     - 49.94%
     - 4.06 / 4.01
     - 7.22 / 6.99
     - 4.07 / 4.01
     - 7.94 / 7.91
   * - 8
     - 4
     - 8.98%
     - 3.06 / 3.02
     - 6.29 / 6.04
     - 3.07 / 3.03
     - 7.36 / 7.19
   * - 8
     - 5
     - 0.88%
     - 2.43 / 2.30
     - 5.35 / 5.07
     - 2.43 / 2.30
     - 6.30 / 6.08
   * - 8
     - 6
     - 0.07%
     - 2.03 / 1.97
     - 4.46 / 4.24
     - 2.03 / 1.97
     - 5.23 / 5.06
   * - 16
     - 6
     - 8.10%
     - 3.31 / 3.26
     - 5.16 / 5.01
     - 3.32 / 3.25
     - 6.36 / 6.20
   * - 16
     - 7
     - 1.57%
     - 2.80 / 2.64
     - 4.62 / 4.50
     - 2.81 / 2.66
     - 5.84 / 5.60
   * - 16
     - 8
     - 0.27%
     - 2.48 / 2.46
     - 4.10 / 4.06
     - 2.48 / 2.46
     - 5.31 / 5.15
   * - 32
     - 9
     - 10.91%
     - 3.88 / 3.63
     - 4.77 / 4.61
     - 3.90 / 3.67
     - 5.31 / 5.12
   * - 32
     - 10
     - 3.57%
     - 3.57 / 3.54
     - 4.46 / 4.38
     - 3.59 / 3.57
     - 5.03 / 4.87
   * - 32
     - 11
     - 0.96%
     - 3.19 / 3.03
     - 4.08 / 3.90
     - 3.20 / 3.03
     - 4.67 / 4.36
   * - 32
     - 12
     - 0.24%
     - 2.94 / 2.82
     - 3.79 / 3.65
     - 2.94 / 2.81
     - 4.35 / 4.18
   * - 32
     - 13
     - 0.05%
     - 2.74 / 2.65
     - 3.50 / 3.39
     - 2.74 / 2.65
     - 4.04 / 3.93

With a queue of 8 and a cap of 8, the rate stays at 4 rows per cycle up to 6 of
8 keys, 8 of 16 keys (with at most 3 on any other slice) and 10 of 32 keys on
one slice. It falls below 4 on two of
the eight sets with 11 of 32 keys (3.90 and 3.94), so the uneven 32-key
workload passes with little to spare, and on every set with 12 or more. About
1% of random sets of 32 keys have 11 or more on one slice. A queue of 10 holds
up to 12 of 32 keys (4.18) and falls to 3.93 only at 13 keys, which 0.05% of
random sets reach.

The testbench's hot_key run holds the RTL to the same figure on batches of
1,000 full beats, one offered in every cycle: 5 and 6 of 8 keys and 8 of 16
keys on one slice with homes anywhere in it, and four sets whose crowded keys
share a bank (6 of 8 keys on one slice with five of them homed in one bank, 5
of 8 and 6 of 8 all homed in one bank, and 8 of 16 with five in one bank).
Each set must reach at least 4,000 rows per 1,000 cycles. In sign-off run
slice-signoff-13 (bench seed 1) the RTL gives 5,416, 4,659 and 4,456 on the first three sets and 4,415,
5,369, 4,474 and 4,369 on the four that share a bank.

Checks
~~~~~~

``python3 model/agg_perf.py --validate`` runs cases whose rate follows from a
single latency or limit of the model, and fails when the model is more than
3% away. The one-slice cases send eight keys with their own home slots in one
slice, with lane n always carrying key n.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
     - Model
   * - Chosen sizes, one key, one beat per cycle
     - 8.00
     - 8.00
   * - One slice, one row per cycle
     - 1.00
     - 1.01
   * - One slice, combining cap of 4, four lanes per row
     - 4.00
     - 4.05
   * - Lane queue of 3, an entry held for 4 cycles
     - 6.00
     - 6.00
   * - No write-back buffer, a hot slot at 0.5 rows per cycle
     - 4.00
     - 4.04
   * - 4 link credits over a loop of 6 cycles
     - 5.33
     - 5.35
   * - Retry depth 2, 4 cycles per probe
     - 4.00
     - 4.04

Every run also checks, once all rows have settled, that each row was resolved
exactly once, that the granted and the resolved rows carry every lane of the
batch, that every credit came back and that no key holds two slots.

Limits of the model
~~~~~~~~~~~~~~~~~~~

The model leaves out the output side (gather unit, gather credits and output
stalls), so a spilled row leaves at once and the spill buffer is never full.
It leaves out the end of a batch (markers, drain and clear), partial masks,
gaps in the input stream, the register port, the counters and the count-wrap
spill. An SRAM is modelled as one access per cycle. The latencies are the stage
counts of the pipeline in this specification. With one more cycle in the front
end the chosen sizes give 4.63 / 4.55 at 60% load, and with a credit loop of
7 cycles 4.68 / 4.60.

Combining is the most sensitive to the front end. With one more cycle there, a
queue of 8 with a cap of 8 falls to 3.91 at worst on the uneven 32-key
workload, while a queue of 10 still gives 4.52. If the comparison needs a stage
of its own, so that a row cannot be added to the row that entered its queue
one cycle earlier, a queue of 8 gives 4.01 at worst there and a queue of 10
gives 4.59. A credit loop of 7 cycles leaves a queue of 8 at 4.03. With one
more stage in the slice pipeline, a queue of 8 with a cap of 8 gives 4.34 at
60% load and needs a retry depth of 8, which gives 4.89.

The model times a row credit loop of 6 cycles. The RTL's loop has 7 (section
Credits), for which the figures above give 4.60 at worst at 60% load and 4.03
on the uneven 32-key workload.

Running the model
~~~~~~~~~~~~~~~~~

The three tables were made with the following commands. Each takes under a
minute on three cores and prints its table in this format::

   python3 model/agg_perf.py --table --jobs 3
   python3 model/agg_perf.py --queue 6 8 10 --combine 0 8 15 --jobs 3
   python3 model/agg_perf.py --spread --queue 8 10 --combine 0 8 --jobs 3

For other sizes you can give lists to ``--queue``, ``--credits``, ``--retry``
and ``--combine``, where a cap of 0 turns combining off. ``--write-buffer 0``
removes the write-back buffer, and ``--ideal-slices`` replaces the slices by
sinks that take a row on every link in every cycle.
