Clock-net slew: three attempts
==============================

The project's clock check (``scripts/clock_slew.tcl``) holds every clock-tree
pin to 0.4 ns at every corner and mode. On the closure run (layout of commit
440215f) one second-level trunk net missed at the slow corner:

.. code-block:: text

   FAIL: slow shift slew 0.401 ns at clock_trunk_2_clk_core_25/X, over 0.40 ns
   FAIL: slow shift slew 0.402 ns at clock_trunk_1_clk_core_33/A, over 0.40 ns
   slew slow func: 11171 tree pins, 9118 register and macro clock pins, worst 0.402 ns at clock_trunk_1_clk_core_33/A

Cause
-----

Every pin of the net reads 0.401 to 0.402 ns, the driver's output included, so
the miss is the ``clkbuf_16``'s output transition under the net's total load,
not wire resistance towards a far pin. On the extracted slow parasitics the net
carries 0.259 pF: 0.202 pF of wire, 0.045 pF of pins (four trunk buffers and
four clock-gate copies) and 8 fF of eight antenna diodes that repair at global
routing added. The tree sized it at 0.197 pF against its 0.20 pF budget, from
placement. Over the 77 trunk, mouth and root nets of that run, routed wire
capacitance divided by the tree's estimate has a median of 1.23 (1.71 at worst
on a first-level trunk net, 2.05 on the root), measured by a probe on the final
database.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - judged at
     - result
   * - 1, closure run
     - trees sized by load: 0.20 pF a trunk driver on estimates
     - routed, extracted
     - 0.402 ns on one net, every other pin within 0.4 ns
   * - 2, wire figure from the routed run
     - trunk wire at 0.000210 pF/µm in place of 0.000170 (the median ratio)
     - tree stage, placement estimates
     - levels of 44, 31 and 12 buffers (39, 28 and 7 before), two repeaters,
       12 drivers below the root (7). Insertion 3.166 ns (3.157 before on the
       same estimates), skew 0.802 ns (0.691), but 0.447 ns at
       ``clock_mouth_1_clk_core/A``: the root's budget counts the channel down
       to the mouth and not the column of drivers below it, which twelve
       drivers make long. Not routed.
   * - 3, diodes off the net in the repair stage
     - the eight diodes removed from a clock net within 10 ps of the limit, the
       net routed again, antenna rounds to give back what the new wires need
     - repair stage on the closure database, extracted
     - 0.407 ns: two diodes came back and the new route carried 0.213 pF of
       wire (0.202 before). Taken out of the stage again.

What would be tried next: a wire figure from the routed run together with a
root budget that counts the driver column, at the cost of a further trunk level
(some 0.4 ns of insertion against the 0.14 ns left under 3.5 ns), or the mouth
stage removed where each mouth driver feeds a single buffer, which frees about
0.42 ns for that level. The miss stays listed in ``signoff/pending``.
