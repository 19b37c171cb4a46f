Rorqual-AGG interface
=====================

Rorqual-AGG adds up a count and a sum for every distinct key of a batch of
rows and returns one record per key when the batch ends. You send rows on the
input stream, you read groups and spilled rows on the output stream, and you
set the hash seed and the probe limit and read the counters through the
register port. This page gives everything that can be seen at these ports.
The internal pipeline is described in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - \-
     - Core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low
   * - ``clk_reg``
     - in
     - \-
     - Register port clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - async
     - Register port reset, active low
   * - ``s_axis_tvalid``
     - in
     - core
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - core
     - Input beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tdata[511:0]``
     - in
     - core
     - Eight lanes of key and value
   * - ``s_axis_tuser[7:0]``
     - in
     - core
     - Lane mask, bit i set when lane i holds a row
   * - ``s_axis_tlast``
     - in
     - core
     - Last beat of a batch
   * - ``m_axis_tvalid``
     - out
     - core
     - Output beat valid
   * - ``m_axis_tready``
     - in
     - core
     - Output beat taken when high with ``m_axis_tvalid``
   * - ``m_axis_tdata[255:0]``
     - out
     - core
     - Two records
   * - ``m_axis_tkeep[31:0]``
     - out
     - core
     - Byte enables, all ones over each record present
   * - ``m_axis_tuser[1:0]``
     - out
     - core
     - Bit r set when record r is a spilled row
   * - ``m_axis_tlast``
     - out
     - core
     - Last beat of a batch's output
   * - ``reg_req``
     - in
     - reg
     - Request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - reg
     - Write when high, read when low
   * - ``reg_addr[7:0]``
     - in
     - reg
     - Byte address
   * - ``reg_wdata[31:0]``
     - in
     - reg
     - Write data
   * - ``reg_ack``
     - out
     - reg
     - Acknowledge, high for one ``clk_reg`` cycle
   * - ``reg_rdata[31:0]``
     - out
     - reg
     - Read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - \-
     - Scan shift enable, low in functional operation
   * - ``scan_in[19:0]``
     - in
     - \-
     - Scan chain inputs
   * - ``scan_out[19:0]``
     - out
     - \-
     - Scan chain outputs

Both streams follow AXI4-Stream. Once ``s_axis_tvalid`` is high it must stay
high with the same beat until the beat is taken, and the unit keeps
``m_axis_tvalid`` and its beat steady in the same way. Hold ``scan_en`` low
and ``scan_in`` at any value in functional operation.

Input stream
------------

A beat carries eight lanes. Lane i holds its key in
``s_axis_tdata[64*i+31:64*i]`` and its value in
``s_axis_tdata[64*i+63:64*i+32]``, and holds a row when ``s_axis_tuser[i]`` is
set. Keys are unsigned 32-bit words, and every value, including zero and
``0xFFFFFFFF``, is a valid key. Values are signed 32-bit integers. The data of
a lane whose mask bit is clear is ignored.

A batch is the sequence of beats up to and including the beat with
``s_axis_tlast``. Its mask may be empty, so a batch can end without a row in
its last beat, and a batch of one beat with an empty mask is an empty batch.
Once the tlast beat is taken, ``s_axis_tready`` stays low until the last beat
of the batch's output has been taken, and rises two core cycles after that beat
is taken. The next batch starts with the next beat taken.

The unit can take one beat in every cycle. ``s_axis_tready`` is driven by a
register, so it can fall while you offer a beat and you must then hold the
beat.

Output stream
-------------

A record is 128 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Key
   * - 63:32
     - Count, unsigned, modulo 2\ :sup:`32`
   * - 127:64
     - Sum of the values, signed, modulo 2\ :sup:`64`

Record r of a beat is ``m_axis_tdata[128*r+127:128*r]``. It is present when
``m_axis_tkeep[16*r+15:16*r]`` is all ones, and absent when those bits are all
zeros. Record 1 is never present without record 0. ``m_axis_tuser[r]`` is set
when record r is a spilled row and clear when it is a group. The data and user
bits of an absent record carry no meaning.

