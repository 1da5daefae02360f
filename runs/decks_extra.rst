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
