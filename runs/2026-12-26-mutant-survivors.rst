Mutant survivors of the default draw
====================================

``signoff run signoff/orf.toml --only mutants`` catches 26 of 30 mutants over
all modules and 18 of 20 in control logic, at commit d1a85bd as at 8d2a754. The
bars are 26 and 14. Six mutants survive. The command's own proof gives up on
each of them within its time, so they stay listed as survivors. We looked for a
port sequence that makes any output differ in any cycle, found none, and give
the argument for each below. The design was not changed.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no output can differ
   * - ``orf_window_loader.sv`` line 277, bit 1 of the constant in
       ``next_beam_q + offset`` inverted
     - It turns the offset -2 into 0 on the ``< BEAMS`` side, and both
       ``next_beam_q - 2 < 128`` and ``next_beam_q < 128`` are always true
       for a 7-bit beam.
   * - line 278, the row test of beam b-2 stuck at 1, and line 277,
       ``< BEAMS`` stuck at 0 for offset +1
     - Rows load strictly in beam order through a fixed-latency path, and a
       row's flag clears only when the centre two beams above it issues. So
       row b-1 loaded implies row b-2 loaded, and row b+2 implies row b+1. At
       beam 126 the row of beam 127 was already needed by centre 125 and stays
       flagged until the next column's second centre.
   * - line 574, the default column select of an unplanned row inverted
     - The default applies only to a ring row that no valid lane reads in the
       next cycle. An idle lane gives no hit, and nothing else reads the
       select.
   * - line 641, bit 1 of the write pointer stuck at 0 in its increment
     - The pointer wraps from 2 to 0 through a mux. At 0 and 1 bit 1 is
       already 0, and 3 is never reached.
   * - the clock of one point's clock gate inverted
     - The point register loads the same data half a cycle early. A
       difference needs a read of that point in the cycle it is written. A row
       handed over is rewritten at least 24 cycles later, its lanes finish
       within 13, and a row is read only once it is flagged loaded.

A scratch checker outside the repository, which reads the design's internal
signals, backed this over all twelve bench runs (about 241,500 cycles after
reset): the window-ready logic with each of the three window-ready mutants
never disagreed with the original, the queue pointer never reached 3, no valid
lane depended on a default select, and no point was read within 12 cycles of a
write.

The search gave one sharper test. ``sensor_rate`` now pauses the input where a
window row holds only its first return (beams 126 and 127) and one beat before
a frame ends. Faults put into the window-ready logic by hand (centre 124 issued
without row 126, centre 125 without row 127, a row flagged one point early) were
missed before and are caught now. With ``--seed 7`` the control-logic count
rose from 15 to 16 of 20 with the new pauses. The other survivors of that draw
were not analysed.

The redundant terms in the window-ready loop could be dropped, since by the
argument above the loop reduces to the flag of row min(b+2, 127). That would be
an RTL change for no functional gain and was not made.
