RTL changes after the freeze
============================

The RTL of commit dfb3bb1 was frozen after the first layout pass. Each
change since then answers a testbench run or a report that failed on the
RTL before it. The rates are rows per 1,000 cycles from the testbench in a
local Verilator build (seed 1), against the specification's 4,000.

Reset of the slices (commit 7827e1a)
------------------------------------

The top's ``slice_rst_n`` register gets an asynchronous clear from
``rst_core_n``, and the slice's own checks run only once the slice has
been in reset (``checks_on``, under ``ifndef SYNTHESIS``).

Lane queues and ROWS (commit dfc3cff)
-------------------------------------

Each lane queue keeps an age matrix and grants the oldest row of the slice
that it picks, and its lookup also reaches the entry that the row ahead is
written into. ROWS counts each beat from a register at the port.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - hot_key, batches with a crowded slice
     - 3,097, 2,424 and 3,191
     - above 4,000
   * - backpressure, ROWS against rows taken
     - 192 against 208
     - equal

The top's own logic grew by 4,471 cells (top-route-9, ``runs/top_route.rst``).

Write-back buffer of seven entries (commit 171d6aa)
---------------------------------------------------

Each bank's write-back buffer holds seven entries, four for pending writes
beside the three that retained entries and rows in flight can take. hot_key
gained four crowded-slice sets whose crowded keys share a bank.

.. list-table::
   :header-rows: 1

   * - hot_key set
     - Before
     - After
   * - 6 of 8 keys, five in one bank
     - 3,527
     - 4,415
   * - 5 of 8 keys, all in one bank
     - 3,733
     - 5,369
   * - 6 of 8 keys, all in one bank
     - 2,883
     - 4,474
   * - 8 of 16 keys, five in one bank
     - 4,345
     - 4,369

The random sets give 5,416, 4,659 and 4,456 after the change, and the
sign-off bench of slice-signoff-13 reads the same figures (workload
4,934). The top's synthesized netlist is byte for byte that of the RTL
before. The slice grew from 28,039 to 33,766 routed cells (slice-route-10,
``runs/slice_route.rst``).
