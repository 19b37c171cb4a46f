Rorqual-AGG integration notes
=============================

Rorqual-AGG is the hash group-by aggregation unit of one core, and the chip
carries one per core. It is delivered as a hardened block, a strip of about
7:1 that sits between the operand unit to the north and the result writer to
the south. Its function and port behaviour are given in the interface
description, and its outline and internal structure in the specification.

Pins and budgets
----------------

The budgets below are the specification's limits for the ports. An input
budget is the delay that the neighbour may use from its launching register to
the block's pin, and an output budget is the delay that the neighbour needs
from the pin to its capturing register. The constraints drive each port from a
``BUFx4_ASAP7_75t_R`` and load it with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 14 30 20 10 13 13

   * - Interface
     - Ports
     - Edge
     - Clock
     - Base budget
     - ECO budget
   * - Input stream
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata[511:0]``,
       ``s_axis_tuser[7:0]``, ``s_axis_tlast``
     - North, above the top logic at mid-length
     - ``clk_core``
     - 450 ps each way
     - 550 ps each way
   * - Output stream
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata[255:0]``,
       ``m_axis_tkeep[31:0]``, ``m_axis_tuser[1:0]``, ``m_axis_tlast``
     - South. Base revision on the west third, ECO revision at the east end.
     - ``clk_core``
     - 400 ps each way
     - 500 ps each way
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - West
     - ``clk_reg``
     - 4 ns each way
     - 4 ns each way
   * - Clocks and resets
     - ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``
     - West
     - \-
     - Resets asynchronous
     - Resets asynchronous
   * - Scan
     - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - West
     - Both, in shift
     - 2 ns each way
     - 2 ns each way

The budgets count from the mean clock arrival at the block's registers, not
from its clock pin. The neighbour's registers on these paths must therefore be
clocked at that arrival, which means that the chip's tree must balance them to
the block's insertion delay. Without this balance the output stream's budget
would leave almost nothing of the cycle. The arrivals below were measured on
the last routed top (top-route-9 with slice-route-10, its final database with
extracted parasitics), one corner at a time, by the top's report
(``flow/scripts/top_report.tcl``). The layout to be handed off is being
routed again, and its arrivals will replace these.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``clk_core``
     - 862 ps
     - 646 ps
   * - ``clk_reg``
     - 217 ps
     - 142 ps

The neighbours' trees must therefore reach their registers on the stream and
register paths about 862 ps and 217 ps after the edge at the block's clock pins at SS, and
646 ps and 142 ps at FF. A difference from these arrivals comes out of the
budgets on one side of the path and out of the hold margin on the other.

Clocks
------

``clk_core`` and ``clk_reg`` are asynchronous to each other, and the block
needs no phase relation between them. Their frequencies are given in the
interface description, section Ports. In shift both clocks are driven by the
tester at the shift frequency. The block has no clock outputs and no generated
clocks at its boundary.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low, asserted asynchronously and
released through synchronizers inside the block. No order is required between
them. Either can be asserted alone at any time, in mid-traffic too, and the
other domain keeps working. Each must stay low for the minimum pulse given in
the interface description, section Resets, counted in cycles of its own clock,
with that clock running. After a core reset the block clears its table before
it raises ``s_axis_tready``, so the operand unit must wait for
``s_axis_tready`` and not for a fixed delay.

Supply
------

The block's supply pins are its M9 straps (``VDD`` and ``VSS``), and the chip's
grid connects to them. The block routes signals on M1 to M7, and M8 and M9
carry its power mesh. The static drop budget of the block is 2.0% at the top
level plus 0.5% in the slices, measured from the M9 straps. The chip's grid
above the straps is outside this budget.

Scan
----

The block has 20 scan chains with their numbering in the interface description,
section Scan. Each chain stays within one clock, so the chip can shift them in
parallel with both clocks running. Hold ``scan_en`` low in functional
operation. Each scan flop inverts the data that it passes on, as the
specification, section Scan, explains.

Revisions
---------

Two revisions are delivered. The base revision has the output stream on the
west third of the south edge with the base budgets. The ECO revision moves the
output stream to the east end of the south edge with the ECO budgets above.
Both changes await the result writer's approval, so the base revision keeps its
pins and budgets until then. The ECO keeps the slices, the clock tree and all
flops as they are, and the README states the share of the top's instances that
it touched.

Hand-off views
--------------

``make handoff`` builds the views of both revisions from their routed
databases:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Use
   * - GDS
     - Layout for chip assembly
   * - LEF
     - Abstract with pins, blockages and supply straps for chip placement and
       routing
   * - Liberty
     - Timing model for chip timing
   * - Netlist
     - Gate-level Verilog for chip simulation and equivalence
   * - SPEF
     - Extracted parasitics for flat chip timing
   * - SDC
     - Constraints of each mode, with the port budgets above
