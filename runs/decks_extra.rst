The kit's extra DRC rules and its strict antenna deck
=====================================================

Sign-off's drc check runs the kit's deck without its extra rules (``[decks] extra_rules = false``),
as a block of this size needs, and the kit's antenna deck passes a gate that only a higher
metal joins to a diode. Both stricter decks were run once by hand, outside CI, on the GDS of
layout-7 (RTL b310369), the layout that full-4 signed off but for the stale limits copy.

Strict antenna deck (antenna-1). The kit's antenna deck, changed at run time so that a diode
counts only where the gate's own net reaches it on the layer checked, was run in KLayout in batch
mode on the whole GDS. The changed deck was written to a scratch folder and is not kept in the
project. It took 1 h 16 min on one core and 6.1 GB, and reported no marker in any category
(Ant.a, Ant.b and Ant.e on every metal, Ant.c and the via rules).

Full deck with the extra rules (drc-extra-1). The kit's run_drc.py on the same GDS, with the
extra rules on, the density rules off (fill is the chip's) and the deck split in two parts:
the script runs each rule table in a KLayout process of its own. By the release it had run
for three hours and was not finished, so it does not count as passed:

- 24 tables finished with no marker: activ, activfiller, cont, gatpoly, gatpolyfiller,
  latchup, metal1, metaln, metalslits, nbulay, npnsubstratetie, nwell, pad, passiv, psd,
  pwellblock, schottkydiode, solderbump, thickgateox, topmetal1, topmetal1filler,
  topmetal2filler, topvia1 and topvia2.
- contbar did not finish: its process was stopped by mistake at 22:00 while the processes of
  another run were being stopped, and the script reported it as an exception.
- metalnfiller and the deck's remaining extra rules were still running when the release was
  cut.

The deck must be run again whole, with no process stopped, before the extra rules can be
called clean.

Second session of the full deck (drc-extra-2)
---------------------------------------------

The tables that drc-extra-1 left unfinished were run again, each in a KLayout process of its own
with the kit's deck and the same switches as its script gives, on the GDS of the release build.
That GDS holds the same cells and shapes as the one drc-extra-1 read (KLayout's layout
comparison, run by hand, found no difference; the files differ only in their date stamps). The
script leaves four tables out when it splits the deck into parts, so those were run as well.

.. list-table::
   :header-rows: 1

   * - table
     - time
     - markers
   * - contbar
     - 6 min
     - 0
   * - vian
     - 4 min
     - 0
   * - forbidden
     - 3 min
     - 0
   * - pin
     - 3 min
     - 0
   * - angle
     - 46 min
     - 0
   * - offgrid
     - 22 min
     - 9,216, all ``metal1_pin_Offgrid``

Every offgrid marker lies inside one of the ten SRAM instances. They are Metal1 pin shapes of the
kit's own SRAM cells (the bit-line driver ``RM_IHPSG13_1P_BLDRV``, for example, has pin edges at
0.601 um from its origin), which sign-off takes as black boxes. No marker lies on a shape of the
block's own.

The kit's maximal rule set (``sg13g2_maximal``), which holds the remaining extra rules, runs on
one core and logs nothing until it ends. It ran for three and a half hours in drc-extra-1
without ending. In drc-extra-2 it ran from 00:29 to 05:08 (16,744 s, up to 6.8 GB) and reported
no marker in any of its 272 rule categories::

   KLayout DRC run for maximum ruleSet completed in 16743.92 seconds

With drc-extra-1, every part of the kit's full deck with the extra rules has now finished: the
33 front-end and back-end tables, the four above and the maximal set, with no marker outside the
kit's SRAM cells. Density was left out, since fill is the chip's.

Release 1.2 (drc-extra-3)
-------------------------

The kit's run_drc.py ran on the GDS of ECO 1's layout eco1-4 with the extra rules on and density
off (``--mp=4 --no_density``), from 19:26 to 01:04, beside the sign-off runs. KLayout's layout
comparison found that GDS the same in geometry as the one that eco1-signoff-3 signed off (the files
differ in their date stamps). Every table finished: 0 markers in each, but offgrid, with 9,216
``metal1_pin_Offgrid`` markers inside the ten SRAM instances as on 1.0. The maximal rule set ended
``Number of DRC errors for maximum rule set: 0`` after 20,275 s.

Strict antenna deck on release 1.2 (antenna-2)
----------------------------------------------

The ECO rerouted 216 nets and repaired antennas on them, and the strict deck had run on 1.0's GDS
only. It ran again as in antenna-1, on the ECO's GDS as full-8 wrote it (sha256 of the file
recorded beside the run), in KLayout in batch mode on one core, from 05:23 to 06:43 beside full-8
(1 h 20 min, 6.3 GB). The report holds the 31 categories of the deck (Ant.a to Ant.i on every
metal and via) and no marker in any of them.
