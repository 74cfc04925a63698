iac_top_route_7_study: why the routed top missed what its global route had met
==============================================================================

The routed top of run iac_top_route_7 read setup -52.9 ps, hold -18.5 ps and 568 pins over the 90 ps
slew limit at SS on its extracted wires, where the repair on the global routes had left +2.7 ps, +5.7 ps
and 15 pins. Its clock through the hierarchy missed skew (147.2 ps) and insertion delay (625.9 ps). This
record reads the databases of that run (``4_cts.odb``, ``5_route_global.odb``, ``6_final.odb`` with the
final stage's SPEF) in openroad sessions at the slow corner, one for each question, before the next
build (iac_top_route_8). The scripts were diagnosis sessions and are not part of the flow.

Setup paths
-----------

The worst setup paths of sign-off start and end on top registers, with more than 1 ns of logic between
them, and lose about 140 ps to clock skew between the launching and the capturing register groups:

.. code-block:: text

   u_response_xbar.g_slice_tap[2].u_slots.count_q[2]_reg/CLK   launch   652.7 ps  (6 delay buffers)
   u_response_xbar.g_slice_tap[6].u_slots.count_q[2]_reg/CLK   capture  515.7 ps  (6 delay buffers)
   shd_rsp2_data[108]_reg/CLK                                   capture  519.1 ps  (behind a clock gate)
   slack -52.9 ps and -50.0 ps

Clock latency at three stages
-----------------------------

The latency of each of the 17,751 top registers (late rising arrival), compared between the stages:

.. list-table::
   :header-rows: 1

   * - Comparison
     - Mean (ps)
     - Standard deviation (ps)
     - Range (ps)
   * - Global route minus tree stage, clock wires estimated on M6 and M7 (as built)
     - +37.6
     - 5.8
     - +2.4 to +68.4
   * - The same, clock wires estimated on M5
     - +5.6
     - 4.8
     -
   * - The same, on M4
     - -16.2
     - 5.9
     -
   * - The same, on M3
     - -40.3
     - 7.8
     -
   * - Extraction minus global route
     - -0.1
     - 14.5
     - -28.2 to +32.4

With M5, the slice pins agreed with global routing within 10 ps (+2.5, +9.7, +1.2 and -8.3 ps for the
four columns). The extracted latencies differ from the global route's by register group: the groups
behind the tree stage's chains of six delay buffers came out about 30 ps later, each buffer's short net
weighing more than estimated, and the branches behind clock gates up to 28 ps earlier.

The tree stage's log also shows that its second pass left three slice columns 32 ps before the fourth
(226.0, 223.7 and 226.2 ps against 258.2 ps): the first round of a pass adds half of the buffers that a
column wants, rounded down, which was none, and a round that adds none ends the balance.

Wire capacitance
----------------

On every tenth signal net (8,537 nets), the extracted wire capacitance over the global route's estimate
had a median of 1.00 (10th percentile 0.69, 90th 1.25), and the sum 1.06. Nets of 5 to 20 fF came out
12% heavier. The estimate is not light in general.

Slew
----

The worst slew pins of sign-off are of two kinds:

.. list-table::
   :header-rows: 1

   * - Pin
     - Global route (ps)
     - Extracted (ps)
     - Wire capacitance (fF), global route and extracted
   * - output85066/A, a port buffer at the south edge, after 82 um of M3
     - 58.0
     - 118.0
     - 13.1 and 18.5
   * - output85172/A
     - 75.3
     - 148.3
     - 15.5 and 20.7
   * - clkbuf_leaf_15_clk_core_regs/A, below clkbuf_2_1__f_clk_core_regs
     - 131.6
     - 135.2
     - 34.9 and 39.8

Of the distinct pins over the limit in mode func at SS, 124 are port buffers at the die edge and 191
are repeaters that placement and repair had put on long wires (place* and wire*). The port buffers sit
at the end of straight wires of about 80 um, whose slew doubled once extracted; the resizer's own length
limit, set from the estimated wire, was 151 um. The
clock leaf buffer inputs were over the limit on the global routes already: the tree builder's upper
levels drove ten leaf buffers over up to 180 um. On the tree stage's database, ``repair_clock_nets
-max_wire_length 60`` took the worst clock pin on the estimate from 122.6 to 82.3 ps and the clock pins
over 60 ps from 194 to 161. The rest are registers behind the tree stage's delay chains, whose last
BUFx4 drove up to 20 registers (75.8 ps at shd_rsp2_data[108]_reg/CLK's neighbours).

Detailed route on a routed database
-----------------------------------

``detailed_route`` on the routed database of this run, with nothing changed, stopped 3.5 minutes in with
DRT-1231 at u_response_xbar.g_slice_tap[7].u_slots.entry_data[403]_reg/SE, the pin on which the
two-session route and the first ECO trial had stopped. With the wires of the 131 nets on that cell and
its neighbours within 2 um taken off, a second ``detailed_route`` in the same session ran through its
iterations (stopped after the second on purpose). The ECO stage now does the same on each DRT-1231, up
to four times (flow/lib/eco_route.tcl).

Fixes in the next build
-----------------------

* Clock wires estimated on M5 in the top's clock-layer script.
* The tree stage's column balance rounds the first round's half up.
* Clock wires buffered every 60 um in the tree stage; a delay chain in front of several registers ends
  on the master of the driver that it replaces.
* Signal wires buffered every 50 um before and after global routing.
* An ECO stage in the top's chain, between detailed routing and the final stage: its first round moves
  each slice column and register group by whole delay buffers to one target on the extracted latencies,
  then repairs slew, hold and setup on the extracted wires, and routes around any DRT-1231.

Gate-level runs of the top
--------------------------

On the netlists of this run the top's gate-level runs failed 24 of 24, each at the first edge on a
slice's RTL assertion. With the assertions held off until 16 core edges into the first reset, 20 of 24
passed; core_reset and tickets still failed on both netlists with l2_reqN_valid high one cycle into a
core reset. A probe bound into the synthesized netlist showed the reset pin falling at 184,045 ps and
the NAND gate behind it changing only at the next rising edge, 185,220 ps, after the flip-flop had
sampled its input: the simulator did not evaluate again the gates behind a pin that a class task wrote.
With the reset pins driven from a module process at the falling edge, both tests passed, and
``signoff run --only bench,gatesim`` passed the bench 16 of 16 and the gate-level runs 24 of 24.
