Hand-off parasitics: why they read more than sign-off's
=======================================================

Until this run the hand-off SPEF came from the router's own ``extract_parasitics``, run on the
final database with the kit's nominal rules. Read with the hand-off netlist and the functional
SDC at the slow corner, it gave -0.242 ns of setup (``u_ne_store.bank_second`` to
``u_solver.largest``), and the slow timing view a minimum period of 9.170 ns for ``clk``
(8.928 ns clock), where sign-off times the same layout at +0.084 ns (full-4, full-5). The
integration notes listed the gap as an open point.

Run rcx-1 (layout-7, RTL b310369, the eco DEF of full-5)
---------------------------------------------------------

One extraction each, single-threaded, with the kit's nominal rule file (the same file in the
technology set-up and in the kit) and no scaling. Totals are the sums of the ``*D_NET`` lines:

.. list-table::
   :header-rows: 1

   * - extractor and input
     - total capacitance
     - SPEF size
   * - the router's extractor, on the flow's final database
     - 1077.891 pF
     - 209 MB
   * - the router's extractor, on the final DEF read with the stock platform's LEF files
     - 1077.891 pF
     - 209 MB
   * - OpenROAD's ``extract_parasitics``, on sign-off's database of the same DEF
     - 1053.714 pF
     - 140 MB
   * - sign-off's slow SPEF of full-5 (``*C_UNIT 1.12``), divided by 1.12
     - 1053.714 pF
     -

The database and the LEF files make no difference: the router's extractor reads 2.3% more
capacitance than OpenROAD's on the same wires, and OpenROAD's equals sign-off's to the last
digit. Sign-off's slow SPEF, read with the final database in the router's timer and the
functional SDC without drivers (as the views are written), gave +0.079 ns of setup and
+0.275 ns of hold. So the extractor was the whole gap, and the timers agree to 5 ps.

Change
------

``make handoff`` now extracts in OpenROAD, from the final DEF
(``flow/handoff_extract.tcl``), and scales the one nominal extraction by 1.12 and 0.88 as
before. The router still writes the abstract, the netlist with supplies and the timing views.

Run handoff-2 (make handoff on the full-5 layout, 4 threads, 2 min 45 s)
-------------------------------------------------------------------------

- Slow view: ``clk`` minimum period 8.849 ns (was 9.170), written from +0.079 ns of setup and
  +0.275 ns of hold; ``ring_clk`` 6.882 ns.
- Fast view: ``clk`` minimum period 3.539 ns, hold +0.077 ns; every output faster than in the
  slow view (96 compared).
- The hand-off netlist with supplies, the slow SPEF and ``kse_func.sdc`` read in OpenSTA:
  worst setup +0.084 ns and worst hold +0.276 ns at the slow corner, equal to sign-off's
  +0.084 ns.

The flow's closing stages still time with the router's extraction at nominal capacitance
(+0.291 ns at layout-7). That is about 9% less capacitance than sign-off's max RC
(1.12 / 1.023), so the closing repairs still see less than sign-off does. Nothing in the layout
was changed here.
