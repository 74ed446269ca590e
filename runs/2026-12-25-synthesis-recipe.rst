Synthesis recipe and lane count
===============================

The first synthesis of the whole block, with Kogge-Stone carry chains and
ABC's ``map -B 0.9`` followed by buffering and sizing, gave 92,135 cells at five
lanes, two and a half times the 36,000-cell estimate, and a placed WNS of
+1.62 ns. That much slack said the mapping bought speed we did not need, so we
compared recipes on the same RTL (commit 4d6e76e, five lanes) before choosing
the lane count. Each variant ran ``flow/synth.tcl`` with only the adder map or
the ABC script changed, and OpenSTA timed the netlist at the slow corner with
ideal clocks and ``constraints/func.sdc``.

.. list-table::
   :header-rows: 1

   * - adders
     - ABC mapping
     - cells
     - converter
     - array
     - one lane
     - WNS (ns, no wires)
   * - Kogge-Stone
     - ``map -B 0.9``, buffer, size
     - 92,135
     - 32,731
     - 17,296
     - 5,301
     - not timed (placed +1.62)
   * - Brent-Kung
     - ``map -B 0.9``, buffer, size
     - 82,628
     - 26,966
     - 17,295
     - 4,665
     - +3.16
   * - Han-Carlson
     - ``map -B 0.9``, buffer, size
     - 87,291
     - 31,254
     - 17,295
     - 4,698
     - +3.06
   * - Kogge-Stone
     - ``map -D 9500``, buffer, size
     - 67,444
     - 22,087
     - 11,310
     - 4,217
     - +2.80
   * - Brent-Kung
     - ``map -D 9500``, buffer, size
     - 63,623
     - 20,363
     - 11,310
     - 3,865
     - +2.64

``map -D 11000`` gave the same netlist as ``map -D 9500``. The last row keeps
2.6 ns of margin for wires with 31% fewer cells than the first, so it becomes
the flow's recipe. The converter (20,363 against an estimate of 8,000) and the
register array (11,310 against 6,500) are where the estimate was low. The
converter holds 64 adders of 22 and 23 bits that must each settle in half a
stage at this clock, and the array's 70 points of 49 bits alone are 3,430 flops.

The lane count is then chosen by the rule of the plan, the count from 4 to 7
that comes nearest 36,000 cells. With one lane at 3,865 cells, four lanes give
about 59,800 and five 63,623, so ``LANES`` is 4. The bench then measures 13.000
cycles a point (``signoff run --only design,bench``, 16 of 16 items), within the
sensor's 15. The locked goal of 10.0 is the five-lane figure, and stays pending
until the limits follow the lane count.
