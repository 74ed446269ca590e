Placement spread and repair at global route
===========================================

The first full pass left 1,629 data pins over the 0.75 ns transition limit at
sign-off (worst 3.048 ns), five capacitance misses and 69 antenna nets, nearly
all in the register array. Global routing had needed 31 extra overflow
iterations. The placed logic sat in one clump at a density of 0.55 in the middle
of the corridor and the rest of the corridor was empty.

We reran the stages from global placement to global routing at 8 threads in a
build of their own, with the clock-tree script of the first full pass, and read
the flow's own reports (``report_corners`` at the slow and fast corners).

Diagnosis
---------

Repair at global route made the worst slews worse, not better. Before repair
the worst pin was at 1.57 ns. Right after ``global_route -end_incremental``, and
before any antenna repair, ``u_window_array/_13541_/Y`` was at 2.86 ns and
``_12754_/Y`` at 4.67 ns. Legalisation had moved ``_13542_`` by 1.4 µm, so its
net was routed again, and the new route for a 220 µm connection wandered out to
x = 1,869 µm and y = 1,193 µm. That is the 0.27 pF two-pin net of the first pass.
A second repair round on the same placement only moved the problem: 233 pins
were still over, on newly detoured nets.

The detours come from congestion. Routed with no extra iterations, the old
placement overflowed by 6,440 (met1 to met5: 1,406, 947, 1,781, 626, 1,680), and
most of the 1,050 overflowing tiles held register-array nets. At a density of
0.35 the same netlist overflowed by 532 (30, 222, 52, 28, 200) with 31
register-array tiles.

The SRAM read-data pin at 64.9 fF had the same cause at a smaller scale. In the
first pass 105 of the 192 read-data loads ended more than 20 µm from their pin.
The routing tiles along a macro edge have almost no vertical capacity, so routes
from these pins ran sideways on met3 (from x = 317 to 179 µm on one), and repair
then put wire buffers 70 to 124 µm away.

Fix
---

* ``place_density`` 0.35 in place of 0.55.
* The gate that captures each read-data bit is placed at its pin before global
  placement (192 gates), with the search that already places the address
  inverters. It is freed again before repair, because a gate sized up in a
  fixed place overlapped a tap (DPL-0005, DPL-0033). Marking the read-data nets
  ``dont_touch`` was tried and stopped antenna repair (ODB-0373), so it was
  dropped.
* Repair at global route keeps a margin of 20% on slew and capacitance and
  0.1 ns on setup, and a second round (estimate, repair, legalise, incremental
  route, antennas) follows the antenna repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - extra GR iterations
     - pins over 0.75 ns after repair (worst)
     - capacitance misses
     - setup slow / fast (ns)
     - hold slow / fast (ns)
     - utilization
   * - first full pass (reference)
     - 31
     - 837 (2.86 ns)
     - 14
     - -0.240 / +3.755
     - -0.109 / -0.103
     - 50.4%
   * - same placement, second repair round only
     - 31
     - 233 (2.10 ns)
     - 8
     - -0.240 / +3.377
     - -0.245 / -0.130
     - not read
   * - density 0.35, gates at pins, second round
     - 19
     - 3 (0.86 ns, one net)
     - 1 (``dout0[8]``, 0.05 pF)
     - -0.038 / +4.140
     - +0.248 / +0.052
     - 50.6%
   * - as above with the margins (committed)
     - 19
     - 0
     - 0
     - -0.013 / +4.120
     - +0.252 / +0.050
     - 50.8%

The committed run had no antenna violation after global route, and the
floorplan check passed on the globally and on the detailed placed databases.
Global placement read -1.400 ns, detailed placement -0.343 ns (the first pass
had +0.322) and the tree stage +0.046 ns. The worst path at global route,
``u_window_loader/centre_row[1]`` to ``rows[1].column_hot_q[4]``, launches at
3.146 ns of clock delay and captures at 2.680 ns, so its miss is clock skew of
the old tree. Stage times: global placement 599 s, detailed placement 559 s,
tree 271 s, global route 698 s (the second round doubles it).

Still open after this run
-------------------------

The 19 extra iterations sit in tiles that carry the double-width trunks
(capacity 18, usage about 200 on met5), which the clock-tree work took up. Two
read-data loads still sit behind repair buffers, the farthest 48 µm from its
pin, and their capacitance on the routed layout was not measured here. The
west end of the corridor stays nearly empty, because the logic follows its
connections. The centre broadcast was not built as a placed tree: no lane path
is among the worst at global route (lanes +2.09 to +2.52 ns at detailed
placement).