For each key of a batch the output carries at most one group, and any number
of spilled rows. The key's totals are the sum of the counts and the sum of the
sums over its group and its spilled rows, each taken modulo its width. They
equal the number of rows of the key in the batch and the sum of their values.
A key with no rows in the batch has no record.

The order of records within a batch's output is free, and spilled rows can
come before, between or after the groups. Every record of a batch leaves ahead
of the batch's last beat, which carries ``m_axis_tlast``. That beat can hold
zero, one or two records. An empty batch gives one beat with ``m_axis_tlast``
and no record.

The unit holds an output beat for as long as ``m_axis_tready`` stays low and
loses nothing, so you can stall the output stream for any number of cycles.
The table fills no further while output is stalled, because the input stream
is already stalled at the end of the batch, but a stall during the batch can
hold back the input stream when spilled rows wait to leave.

Spilled rows
------------

A row is placed in the hash table by probing up to ``PROBE_LIMIT`` slots,
starting at its home slot and going on one slot at a time. A row spills, and
leaves at once as a spilled record, when each of those slots holds another
key. It also spills when adding it to its group would make the group's count
wrap to exactly zero, since a count of zero marks an empty slot. The group is
then left unchanged. A spilled record carries the key, the row's count and the
row's sum, where a row can stand for several lanes of that key (section
Combining rows).

Whether a row spills depends on the order in which rows reach the table, so
you cannot predict the split between groups and spilled rows of one key. Rows
taken at least 80 core cycles apart, with no other row in flight, reach the
table in the order taken. Only
the totals are defined. A row spills only when the ``PROBE_LIMIT`` slots from
its home slot on all hold other keys of the same batch, or when its count
would wrap. A slice that receives fewer than ``PROBE_LIMIT`` distinct keys in
a batch therefore spills none of them unless a count wraps.

Hash
----

A key's slot index is 13 bits. Bits 12:10 select the slice and bits 9:0 the
home slot in it. The home slot is followed by slot
``(home + 1) mod 1024`` of the same slice, and so on. With ``k`` the key,
``s`` the active seed and all additions and shifts on 32-bit words modulo
2\ :sup:`32`::

   a = k ^ s
   b = a + (a << 16)
   c = b ^ (b >> 17)
   d = c + (c << 11)
   index = (d[31:19] ^ d[12:0])

Each step maps the 32-bit word one to one, so two keys share an index only
through the final fold.

Combining rows
--------------

Rows of one key are combined ahead of the table in two places. Lanes of one
beat with equal keys and set mask bits become one row, carried by the lowest of
those lanes, with the number of lanes as its count and the sum of their values
as its sum. A row that enters the crossbar's queue of its lane is then added
into a row of the same key that still waits in that queue, provided that the
combined count stays at 8 or below. Whether rows of different beats combine
depends on how full the queues are.

Combining is not seen in the output totals. It is seen in the counters, which
count a combined row once in ``INSERTS``, ``MERGES``, ``RETRIES`` and
``SPILLS`` but count every lane in ``ROWS``, and in spilled records, whose
count can be any number from 1 to 8.

Registers
---------

