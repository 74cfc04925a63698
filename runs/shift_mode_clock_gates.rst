shift_mode_clock_gates: shift mode behind the clock gates
=========================================================

The project's own flat timing found, in mode shift, 85,811 of 105,117
register clock pins of the hierarchy without a clock (own_hier_1). This
probe looked for the cause in OpenSTA sessions of its own on the routed
slice (build/iac_slice/6_final.v and 6_final.spef of slice_route_4, the
kit's Liberty as the flow reads it, one thread each).

Cause
-----

The shift constraints hold scan_en at 1 by case analysis. The clock gate
ICGx2_ASAP7_75t_R has three CLK to GCLK timing groups. Two carry a
condition and a falling output only; the rise is only in the third, which has
no condition. OpenSTA disables an arc set without a condition when another
arc set between the same pins has a condition that evaluates to 1, and with
SE at 1 the condition ``(ENA) + (!ENA * SE)`` is 1:

.. code-block:: text

   disabled: u_execute_gate.u_icg CLK GCLK constant SE=1
   disabled: u_execute_gate.u_icg CLK GCLK when: !ENA*!SE constant SE=1
   decide_addr[10]_reg/CLK ((clk_core v) r ---:--- f 5317.20:5380.18)

So 8,618 of the slice's 10,934 register clock pins see only the falling
edge, none of their SI or D pins is timed in shift mode, and 51 ungated SI
pins fed from gated flip-flops are untimed too. ``check_setup -no_clock``
prints nothing, since the pins still see an edge of clk_core.

The sign-off command's shift reports of slice_route_4 (read only) time the
gated registers: their paths run through a rising ``u_icg/GCLK``, and every
one of the 10,930 SI pins has a setup and a hold slack. Its session reads a
copy of the clock gate's Liberty whose conditional group has no ``when``
line. The slice's sign-off in shift mode therefore stands; the project's own
sessions in shift mode (flat timing, any flow report in shift mode) miss the
gated registers.

Fix
---

Hold the scan flip-flops' SE pins at 1 instead of the scan_en port, so that
the gates' SE pins stay timed data pins and their rising clock arc stays
enabled. Tried in the probe's own sessions on the slice, with the current
file as the bad input:

.. list-table::
   :header-rows: 1

   * - Shift constraints
     - Clock pins without their active edge
     - SI / D pins timed
     - Worst setup (ps)
     - Worst hold (ps)
   * - As committed, SS
     - 8,618 (the probe fails)
     - 2,261 / 2,312
     - 3656.6
     - 22.3
   * - As committed, FF
     - 8,618 (the probe fails)
     - 2,261 / 2,312
     - 3805.1
     - 9.3
   * - SE pins held, SS
     - 0
     - 10,930 / 10,930
     - 3317.1
     - 7.0
   * - SE pins held, FF
     - 0
     - 10,930 / 10,930
     - 3606.6
     - 2.5

Leaving scan_en free gives the same figures in the slice, but at the top it
would add a scan_en path into the clk_ring flip-flops of chain 39, which the
core-to-ring bound does not cover. The mode func file is unchanged and times
all 10,934 clock pins.

The change goes into both levels' shift constraints with the slice's next
rebuild, since a constraint change reruns every stage of the slice and then
of the top. Not checked here: the top level, the typical corner, and the
port budgets with the mean arrival over all registers.
