slice_clock_gates_1: clock gates moved to their registers before the tree
===========================================================================

The slice of make_signoff_6 clocked its port registers 386 ps after its clock
pin on average, against the specification's 300 ps share, so flat timing
would stand further over the 595 ps insertion delay through the hierarchy.
A session on that slice's final database and extracted wires (SS, propagated
clocks) read every clock pin:

.. code-block:: text

   CLK pins 13317 mean 419.8 max 455.2 at l2_req_data[34]_reg/CLK

Cause
-----

Of the 13,317 clocked cells, 10,328 sit behind one of 206 clock gates, each
the root of its own tree. The latest registers are those of the L2 request
gate (171 registers) and the decision-stage gate (184). The placer had left
the L2 request gate at (42.9, 22.8) um, beside its enable logic, while its
registers lie in two groups near y = 17 um and y = 76 to 124 um. The tree
builder put that tree's root at the middle of the registers, (62.2, 70.1) um,
and reached it from the gate through two slew buffers:

.. code-block:: text

   u_l2.u_request_gate.u_icg (ICGx2)           at 42.9, 22.8
     clkbuf_slew_33_27366 (BUFx16f)            at 48.4, 35.0
       clkbuf_slew_0_27333 (BUFx16f)           at 53.0, 46.3
         clkbuf_0_u_l2.request_clk (BUFx16f)   at 62.2, 70.1
           clkbuf_1_0_0_u_l2.request_clk       at 62.5, 35.2
             clkpad_6_27328 (BUFx4)            at 58.5, 12.8
               clkbuf_4_3_0_u_l2.request_clk   at 59.0, 12.6: 21 registers

The gate therefore sat seven buffers above its registers, and the padding
that balances the branches brought every other register up to that branch.

Fix
---

The clock tree stage moves each clock gate that lies more than 20 um from
the middle of its registers' bounding box to that point before the tree is
built (commit cbe0c7b). The enable wire gets longer, but the gate is then
clocked later, so its enable gains time.

.. list-table:: Slice clock tree stage on the placement of commit 49460c6
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Gates where placed
     - Gates moved
   * - Clock gates moved
     - 0
     - 40
   * - Sink arrivals before padding (ps)
     - 318.5 to 415.0
     - 256.8 to 356.7
   * - Sink arrivals after padding (ps)
     - 375.2 to 417.0
     - 312.5 to 363.5
   * - Padding buffers
     - 247
     - 190
   * - Setup before repair (ps)
     - -203.4, at u_select_gate's enable
     - -171.6, at an input entry gate's enable

Both columns are from the clock tree stage on the same placement, with
placement parasitics. The left one is the stage of make_signoff_7 before it
was stopped. The stage's repairs did not finish in either run, since both
shared the machine with two other layout runs. The figures after routing,
and flat timing through the hierarchy, come from make_signoff_7.