A request is held on ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` steady until ``reg_ack`` is high for one ``clk_reg`` cycle. Drop
``reg_req`` in the cycle after ``reg_ack``. You may raise the next request in
the following cycle, and the unit takes it once its handshake has returned to
idle. Read data is valid in the cycle in which ``reg_ack`` is high, and
``reg_rdata`` keeps it until the next ``reg_ack``. It can change in between
only when a reset hides an acknowledge, whose data then appears without
``reg_ack``. A request is acknowledged within eight ``clk_reg`` cycles of
``reg_req`` rising, unless a core reset holds it off. A request that is held
when a register reset ends, or raised within six ``clk_reg`` cycles after it,
is acknowledged within fourteen ``clk_reg`` cycles of the release.

Addresses are byte addresses of 32-bit registers. An address that is not in
the table, or whose two low bits are not zero, reads zero and ignores writes,
and its request is acknowledged as any other.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 16 50

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``SEED``
     - RW
     - 0x9E3779B9
     - Hash seed
   * - 0x04
     - ``PROBE_LIMIT``
     - RW
     - 8
     - Slots a row may probe, 1 to 16, in bits 4:0. A write of 0 or of more
       than 16 (in bits 31:0) is ignored.
   * - 0x08
     - ``STATUS``
     - RO
     - 0x0
     - Bit 0 ``CLEARING`` always reads 0, because a request waits for the
       end of the clear after a core reset. Bit 1 ``BATCH``: a beat of a batch has been taken and its output is
       not complete. Bit 2 ``CLOSING``: the tlast beat has been taken and its
       output is not complete. Other bits read zero.
   * - 0x0C
     - ``ROWS``
     - RC
     - 0
     - Rows taken: lanes with a set mask bit in beats taken
   * - 0x10
     - ``INSERTS``
     - RC
     - 0
     - Rows that took an empty slot
   * - 0x14
     - ``MERGES``
     - RC
     - 0
     - Rows added to a group already in the table
   * - 0x18
     - ``RETRIES``
     - RC
     - 0
     - Probes that found another key and went on to the next slot
   * - 0x1C
     - ``SPILLS``
     - RC
     - 0
     - Spilled rows sent
   * - 0x20
     - ``GROUPS``
     - RC
     - 0
     - Group records sent on the output stream

RC counters are 32 bits, wrap, and are cleared by a write of any value and not
by a read. A counter lags the events that it counts by at most seven core
cycles, and an event that
meets a clear in the same cycle is lost, so clear and read counters while the
unit is idle if you need exact figures. Over a batch, ``INSERTS`` equals the
batch's ``GROUPS`` and ``SPILLS`` equals its spilled records.
``INSERTS + MERGES + SPILLS`` is the number of rows that reached the table. It
lies between the number of distinct keys and the number of rows after equal
keys within a beat are combined, and equals the latter when no key occurs in
more than one beat of the batch. A probe that finds another key on the last
slot that a row may probe counts as a spill, not as a retry.

A write to ``SEED`` or ``PROBE_LIMIT`` is acknowledged at once and reads back
at once. It takes effect at the start of the next batch, so every row of a
batch sees the same seed and limit. The seed and limit in effect are loaded
whenever no batch is open, that is, while ``STATUS.BATCH`` is clear.

Resets
------

Both resets are asserted asynchronously and released through synchronizers
inside the unit. Keep each reset low for at least four cycles of its own
clock, with that clock running. The two resets are independent, and either
can come at any time, in the middle of traffic too.

While the core reset is low, and after it until the table is clear,
``s_axis_tready`` and ``m_axis_tvalid`` are low. Both fall as soon as
``rst_core_n`` falls, without waiting for a clock edge. After the release the
unit clears all 8,192 slots and raises ``s_axis_tready`` at most 280 core
cycles after ``rst_core_n`` rises. A core reset

- drops any batch in progress and its output, so a beat that was offered and
  not taken is not taken, and the next batch starts with the first beat taken
  after the clear,
- clears every counter and returns ``SEED`` and ``PROBE_LIMIT`` to their reset
  values,
- holds off every register acknowledge from the moment ``rst_core_n`` falls
  until the clear is done. A request that has not been acknowledged when the
  core reset falls is performed after the clear and then acknowledged, so a
  write is never lost without an acknowledge, and a read never returns a value
  from before the reset.

A register reset returns the register port to idle. ``reg_ack`` falls as soon
as ``rst_reg_n`` falls and stays low during the reset. A request that the
core had already taken is completed in the core and its acknowledge is
dropped. A request that you raise after the register reset is taken once the
handshake has returned to idle, which takes at most six ``clk_reg`` cycles
after the release, and is then performed and acknowledged as usual. A request
that you still hold when the register reset ends is taken as a new request, so
a write that the core had already performed is performed again. A register
reset does not touch the core: batches, counters, seed and limit
are kept.

Throughput
----------

The unit sustains four rows per cycle on uniform keys up to 60% table load,
measured from the first beat of a batch to its tlast beat, both cycles
included. After the tlast beat the slices read their whole tables, so the
output ends about 800 core cycles later, or later when it holds more than
about two records for each of those cycles or more than one record every three
cycles from one slice.

Scan
----

There are 20 scan chains. ``scan_en`` high shifts every chain by one bit per
clock edge, ``scan_in[n]`` feeds chain n and ``scan_out[n]`` shows its last
bit. Chains 0 to 15 are in the slices (two per slice, slice n holding chains
2n and 2n+1), chains 16 to 18 in the top level's core clock logic and chain 19
in its register clock logic, which is clocked by ``clk_reg``. In shift mode
both clocks run at 100 MHz.

Slice ports
-----------

The slice ``agg_slice`` is a hardened partition placed eight times. Its ports
are not seen outside the unit, and are listed here because its own sign-off
and the top level both depend on them. Every output is driven by a register,
and every input except ``clk_core``, ``scan_en`` and ``scan_in`` goes
straight to a register.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``clk_core``
     - in
     - Core clock
   * - ``rst_core_n``
     - in
     - Synchronous reset from the top, active low, registered again inside
   * - ``row_valid``
     - in
     - A row or an end-of-batch marker
   * - ``row_last``
     - in
     - With ``row_valid``, an end-of-batch marker that carries no row
   * - ``row_key[31:0]``
     - in
     - Key
   * - ``row_count[3:0]``
     - in
     - Lanes merged into the row, 1 to 8
   * - ``row_sum[34:0]``
     - in
     - Sum of their values, signed
   * - ``row_slot[9:0]``
     - in
     - Home slot
   * - ``row_credit``
     - out
     - One credit returned to the crossbar, a pulse per input-buffer entry
   * - ``out_valid``
     - out
     - A record or the done marker
   * - ``out_done``
     - out
     - With ``out_valid``, the done marker, which ends the slice's output of a
       batch and carries no record
   * - ``out_spill``
     - out
     - With ``out_valid``, the record is a spilled row
   * - ``out_record[127:0]``
     - out
     - Record, in the output stream's format
   * - ``out_credit``
     - in
     - One credit returned by the gather unit
   * - ``cfg_probe_limit[4:0]``
     - in
     - Probe limit in effect, 1 to 16, steady within a batch
   * - ``evt_insert[2:0]``
     - out
     - Inserts this cycle, 0 to 4
   * - ``evt_merge[2:0]``
     - out
     - Merges this cycle, 0 to 4
   * - ``evt_retry[2:0]``
     - out
     - Retries this cycle, 0 to 4
   * - ``evt_spill[2:0]``
     - out
     - Spilled rows sent this cycle, 0 or 1
   * - ``scan_en``
     - in
     - Scan shift enable
   * - ``scan_in[1:0]``
     - in
     - Scan chain inputs
   * - ``scan_out[1:0]``
     - out
     - Scan chain outputs

Both links use credits. The sender's credit counter is zero after reset, and
the receiver gives its credits after its own reset by pulsing its credit
output once a cycle, 8 times for the row link and 4 times for the gather link.
A slice gives its row credits only when it has cleared its table, so the top
level knows that the clear is done when every slice has given all 8. The
sender spends a credit on every cycle with ``row_valid`` or ``out_valid``, the
end-of-batch and done markers included.

A slice drains when the end-of-batch marker reaches the head of its input
buffer and none of its rows is still in its banks or retry queue. It sends
every slot with a non-zero count as a group, clears the slot, and then sends
the done marker. Its spilled rows of the batch all leave before its done
marker.
