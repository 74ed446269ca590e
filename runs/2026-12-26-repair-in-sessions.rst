Repair stage in sessions, in the chain
======================================

The repair stage (``flow/eco.tcl``) had been left outside the chain: on the
closure run's routed database it routed 348 nets in under six minutes, but
six met1 shorts at three spots outlived three more passes (record "Repair stage
on the routed layout"). This record follows the probes that found why, and the
stage as it was committed at f40ae21, when the final stage began to take its
database.

Every probe below ran at 8 threads on a copy of the closure run's routed
database (layout of commit 440215f) with its extracted parasitics. The probes
ran working copies of ``flow/eco.tcl`` between bd6db88 and f40ae21; the
figures are theirs, and each says what its copy did.

The shorts
----------

A copy that stopped after the first detailed route wrote its database. The
wires at the three markers, read from its DEF:

.. code-block:: text

   spot x 64.6,   y 917.8:  net11490 (a new hold buffer's output)  met1 ( 49450 917830 ) ( 91310 * )
                            u_sram_range_0/net5297 -> wire12099/A   li1-met1 via at ( 64630 917710 )
   spot x 1633.7, y 917.8:  net9155 (D of four scan flops)         met1 ( 1617590 917830 ) ( 1635530 * )
                            rows[6].coordinates[173] -> hold12122/A li1-met1 via at ( 1633690 917830 )
   spot x 1421,   y 711.4:  u_window_array/net6784                 met1 ( 1417950 711450 ) ( 1425310 * )
                            u_window_array/net10050 -> ANTENNA_3228 met1 ( 1420710 711450 ) ( 1421630 * )

Each short lies where a routed met1 wire runs along the track of a new cell's
input pin. Two probes followed:

* The new cell under each marker was moved two rows and legalised with every
  other cell held, and all its nets were routed again. The shorts stayed at the
  same places between the same nets, although the diode and the wire buffer had
  moved away (the hold buffer was legalised back into its old row). Not kept.
* The six nets named in the markers lost their wires and were routed again in a
  fresh session, from the written database: the router went 48, 24, 14, 3
  markers, and the three left are the met4 markers on trunk nets that its own
  check already finds on the routed database. The same reroute inside the
  stage's session had left all six, three times over.

So the router keeps state between its calls in a session. The stage now runs
each step in an OpenROAD session of its own, started by the script itself:
``baseline`` (the router's own check of the routed database), ``repair``,
``route`` (a pass; the nets named in markers it leaves lose their wires and
are routed globally for the next pass, at most four), ``extract`` and
``rework``.

Wire buffers sized on wire-load models
--------------------------------------

The first run of the stage in sessions (759 s) ended with 0 markers and 0
antenna nets, setup +0.651 ns and hold +0.172 ns slow, +0.049 ns fast on its
extracted parasitics, but 21 pins over the 0.75 ns transition limit where the
routed layout had 3:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0038] Inserted 10 buffers in 13 nets.
   ...
   place9462/A                             0.75    1.81   -1.06 (VIOLATED)
   wire12102/X                             0.75    1.81   -1.06 (VIOLATED)
   u_sram_range_0/_130_/A                  0.75    1.67   -0.92 (VIOLATED)

Nets that repair makes have no parasitics in the SPEF, so repair sized the ten
wire buffers it inserted on wire-load models, and routed they drove up to
1.81 ns. With placement estimates made first and the SPEF read over them, a
probe of the same repair put in ``buf_16``, ``buf_12``, ``clkbuf_8`` and
``buf_6`` wire buffers and left no pin over the limit on its parasitics. The
estimates have to come after antenna repair: made ahead of it, with cells
removed later in the session, they stopped the estimator (EST-0104).

The next run left one pin: ``u_sram_range_0/_131_/A`` at 0.816 ns, at the end of
a two-pin net of 840 µm that read 0.62 ns on the routed layout and came back
from its reroute with 0.164 pF of wire in place of 0.128 pF. Repair saw the
old route. Each routed round is now extracted (``extract``, in a session that
never writes the database) and its antenna, transition and load misses are
repaired (``rework``), until a round leaves none, four rounds at most.

Result on the closure database
------------------------------

The last probe (913 s; it also removed antenna diodes from one clock net, see
the clock-net slew record, which was then taken out again):

.. code-block:: text

   eco: round 1, routing of 88 changed nets and 0 nets in conflict removed in 20 s
   eco: round 1, global route in 6 s, 348 nets to route
   eco: round 1, pass 1, detailed route in 230 s, 7 markers
   eco: round 1, pass 2, detailed route in 147 s, 0 markers
   eco: round 2, 7 nets over the antenna ratio
   eco: round 2, 1 transition and load pins over their limits
   eco: round 2, routing of 11 changed nets and 0 nets in conflict removed in 29 s
   eco: round 2, pass 1, detailed route in 190 s, 0 markers
   eco: round 3, 0 nets over the antenna ratio
   eco: round 3, 0 transition and load pins over their limits
   eco: done in 913 s

The committed stage (f40ae21) runs in ``make`` between the routed database and
the final stage. Its result in the release run is in that run's record.
